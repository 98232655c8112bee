proc is_flop {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# A register that only passes a bus on, from a register, macro or port to
# registers, macros or ports, is a pipeline stage. Inverters and buffers
# between them count as wire, because the flops give QN only. Such stages are
# left out of the unit regions and placed where they split their distance.
proc is_wire {inst} {
    regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]
}

proc is_end {inst} {
    expr {[$inst isBlock] || [is_flop $inst]}
}

proc driven_by_end {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_end $inst]} { return 1 }
        if {![is_wire $inst]} { return 0 }
        set input [[$inst findITerm A] getNet]
        return [expr {$input ne "NULL" && [driven_by_end $input]}]
    }
    return [expr {[llength [$net getBTerms]] > 0}]
}

proc loads_are_ends {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_end $inst]} continue
        if {![is_wire $inst]} { return 0 }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || ![loads_are_ends $output]} { return 0 }
    }
    return 1
}

# The two flops of a synchronizer stay together, so neither counts as a stage.
proc is_synchronizer {inst} {
    if {[string match $::sync_first_stage_pattern [$inst getName]]} { return 1 }
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} { return 0 }
    foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal] && [string match $::sync_first_stage_pattern [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

proc is_stage {inst} {
    if {![is_flop $inst] || [is_synchronizer $inst]} { return 0 }
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$data eq "NULL" || $output eq "NULL"} { return 0 }
    expr {[driven_by_end $data] && [loads_are_ends $output]}
}
