# -----------------------------------------------------------------------------
# cts.tcl
# Clock trees by domain, then setup and hold repair
# -----------------------------------------------------------------------------

source $::env(LAYOUT_FLOW)/load.tcl
source $::env(LAYOUT_FLOW)/domains.tcl
source $::env(LAYOUT_FLOW)/backend.tcl
source $::env(LAYOUT_PLAN)
load_backend_stage 4_place 0

set block [ord::get_db_block]

# =============================================================================
# Always-on clock gate
# =============================================================================

# The switched tree starts at the always-on block's clock gate whose output
# reaches the switched domain; its net holds every switched register, the
# macros and the switched domain's own gates. The gates of the always-on
# register banks reach no switched register, so none of them is taken for it.
set so_gate [switched_clock_gate]
set so_clock_net [[$so_gate findITerm GCLK] getNet]
puts "Switched clock: [$so_gate getName] drives [$so_clock_net getName]"

# =============================================================================
# Clock gate threshold
# =============================================================================

# Every clock gate takes the threshold voltage of the tree's buffers. An RVT
# gate slows down more than LVT buffers from the fast corner to the slow one,
# so a bank behind it, balanced at the slow corner, was clocked 4 ps ahead of
# the free registers at the fast corner.
regexp {_[A-Z]+$} $cts(root_buffer) tree_flavour
set swapped 0
foreach gate [instances_of_master ICG*] {
  set name [regsub {_[A-Z]+$} [[$gate getMaster] getName] $tree_flavour]
  if {$name ne [[$gate getMaster] getName]} {
    $gate swapMaster [[ord::get_db] findMaster $name]
    incr swapped
  }
}
puts "Clock gates: $swapped of [llength [instances_of_master ICG*]] take the tree's threshold ($tree_flavour)"

# =============================================================================
# Macro clock pins
# =============================================================================

# Macros would be balanced as sinks apart from the registers, which clocked
# them well ahead at other blocks. Their clock pins leave the net for the build
# and get leaf buffers of their own on the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net ne "NULL"} {
      lappend macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "Macro clock pins held out of the tree: [llength $macro_clock_pins]"

# =============================================================================
# Clock trees
# =============================================================================

clock_tree_synthesis \
  -buf_list  $cts(buffers) \
  -root_buf  $cts(root_buffer) \
  -max_skew  $cts(max_skew)

# =============================================================================
# Macro clocks on the register tree
# =============================================================================

