#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh
# Four-state power, reset and memory BIST tests
# -----------------------------------------------------------------------------

set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
source tools/env.sh

# NETLIST names a gate-level netlist to test in place of the RTL
NETLIST=${NETLIST:-}
OUT=${OUT:-build/tests/power}
CELLS=${CELLS:-$FLOW_HOME/platforms/asap7/verilog/stdcell}
mkdir -p "$OUT"

passed=0
failed=0

# =============================================================================
# File lists
# =============================================================================

source tests/sim_files.sh
prepare_design || exit 1

design_files rtl/macros/fakeregfile_128x64.v tests/power/so_power_x_tb.sv > "$OUT/design.f"

# Staging macro model with bit 37 of word 127 stuck at one. The fault sits in
# the last line because the line pool hands out the lowest free line first, so
# the traffic that the BIST run sends ahead of BIST never reaches it (line 81
# at most with seed 1) and only BIST can find it.
stuck_read="rdata_out <= (raddr_in == 7'd127) ? memory[raddr_in] | 64'h0000_0020_0000_0000 : memory[raddr_in];"
sed "s/rdata_out <= memory\[raddr_in\];/$stuck_read/" rtl/macros/fakeregfile_128x64.v \
  > "$OUT/fakeregfile_128x64_stuck.v"
if [ "$(grep -c -F "$stuck_read" "$OUT/fakeregfile_128x64_stuck.v")" -ne 1 ]; then
  echo "no read port to fault in rtl/macros/fakeregfile_128x64.v"
  exit 1
fi
design_files "$OUT/fakeregfile_128x64_stuck.v" tests/power/so_power_x_tb.sv > "$OUT/stuck.f"

# =============================================================================
# Checks
# =============================================================================

# result NAME STATUS DETAIL
result() {
  if [ "$2" -eq 0 ]; then
    echo "PASS  $1"
    passed=$((passed + 1))
  else
    echo "FAIL  $1: $3"
    failed=$((failed + 1))
  fi
}

# A run passes when its last bench line is BENCH PASS and it printed no failure
bench_status() {
  local log=$1
  [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"
}

# Control outputs known from the third edge of reset on, through a short run
sim_run antshrike_so_tb "$OUT/design.f" "$OUT/control.log" +test=ring_full
status=$?
bench_status "$OUT/control.log" || status=1
result "control outputs known after reset" $status "see $OUT/control.log"

# Two power cycles with every u_core output unknown, then memory BIST
sim_run so_power_x_tb "$OUT/design.f" "$OUT/power_x.log" +test=power +dump="$OUT/power_x.vcd"
status=$?
bench_status "$OUT/power_x.log" || status=1
grep -q "^power_x: 2 forced windows" "$OUT/power_x.log" || status=1
result "outputs clamped and model matched after forced power cycles" $status "see $OUT/power_x.log"

python3 tests/power/check_always_on.py ${NETLIST:+--netlist} "$OUT/power_x.vcd" > "$OUT/always_on.log" 2>&1
result "always-on block known while the switched domain is unknown" $? "$(tail -1 "$OUT/always_on.log")"

# rst_n pulsed three times while powered down with pwr_req held high, on
# another seed. The dump runs from the first pulse until the clamps open after
# the restore.
sim_run so_power_x_tb "$OUT/design.f" "$OUT/power_reset.log" +test=reset_off +seed=2 +reset_window \
  +dump="$OUT/power_reset.vcd"
status=$?
bench_status "$OUT/power_reset.log" || status=1
grep -q "^power_reset: PASS" "$OUT/power_reset.log" || status=1
result "rst_n while powered down: held off, outputs clamped, model matched after restore" $status \
  "$(grep -o -m1 -E 'BENCH FAIL.*|power_reset: FAIL .+' "$OUT/power_reset.log" || echo "see $OUT/power_reset.log")"

python3 tests/power/check_always_on.py ${NETLIST:+--netlist} "$OUT/power_reset.vcd" > "$OUT/power_reset_always_on.log" 2>&1
result "rst_n while powered down: always-on block known" $? "$(tail -1 "$OUT/power_reset_always_on.log")"

# Memory BIST with a stuck bit in every staging macro model
sim_run antshrike_so_tb "$OUT/stuck.f" "$OUT/bist_stuck.log" +test=mbist +mbist_faulty
status=$?
bench_status "$OUT/bist_stuck.log" || status=1
grep -q "mbist_fail high with a stuck bit" "$OUT/bist_stuck.log" || status=1
result "memory BIST finds a stuck bit" $status "see $OUT/bist_stuck.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
