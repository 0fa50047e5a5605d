# -----------------------------------------------------------------------------
# domains.tcl
# Always-on region, its rows and domain membership
# -----------------------------------------------------------------------------

# =============================================================================
# Region and rows
# =============================================================================

proc ao_boxes {} {
  global core ao
  lassign $core(box) x1 y1 x2 y2
  list \
    [list $x1 $y1 $x2 $ao(bar_top)] \
    [list $ao(strip_x) $ao(bar_top) $x2 [strip_row_top]]
}

proc strip_row_top {} {
  global ao kit core
  set y0 [lindex $core(box) 1]
  expr {$y0 + floor(($ao(strip_top) - $y0) / $kit(row_height) + 1e-6) * $kit(row_height)}
}

# The placer takes one box a region, so the L is two fenced regions. The strip holds the
# L2 clamps and their port buffers, the east clamp enable and the offset registers; the
# bar holds every other always-on cell.
proc make_ao_region {} {
  set block [ord::get_db_block]
  foreach name {AO_BAR AO_STRIP} box [ao_boxes] {
    lassign $box x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    odb::dbGroup_create $region ${name}_GROUP
  }
}

proc drives_l2_port {inst} {
  foreach net [output_nets $inst] {
    foreach bterm [$net getBTerms] {
      if {[string match l2_* [$bterm getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc in_strip {inst} {
  global floorplan
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [expr {[$group getName] eq "AO_STRIP_GROUP"}]
  }
  foreach pattern $floorplan(strip_cells) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  if {[is_clock_gate $inst]} {
    return [gate_in_strip $inst]
  }
  drives_l2_port $inst
}

# A clock gate stands in the arm that holds most of its registers
proc gate_in_strip {gate} {
  set strip 0
  set bar   0
  foreach sink [gate_sinks $gate] {
    if {[in_strip $sink]} {
      incr strip
    } else {
      incr bar
    }
  }
  expr {$strip > $bar}
}

proc ao_group_for {inst} {
  set block [ord::get_db_block]
  if {[in_strip $inst]} {
    return [$block findGroup AO_STRIP_GROUP]
  }
  return [$block findGroup AO_BAR_GROUP]
}

# Rows are cut at the strip's west edge with a gap, so no rail joins VDD_SO to VDD_AO,
# and end at the keep-out. The bar's top lies on a ground rail, so rows above and below
# it share only VSS.
proc make_domain_rows {} {
  global core ao keepout floorplan kit
  set block [ord::get_db_block]
  set rows  [$block getRows]
  set site  [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  set layout {}
  foreach row $rows {
    lappend layout [list [lindex [$row getOrigin] 1] [$row getOrient]]
    odb::dbRow_destroy $row
  }

  set gap      [dbu $floorplan(domain_gap)]
  set left     [dbu [lindex $core(box) 0]]
  set right    [dbu [lindex $core(box) 2]]
  set bar_top  [dbu $ao(bar_top)]
  set strip_x  [dbu $ao(strip_x)]
  set strip_y  [dbu [strip_row_top]]
  set keep_x   [dbu $keepout(x)]
  set keep_y   [dbu $keepout(y)]

  set index 0
  foreach entry $layout {
    lassign $entry y orient
    set top [expr {$y + $row_height}]
    if {$top <= $bar_top} {
      set segments [list [list AO $left $right]]
    } elseif {$top <= $strip_y && $top <= $keep_y} {
      set segments [list [list SO $left [expr {$strip_x - $gap}]] [list AO $strip_x $right]]
    } else {
      set segments [list [list SO $left $keep_x]]
    }
    foreach segment $segments {
      lassign $segment domain x1 x2
      set sites [expr {($x2 - $x1) / $site_width}]
      odb::dbRow_create $block ROW_${domain}_$index $site $x1 $y $orient HORIZONTAL $sites $site_width
    }
    incr index
  }
}

# =============================================================================
# Membership
# =============================================================================

proc inside_ao {inst} {
  global ao
  lassign [$inst getLocation] x y
  set x [microns $x]
  set y [microns $y]
  expr {$y < $ao(bar_top) || ($x >= $ao(strip_x) && $y < $ao(strip_top))}
}

# Tie cells count as logic: a tie that synthesis shares between an always-on
# output and switched loads must stay on VDD_AO.
proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}
}

proc is_register {inst} {
  [$inst getMaster] isSequential
}

proc is_switched_name {name} {
  regexp {^u_core[./]} $name
}

# At the floorplan every netlist cell outside the switched block is always-on:
# the always-on block's own cells and the few that synthesis left at the top
# (tie cells and buffers on constant outputs).
proc assign_netlist_domains {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_logic $inst] && [$inst getGroup] eq "NULL" && ![is_switched_name [$inst getName]]} {
      [ao_group_for $inst] addInst $inst
      incr count
    }
  }
  return $count
}

# The east arm's clamp-enable register drives the L2 clamps through its test
# override and a few inverters; those cells join the register in the strip, so
# the enable starts in the middle of the arm and not at the bar.
proc assign_enable_cells {} {
  set block  [ord::get_db_block]
  set strip  [$block findGroup AO_STRIP_GROUP]
  set moved  0
  foreach register [$strip getInsts] {
    if {![string match *iso_en_* [$register getName]]} {
      continue
    }
    set pending [list $register 0]
    while {[llength $pending] > 0} {
      set pending [lassign $pending inst depth]
      foreach net [output_nets $inst] {
        foreach iterm [$net getITerms] {
          set sink [$iterm getInst]
          if {![$iterm isInputSignal] || [in_strip $sink] || $depth >= 6 || [is_register $sink]} {
            continue
          }
          if {[$sink getGroup] ne "NULL"} {
            [$sink getGroup] removeInst $sink
          }
          $strip addInst $sink
          lappend pending $sink [expr {$depth + 1}]
          incr moved
        }
      }
    }
  }
  return $moved
}

# Each copy of the clamp-enable register is fixed at the middle of its arm of
# the L, on the nearest free site of a row, so its reach to the farthest clamp
# is half the arm.
proc fix_clamp_enables {} {
  global ao core
  lassign $core(box) x1 y1 x2 y2
  set middle(south) [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $ao(bar_top)) / 2}]]
  set middle(east)  [list [expr {($ao(strip_x) + $x2) / 2}] [expr {($ao(bar_top) + $ao(strip_top)) / 2}]]
  set placed {}
  foreach arm {south east} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match u_ao.u_power.iso_en_${arm}* [$inst getName]] && [is_register $inst]} {
        lassign [free_site $inst {*}$middle($arm)] x y orient
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        lappend placed [format "%s at %.3f %.3f" [$inst getName] $x $y]
      }
    }
  }
  return $placed
}

