read_db $::env(LAYOUT_DATABASE)
set block [ord::get_db_block]

# Unplaced delay cells worth 10% of the cell area are added under hold names, as
# an overdone hold repair would leave them, and one inverter takes a hold name.
set cell_area 0
set inverter NULL
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller]} continue
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  if {$inverter eq "NULL" && [string match sg13g2_inv_* [$master getName]]} {
    set inverter $inst
  }
}
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set count [expr {int(ceil(0.10 * $cell_area / ([$delay getWidth] * [$delay getHeight])))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $delay hold_extra_$index
}
$inverter rename hold_inverter
puts "added $count sg13g2_dlygate4sd3_1 and renamed an inverter to [$inverter getName]"

file mkdir build/layout_check/cases
write_db build/layout_check/cases/hold_cells.odb
