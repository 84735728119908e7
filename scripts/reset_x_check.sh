#!/bin/sh
set -u

netlist=${1:-build/flow/6_final.v}
out=${2:-build/sim_check/reset_x}
limit=${RESET_X_TIMEOUT:-600}

fail() {
  echo "FAIL reset_x $*"
  exit 1
}

# INPUTS
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -s "$netlist" ] || fail "netlist $netlist not found"
grep -q '^module yambol_rx *(' "$netlist" || fail "netlist $netlist has no module yambol_rx"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_io/verilog/sg13g2_io.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for model in $models; do
  [ -s "$model" ] || fail "model $model not found"
done

mkdir -p "$out" || fail "cannot create $out"
rm -f "$out/reset_x.vvp" "$out/compile.log" "$out/simulation.log"

# COMPILE
# The SRAM models are taken in their FUNCTIONAL form, which has no timing
# checks. Icarus ignores the cells' specify blocks and says so once for each
# ifnone path. Any other message stops the check, since it may be a port that
# did not bind.
timeout "$limit" iverilog -g2012 -DFUNCTIONAL -o "$out/reset_x.vvp" -s reset_x_tb \
  tb/reset_x_tb.v $models "$netlist" > "$out/compile.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "iverilog exited with $status, see $out/compile.log"
if grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$out/compile.log" | grep -q .; then
  fail "unexpected compiler messages in $out/compile.log"
fi

# SIMULATE
timeout "$limit" vvp -n "$out/reset_x.vvp" > "$out/simulation.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$out/simulation.log" | grep -v '^PASS reset_x '
[ $status -eq 0 ] || fail "vvp exited with $status, see $out/simulation.log"
grep -q '^FAIL ' "$out/simulation.log" && fail "see $out/simulation.log"
summary=$(grep '^PASS reset_x ' "$out/simulation.log")
[ -n "$summary" ] || fail "no verdict in $out/simulation.log"
echo "$summary on $netlist"
