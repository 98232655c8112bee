# Synthesis as the flow runs it, with the inner stages written on the way.
# The stages leave the netlist byte for byte as it is.
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize -stages $::env(SYNTH_STAGES) {*}$args
}

source [file dirname [info script]]/synth.tcl
