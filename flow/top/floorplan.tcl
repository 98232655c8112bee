set stage floorplan
source $::env(FLOW_DIR)/top/common.tcl

# NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lef_files $part_lef] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

# DIE FROM THE PARTITIONS
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster $part_master]
set part_width [expr {[$partition getWidth] / double($micron)}]
set part_height [expr {[$partition getHeight] / double($micron)}]

set margin [expr {$die_margin_rows * $row_height}]
set spine [expr {$spine_rows * $row_height}]

proc snap {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}
set channel [snap $channel $site_width]
set pitch_x [snap [expr {$part_width + $channel}] $site_width]
set part_rows [expr {int(ceil($part_height / $row_height - 1e-6))}]
set die_width [snap [expr {2 * $margin + 3 * $pitch_x + $part_width}] $site_width]
set die_height [expr {2 * $margin + 2 * $part_rows * $row_height + $spine}]
set spine_bottom [expr {$margin + $part_rows * $row_height}]
set spine_top [expr {$spine_bottom + $spine}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_wires

# PARTITIONS
# u_part0 to u_part3 stand west to east above the spine with their pins facing
# down, and u_part4 to u_part7 below it, mirrored so that their pins face up.
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $part_master} continue
    $inst getName
}]]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}} {
    error "expected the partitions u_part0 to u_part7, found: $partitions"
}
foreach name $partitions {
    set index [string range $name 6 end]
    set column [expr {$index % 4}]
    set x [expr {$margin + $column * $pitch_x}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $x $spine_top] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $x $margin] -orientation MX -exact
    }
}

# The site grid leaves the partitions' M5 pins between the top's M5 tracks,
# where the router finds no access. Each partition moves along x to the
# nearest position that puts its pins on the tracks, a shift far inside the
# channel and the row halo.
set pin_layer [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $pin_layer] getGridPatternX 0] track_origin track_count track_step
foreach name $partitions {
    set inst [$block findInst $name]
    set pin_x ""
    foreach iterm [$inst getITerms] {
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        if {[$shape getTechLayer] eq $pin_layer} {
            set box [$iterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            break
        }
    }
    if {$pin_x eq ""} {
        error "$name has no pin on [$pin_layer getName]"
    }
    set shift [expr {$track_origin + round(double($pin_x - $track_origin) / $track_step) * $track_step - $pin_x}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
    puts [format "%s moved by %.3f um onto the M5 tracks" $name [expr {double($shift) / $micron}]]
}

# ROWS AND TAPS
# The channels between partitions are narrower than a tapped row needs, so
# their row pieces are dropped and they carry wires only.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $part_halo_x \
    -halo_width_y $part_halo_y \
    -row_min_width 14

# PINS
proc track {layer direction coordinate} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$direction eq "x"} {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set step [lindex [$grid getGridPatternX 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set step [lindex [$grid getGridPatternY 0] 2]
    }
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set at [expr {round($coordinate * $micron)}]
    set index [expr {round(double($at - $origin) / $step)}]
    expr {($origin + $index * $step) / double($micron)}
}

proc port_bits {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# Spreads the ports evenly over a span of one edge, on the track nearest to
# each slot.
proc spread {ports layer edge from to} {
    set count [llength $ports]
    set step [expr {($to - $from) / double($count)}]
    set slot 0
    foreach port $ports {
        set along [expr {$from + ($slot + 0.5) * $step}]
        switch $edge {
            west  { set location [list 0 [track $layer y $along]] }
            north { set location [list [track $layer x $along] $::die_height] }
            south { set location [list [track $layer x $along] 0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr slot
    }
}

set west_from [expr {$spine_bottom + 1.08}]
set west_to [expr {$spine_top - 1.08}]
spread [port_bits {q_*}] [lindex $west_layers 0] west $west_from $west_to
spread [port_bits {res_*}] [lindex $west_layers 1] west $west_from $west_to

set kv_ports [port_bits {kv_*}]
set kv_span [expr {[llength $kv_ports] * $edge_pin_pitch}]
set middle [expr {$die_width / 2}]
spread $kv_ports $edge_layer north [expr {$middle - $kv_span / 2}] [expr {$middle + $kv_span / 2}]

spread {clk rst_n} $edge_layer south [expr {$margin + 2}] [expr {$margin + 4}]

# The scan pins of each partition stand under its column, and the register
# port with the top's own chains under the register block.
for {set column 0} {$column < 4} {incr column} {
    set ports {}
    foreach index [list $column [expr {$column + 4}]] {
        for {set bit [expr {8 * $index}]} {$bit < 8 * $index + 8} {incr bit} {
            lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
        }
    }
    set left [expr {$margin + $column * $pitch_x + 0.3 * $part_width}]
    spread $ports $edge_layer south $left [expr {$left + [llength $ports] * $edge_pin_pitch}]
}
set register_ports [concat [port_bits {reg_*}] scan_en]
for {set bit 64} {$bit < 68} {incr bit} {
    lappend register_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set register_x [expr {$margin + 2 * $pitch_x + 0.6 * $part_width}]
set register_span [expr {[llength $register_ports] * $edge_pin_pitch}]
spread $register_ports $edge_layer south [expr {$register_x - $register_span / 2}] [expr {$register_x + $register_span / 2}]

# SPINE GUIDANCE
source $::env(FLOW_DIR)/top/regions.tcl

set summary [format "die %.3f x %.3f um, spine %.3f um from y %.3f, channel %.3f um, partition %.3f x %.3f um" \
    $die_width $die_height $spine $spine_bottom $channel $part_width $part_height]
puts $summary
set record [open $stage_dir/floorplan.txt w]
puts $record $summary
close $record
save_stage floorplan
