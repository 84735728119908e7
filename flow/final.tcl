source flow/settings.tcl
set out $::env(FLOW_OUT)
set_thread_count $thread_count
read_db $out/6_eco.odb

# PORT PINS
# A port's pin lies on its bond pad, which carries every metal from Metal2 up. The pin
# moves from TopMetal2 to Metal5, so that no signal shape stands above the signal layers.
set tech [ord::get_db_tech]
set pin_layer [$tech findLayer [lindex $signal_layers end]]
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach pin [$bterm getBPins] {
    set boxes [lmap box [$pin getBoxes] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      odb::dbBox_create $pin $pin_layer $x0 $y0 $x1 $y1
    }
    $pin setPlacementStatus $status
  }
}

# FINAL DATABASE
# The netlist leaves out the filler cells, which have no function and no model pins.
global_connect
write_db $out/6_final.odb
write_def $out/6_final.def
set fillers [lmap name {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} {set name}]
write_verilog -remove_cells $fillers $out/6_final.v

# EXTRACTION
# The flow's own reports read sign-off's parasitics at each corner.
source flow/rc.tcl
write_signoff_parasitics $out/6_final
report_design_area
