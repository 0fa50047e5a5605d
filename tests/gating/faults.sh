#!/bin/bash
# -----------------------------------------------------------------------------
# faults.sh
# Planted clock-gating faults, each caught by its test
# -----------------------------------------------------------------------------

set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"

OUT=$(realpath -m "${OUT:-build/tests/gating-faults}")
rm -rf "$OUT"
mkdir -p "$OUT"

# Patch in tests/cases, the test that must fail on it, and a pattern of the
# failure that it must report
FAULTS=(
  "gating_read_data_on_arvalid.patch  standby_poll  axi_rdata|read of STATUS"
  "gating_phase_seen_gated.patch      offset_write  WRITE_OFFSET|COMMITTED"
  "gating_reset_undelayed.patch       reset_clk     register groups wrong in rst_n"
)

caught=0
missed=0
for fault in "${FAULTS[@]}"; do
  read -r patch test says <<< "$fault"
  says=${fault#*"$test"}
  says=${says#"${says%%[![:space:]]*}"}
  name=${patch%.patch}
  copy="$OUT/$name/design"
  mkdir -p "$copy"

  # A copy of the tracked files, with the fault applied
  git ls-files -z | xargs -0 cp --parents -t "$copy"
  if ! patch -d "$copy" -p1 --quiet < "tests/cases/$patch"; then
    echo "MISSED  $name: tests/cases/$patch does not apply"
    missed=$((missed + 1))
    continue
  fi

  ( cd "$copy" && TESTS=$test OUT="$OUT/$name/run" bash tests/gating/run.sh ) > "$OUT/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL  $test" "$OUT/$name.log" && grep -q -E "BENCH FAIL.*($says)" "$OUT/$name/run/$test.log"; then
    echo "CAUGHT  $name: $(grep -m1 -o 'BENCH FAIL.*' "$OUT/$name/run/$test.log")"
    caught=$((caught + 1))
  else
    echo "MISSED  $name: $test did not fail with \"$says\" (see $OUT/$name.log)"
    missed=$((missed + 1))
  fi
done

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