# Leaf nets below a root: nets of the tree that reach register clock pins.
proc clock_leaf_nets {root} {
  set leaves  {}
  set pending [list $root]
  set seen    [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *DFF* $master] || [string match SDF* $master]} {
        incr registers
      } elseif {[string match BUF* $master] || [string match *INV* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each macro gets a leaf buffer of its own, a copy of the nearest register leaf's
# buffer on the same parent net, so the macro's clock arrives with the registers'
# and no register leaf takes the macro's load. A parent net takes one macro
# buffer at most where another is free: five of them on one parent clocked the
# packer's registers on its other leaves 12 ps after the rest.
set macro_pins [dict create]
foreach entry $macro_clock_pins {
  lassign $entry iterm root_name
  dict lappend macro_pins [list [[$iterm getInst] getName] $root_name] $iterm
}

array set leaves_of {}
set macro_parents {}
set index 0
dict for {key iterms} $macro_pins {
  lassign $key macro_name root_name
  if {![info exists leaves_of($root_name)]} {
    set leaves_of($root_name) [clock_leaf_nets [$block findNet $root_name]]
  }
  lassign [pin_center [lindex $iterms 0]] pin_x pin_y

  set best {}
  set best_cost 0
  foreach leaf $leaves_of($root_name) {
    set driver [net_driver $leaf]
    if {$driver eq "NULL" || [$leaf getName] eq $root_name} {
      continue
    }
    lassign [$driver getLocation] x y
    set taken [expr {[[[$driver findITerm A] getNet] getName] in $macro_parents}]
    set cost  [list $taken [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {$best eq {} || [lindex $cost 0] < [lindex $best_cost 0] ||
        ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
      set best $driver
      set best_cost $cost
    }
  }
  if {$best eq {}} {
    error "no register leaf below $root_name for $macro_name"
  }

  set parent [[$best findITerm A] getNet]
  lappend macro_parents [$parent getName]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$index]
  set net    [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Macro clock %-44s from %-24s beside %s" $macro_name [$parent getName] [$best getName]]
  incr index
}

# =============================================================================
# Domains
# =============================================================================

# Clock buffers fed from the clock ports and the always-on gate's input join the
# always-on groups; those below the gate stay in the switched region.
settle_new_cells "Clock tree"

report_clock_skew
report_stage 5_tree

# =============================================================================
# Gated banks
# =============================================================================

# Port budgets follow the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement

# Registers below a clock net, as pin names
proc bank_pins {net} {
  set pins {}
  foreach leaf [clock_leaf_nets $net] {
    foreach iterm [$leaf getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match *DFF* $master] || [string match SDF* $master])} {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Mean clock arrival of pins at the slow and the fast corner. With the derates
# taken off, the latest arrival is the slow corner's and the earliest the fast
# one's, since a tree has one path to each pin.
proc mean_arrivals {pins} {
  set slow 0.0
  set fast 0.0
  foreach name $pins {
    set pin  [get_pins $name]
    set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
    set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
  }
  list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]
}

proc tree_of_pin {clock pin} {
  if {$clock eq "clk_axi"} {
    return clk_axi
  }
  expr {[regexp {^u_core[./]} $pin] ? "clk_so" : "clk_ao"}
}

# A miss at the fast corner counts as much as the same share of the latency
# at the slow one.
proc trim_miss {pins target} {
  lassign [mean_arrivals $pins] slow fast
  lassign $target target_slow target_fast
  expr {max(abs($slow - $target_slow), abs($fast - $target_fast) * $target_slow / $target_fast)}
}

proc remove_inserted_buffer {buffer} {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

proc insert_trim {gate cell} {
  set net [[$gate findITerm GCLK] getNet]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name clktrim -net_name clktrim]
  if {![string match *dbInst* $buffer]} {
    set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
  }
  return $buffer
}

# Each tree's target is the mean arrival of its free registers, those behind
# no gate but the switched domain's own. A bank that misses it by more than the
# tolerance tries every size of its first buffer, where the gate drives one, and
# when early every buffer inserted below its gate. The trims draw clock power
# whenever their gates are open, so the first of these, sizes before inserted
# buffers and each from the smallest, that comes within the power slack of the
# nearest is kept.
proc trim_gated_banks {so_gate} {
  global cts
  set block [ord::get_db_block]
  set db    [ord::get_db]

  set banks [dict create]
  set gated [dict create]
  foreach gate [instances_of_master ICG*] {
    if {$gate ne $so_gate} {
      set pins [bank_pins [[$gate findITerm GCLK] getNet]]
      dict set banks [$gate getName] $pins
      foreach pin $pins {
        dict set gated $pin 1
      }
    }
  }

  set free     [dict create]
  set clock_of [dict create]
  foreach clock {clk clk_axi} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match ICG* $master] || [string match fakeregfile* $master]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set name  "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      dict set clock_of $name $clock
      if {![dict exists $gated $name]} {
        dict lappend free [tree_of_pin $clock $name] $name
      }
    }
  }
  set lines {}
  dict for {tree pins} $free {
    set target($tree) [mean_arrivals $pins]
    lappend lines [format "%-8s target %.1f ps slow, %.1f ps fast, from %d free registers" \
                     $tree {*}$target($tree) [llength $pins]]
  }

  dict for {name pins} $banks {
    if {[llength $pins] == 0} {
      continue
    }
    set gate   [$block findInst $name]
    set tree   [tree_of_pin [dict get $clock_of [lindex $pins 0]] [lindex $pins 0]]
    set before [trim_miss $pins $target($tree)]
    if {$before <= $cts(trim_tolerance)} {
      continue
    }
    set early [expr {[lindex [mean_arrivals $pins] 0] < [lindex $target($tree) 0]}]

    set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    set first {}
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      set first [lindex $loads 0]
    }

    # Options in the order of their power, each as {miss action cell}
    set options {}
    if {$first ne {}} {
      set original [$first getMaster]
      foreach cell $cts(trim_cells) {
        $first swapMaster [$db findMaster $cell]
        estimate_parasitics -placement
        lappend options [list [trim_miss $pins $target($tree)] sized $cell]
      }
      $first swapMaster $original
    }
    if {$early} {
      foreach cell $cts(trim_cells) {
        set buffer [insert_trim $gate $cell]
        estimate_parasitics -placement
        lappend options [list [trim_miss $pins $target($tree)] inserted $cell]
        remove_inserted_buffer $buffer
      }
    }

    set nearest $before
    foreach option $options {
      set nearest [expr {min($nearest, [lindex $option 0])}]
    }
    set best [list $before kept {}]
    if {$nearest < $before} {
      foreach option $options {
        if {[lindex $option 0] <= max($cts(trim_tolerance), $nearest + $cts(trim_power_slack))} {
          set best $option
          break
        }
      }
    }

    lassign $best miss action cell
    if {$action eq "sized"} {
      $first swapMaster [$db findMaster $cell]
    } elseif {$action eq "inserted"} {
      insert_trim $gate $cell
    }
    estimate_parasitics -placement
    lappend lines [format "%-52s %-8s %4d registers, miss %5.1f ps, %5.1f after, nearest %5.1f (%s %s)" \
                     $name $tree [llength $pins] $before $miss $nearest $action $cell]
  }
  return $lines
}

