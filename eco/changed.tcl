yosys -import
source flow/settings.tcl
set out $::env(ECO_FLOW_OUT)
proc read_libraries {} {
  global slow_libs
  foreach lib $slow_libs {
    read_liberty -lib -overwrite $lib
  }
}

# FROZEN AND PATCHED RTL
foreach {design files} [list frozen $::env(ECO_FROZEN_FILES) patched $::env(ECO_PATCHED_FILES)] {
  design -reset
  read_libraries
  foreach file $files {
    read_verilog -defer $file
  }
  hierarchy -check -top $top_module
  prep -flatten -top $top_module
  async2sync
  yosys rename $top_module $design
  select -module $design
  write_rtlil -selected $out/$design.il
  select -clear
}

# REGISTERS WHOSE NEXT STATE CHANGED
# Matched wires of the two designs are proved equal one step at a time. What stays
# unproven is a changed register or a wire that carries one.
design -reset
read_libraries
read_rtlil $out/frozen.il
read_rtlil $out/patched.il
equiv_make frozen patched equiv
hierarchy -top equiv
equiv_simple
tee -o $out/changed.txt equiv_status
