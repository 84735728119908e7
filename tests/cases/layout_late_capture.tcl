read_db $::env(LAYOUT_DATABASE)
set block [ord::get_db_block]

# Two delay cells go between its clock leaf and the register that captures
# adc_d[5], which takes that register past the ADC bus's hold window and away
# from the other capture registers.
set register [$block findInst {u_core.u_adc_capture.beat\[5\]$_DFF_PN0_}]
if {$register eq "NULL"} {
  error "no register captures adc_d\[5\]"
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set location [$register getLocation]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
foreach index {0 1} {
  set cell [odb::dbInst_create $block $delay late_capture_$index]
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  [$cell findITerm VDD] connect [$block findNet VDD]
  [$cell findITerm VSS] connect [$block findNet VSS]
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block late_capture_net_$index]
  [$cell findITerm X] connect $net
}
$clock_pin connect $net
puts "delayed the clock of [$register getName]"

# The new nets have no global routes, so all are dropped and the check
# estimates every net from placement.
foreach net [$block getNets] {
  $net clearGuides
}

file mkdir build/layout_check/cases
write_db build/layout_check/cases/late_capture.odb
