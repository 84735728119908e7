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

# A flop leaves its place in a chain, and the scan input behind it takes the
# flop's own scan input.
proc take_out {flop} {
  set input [[$flop findITerm SCD] getNet]
  foreach iterm [scan_inputs [[$flop findITerm Q] getNet]] {
    $iterm disconnect
    $iterm connect $input
  }
  [$flop findITerm SCD] disconnect
}

proc put_ahead_of {flop iterm} {
  [$flop findITerm SCD] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect [[$flop findITerm Q] getNet]
  puts "[$flop getName] now ahead of [[$iterm getInst] getName]"
}

# The first stage of the core reset synchronizer, whose data input is a tie
# cell, moves to the scan-out end of chain 3, and the first stage of the MBIST
# start synchronizer to the input of the first lockup latch by name.
set reset_stage [$block findInst {u_core.u_clock_reset.u_core_reset_sync.stages\[0\]$_DFF_PN0_}]
set start_stage [$block findInst {u_core.u_mbist_controller.u_start_sync.stages\[0\]$_DFF_PN0_}]
set latches [lsort [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^scan_lockup_\d+_\d+$}]]
if {$reset_stage eq "NULL" || $start_stage eq "NULL" || [llength $latches] == 0} {
  error "a synchronizer stage or the lockup latches are missing"
}

take_out $reset_stage
put_ahead_of $reset_stage [[$block findInst scan_out_mux_3] findITerm A1]
take_out $start_stage
put_ahead_of $start_stage [[$block findInst [lindex $latches 0]] findITerm D]

file mkdir build/chain_check/cases
write_db build/chain_check/cases/synchronizer_end.odb
