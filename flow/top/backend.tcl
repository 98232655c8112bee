source $::env(FLOW_DIR)/common/procs.tcl

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_buffer BUFx24_ASAP7_75t_SL
set clock_trunk_hop 220
set clock_column_buffers 0
set clock_entry_inset 3.0
set clock_pad_buffer BUFx24_ASAP7_75t_SL
set clock_pad_step 40.0
set clock_pad_limit 12
set clock_max_skew 30
set clock_max_slew 70
# The trunk wires take the narrowest wide width of the kit's width table on
# M6 and M7 (0.16 um; twice the minimum is not in it), which cut the trunk
# from the port to the partition pins by 40 ps. The port net alone stays at
# the minimum width with a wider spacing: the port's driver is weak, and a
# wide wire's larger capacitance made that stretch 11 ps slower.
set clock_ndr clock_wide
set clock_ndr_layers {M6 M7}
set clock_ndr_width 0.16
set clock_ndr_spacing 0.16
set clock_port_ndr clock_port
set clock_port_ndr_width 0.032
set clock_port_ndr_spacing 0.096
set part_clock_pin clk

# TIMING REPAIR
# Flat timing reads the top's paths on the flow's own parasitics, and its
# target is +10 ps, so the repairs aim at 15 ps.
set setup_margin 15
# Sign-off's extraction reads some links of the scan chains between two
# leaves up to 16 ps shorter of hold than the flow's (Engine top floorplan,
# Hold cells). The one hold repair on the extracted routes aims at 14 ps,
# which gave +13.1 ps at sign-off at 16 ps, and which the links within a
# leaf (some 20 ps) meet as they are.
set hold_margin 14
set hold_buffer_pattern {HB*xp67_ASAP7_75t_*}
set slew_margin 10
set port_buffer BUFx2_ASAP7_75t_R
set port_buffer_pattern {^(BUF|HB)}
# Every switching port needs a buffer of its own.
set port_buffer_directions {INPUT OUTPUT}
set port_buffer_prefix port

# ROUTING
# Clock nets above the sinks keep to M6 and M7, where they get the wide
# rule, because on M4 and M5 the trunk alone took 250 ps.
set clock_routing_layers M6-M7
set route_layer_adjustment 0.10
# The router keeps off M1. Its short M1 jogs on cell pins leave a V0 of the
# cell narrower than the M1 over it (V0.M1.AUX.3 at sign-off).
set detail_bottom_layer M2
# Over the partitions only M7 is free, and M8 and M9 carry power alone.
set detail_top_layer M7
# The routed clock arms come out up to 50 ps apart, which breaks hold at the
# fast corner, so the tree and the hold paths are repaired once more on the
# extracted routes.
set routed_hook top_backend
# The global routes put the trunk on M4 (Engine top floorplan, Hold cells),
# so hold waits for the extracted routes.
set global_route_hold_repair 0

# FILL
set final_scan_en_free 1
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# CLOCK TREE PROCEDURES
proc set_top_wires {} {
    set_wires $::clock_routing_layers
}

# Mean late arrival of the rising clock edge over a list of pins, in ps.
proc mean_late_arrival {pins clock corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [rise_arrival $pin $clock $corner]
        if {[llength $arrival]} {
            set sum [expr {$sum + [lindex $arrival 1]}]
            incr count
        }
    }
    if {!$count} {
        error "no clock arrival at any of [llength $pins] pins"
    }
    expr {$sum / $count}
}
