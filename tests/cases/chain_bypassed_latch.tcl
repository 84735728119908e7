read_db $::env(CHAIN_DATABASE)
set block [ord::get_db_block]

# The first lockup latch by name is removed, and the flop behind it takes the
# launching flop's bit straight from the other clock tree.
set latches {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
    lappend latches [$inst getName]
  }
}
if {[llength $latches] == 0} {
  error "no lockup latch"
}
set latch [$block findInst [lindex [lsort $latches] 0]]
set name [$latch getName]
set input [[$latch findITerm D] getNet]
set loads {}
foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
odb::dbInst_destroy $latch
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $input
  puts "[[$iterm getInst] getName] now takes [$input getName] in place of $name"
}

file mkdir build/chain_check/cases
write_db build/chain_check/cases/bypassed_latch.odb
