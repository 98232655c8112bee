# The hand-built clock nets (the top's trunk and arms, held dont_touch) keep
# to the clock layers. Left to the router, one branch of the arms took an M4
# jog, and its partitions came 18 ps after the others.
set held {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net isDoNotTouch]} {
        lappend held [$net getName]
    }
}
if {[llength $held]} {
    set_net_routing -layers $::clock_routing_layers [get_nets $held]
}
puts "clock nets held to $::clock_routing_layers: [llength $held]"
