read_db $::env(CASE_IN)

# The westmost macro moves east by half a site, off the site grid but still
# inside the core and clear of its neighbour.
set block [ord::get_db_block]
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ($macro eq "" || [[$inst getBBox] xMin] < [[$macro getBBox] xMin])} {
    set macro $inst
  }
}
set step [expr {round(0.054 * [$block getDbUnitsPerMicron] / 2)}]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + $step}] $y
$macro setPlacementStatus FIRM
puts "moved [$macro getName] by $step units"

write_db $::env(CASE_OUT)
