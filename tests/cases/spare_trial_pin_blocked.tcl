# Routing blockages on V1, M2 and M3 cover the first island's INVx1 and 20 nm
# around it, so the router can neither drop a via on its output nor pass
# over it. The cell's input is blocked too, and both faults name the cell.
set victim [$block findInst ${spare_prefix}00_invx1_0]
if {$victim eq "NULL"} { error "no spare ${spare_prefix}00_invx1_0" }
set box [$victim getBBox]
set margin 20
foreach layer {V1 M2 M3} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
puts "blocked: [$victim getName]/"