proc free_site {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set row_best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] <= $y && [microns [$box yMax]] > $y && [microns [$box xMin]] <= $x && [microns [$box xMax]] > $x} {
      set row_best $row
    }
  }
  if {$row_best eq {}} {
    error "no row at $x $y for [$inst getName]"
  }
  set box   [$row_best getBBox]
  set site  [[$row_best getSite] getWidth]
  set fixed {}
  foreach other [$block getInsts] {
    if {[$other isFixed] || [$other getPlacementStatus] eq "FIRM"} {
      set obox [$other getBBox]
      if {[$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
        lappend fixed [list [$obox xMin] [$obox xMax]]
      }
    }
  }
  set start [expr {[$box xMin] + (([dbu $x] - [$box xMin]) / $site) * $site}]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
        continue
      }
      set clear 1
      foreach span $fixed {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list [microns $candidate] [microns [$box yMin]] [$row_best getOrient]]
      }
    }
  }
  error "no free site near $x $y for [$inst getName]"
}

proc assign_ao_group {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_logic $inst] && [$inst getGroup] eq "NULL" && [regexp {^u_ao[./]} [$inst getName]]} {
      [ao_group_for $inst] addInst $inst
      incr count
    }
  }
  return $count
}

# Cells added by repair and the clock tree carry no domain name, and repair may
# put one into the group of its driver. Each is judged afresh: it is always-on
# when everything that feeds it is always-on (an always-on cell or an input
# port, through other new cells) and it reaches an always-on cell or an output
# port. A buffer between a switched driver and its clamp so stays switched, a
# buffer from an always-on register to switched loads alone goes to the
# switched region, and one with always-on and switched loads stays on, since its
# always-on loads need it while the switched supply is off. A cell locked in
# place, as in the ECO, keeps its group, since it cannot move to another region.
proc is_new_cell {inst} {
  set name [$inst getName]
  expr {[is_logic $inst] && ![regexp {^u_(core|ao)[./]} $name] && ![regexp {^_[0-9]+_$} $name]}
}

