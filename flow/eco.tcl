# -----------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database with incremental routing
# -----------------------------------------------------------------------------

source $::env(LAYOUT_FLOW)/load.tcl
source $::env(LAYOUT_FLOW)/domains.tcl
source $::env(LAYOUT_FLOW)/backend.tcl
source $::env(LAYOUT_PLAN)
source $::env(LAYOUT_ECO_PLAN)
load_backend_stage 7_finish 1

set block [ord::get_db_block]

# =============================================================================
# Parasitics
# =============================================================================

# Sign-off's own extraction where it is given, else the router's, one file a
# corner.
if {$eco(spef,slow) eq "" || $eco(spef,fast) eq ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
  write_spef $layout_dir/8_eco_before.spef
  foreach corner {slow fast} {
    if {$eco(spef,$corner) eq ""} {
      set eco(spef,$corner) $layout_dir/8_eco_before.spef
    }
  }
}
foreach corner {slow fast} {
  read_spef -corner $corner $eco(spef,$corner)
}
report_stage 8_eco_before

# =============================================================================
# Net record
# =============================================================================

# Each net's pins with their instances' places; a net whose record changes in
# the ECO loses its wires and is routed again.
proc net_records {} {
  set records [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]@[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set records [$net getName] [lsort $pins]
  }
  return $records
}

# =============================================================================
# Repair
# =============================================================================

remove_fillers
global_route -start_incremental
set before [net_records]

# Cells that stand keep their places: only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

repair_design
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold  -hold_margin  $cts(hold_margin)

# A weak hold buffer can land on a long net, such as a read address shared by
# three staging columns (0.42 ns of slew against 0.32), so the slew repair runs
# again. A second hold repair behind it found no violation but padded 954 more
# endpoints, so it is left out.
repair_design

settle_new_cells "ECO repair"

foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
connect_supplies

# =============================================================================
# Incremental routing
# =============================================================================

set after   [net_records]
set touched 0
foreach name [dict keys $after] {
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  set net  [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "Nets routed again: $touched"

global_route -end_incremental

route_details $layout_dir/8_eco_drc.rpt

set antenna_count [check_antennas -report_file $layout_dir/8_eco_antenna.rpt]
lassign [route_violations $layout_dir/8_eco_drc.rpt] violations fixed_violations
puts "ECO route: $violations violations, $fixed_violations of them between supply straps or macros alone;\
      $antenna_count antenna violations"

estimate_parasitics -global_routing
report_stage 8_eco [list drc $violations fixed_drc $fixed_violations antenna $antenna_count touched $touched]
save_stage 8_eco

if {$violations > 0 || $antenna_count > 0} {
  error "the ECO's route left $violations violations and $antenna_count antenna violations (see 8_eco_drc.rpt)"
}
