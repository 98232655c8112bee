set stage pdn
source $::env(FLOW_DIR)/top/common.tcl

open_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The spine has M5 and M6 straps of its own, like the partitions, so that
# the stacks from the rails stop at M5 and leave the M6 tracks between the
# straps to the clock trunk and the spine's buses. The M7 straps run over
# the partitions, whose obstructions end at M6.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
    -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
    -pitch $strap_m7_pitch -offset $strap_m7_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing $strap_m8_spacing \
    -pitch $strap_m8_pitch -offset $strap_m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing $strap_m9_spacing \
    -pitch $strap_m9_pitch -offset $strap_m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays above M6 break the kit's cut spacing, so every
# connect there takes a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION SUPPLY PINS
# Each M7 strap lands on the partition's M6 supply straps where they cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $part_master \
    -grid_over_boundary -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

source $::env(FLOW_DIR)/top/feed_points.tcl

save_stage pdn
