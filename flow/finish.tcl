# -----------------------------------------------------------------------------
# finish.tcl
# Fill, supplies, final checks and the hand-off views
# -----------------------------------------------------------------------------

source $::env(LAYOUT_FLOW)/load.tcl
source $::env(LAYOUT_FLOW)/domains.tcl
source $::env(LAYOUT_FLOW)/backend.tcl
source $::env(LAYOUT_PLAN)
load_backend_stage $::env(LAYOUT_FINISH_FROM) 1

set block     [ord::get_db_block]
set final_dir $::env(LAYOUT_FINAL)
set stage     $::env(LAYOUT_FINISH_STAGE)
file mkdir $final_dir

# =============================================================================
# Fill
# =============================================================================

# Fill cells are fixed in place, so the supply pass puts those inside the
# always-on region on VDD_AO by location, as it does the taps.
remove_fillers
filler_placement $finish(fill_cells)
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    $inst setPlacementStatus FIRM
    incr fill_count
  }
}
puts "Fill cells: $fill_count"

connect_supplies

# =============================================================================
# Final checks
# =============================================================================

check_placement -verbose

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced instances are not placed"
}

# The grid has no block pins: the bumps feed it at the sources that the grid
# stage wrote, so each net is checked for connectivity alone here.
set grid_failures 0
foreach net {VSS VDD_SO VDD_AO} {
  if {[catch {check_power_grid -net $net -dont_require_terminals} result]} {
    incr grid_failures
  }
  puts "Grid check $net: $result"
}
if {$grid_failures > 0} {
  error "$grid_failures supply grids are not connected"
}

# Always-on cells must sit inside the always-on region and on its supply.
set misplaced 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" || [inside_ao $inst]} {
    continue
  }
  incr misplaced
  puts "Always-on cell outside its region: [$inst getName]"
}
if {$misplaced > 0} {
  error "$misplaced always-on cells lie outside the always-on region"
}

set antenna_count [check_antennas -report_file $layout_dir/${stage}_antenna.rpt]
drt::check_drc -output_file $layout_dir/${stage}_drc.rpt
lassign [route_violations $layout_dir/${stage}_drc.rpt] violations fixed_violations
puts "Final check: $violations violations, $fixed_violations of them between supply straps or macros alone;\
      $antenna_count antenna violations"

# =============================================================================
# Views
# =============================================================================

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage $stage
write_def     $final_dir/antshrike_so.def
write_verilog $final_dir/antshrike_so.v
write_verilog -include_pwr_gnd -remove_cells [list $kit(tap_cell) {*}$finish(fill_cells)] \
  $final_dir/antshrike_so.pg.v

# =============================================================================
# Timing on extracted wires
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_wires $final_dir/antshrike_so.spef

report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner slow -group_path_count 5 -format end
report_clock_skew
report_stage $stage [list drc $violations fixed_drc $fixed_violations antenna $antenna_count fill $fill_count grid_failures $grid_failures]