proc assign_new_cells {} {
  set block [ord::get_db_block]
  set fresh {}
  foreach inst [$block getInsts] {
    if {[is_new_cell $inst] && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend fresh $inst
      set ::domain_pending([$inst getName]) 1
    }
  }

  set decisions {}
  set mixed 0
  foreach inst $fresh {
    set group "NULL"
    if {[feeds_of $inst] eq "ao"} {
      set loads [loads_of $inst]
      if {"ao" in $loads} {
        set group [ao_group_for_new $inst]
        if {"so" in $loads} {
          incr mixed
        }
      }
    }
    lappend decisions $inst $group
  }
  array unset ::domain_pending

  set moved 0
  foreach {inst group} $decisions {
    set old [$inst getGroup]
    if {$old ne "NULL" && ($group eq "NULL" || [$old getName] ne [$group getName])} {
      $old removeInst $inst
    }
    if {$group ne "NULL"} {
      if {$old eq "NULL" || [$old getName] ne [$group getName]} {
        $group addInst $inst
      }
      incr moved
    }
  }
  return [list [llength $fresh] $moved $mixed]
}

proc domain_of {inst} {
  if {[info exists ::domain_pending([$inst getName])]} {
    return new
  }
  if {[$inst getGroup] ne "NULL" || [regexp {^u_ao[./]} [$inst getName]]} {
    return ao
  }
  return so
}

# Domain of the drivers feeding a new cell, through other new cells
proc feeds_of {inst {depth 0}} {
  if {$depth > 40} {
    return so
  }
  set result ao
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      set domain [domain_of $source]
      if {$domain eq "new"} {
        set domain [feeds_of $source [expr {$depth + 1}]]
      }
      if {$domain eq "so"} {
        return so
      }
    }
  }
  return $result
}

# Domains of the loads a new cell reaches, through other new cells
proc loads_of {inst {depth 0}} {
  set found {}
  if {$depth > 40} {
    return $found
  }
  foreach net [output_nets $inst] {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found ao
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set domain [domain_of $sink]
      if {$domain eq "new"} {
        lappend found {*}[loads_of $sink [expr {$depth + 1}]]
      } else {
        lappend found $domain
      }
    }
  }
  lsort -unique $found
}

# A new always-on cell joins the strip when it drives an L2 port or most of
# its always-on loads stand in the strip.
proc ao_group_for_new {inst} {
  set block [ord::get_db_block]
  set strip 0
  set bar   0
  foreach net [output_nets $inst] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set group [[$iterm getInst] getGroup]
      if {$group eq "NULL"} {
        continue
      }
      if {[$group getName] eq "AO_STRIP_GROUP"} {
        incr strip
      } else {
        incr bar
      }
    }
  }
  if {[drives_l2_port $inst] || $strip > $bar} {
    return [$block findGroup AO_STRIP_GROUP]
  }
  return [$block findGroup AO_BAR_GROUP]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# =============================================================================
# Clock gates
# =============================================================================

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# Cells on a gate's output, which are its registers until the tree is built
proc gate_sinks {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  return $sinks
}

# The switched tree hangs below the one always-on gate whose output reaches
# u_core.
proc switched_clock_gate {} {
  set found {}
  foreach gate [instances_of_master ICG*] {
    set names [lmap sink [gate_sinks $gate] {$sink getName}]
    if {[is_always_on $gate] && [lsearch -regexp $names {^u_core[./]}] >= 0} {
      lappend found $gate
    }
  }
  if {[llength $found] != 1} {
    error "expected one always-on clock gate of the switched domain, found [llength $found]"
  }
  lindex $found 0
}

