source $::env(FLOW_DIR)/common/libs.tcl
source $::env(FLOW_DIR)/part/settings.tcl

set stage_dir $::env(BUILD_DIR)/pdn
file mkdir $stage_dir

read_db $::env(BUILD_DIR)/floorplan/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the supply pins of the partition; the top lands M7 on them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The memories have their supply pins as M4 bars across the whole macro, so
# the M5 straps that cross them connect by V4.
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_dir/pdn.odb
