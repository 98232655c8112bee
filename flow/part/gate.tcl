source $::env(FLOW_DIR)/common/libs.tcl
source $::env(FLOW_DIR)/part/settings.tcl

# A bad case runs the same checks on a database and constraints of its own.
set stage_dir $::env(BUILD_DIR)/gate
if {[info exists ::env(GATE_DIR)]} {
  set stage_dir $::env(GATE_DIR)
}
file mkdir $stage_dir

set layout_db $::env(BUILD_DIR)/spares/spares.odb
if {[info exists ::env(GATE_DB)]} {
  set layout_db $::env(GATE_DB)
}
read_db $layout_db

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record [open $stage_dir/gate.txt w]
set failed {}

proc verdict {check faults summary} {
  set result [expr {[llength $faults] ? "FAIL" : "pass"}]
  puts $::record "$check $result $summary"
  puts "gate $check: $result, $summary"
  foreach fault [lrange $faults 0 19] {
    puts $::record "  $fault"
    puts "  $fault"
  }
  if {[llength $faults]} {
    lappend ::failed $check
  }
}

# CONSTRAINTS
# A pattern that matches nothing is only a warning, and the read goes on
# without that constraint. So the constraints must read without a message.
with_output_to_variable messages {read_sdc $::env(SDC_FILE)}
set faults [lsearch -all -inline -not [split $messages "\n"] {}]
set out [open $stage_dir/sdc_messages.txt w]
puts -nonewline $out $messages
close $out
verdict constraints $faults "lines printed while reading [file tail $::env(SDC_FILE)]: [llength $faults]"

# UNCONSTRAINED ENDPOINTS
source $platform_dir/setRC.tcl
check_setup -verbose > $stage_dir/setup.txt
report_checks -unconstrained -format end -group_path_count 20 > $stage_dir/unconstrained.txt
set in [open $stage_dir/setup.txt]
set faults [lsearch -all -inline -not [split [read $in] "\n"] {}]
close $in
verdict timing $faults "lines from the setup check: [llength $faults]"

# MACROS
# The cells are not legal before detailed placement, so only the macros are
# held to rows, sites and orientation here.
set core [$block getCoreArea]
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set faults {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "$name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_step || ([$box yMin] - [$core yMin]) % $row_step} {
    lappend faults [format "%s is off the site and row grid at (%.3f, %.3f)" $name \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "$name has the orientation [$inst getOrient], across the rows"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps $other"
    }
  }
  lappend boxes $name $box
}
verdict macros $faults "macros placed: [expr {[llength $boxes] / 2}]"

# SUPPLY
# Before legalization the cells do not sit on the rails, so the grid is
# checked as at the floorplan and every supply pin by its connection.
set faults {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "grid of $net: $message"
  }
}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr pins
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is open"
    } elseif {[$net getName] ne $expected} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
verdict supply $faults "supply pins: $pins"
close $record

if {[llength $failed]} {
  error "the gate failed on: [join $failed {, }]"
}

write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
