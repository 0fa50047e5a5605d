# -----------------------------------------------------------------------------
# clock_trim.tcl
# Clock arrivals and their change with each clock cell's threshold or size
# -----------------------------------------------------------------------------

source $::env(LAYOUT_FLOW)/load.tcl
source $::env(LAYOUT_FLOW)/backend.tcl
source $::env(LAYOUT_ECO_PLAN)

# One corner a session, as the clock-tree check reads it: with both loaded,
# the fast corner's arrivals came up to 10 ps early.
set corner $::env(TRIM_CORNER)
array set process {slow SS fast FF}
read_kit_lefs
read_kit_libraries $process($corner)
read_db $layout_dir/$::env(TRIM_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
if {$eco(spef,$corner) eq ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
} else {
  read_spef $eco(spef,$corner)
}

# The slow corner's session reads setup and the fast one's hold, with the
# constraints' derates: the worst slack and its floor (the repair margin for
# setup, 0 for hold, or the slack itself where lower) head the table.
set check [expr {$corner eq "slow" ? "max" : "min"}]
set slack_derated [worst_slack -$check]
set slack_floor   [expr {$corner eq "slow" ? min($slack_derated, $cts(setup_margin)) : min($slack_derated, 0.0)}]

# =============================================================================
# Trees
# =============================================================================

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match *DFF* $master] || [string match SDF* $master]}
}

proc net_driver_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tree_of {port pin} {
  if {$port eq "clk_axi"} {
    return clk_axi
  }
  expr {[string match u_core.* $pin] ? "clk_so" : "clk_ao"}
}

# Register clock pins below each clock port, and the clock cells above each
set block   [ord::get_db_block]
set sinks   {}
set above   [dict create]
set tree_of_pin [dict create]
foreach port {clk clk_axi} {
  set pending [list [list [[$block findBTerm $port] getNet] {}]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net path
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [concat $path [list $inst]]]
        }
      } elseif {[is_register $inst]} {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend sinks $pin
        dict set tree_of_pin $pin [tree_of $port $pin]
        foreach cell $path {
          dict lappend above $cell $pin
        }
      }
    }
  }
}

# =============================================================================
# Arrivals
# =============================================================================

# Cells whose registers all lie on one always-on tree can move without
# touching the switched tree. Each may take another of the given flavours,
# whose pin shapes are the same, so no wire moves, and a buffer another of the
# given sizes near its own, whose wires the ECO routes again. A move's shifts
# are read at every register below the cell's driver, since a new size also
# loads the cell's siblings.
# Each register's worst slack, with the derates, of the paths that it
# launches and of those that it captures ("-" where it has none); the trim
# keeps each above the floor as the register's clock moves. The arrivals are
# then read without the derates, as the clock-tree check reads them.
proc register_slacks {pin check} {
  set launch  {}
  set capture {}
  foreach other [get_pins -of_objects [get_cells -of_objects [get_pins $pin]]] {
    if {[get_full_name $other] eq [get_full_name [get_pins $pin]]} {
      continue
    }
    set slack [get_property $other [expr {$check eq "max" ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {[get_property $other direction] eq "output"} {
      lappend launch $slack
    } else {
      lappend capture $slack
    }
  }
  lmap values [list $launch $capture] {
    expr {[llength $values] > 0 ? [format %.3f [tcl::mathfunc::min {*}$values]] : "-"}
  }
}
set slacks [dict create]
foreach pin $sinks {
  dict set slacks $pin [register_slacks $pin $check]
}
unset_timing_derate

set table [open $::env(TRIM_TABLE) w]
puts $table [format "slack %s %.3f %.3f" [expr {$corner eq "slow" ? "setup" : "hold"}] $slack_derated $slack_floor]
foreach pin $sinks {
  puts $table [format "pin %s %s %.3f %s %s" [dict get $tree_of_pin $pin] $pin \
                 [get_property [get_pins $pin] arrival_max_rise] {*}[dict get $slacks $pin]]
}

set sizes $::env(TRIM_SIZES)
set size_reach 2

proc alternatives {cell} {
  global sizes size_reach
  regexp {^([^_]+)_(.+)_([A-Z]+)$} [[$cell getMaster] getName] -> size library flavour
  set others [list $size]
  set position [lsearch -exact $sizes $size]
  if {$position >= 0} {
    set others [lrange $sizes [expr {max(0, $position - $size_reach)}] [expr {$position + $size_reach}]]
  }
  set masters {}
  foreach other_size $others {
    foreach other $::env(TRIM_FLAVOURS) {
      set master [[ord::get_db] findMaster ${other_size}_${library}_$other]
      if {($other ne $flavour || $other_size ne $size) && $master ne "NULL"} {
        lappend masters $master
      }
    }
  }
  return $masters
}

# The driver of each clock cell, and the registers of each tree
set driver_of [dict create]
foreach port {clk clk_axi} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [net_driver_cell $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [dict exists $above $inst]} {
        dict set driver_of $inst $driver
        set master [[$inst getMaster] getName]
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        lappend pending [$output getNet]
      }
    }
  }
}
set tree_size [dict create]
foreach pin $sinks {
  dict incr tree_size [dict get $tree_of_pin $pin]
}

proc leakage {cell} {
  lindex [sta::instance_power [sta::db_inst_to_sta $cell] [sta::cmd_scene]] 2
}

proc area {master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($units * $units)}
}

set candidates 0
set trials     0
dict for {cell cell_pins} $above {
  set trees [lsort -unique [lmap pin $cell_pins {dict get $tree_of_pin $pin}]]
  if {[llength $trees] != 1 || $trees ni {clk_ao clk_axi}} {
    continue
  }
  # A cell above most of its tree would move the tree against the other clock
  # and the ports, so it keeps its master.
  if {[llength $cell_pins] > [dict get $tree_size $trees] / 2} {
    continue
  }
  set driver [dict get $driver_of $cell]
  set watched $cell_pins
  set driver_name -
  if {$driver ne ""} {
    set driver_name [$driver getName]
    set own_pins [dict create]
    foreach pin $cell_pins {
      dict set own_pins $pin 1
    }
    foreach pin [dict get $above $driver] {
      if {![dict exists $own_pins $pin]} {
        lappend watched $pin
      }
    }
  }
  set before [lmap pin $watched {get_property [get_pins $pin] arrival_max_rise}]
  set master [$cell getMaster]
  set leak_before [leakage $cell]
  foreach alternative [alternatives $cell] {
    $cell swapMaster $alternative
    # The cell's own registers come first, each listed; its siblings follow
    # where they move.
    set changes {}
    set own [llength $cell_pins]
    foreach pin $watched old $before {
      set delta [expr {[get_property [get_pins $pin] arrival_max_rise] - $old}]
      if {[incr own -1] >= 0 || abs($delta) >= 0.001} {
        lappend changes [format "%s=%.3f" $pin $delta]
      }
    }
    puts $table [format "cell %s %s %s %s %d %s %.6g %.4f %s" [$cell getName] [$master getName] \
                   [$alternative getName] $trees [llength $cell_pins] $driver_name [expr {[leakage $cell] - $leak_before}] \
                   [expr {[area $alternative] - [area $master]}] [join $changes " "]]
    $cell swapMaster $master
    incr trials
  }
  incr candidates
}
close $table
puts "Clock trim: $corner corner, [llength $sinks] register clock pins, $candidates cells on the always-on trees,\
      $trials trials"
