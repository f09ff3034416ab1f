read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# ADDER TREE AT RVT
# Every logic cell and flop under u_tree takes its RVT twin, which slows stages E8 and E9. Clock gates keep their cells.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "u_tree/*" [$inst getName]] || [string match "ICG*" $master]} {
    continue
  }
  if {![regexp {^(\w+)_ASAP7_75t_(L|SL)$} $master -> base]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_R]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
if {$swapped == 0} {
  puts "slow_adder_tree: no LVT or SLVT cell under u_tree"
  exit 1
}
puts "$swapped cells under u_tree now RVT"

write_db $::env(ODB)