# The trims are judged without the OCV derates, as the clock-tree check judges
# skew, and the constraints are read once more after them.
unset_timing_derate
set trim_start [clock seconds]
foreach line [trim_gated_banks $so_gate] {
  puts "Gated bank trim: $line"
}
puts "Gated bank trims: [expr {[clock seconds] - $trim_start}] s"
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement

# =============================================================================
# Timing repair
# =============================================================================

repair_design
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold  -hold_margin  $cts(hold_margin)

# =============================================================================
# Clamp enables
# =============================================================================

# Each arm's enable register drives its clamps (the kit's AND2x2 and OR2x2 cells
# that the clamp wrappers hold) through buffers and the test override, all of
# which must stay on the always-on supply. A buffer outside the groups whose
# loads are all always-on joins the strip's group when one of them lies there,
# else the bar's.
proc clamp_enable_tree {register} {
  set block   [ord::get_db_block]
  set pending [list $register]
  set tree    {}
  set gates   {}
  set clamps  0
  set fanout  0
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach net [output_nets $inst] {
      set fanout [expr {max($fanout, [llength [$net getITerms]] - 1)}]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink   [$iterm getInst]
        set master [[$sink getMaster] getName]
        if {[regexp {^(AND2x2|OR2x2)_ASAP7_75t_R$} $master]} {
          incr clamps
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend tree $sink
          lappend pending $sink
        } elseif {![regexp {DFF|SDF|DLL|DHL|ICG} $master] && [lsearch -exact $gates $sink] < 0} {
          lappend gates $sink
          lappend pending $sink
        }
      }
    }
  }

  # Leaves first, so a buffer sees whether the buffers below it joined
  set joined 0
  foreach inst [lreverse $tree] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set group    [$block findGroup AO_BAR_GROUP]
    set all_on   1
    foreach net [output_nets $inst] {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set load_group [$load getGroup]
        if {$load_group eq "NULL" && ![is_always_on $load]} {
          set all_on 0
        } elseif {$load_group ne "NULL" && [$load_group getName] eq "AO_STRIP_GROUP"} {
          set group $load_group
        }
      }
    }
    if {$all_on} {
      $group addInst $inst
      incr joined
    }
  }

  set in_strip 0
  foreach inst $tree {
    if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "AO_STRIP_GROUP"} {
      incr in_strip
    }
  }
  list [llength $tree] $in_strip $clamps $fanout $joined
}

foreach arm {iso_en_south iso_en_east} {
  set registers [lmap inst [instances_of_master *DF*] {
    expr {[string match u_ao*${arm}* [$inst getName]] ? $inst : [continue]}
  }]
  if {[llength $registers] == 0} {
    error "no clamp enable register $arm"
  }
  foreach register $registers {
    lassign [clamp_enable_tree $register] cells in_strip clamps fanout joined
    puts [format "Clamp enable %-32s %4d buffers (%d in the strip), %4d loads, largest fanout %3d, %d joined a group" \
            [$register getName] $cells $in_strip $clamps $fanout $joined]
  }
}

settle_new_cells "Repair"
check_placement -verbose
estimate_parasitics -placement

# =============================================================================
# Reports
# =============================================================================

report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_stage 5_cts
save_stage 5_cts
