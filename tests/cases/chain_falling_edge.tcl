read_db $::env(CHAIN_DATABASE)
set block [ord::get_db_block]

proc scan_inputs {net} {
  set inputs {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set name [[$iterm getInst] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* $name])
        || ($pin eq "A1" && [string match scan_out_mux_* $name])} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The forwarded clock's toggle flop, the falling-edge flop at a chain's head,
# changes places with the rising-edge flop behind it.
set toggle [$block findInst {u_core.u_output_stage.out_clk$_DFF_NN0_}]
if {$toggle eq "NULL"} {
  error "no forwarded clock toggle flop"
}
set head_input [[$toggle findITerm SCD] getNet]
set toggle_output [[$toggle findITerm Q] getNet]
set next_inputs [scan_inputs $toggle_output]
if {[llength $next_inputs] != 1 || [[[lindex $next_inputs 0] getMTerm] getName] ne "SCD"} {
  error "the toggle flop feeds no single flop"
}
set next [[lindex $next_inputs 0] getInst]
set next_output [[$next findITerm Q] getNet]
set after [scan_inputs $next_output]

[$next findITerm SCD] disconnect
[$next findITerm SCD] connect $head_input
[$toggle findITerm SCD] disconnect
[$toggle findITerm SCD] connect $next_output
foreach iterm $after {
  $iterm disconnect
  $iterm connect $toggle_output
}
puts "[$next getName] now ahead of [$toggle getName]"

file mkdir build/chain_check/cases
write_db build/chain_check/cases/falling_edge.odb
