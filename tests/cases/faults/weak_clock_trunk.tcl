read_db $::env(ODB)
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]

# TRUNK BUFFERS
# The trunk is the chain of buffers from the clk port, each the only load of its net, up to the tap of the tree.
set net [$block findNet clk]
set swapped {}
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match "BUF*" [[[lindex $loads 0] getMaster] getName]]} {
    break
  }
  set inst [lindex $loads 0]
  $inst swapMaster $weak
  lappend swapped [$inst getName]
  set net [[$inst findITerm Y] getNet]
}
if {[llength $swapped] == 0} {
  puts "weak_clock_trunk: no trunk buffer on clk"
  exit 1
}
puts "trunk buffers now BUFx2: $swapped"

write_db $::env(ODB)
