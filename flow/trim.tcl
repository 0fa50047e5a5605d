# -----------------------------------------------------------------------------
# trim.tcl
# Clock thresholds of the ECO layout on sign-off's extraction
# -----------------------------------------------------------------------------

source $::env(LAYOUT_FLOW)/load.tcl
source $::env(LAYOUT_FLOW)/domains.tcl
source $::env(LAYOUT_FLOW)/backend.tcl
source $::env(LAYOUT_PLAN)
source $::env(LAYOUT_ECO_PLAN)
load_backend_stage 9_eco_finish 1

set block   [ord::get_db_block]
set eco_dir $::env(LAYOUT_FINAL)

foreach corner {slow fast} {
  if {$eco(spef,$corner) eq ""} {
    error "the clock trim of the ECO layout needs sign-off's parasitics at the $corner corner"
  }
  read_spef -corner $corner $eco(spef,$corner)
}

# =============================================================================
# Thresholds
# =============================================================================

# The flavours share pin shapes, so the wires and their extraction stay valid
# and the arrivals that clock_trim.py read from them are exact.
source $::env(LAYOUT_CLOCK_TRIM)

set setup_before [worst_slack -max -corner slow]
set hold_before  [worst_slack -min -corner fast]
foreach swap $clock_trim {
  lassign $swap name master
  set inst [$block findInst $name]
  set original($name) [[$inst getMaster] getName]
  if {[regsub {_[A-Z]+$} $master ""] ne [regsub {_[A-Z]+$} [[$inst getMaster] getName] ""]} {
    error "the clock trim of the ECO layout may change thresholds only, not $name to $master"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
}
set setup_after [worst_slack -max -corner slow]
set hold_after  [worst_slack -min -corner fast]
puts [format "Clock trim: %d always-on clock cells change threshold, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
        [llength $clock_trim] $setup_before $setup_after $hold_before $hold_after]

# A later clock at a launching register can cost setup. While the worst slack
# lies below the bound, the swap whose undoing gains the most slack is undone.
set setup_floor [expr {min($setup_before, $cts(setup_margin))}]
set hold_floor  [expr {min($hold_before, 0.0)}]
set kept $clock_trim
while {([worst_slack -max -corner slow] < $setup_floor || [worst_slack -min -corner fast] < $hold_floor)
       && [llength $kept] > 0} {
  set best {}
  set best_gain -1e30
  foreach swap $kept {
    lassign $swap name master
    set inst [$block findInst $name]
    set now  [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster $original($name)]
    set gain [expr {min([worst_slack -max -corner slow] - $setup_floor, [worst_slack -min -corner fast] - $hold_floor)}]
    $inst swapMaster $now
    if {$gain > $best_gain} {
      set best      $swap
      set best_gain $gain
    }
  }
  lassign $best name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $original($name)]
  set kept [lsearch -all -inline -not -exact $kept $best]
  puts [format "Clock trim: %s keeps %s for timing, setup %.1f ps, hold %.1f ps" $name $original($name) \
          [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
set setup_after [worst_slack -max -corner slow]
set hold_after  [worst_slack -min -corner fast]
puts [format "Clock trim: %d of %d threshold changes kept, setup %.1f ps, hold %.1f ps" \
        [llength $kept] [llength $clock_trim] $setup_after $hold_after]

report_stage 10_trim
save_stage 10_trim

# Bounds of the ECO's own threshold recovery
if {$setup_after < min($setup_before, $cts(setup_margin)) || $hold_after < min($hold_before, 0.0)} {
  error "the clock trim left setup or hold below its margin (see the line above)"
}

# =============================================================================
# Views
# =============================================================================

write_def     $eco_dir/antshrike_so.def
write_verilog $eco_dir/antshrike_so.v
write_verilog -include_pwr_gnd -remove_cells [list $kit(tap_cell) {*}$finish(fill_cells)] \
  $eco_dir/antshrike_so.pg.v
