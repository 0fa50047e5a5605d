# -----------------------------------------------------------------------------
# sim_files.sh
# Design file lists of the own four-state simulations
# -----------------------------------------------------------------------------

# Sourced by a test script after tools/env.sh, from the project root, with
# NETLIST (empty for the RTL), OUT and CELLS set.

# =============================================================================
# Generated inputs
# =============================================================================

# The kit models its regular threshold cells only; the netlist also uses the
# others, whose models are made under the output folder. The routed netlist
# also holds filler and tap cells, whose empty models are in empty.v. The
# forces that make the switched domain's outputs unknown are written for the
# RTL or the netlist.
prepare_design() {
  if [ -n "$NETLIST" ]; then
    python3 tests/power/cell_variants.py "$OUT/cells" "$CELLS"/asap7sc7p5t_*RVT*.v "$CELLS/empty.v" || return 1
    python3 tests/power/clamp_forces.py "$NETLIST" "$OUT/clamp_forces.svh" > "$OUT/forces.log"
  else
    python3 tests/power/core_forces.py rtl/so_core.sv "$OUT/core_forces.svh" > "$OUT/forces.log"
  fi || {
    cat "$OUT/forces.log"
    return 1
  }
}

# =============================================================================
# File list
# =============================================================================

# design_files MACRO_128 BENCH_FILE...
# The locked bench comes first among the bench files, and imports the size
# package, so that package is read with a netlist too.
design_files() {
  local macro_128=$1
  shift
  sim_include_dir "$OUT"
  if [ -n "$NETLIST" ]; then
    sim_define SO_NETLIST
    echo rtl/so_pkg.sv
    echo "$NETLIST"
    for cells in "$CELLS"/asap7sc7p5t_*RVT*.v "$CELLS/empty.v" "$OUT"/cells/*.v; do
      sim_library_line "$cells"
    done
    echo rtl/macros/fakeregfile_64x64.v
    echo "$macro_128"
  else
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' |
      sed "s#^rtl/macros/fakeregfile_128x64.v\$#$macro_128#"
    sim_library_line "$CELLS/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    sim_library_line "$CELLS/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  fi
  echo tb/so_tb_pkg.sv
  echo tb/antshrike_so_tb.sv
  printf '%s\n' "$@"
}
