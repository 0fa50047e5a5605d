#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh
# Clock-gating tests in standby, resets and BIST
# -----------------------------------------------------------------------------

set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
source tools/env.sh

# NETLIST names a gate-level netlist to test in place of the RTL, and TESTS
# picks some of the tests
NETLIST=${NETLIST:-}
OUT=${OUT:-build/tests/gating}
CELLS=${CELLS:-$FLOW_HOME/platforms/asap7/verilog/stdcell}
TESTS=${TESTS:-standby_poll offset_write reset_clk reset_axi restore bist}
mkdir -p "$OUT"

# =============================================================================
# File lists and register probes
# =============================================================================

source tests/sim_files.sh
prepare_design || exit 1
design_files rtl/macros/fakeregfile_128x64.v tests/gating/so_gating_tb.sv > "$OUT/design.f"

# Kit cells in the RTL (clock gates and clamps) are read as black boxes from
# their Liberty files when the register list is taken from the RTL
LIBERTY=${LIBERTY:-$FLOW_HOME/platforms/asap7/lib/NLDM}
if [ -n "$NETLIST" ]; then
  python3 tests/gating/register_probes.py "$OUT/register_probes.svh" --netlist "$NETLIST" > "$OUT/registers.log" 2>&1
else
  python3 tests/gating/register_probes.py "$OUT/register_probes.svh" \
    --liberty "$LIBERTY"/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib "$LIBERTY"/asap7sc7p5t_SIMPLE_RVT_TT_nldm_*.lib* \
    > "$OUT/registers.log" 2>&1
fi
status=$?
cat "$OUT/registers.log"
[ $status -eq 0 ] || { echo "FAIL  always-on register probes"; exit 1; }

# =============================================================================
# Tests
# =============================================================================

passed=0
failed=0
for test in $TESTS; do
  log="$OUT/$test.log"
  start=$(date +%s)
  sim_run so_gating_tb "$OUT/design.f" "$log" +test="gating_$test" +gating="$test" +seed=3
  status=$?
  grep -q "^gating: $test PASS" "$log" || status=1
  ! grep -q "BENCH FAIL" "$log" || status=1
  seconds=$(( $(date +%s) - start ))
  if [ $status -eq 0 ]; then
    echo "PASS  $test ($(sed -n 's/^gating: \([0-9]*\) cycles.*/\1/p' "$log") cycles, $seconds s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $test ($seconds s): $(grep -m1 -E 'BENCH FAIL.*|Error.*|error.*' "$log" || echo "see $log")"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
