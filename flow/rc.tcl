# PARASITICS
# The platform's wire values serve the estimates, but its via values (2 ohm a cut on
# Via1 to Via4) are a tenth of the technology LEF's (20 ohm), and the database keeps
# what was set last, for extraction too. The cuts take the LEF's values again.

# Sign-off extracts once with the kit's rules and the LEF's cuts, and scales the
# capacitance for its corners through the SPEF's C_UNIT: 1.12 at maximum RC for the slow
# corner and 0.88 at minimum RC for the fast one.
set capacitance_scale {slow 1.12 fast 0.88}

# Cut resistance in ohm for each cut layer of a LEF, Cont left out.
proc lef_cut_resistance {lef} {
  set values {}
  set layer ""
  set cut 0
  set handle [open $lef]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && $layer ne "Cont" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $handle
  if {[dict size $values] == 0} {
    error "no cut resistance in $lef"
  }
  return $values
}

# Estimates and database alike; set_layer_rc takes kilohm once a library sets the units.
# In a session with the slow and fast corners, the wire capacitance of each corner takes
# sign-off's scale for it, so estimates and sign-off read the same corner.
proc set_estimate_rc {} {
  global platform capacitance_scale
  uplevel #0 {source $platform/setRC.tcl}
  dict for {layer ohms} [lef_cut_resistance [lindex $::lef_files 0]] {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
  if {[catch {sta::find_scene slow} scene] || $scene eq "NULL"} {
    return
  }
  set handle [open $platform/setRC.tcl]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach {corner scale} $capacitance_scale {
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer ohms farads]} {
        set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
      } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $line -> kind ohms farads]} {
        set_wire_rc -corner $corner -$kind -resistance $ohms -capacitance [expr {$farads * $scale}]
      }
    }
  }
}

# The database alone, for extraction in a session without libraries.
proc set_extraction_cuts {} {
  dict for {layer ohms} [lef_cut_resistance [lindex $::lef_files 0]] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# SIGN-OFF PARASITICS
# The flow writes the same three files as sign-off.

proc write_signoff_parasitics {prefix} {
  global platform capacitance_scale
  set_extraction_cuts
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $prefix.spef
  set handle [open $prefix.spef]
  set text [read $handle]
  close $handle
  foreach {corner scale} $capacitance_scale {
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
      error "no C_UNIT line of 1 PF in $prefix.spef"
    }
    set handle [open ${prefix}_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
  }
}