proc box_centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sink_centre {gate} {
  set sinks [gate_sinks $gate]
  if {[llength $sinks] == 0} {
    error "clock gate [$gate getName] drives no register"
  }
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    lassign [box_centre [$sink getBBox]] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

# Manhattan distance in um from a gate's centre to its registers' centre
proc sink_distance {gate} {
  lassign [box_centre [$gate getBBox]] gate_x gate_y
  lassign [sink_centre $gate] x y
  expr {abs($gate_x - $x) + abs($gate_y - $y)}
}

# Rows of a cell's own region: those inside its always-on group's box, or for
# a switched cell those outside every always-on box.
proc region_rows {inst} {
  set block [ord::get_db_block]
  set group [$inst getGroup]
  set own   {}
  set ao    {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend ao $corners
      if {$group ne "NULL" && [$group getRegion] eq $region} {
        lappend own $corners
      }
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set inside_own 0
    set inside_ao  0
    foreach corners $ao {
      lassign $corners x1 y1 x2 y2
      if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
        set inside_ao 1
        if {$corners in $own} {
          set inside_own 1
        }
      }
    }
    if {$group eq "NULL" ? !$inside_ao : $inside_own} {
      lappend rows $row
    }
  }
  return $rows
}

# Every gate but the switched domain's own is moved to the centre of its
# registers, on the nearest row of its region, and fixed there so that later
# placement gathers the bank around it. The lines give each gate's distance to
# that centre before and after.
proc place_clock_gates {} {
  set so_gate [switched_clock_gate]
  set lines   {}
  foreach gate [instances_of_master ICG*] {
    if {$gate eq $so_gate} {
      continue
    }
    set before [sink_distance $gate]
    lassign [sink_centre $gate] x y
    set width  [microns [[$gate getMaster] getWidth]]
    set height [microns [[$gate getMaster] getHeight]]
    set target_x [expr {$x - $width / 2}]
    set target_y [expr {$y - $height / 2}]

    set best {}
    foreach row [region_rows $gate] {
      set box [$row getBBox]
      set row_x [expr {min(max($target_x, [microns [$box xMin]]), [microns [$box xMax]] - $width)}]
      set row_y [microns [$box yMin]]
      set cost  [expr {abs($row_x - $target_x) + abs($row_y - $target_y)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $row_x $row_y]
      }
    }
    if {$best eq {}} {
      error "no row in the region of clock gate [$gate getName]"
    }

    $gate setPlacementStatus PLACED
    lassign [free_site $gate {*}[lrange $best 1 2]] site_x site_y orient
    $gate setOrient $orient
    $gate setLocation [dbu $site_x] [dbu $site_y]
    $gate setPlacementStatus FIRM
    lappend lines [format "%-52s %4d registers, %6.2f um from their centre, %6.2f before" \
                     [$gate getName] [llength [gate_sinks $gate]] [sink_distance $gate] $before]
  }
  return $lines
}

# =============================================================================
# Supplies
# =============================================================================

# Each cell's supply pins go to its region's rail, taps and fill by location,
# logic by group; the counts are printed so a missed cell shows.
proc connect_supplies {} {
  set block  [ord::get_db_block]
  set vss    [$block findNet VSS]
  set vdd_so [$block findNet VDD_SO]
  set vdd_ao [$block findNet VDD_AO]
  array set count {VDD_SO 0 VDD_AO 0 unconnected 0}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set supply $vdd_so
    } elseif {[$inst getGroup] ne "NULL"} {
      set supply $vdd_ao
    } elseif {[$inst isFixed] && [inside_ao $inst]} {
      set supply $vdd_ao
    } else {
      set supply $vdd_so
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} {
        $iterm connect $supply
        $iterm setSpecial
      } elseif {$type eq "GROUND"} {
        $iterm connect $vss
        $iterm setSpecial
      }
    }
    incr count([$supply getName])
  }

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr count(unconnected)
      }
    }
  }
  puts [format "Supplies: %d cells on VDD_SO, %d on VDD_AO, %d supply pins unconnected" \
          $count(VDD_SO) $count(VDD_AO) $count(unconnected)]
  if {$count(unconnected) > 0} {
    error "supply pins left unconnected"
  }
}

proc make_supply_nets {} {
  set block [ord::get_db_block]
  foreach {name type} {VSS GROUND VDD_SO POWER VDD_AO POWER} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
  }
}
