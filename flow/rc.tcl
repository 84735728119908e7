# PARASITICS
# The platform's wire values serve the estimates, but its via values (2 ohm a cut on
# Via1 to Via4) are a tenth of the technology LEF's (20 ohm), and the database keeps
# what was set last, for extraction too. The cuts take the LEF's values again.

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
proc set_estimate_rc {} {
  uplevel #0 {source $platform/setRC.tcl}
  dict for {layer ohms} [lef_cut_resistance [lindex $::lef_files 0]] {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}

# The database alone, for extraction in a session without libraries.
proc set_extraction_cuts {} {
  dict for {layer ohms} [lef_cut_resistance [lindex $::lef_files 0]] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
