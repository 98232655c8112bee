set stage report
source $::env(FLOW_DIR)/common/front_end.tcl

read_db $::env(BUILD_DIR)/place_detail/place.odb
set_wires

# FUNCTIONAL MODE AT THE SLOW CORNER
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage_dir/timing.txt
report_checks -path_delay max -group_path_count 100 -format end -digits 1 > $stage_dir/endpoints.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
check_setup -verbose > $stage_dir/check_setup.txt
report_power > $stage_dir/power.txt

# STATIC DROP
set block [ord::get_db_block]
if {$drop_source ne {}} {
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[dict exists $macro_power $master_name]} {
            set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master_name]
        }
    }
    set_pdnsim_net_voltage -net VDD -voltage 0.63
    foreach net {VDD VSS} {
        analyze_power_grid -net $net -source_type $drop_source -voltage_file $stage_dir/$net.voltage.csv
    }
}

# SUMMARY
set micron [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set summary [open $stage_dir/summary.txt w]
puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary "cells $cells"
puts $summary [format "cell_area %.1f" $area]
puts $summary [format "slvt_share %.3f" [expr {double($slvt) / $cells}]]
close $summary

run_hook report
