# -----------------------------------------------------------------------------
# eco.tcl
# Timing ECO, incremental routing and threshold recovery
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
define_process_corner -ext_model_index 0 X
if {$eco(spef,slow) eq "" || $eco(spef,fast) eq ""} {
  extract_wires $layout_dir/8_eco_before.spef
}
foreach corner {slow fast} {
  if {$eco(spef,$corner) ne ""} {
    read_spef -corner $corner $eco(spef,$corner)
  }
}
report_stage 8_eco_before

# =============================================================================
# Clock trim
# =============================================================================

# Thresholds and buffer sizes of the always-on clock cells that clock_trim.py
# chose for skew, from each corner's arrivals on these parasitics. A new
# threshold keeps the pin shapes, so it goes in before the net record and the
# wires stay. A new size goes in after the record, so its nets are routed
# again, and the cell is legalized with the repair's cells.
source $::env(LAYOUT_CLOCK_TRIM)
set resized {}
foreach swap $clock_trim {
  lassign $swap name master
  set inst [$block findInst $name]
  if {[regsub {_[A-Z]+$} $master ""] eq [regsub {_[A-Z]+$} [[$inst getMaster] getName] ""]} {
    $inst swapMaster [[ord::get_db] findMaster $master]
  } else {
    lappend resized $swap
  }
}
puts "Clock trim: [expr {[llength $clock_trim] - [llength $resized]}] always-on clock cells change threshold"
report_stage 8_eco_trim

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

foreach swap $resized {
  lassign $swap name master
  set inst [$block findInst $name]
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setPlacementStatus PLACED
}
puts "Clock trim: [llength $resized] always-on clock buffers change size"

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

# =============================================================================
# Threshold recovery
# =============================================================================

# The kit's threshold flavours of a cell share their pin shapes, so the swap
# runs on the routed wires, extracted as the finish stage does.
extract_wires $layout_dir/8_eco_routed.spef

# Worst setup and hold slack of the paths through a cell, through the nets that
# drive it and through its loads, since a slower output slew also reaches the
# paths from its loads' other inputs.
proc threshold_slacks {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    lappend pins [sta::db_to_sta_pin $iterm]
    foreach other [$net getITerms] {
      if {[$iterm isInputSignal] && [$other isOutputSignal]} {
        lappend pins [sta::db_to_sta_pin $other]
      } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
        foreach load_pin [[$other getInst] getITerms] {
          if {[$load_pin isOutputSignal] && [$load_pin getNet] ne "NULL"} {
            lappend pins [sta::db_to_sta_pin $load_pin]
          }
        }
      }
    }
  }
  set setup 1e30
  set hold  1e30
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold  [expr {min($hold, [get_property $pin slack_min])}]
  }
  list $setup $hold
}

# Always-on LVT and SLVT cells outside the clock tree, largest leakage first
set candidates {}
foreach inst [$block getInsts] {
  if {![is_always_on $inst] || ![regexp {^(.+)_(L|SL)$} [[$inst getMaster] getName] -> base flavour]} {
    continue
  }
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  set flavours [list [[ord::get_db] findMaster ${base}_R]]
  if {$flavour eq "SL"} {
    lappend flavours [[ord::get_db] findMaster ${base}_L]
  }
  if {$clock_cell || "NULL" in $flavours} {
    continue
  }
  set leakage [lindex [sta::instance_power [sta::db_inst_to_sta $inst] [sta::cmd_scene]] 2]
  lappend candidates [list $inst $flavours $leakage]
}

set setup_before [worst_slack -max -corner slow]
set hold_before  [worst_slack -min -corner fast]
set slew_before  [sta::max_slew_violation_count]
set cap_before   [sta::max_capacitance_violation_count]

# One pass: a cell takes RVT, or an SLVT cell LVT, only if every path through
# it keeps the setup margin and its hold slack stays above the hold margin, or
# where it was.
set swapped    0
set to_regular 0
foreach candidate [lsort -real -decreasing -index 2 $candidates] {
  lassign $candidate inst flavours
  set original [$inst getMaster]
  set hold_floor [expr {min([lindex [threshold_slacks $inst] 1], $cts(hold_margin))}]
  foreach flavour $flavours {
    $inst swapMaster $flavour
    lassign [threshold_slacks $inst] setup hold
    if {$setup >= $cts(setup_margin) && $hold >= $hold_floor} {
      break
    }
    $inst swapMaster $original
  }
  if {[$inst getMaster] ne $original} {
    incr swapped
    if {[string match *_R [[$inst getMaster] getName]]} {
      incr to_regular
    }
  }
}

# Timing check
set setup_after [worst_slack -max -corner slow]
set hold_after  [worst_slack -min -corner fast]
set slew_after  [sta::max_slew_violation_count]
set cap_after   [sta::max_capacitance_violation_count]
puts [format "Threshold recovery: %d of %d always-on cells to a higher threshold, %d to RVT, setup %.1f to %.1f ps,\
              hold %.1f to %.1f ps, slew violations %d to %d, capacitance violations %d to %d" \
        $swapped [llength $candidates] $to_regular $setup_before $setup_after $hold_before $hold_after $slew_before $slew_after $cap_before $cap_after]
set timing_failed [expr {$setup_after < min($setup_before, $cts(setup_margin)) || $hold_after < min($hold_before, 0.0) ||
                         $slew_after > $slew_before || $cap_after > $cap_before}]

report_stage 8_eco [list drc $violations fixed_drc $fixed_violations antenna $antenna_count touched $touched \
                      swapped $swapped]
save_stage 8_eco

if {$violations > 0 || $antenna_count > 0} {
  error "the ECO's route left $violations violations and $antenna_count antenna violations (see 8_eco_drc.rpt)"
}
if {$timing_failed} {
  error "threshold recovery left worse timing or electrical figures (see the line above)"
}
