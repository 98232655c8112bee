# SPARE KINDS
# Each kind of new cell names the spare functions that can serve it, with the
# spare's pin for each pin of the kind. An OR can also be an AO22 with its
# second inputs left on the high tie, and an AO21 is an AO22 with B2 left
# there.
set spare_kinds {
    AND2  {and2x2 {A A B B output Y}}
    NAND2 {nand2x1 {A A B B output Y}}
    NOR2  {nor2x1 {A A B B output Y}}
    OR    {or2x2 {A A B B output Y} ao22x1 {A A1 B B1 output Y}}
    INV   {invx1 {A A output Y} invx3 {A A output Y}}
    BUF   {bufx4 {A A output Y}}
    AO21  {ao22x1 {A1 A1 A2 A2 B B1 output Y}}
    AO22  {ao22x1 {A1 A1 A2 A2 B1 B1 B2 B2 output Y}}
    FLOP  {sdfhx1 {D D output QN}}
}
set metal_net_prefix metal_
set metal_placement_rounds 30
set metal_placement_hysteresis 2.0
# Spares left out of the choice. A used flop keeps its scan link, whose net
# is then routed again, and the link of spare_09_sdfhx1_0 runs on M5.
set metal_avoid {spare_09_sdfhx1_0}

# ROUTING
# The change is routed on the fewest signal layers that reach timing, with
# every other net held as it is.
set metal_bottom_layer M2
set metal_top_layer M4
