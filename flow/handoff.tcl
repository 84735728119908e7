source flow/settings.tcl
set handoff $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set corner_names {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set corner_name [dict get $corner_names $corner]
set modes {func shift capture mbist tap}

proc flatten {path} {
  set lines {}
  set file [open $path]
  foreach line [split [string trimright [read $file] \n] \n] {
    if {[regexp {^source\s+(\S+)\s*$} $line -> included]} {
      lappend lines "# $included" {*}[flatten $included]
    } else {
      lappend lines $line
    }
  }
  close $file
  return $lines
}

proc write_lines {path lines} {
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
}

# LIBRARIES
# Sign-off reads the kit's pad Liberty, not the platform's copy, so the views do too.
set pad_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
foreach lib [set ${corner}_libs] {
  if {[string match sg13g2_io_* [file tail $lib]]} {
    set lib $pad_views/[file tail $lib]
  }
  read_liberty $lib
}

read_db $::env(FLOW_OUT)/6_final.odb
read_spef $::env(HANDOFF_SPEF)

# TIMING MODEL
# The model is written from the functional constraints without the board's driver and
# load, since its arcs are tables over output load and a driving cell on the clock ports
# would be counted into every arc. The forwarded clock's definition on the out_clk port
# is left out too, so that the port gets an arc from core_clk and not from itself.
set model_sdc $handoff/model_$corner.sdc
set model_lines [flatten constraints/func.sdc]
set model_lines [lsearch -all -inline -not -regexp $model_lines {^set_(driving_cell|load)\s|out_clk_pin}]
write_lines $model_sdc $model_lines
read_sdc $model_sdc
set_propagated_clock [all_clocks]
report_parasitic_annotation
set model $handoff/yambol_rx_$corner_name.lib
write_timing_model -library_name yambol_rx_$corner_name -cell_name yambol_rx $model
file delete $model_sdc

# ABSTRACT AND CONSTRAINTS
# Written once, in the slow session. Each mode's SDC is its file with every sourced
# file inlined, so that it stands alone with its comments.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set pin_layer [[ord::get_db_tech] findLayer [lindex $signal_layers end]]

  # The database gives each supply net a single pin. Every supply bond pad becomes a pin
  # of the abstract as well, on the layer of the signal pins, so that each of the 60 bond
  # pads is a pin there.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "PAD_POWER"} {
      continue
    }
    set bond [$block findInst IO_BOND_[$inst getName]]
    set port [$block findBTerm [[[$bond findITerm pad] getNet] getName]]
    set box [$bond getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set existing {}
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        lappend existing [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    if {$corners in $existing} {
      continue
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $pin_layer {*}$corners
    $pin setPlacementStatus FIRM
  }
  write_abstract_lef -bloat_occupied_layers $handoff/yambol_rx.lef

  foreach mode $modes {
    set header "# yambol_rx, $mode mode: constraints/$mode.sdc with its sourced files inlined by flow/handoff.tcl"
    write_lines $handoff/yambol_rx_$mode.sdc [list $header {*}[flatten constraints/$mode.sdc]]
  }
}
