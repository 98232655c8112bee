source $::env(FLOW_DIR)/common/asap7.tcl

set corner $::env(TIMER_CORNER)
set out [open $::env(TIMER_OUT) w]

proc fail {text} {
    puts "handoff timer: FAIL: $text"
    exit 1
}

proc need_file {path} {
    if {![file readable $path]} { fail "missing $path" }
}

# LIBRARIES
# The first file of each group and flavor, since the kit holds some twice
# under two dates. A copy in TIMER_LIB_COPIES stands in for a kit file of
# the same name.
foreach flavor $vt_flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]]
        if {![llength $files]} { fail "no $group $flavor Liberty at $corner in $lib_dir" }
        set copy [file join $::env(TIMER_LIB_COPIES) [file tail [lindex $files 0]]]
        read_liberty [expr {[file exists $copy] ? $copy : [lindex $files 0]}]
    }
}
foreach lib [concat $macro_lib_files $::env(TIMER_BLOCK_LIBS)] {
    need_file $lib
    read_liberty $lib
}

# DESIGN
need_file $::env(TIMER_NETLIST)
read_verilog $::env(TIMER_NETLIST)
link_design $::env(TIMER_TOP)
need_file $::env(TIMER_SPEF)
read_spef $::env(TIMER_SPEF)

# CLOCK ARRIVAL
# The rising-edge registers of a clock, without memories and hardened
# blocks, each at the middle of its early and late arrival. The register
# nearest their mean is the one that the port budgets count from.
proc arrival_window {pin} {
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} [string trim $line] -> early late]} {
            return [list $early $late]
        }
    }
    return {}
}

proc sink_arrivals {name} {
    if {[info exists ::measured($name)]} { return $::measured($name) }
    set clock [get_clocks $name]
    if {[llength $clock] != 1} { fail "no clock $name" }
    set_propagated_clock [all_clocks]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set sinks {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
        set window [arrival_window $pin]
        if {![llength $window]} { fail "no rising arrival of $name at [get_full_name $pin]" }
        lassign $window early late
        lappend sinks [list [get_full_name $pin] [expr {$early - $edge}] [expr {$late - $edge}]]
    }
    if {![llength $sinks]} { fail "$name reaches no register" }

    set total 0.0
    foreach sink $sinks { set total [expr {$total + ([lindex $sink 1] + [lindex $sink 2]) / 2}] }
    set mean [expr {$total / [llength $sinks]}]
    set nearest {}
    foreach sink [lsort -index 0 $sinks] {
        set off [expr {abs(([lindex $sink 1] + [lindex $sink 2]) / 2 - $mean)}]
        if {![llength $nearest] || $off < [lindex $nearest 0]} { set nearest [list $off {*}$sink] }
    }
    set ::measured($name) [list [llength $sinks] $mean {*}[lrange $nearest 1 end]]
    puts $::out [join [list arrival $name {*}$::measured($name)] \t]
    return $::measured($name)
}

proc measure_arrival {name} {
    sink_arrivals $name
    return [list -clock $name]
}

proc measured_mean {name} {
    return [lindex [sink_arrivals $name] 1]
}

# CONSTRAINTS
need_file $::env(TIMER_SDC)
if {[catch { source $::env(TIMER_SDC) } message]} { fail "$::env(TIMER_SDC): $message" }

# SLACK
# Every endpoint's worst path, the ports apart from the rest, as sign-off
# sorts them.
if {$::env(TIMER_SLACK)} {
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    foreach side {max min} {
        set worst {}
        foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
            set endpoint [get_property $end endpoint]
            set class [expr {[llength [get_ports -quiet [get_full_name $endpoint]]] ? "port" : "register"}]
            set key [list $class [$end check_role]]
            set slack [get_property $end slack]
            if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $slack [get_full_name [get_property $end startpoint]] [get_full_name $endpoint]]
            }
        }
        dict for {key value} $worst {
            puts $out [join [list slack $side {*}$key {*}$value] \t]
        }
    }
}
close $out
puts "handoff timer: wrote $::env(TIMER_OUT)"
