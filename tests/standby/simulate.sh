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

# Cell models of every threshold, and the clamp forces of this netlist
python3 tests/power/cell_variants.py "$OUT/cells" "$CELLS"/asap7sc7p5t_*RVT*.v "$CELLS/empty.v"
python3 tests/power/clamp_forces.py --scope dut "$NETLIST" "$OUT/clamp_forces.svh" > "$OUT/forces.log" || {
  cat "$OUT/forces.log"
  exit 1
}

{
  sim_include_dir "$OUT"
  echo "$NETLIST"
  for cells in "$CELLS"/asap7sc7p5t_*RVT*.v "$CELLS/empty.v" "$OUT"/cells/*.v; do
    sim_library_line "$cells"
  done
  echo rtl/macros/fakeregfile_64x64.v
  echo rtl/macros/fakeregfile_128x64.v
  echo tb/so_tb_pkg.sv
  echo tests/standby/so_standby_tb.sv
} > "$OUT/files.f"

# Run
period_ns=$(awk -v ps="$PERIOD_PS" 'BEGIN { printf "%.5f", ps / 1000 }')
start=$(date +%s)
sim_run so_standby_tb "$OUT/files.f" "$OUT/standby.log" +period_ns="$period_ns" +window_cycles="$WINDOW_CYCLES" \
  +dump="$OUT/standby.vcd"
status=$?
echo "standby-sim: $(($(date +%s) - start)) s at $PERIOD_PS ps, log $OUT/standby.log"

grep -E '^standby: (workload|pwr_ack|window|FAIL|PASS)' "$OUT/standby.log"
if [ $status -ne 0 ] || ! grep -q '^standby: PASS' "$OUT/standby.log"; then
  tail -20 "$OUT/standby.log"
  echo "standby-sim: FAIL (exit $status)"
  exit 1
fi
