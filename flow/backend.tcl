# -----------------------------------------------------------------------------
# backend.tcl
# Corners, settings and reports of the back-end stages
# -----------------------------------------------------------------------------

# =============================================================================
# Settings
# =============================================================================

# Clock tree
set cts(wire_layer)        M5
set cts(buffers)           {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(root_buffer)       BUFx16f_ASAP7_75t_L
set cts(max_skew)          30

# Buffers that trim a gated bank's clock, as a size of the bank's first buffer
# or inserted below its gate, the miss in ps that needs no trim, and how far in
# ps past the nearest trim a trim of less clock power may land
set cts(trim_cells)        {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                            BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts(trim_tolerance)    1.0
set cts(trim_power_slack)  0.5

# Sign-off's extraction read the scan inputs' hold up to 20 ps below the flow's
# own, so repair keeps 25 ps; 35 ps added enough buffers to overflow routing.
set cts(hold_margin)       25

# Repair to zero margin left +12.9 ps after global routing at 1000 MHz (run
# speed-2a), within the spread between the flow's extraction and sign-off's, so
# setup keeps 25 ps. Sign-off then read +41.4 ps at 1000 MHz (run speed-2b), and
# +108.1 ps at 937.5 MHz on that layout rebuilt for the release (run signoff-7).
set cts(setup_margin)      25

# Routing
set route(bottom_layer)      M2
set route(top_layer)         M7
set route(adjust_vertical)   0.25
set route(adjust_horizontal) 0.10
set route(crossing_layer)    M6
set route(adjust_crossing)   0.0
set route(end_iterations)    64

# Fill, one set a threshold voltage, since each fills beside cells of its own implant
set finish(fill_cells)     {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
                            FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# =============================================================================
# Corners
# =============================================================================

# The slow corner gives setup and the fast one hold. The register files have a
# typical view only, so both corners read it, and the SDC derates it.
proc read_corner_views {} {
  read_kit_lefs
  define_corners slow fast
  foreach corner {slow fast} process {SS FF} {
    read_kit_libraries $process $corner
  }
}

# A stage's database with both corners, the layout SDC and the wire values.
# Behind a built tree the SDC propagates the clocks and takes port budgets from
# the registers' mean arrival. Clock wires are estimated on M5, whose resistance
# is well under the platform's default for clock nets.
proc load_backend_stage {name tree_built} {
  global kit place cts repair layout_dir
  read_corner_views
  read_db $layout_dir/$name.odb
  set ::clock_tree_built $tree_built
  read_sdc $::env(LAYOUT_SDC)
  source $kit(platform)/setRC.tcl
  set_wire_rc -clock -layer $cts(wire_layer)
  set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
  set_dont_use $repair(dont_use)
}

# =============================================================================
# Domains
# =============================================================================

# New cells named inside the always-on block, and unnamed ones between always-on
# cells, join its groups before legalization; the rest stay in the switched region.
proc settle_new_cells {step} {
  set named [assign_ao_group]
  lassign [assign_new_cells] fresh moved mixed
  puts "$step: $named always-on cells and $moved of $fresh unnamed new cells joined the always-on groups\
        ($mixed with switched loads too)"
  detailed_placement
  connect_supplies
}

# =============================================================================
# Detailed route
# =============================================================================

# The router can stop with DRT-1231 on a pin that has lost its access point, on
# a net that nothing touched. It names the pin in the stage's log, not in the
# error, so the log is read; that net's wires are destroyed too and the route
# runs again, at most three times.
proc route_details {drc_report} {
  global route
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
      detailed_route \
        -bottom_routing_layer $route(bottom_layer) \
        -top_routing_layer    $route(top_layer) \
        -droute_end_iter      $route(end_iterations) \
        -output_drc           $drc_report \
        -verbose 1
    } message]
    if {!$failed} {
      return
    }
    set log [open $::env(LAYOUT_LOG)]
    set nets [pins_without_access "$message\n[read $log]"]
    close $log
    if {![string match *DRT-1231* $message] || [llength $nets] == 0 || $attempt == 3} {
      error $message
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "Detailed route stopped on pins without access; [llength $nets] nets lose their wires, attempt [expr {$attempt + 1}]"
  }
}

proc pins_without_access {message} {
  set nets {}
  set pins [concat \
    [regexp -all -inline {Pin (\S+) does not have access point} $message] \
    [regexp -all -inline {No access point for (\S+?)\.?(?:\s|$)} $message]]
  foreach {match pin} $pins {
    set split [string last / $pin]
    set inst  [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  lsort -unique $nets
}

# =============================================================================
# Extraction
# =============================================================================

# The routed wires, written once and read at both corners
proc extract_wires {spef} {
  global kit
  extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# =============================================================================
# Reports
# =============================================================================

# One line of figures a stage: setup at the slow corner, hold at the fast one
# (SDC units, ps), with the standard cells' count and area (no fill, taps or
# macros), also written as metrics.
proc report_stage {name {extra {}}} {
  global layout_dir
  set setup_wns [worst_slack -max -corner slow]
  set setup_tns [total_negative_slack -max -corner slow]
  set hold_wns  [worst_slack -min -corner fast]
  set hold_slow [worst_slack -min -corner slow]
  set block [ord::get_db_block]
  set cells 0
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      incr cells
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set line [format "%-10s setup %7.1f ps  TNS %9.1f ps  hold %6.1f ps (slow %6.1f)  cells %6d  area %8.1f um2" \
              $name $setup_wns $setup_tns $hold_wns $hold_slow $cells $area]
  puts "Stage figures: $line $extra"
  set file [open $layout_dir/$name.metrics w]
  puts $file [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\nhold_slow_wns_ps %.1f\ncells %d\narea_um2 %.1f" \
                $setup_wns $setup_tns $hold_wns $hold_slow $cells $area]
  foreach {key value} $extra {
    puts $file "$key $value"
  }
  close $file
}

# Violations in the router's report, as {all fixed}: fixed ones lie between
# supply straps or between macros alone, so the grid or the floorplan left them,
# not routing. A missing report is an error, not a clean route.
proc route_violations {report} {
  if {![file exists $report]} {
    error "router report $report is missing"
  }
  set file  [open $report]
  set count 0
  set fixed 0
  while {[gets $file line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set owners [regexp -all -inline {(net|inst|obs|pin):(\S+)} $sources]
      set from_fixed 1
      foreach {match kind name} $owners {
        if {!($kind eq "net" && $name in {VSS VDD_SO VDD_AO}) && !($kind eq "inst" && [macro_instance $name])} {
          set from_fixed 0
        }
      }
      if {$from_fixed && [llength $owners] > 0} {
        incr fixed
      }
    }
  }
  close $file
  list $count $fixed
}

proc macro_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}
