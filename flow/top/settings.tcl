set design attn_engine
set part_master attn_part
set hard_blocks [list $part_master]

# FLOORPLAN
set channel 2.16
set die_margin_rows 4
set spine_rows 200
set part_halo_x 1.08
set part_halo_y 0.54
set tap_distance 25
set region_density 0.25
# The merge and the normalize are left to the placer. Guided to the west end
# with the query conversion, they overflowed global routing there.
set west_units {attn_qconv}

# PINS
set west_layers {M4 M6}
set edge_layer M7
set edge_pin_pitch 0.192

# POWER GRID
set rail_width 0.018
set strap_m5_width 0.120
set strap_m5_spacing 0.072
set strap_m5_pitch 10.8
set strap_m5_offset 1.0
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m6_offset 0.513
set strap_m7_width 0.544
set strap_m7_spacing 1.0
set strap_m7_pitch 5.4
set strap_m7_offset 2.0
set strap_m8_width 1.5
set strap_m8_spacing 1.0
set strap_m8_pitch 5.0
set strap_m8_offset 2.5
set strap_m9_width 1.5
set strap_m9_spacing 1.0
set strap_m9_pitch 5.0
set strap_m9_offset 2.5
set bump_pitch 40.0
set bump_pad 16.0
set feed_step 4.0
set drop_source {}

# SCAN
set scan_chains {64 clk 65 clk 66 clk 67 reg_clk}
set scan_order columns
set scan_column_width 20
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$}
set sync_first_stage_pattern *meta*

# PLACEMENT
set place_density 0.60
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set clock_wire_layer M7
set global_place_steps {stages.tcl}
set place_port_buffers 1
set place_setup_repair 1
set place_repair_legalized 0

# REPEATERS
# The broadcast buses take chains of BUFx4 no more than 150 um apart
# (Engine top floorplan, Repeater plan), built after the repairs of detailed
# placement. Loads within 20 um of their driver stay on it. The bus nets are
# estimated on M4 to M7 until the route stage, whose hook gives them back to
# the router.
set detail_place_steps {repeaters.tcl}
set repeater_cell BUFx4_ASAP7_75t_R
set repeater_spacing 150
set repeater_local_reach 20
set repeater_layers M4-M7
set repeater_buses {kv_fill fill_* command cmd_* links link_* result res_*}
set repeater_prefix repeater
set route_hook top_repeaters

# SPARE CELLS
# Islands of one mix each for metal-only changes (Engine top floorplan,
# Spare cells). They keep out of the clock trunk's band along the spine's
# centre line, the port strip at the west end, and the spine half where the
# KV fill and register buses enter. The top places against every placed
# cell, taps included: against the logic cells alone, the buffers that
# repair adds later ended up to 82 um from an island.
set spare_prefix spare_
set spare_mix {INVx1_ASAP7_75t_R 2 INVx3_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 BUFx4_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 XNOR2x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_islands 84
set spare_share 0.015
set spare_reach 40.0
set spare_units {u_regs 3 u_qconv 3 u_lsemerge 4 u_norm 3}
set spare_pin_band 3.0
set spare_clock_band 2.7
set spare_west_clearance 10.0
set spare_corridors {kv_* 3.0 reg_* 3.0}
set spare_demand placed
set spare_island_cells 0
set spare_cell_gap 2
set spare_trial_bottom_layer M2
set spare_trial_top_layer M4

# PICTURE
set image_resolution 0.25
set image_layers {}

# VIEWS OF THE PARTITION
set view_dir $::env(VIEW_DIR)
set part_lef $view_dir/attn_part.lef
set part_lib $view_dir/attn_part_slow.lib

# LEAKAGE
# As in the partition. On the release 1.2 layout sign-off read setup at SS
# up to 35.2 ps below the flow's (port and register paths, whose clock runs
# on the trunk that sign-off's extraction gives three times the resistance)
# and hold at FF up to 21.1 ps below on the endpoints under 100 ps, so the
# margins are the targets plus those gaps, rounded up.
set leakage_steps {_SL _L _L _R}
set leakage_setup_margin 50
set leakage_hold_margin 30
set leakage_keep_cells {}
# The paths to and from the partition pins keep their cells. The budget
# constraints bound only the paths from the top's own registers, and with
# these cells moved flat timing put two pins over their budgets.
set leakage_keep_paths_at {blocks}
set leakage_keep_fanin_of {}
set leakage_depth 4
set leakage_rounds 20
