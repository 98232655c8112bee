set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# UNIT INSTANCES FROM THE RTL
proc unit_instance {module} {
    foreach file $::env(RTL_FILES) {
        set source [open $file]
        set text [read $source]
        close $source
        if {![regexp {\mmodule\s+attn_engine\M} $text]} continue
        if {[regexp "\\m$module\\s+(?:#\\s*\\(\[^;\]*?\\)\\s*)?(\\w+)\\s*\\(" $text -> name]} {
            return $name
        }
    }
    error "no instance of $module in attn_engine"
}

source $::env(FLOW_DIR)/top/pipeline.tcl

set stages {}
foreach inst [$block getInsts] {
    if {[is_stage $inst]} { lappend stages $inst }
}
puts "[llength $stages] pipeline stage registers"

# REGIONS
# Each region spans the spine's rows and is as wide as the unit's cells need
# at the density of the settings; other cells may still enter it.
set region_bottom [expr {$spine_bottom + 1.08}]
set region_top [expr {$spine_top - 1.08}]
set region_height [expr {$region_top - $region_bottom}]

proc unit_cells {units} {
    set found {}
    foreach module $units {
        set name [unit_instance $module]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[regexp "^\\\\?$name\[./\]" [$inst getName]] && ![is_stage $inst]} {
                lappend found $inst
            }
        }
    }
    return $found
}

proc cell_area {cells} {
    set area 0.0
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    }
    return $area
}

proc unit_width {cells} {
    expr {max(10.0, [cell_area $cells] / ($::region_height * $::region_density))}
}

# The region is sized for all of a unit's cells, but only its registers
# become members, so that its logic can spread where the wiring needs room.
proc make_region {name cells center} {
    set width [unit_width $cells]
    set left [expr {max($::margin, $center - $width / 2)}]
    set right [expr {min($::die_width - $::margin, $left + $width)}]
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
        [expr {round($left * $::micron)}] [expr {round($::region_bottom * $::micron)}] \
        [expr {round($right * $::micron)}] [expr {round($::region_top * $::micron)}]
    set members 0
    foreach inst $cells {
        if {[is_flop $inst]} {
            $region addInst $inst
            incr members
        }
    }
    puts [format "region %s: %d cells, %d registers as members, x %.1f to %.1f um" \
        $name [llength $cells] $members $left $right]
}

set west_cells [unit_cells $west_units]
set west_width [unit_width $west_cells]
make_region west_end $west_cells [expr {$margin + $west_width / 2}]
make_region kv_steering [unit_cells attn_kvsteer] $middle
make_region register_block [unit_cells attn_regs] $register_x
