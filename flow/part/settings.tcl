set design attn_part
set hard_blocks {}

# FLOORPLAN
set core_utilization 0.54
set core_aspect 1.5
set core_margin_rows 4
set core_margin_sites 30

set sram_master fakeram_256x128
set regfile_master fakeregfile_64x64
set key_sram_pattern *key*
set value_sram_pattern *val*
set query_regfile_pattern *qmem*
set acc_regfile_pattern *acc*

# The row grid (0.27 um) meets the M4 track grid (0.048 um) every 2.16 um, so
# macro corners snap there in y and their M4 pins sit on tracks.
set macro_grid_y 2.160

set sram_channel 10.80
set regfile_channel 5.40
set macro_halo_x 1.08
set macro_halo_y 2.16
set regfile_gap_y 2.16

set tap_distance 25

set pin_layer M5
set pin_min_distance 0.192

# POWER GRID
set rail_width 0.018
set strap_m5_width 0.120
set strap_m5_spacing 0.072
set strap_m5_pitch 2.700
set strap_m5_offset 0.300
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.400
set strap_m6_offset 0.513
set sram_power 0.0035
set regfile_power 0.0020
# Every M6 strap is a supply pin that the top feeds from M7, so the whole
# top layer counts as the source of the drop analysis.
set macro_power [dict create $sram_master $sram_power $regfile_master $regfile_power]
set drop_source FULL

# SCAN
set scan_chains 8
# A chain climbs the west half of its strip and comes back down the east
# half, so that it starts and ends near its pins on the south edge.
set scan_order halves
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$}
set sync_first_stage_pattern *meta*

# PLACEMENT
set place_density 0.68
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
# The clock will run on M5, whose resistance is well under the platform's
# clock estimate.
set clock_wire_layer M5
set global_place_steps {}
set place_port_buffers 0
set place_setup_repair 0
set place_repair_legalized 1

# SPARE CELLS
# Islands of one mix each for metal-only changes (Partition implementation
# notes, Spare cells). Every logic cell lies within spare_reach of an
# island, and every island outside the channels between the memories has
# spare_island_cells logic cells within that reach. The units named in
# spare_units get their islands first. The rows along the pin edge are left
# to the port buffers.
set spare_prefix spare_
set spare_mix {INVx1_ASAP7_75t_R 2 INVx3_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 BUFx4_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 XNOR2x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_islands 48
set spare_share 0.015
set spare_reach 25.0
set spare_units {u_softmax 4 u_sched 3}
set spare_pin_band 3.0
set spare_clock_band 0
set spare_west_clearance 0
set spare_corridors {}
set spare_demand logic
set spare_island_cells 100
set spare_cell_gap 2
set spare_trial_bottom_layer M2
set spare_trial_top_layer M4

# PICTURE
set image_resolution 0.1
set image_layers {M5 M6}

# LEAKAGE
# After routing, cells with slack to spare move one threshold up in their
# own footprint. A cell moves only where the paths through it keep these
# margins in the flow's timing of the extracted routes, in both modes. On the
# release 1.2 layout sign-off read setup at SS up to 9.4 ps below the flow's
# and hold at FF up to 9.2 ps below, endpoint by endpoint, so each margin is
# the target (+15 ps setup, +5 ps hold) plus that gap, rounded up. Flat
# timing read the partition's own paths as the flow does. Setup keeps 20 ps
# more for the late change: with 25 ps, the variable-length ECO's masking
# path in the softmax ended 3.6 ps short of setup, and no repair of a few
# cells mended it.
set leakage_steps {_SL _L _L _R}
set leakage_setup_margin 45
set leakage_hold_margin 15
set leakage_keep_cells {}
# The port paths keep their cells, and so do those within leakage_depth
# stages of them. With only the cells on those paths and their nets kept,
# the top built its tree and routes otherwise on the new views, and its worst
# setup slack in the flow fell from 15.9 to 6.1 ps. With these kept, the top
# came out as in release 1.2.
set leakage_keep_paths_at {ports}
set leakage_depth 4
# The late change forces masked scores to minus infinity ahead of the
# running maximum, in the softmax's one-cycle loop. The cells in the fan-in
# of the maximum registers keep their threshold for it: with them moved up,
# the masking path of release 1.3 ended 7 ps short of setup, and the ECO's
# repair of a few cells gained nothing on it.
set leakage_keep_fanin_of {u_softmax.max_q*}
set leakage_rounds 10
