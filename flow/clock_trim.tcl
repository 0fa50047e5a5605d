# -----------------------------------------------------------------------------
# clock_trim.tcl
# Clock arrivals and their change with each buffer's threshold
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
unset_timing_derate

# =============================================================================
# Trees
# =============================================================================

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match *DFF* $master] || [string match SDF* $master]}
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
# whose pin shapes are the same, so no wire moves.
set table [open $::env(TRIM_TABLE) w]
foreach pin $sinks {
  puts $table [format "pin %s %s %.3f" [dict get $tree_of_pin $pin] $pin \
                 [get_property [get_pins $pin] arrival_max_rise]]
}

proc alternatives {cell} {
  regexp {^(.+)_([A-Z]+)$} [[$cell getMaster] getName] -> stem flavour
  set masters {}
  foreach other $::env(TRIM_FLAVOURS) {
    set master [[ord::get_db] findMaster ${stem}_$other]
    if {$other ne $flavour && $master ne "NULL"} {
      lappend masters $master
    }
  }
  return $masters
}

set candidates 0
set trials     0
dict for {cell cell_pins} $above {
  set trees [lsort -unique [lmap pin $cell_pins {dict get $tree_of_pin $pin}]]
  if {$trees ni {clk_ao clk_axi}} {
    continue
  }
  set before [lmap pin $cell_pins {get_property [get_pins $pin] arrival_max_rise}]
  set master [$cell getMaster]
  foreach alternative [alternatives $cell] {
    $cell swapMaster $alternative
    set changes {}
    foreach pin $cell_pins old $before {
      set delta [expr {[get_property [get_pins $pin] arrival_max_rise] - $old}]
      if {abs($delta) >= 0.001} {
        lappend changes [format "%s=%.3f" $pin $delta]
      }
    }
    puts $table "cell [$cell getName] [$master getName] [$alternative getName] [join $changes " "]"
    $cell swapMaster $master
    incr trials
  }
  incr candidates
}
close $table
puts "Clock trim: $corner corner, [llength $sinks] register clock pins, $candidates cells on the always-on trees,\
      $trials trials"
