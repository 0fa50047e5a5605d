#!/bin/bash
# -----------------------------------------------------------------------------
# simulate.sh
# Four-state standby simulation of a netlist at one period
# -----------------------------------------------------------------------------

set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
source tools/env.sh

NETLIST=${NETLIST:?NETLIST names the netlist}
OUT=${OUT:?OUT names the output folder}
PERIOD_PS=${PERIOD_PS:?PERIOD_PS gives the core clock period}
WINDOW_CYCLES=${WINDOW_CYCLES:-20480}
CELLS=${CELLS:-$FLOW_HOME/platforms/asap7/verilog/stdcell}

mkdir -p "$OUT"
rm -f "$OUT/standby.vcd" "$OUT/standby.log"

# Cell models, clamp forces and file list
source tests/sim_files.sh
prepare_design || exit 1
design_files rtl/macros/fakeregfile_128x64.v tests/standby/so_standby_tb.sv > "$OUT/files.f"

# Run
period_ns=$(awk -v ps="$PERIOD_PS" 'BEGIN { printf "%.5f", ps / 1000 }')
start=$(date +%s)
sim_run so_standby_tb "$OUT/files.f" "$OUT/standby.log" +test=standby +period_ns="$period_ns" \
  +window_cycles="$WINDOW_CYCLES" +dump="$OUT/standby.vcd"
status=$?
echo "standby-sim: $(($(date +%s) - start)) s at $PERIOD_PS ps, log $OUT/standby.log"

grep -E '^(standby: (workload|pwr_ack|window|PASS)|BENCH FAIL)' "$OUT/standby.log"
if [ $status -ne 0 ] || grep -q 'BENCH FAIL' "$OUT/standby.log" || ! grep -q '^standby: PASS' "$OUT/standby.log"; then
  tail -20 "$OUT/standby.log"
  echo "standby-sim: FAIL (exit $status)"
  exit 1
fi
