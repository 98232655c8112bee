source $::env(FLOW_DIR)/common/procs.tcl

# CLOCK TREE
# BUFx4 is left out: with it the tree builder drove 100 um branches from
# BUFx4 stages of 50 to 60 ps, and the latest register came at 254 ps.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 25
# The aim at the slow corner. At the typical corner, where sign-off reads the
# clock pins against 60 ps, the largest slew came out at 44 ps.
set clock_max_slew 65

# TIMING REPAIR
set setup_margin 5
set hold_margin 10
set hold_buffer_pattern {HB*xp67_ASAP7_75t_*}
set slew_margin 10
set port_buffer BUFx2_ASAP7_75t_R
set port_buffer_pattern {^(BUF|HB)}
# Every input must meet a buffer before its logic.
set port_buffer_directions {INPUT}
set port_buffer_prefix input

# ROUTING
set clock_routing_layers $min_clock_layer-$max_routing_layer
set route_layer_adjustment 0.25
set detail_top_layer M6
# The router keeps off M1. Its short M1 jogs on cell pins leave a V0 of the
# cell narrower than the M1 over it (V0.M1.AUX.3 at sign-off).
set detail_bottom_layer M2
set routed_hook route
# Hold is repaired on the global routes as well as after the tree.
set global_route_hold_repair 1

# FILL
# The final database, its constraints and its reports hold scan_en at 0, as
# the functional mode does.
set final_scan_en_free 0
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
