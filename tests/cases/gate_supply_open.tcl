read_db $::env(CASE_IN)

# The first scan flop loses its VDD connection.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "disconnected [$inst getName]/VDD"
    break
  }
}

write_db $::env(CASE_OUT)
