# -----------------------------------------------------------------------------
# abstract.tcl
# LEF abstract and netlists of the block with its supplies
# -----------------------------------------------------------------------------

source $::env(PROJECT)/handoff/corner.tcl
source $::env(LAYOUT_FLOW)/backend.tcl
source $::env(LAYOUT_PLAN)
read_corner typical $::env(VIEW_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set out   $::env(OUT_DIR)/antshrike_so

# =============================================================================
# Netlist without supplies
# =============================================================================

write_verilog -remove_cells [list $kit(tap_cell) {*}$finish(fill_cells)] $out.v

# =============================================================================
# Keep-out
# =============================================================================

# The floorplan blocks the keep-out on every layer so that nothing of the block
# lands there. The abstract leaves it open instead, because the shader engine
# places its thermal and process monitor there; this session only.
set opened 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= [dbu $keepout(x)] && [$box yMin] >= [dbu $keepout(y)]} {
    odb::dbObstruction_destroy $obstruction
    incr opened
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= [dbu $keepout(x)] && [$box yMin] >= [dbu $keepout(y)]} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
puts "Keep-out: $opened blockages removed"

# =============================================================================
# Supply pins
# =============================================================================

# Each bump's pad lands on the M9 straps of its net that pass under it. The
# part of each such strap under the pad is a pin shape, so the abstract shows
# where the shader engine's bumps connect.
set half_pad [expr {$pdn(bump_pad) / 2}]
set bumps {}
set file [open $::env(LAYOUT_DIR)/bumps.txt]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "bump"} {
    lappend bumps [lrange $line 1 3]
  }
}
close $file
if {[llength $bumps] == 0} {
  error "no bumps in $::env(LAYOUT_DIR)/bumps.txt"
}

set top_layer [$tech findLayer M9]
foreach {name type} {VDD_SO POWER VDD_AO POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no supply net $name"
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType INOUT
  set shapes 0
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $name} {
      continue
    }
    set pad_x1 [dbu [expr {$x - $half_pad}]]
    set pad_y1 [dbu [expr {$y - $half_pad}]]
    set pad_x2 [dbu [expr {$x + $half_pad}]]
    set pad_y2 [dbu [expr {$y + $half_pad}]]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $top_layer} {
          continue
        }
        set x1 [expr {max([$wire xMin], $pad_x1)}]
        set y1 [expr {max([$wire yMin], $pad_y1)}]
        set x2 [expr {min([$wire xMax], $pad_x2)}]
        set y2 [expr {min([$wire yMax], $pad_y2)}]
        if {$x1 >= $x2 || $y1 >= $y2} {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top_layer $x1 $y1 $x2 $y2
        $pin setPlacementStatus FIRM
        incr shapes
      }
    }
  }
  if {$shapes == 0} {
    error "supply net $name has no M9 strap under a bump"
  }
  puts "Supply pin $name: $shapes shapes on M9 under its bumps"
}

# =============================================================================
# Domains and clamps
# =============================================================================

# The first driver behind a net that is not a buffer, NULL at a port
proc root_driver {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Every logic cell with its supply. Each clamp is an AND (rests at 0) or OR
# (rests at 1) whose one input comes from the switched domain and whose other
# is the always-on enable; synthesis may swap the two, so each is traced.
set file [open $::env(OUT_DOMAINS) w]
puts $file "# cell name supply"
puts $file "# clamp name value enable_net switched_pin"
set clamps 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  set name [$inst getName]
  puts $file "cell $name [supply_of $inst]"
  if {![regexp {\.u_(and|or)$} $name -> gate]} {
    continue
  }
  set enable {}
  set switched {}
  foreach pin {A B} {
    set driver [root_driver [[$inst findITerm $pin] getNet]]
    if {$driver eq "NULL"} {
      error "clamp $name: input $pin comes from a port"
    }
    set supply [supply_of [$driver getInst]]
    if {$supply eq "VDD_AO"} {
      lappend enable [[$driver getNet] getName]
    } elseif {$supply eq "VDD_SO"} {
      lappend switched "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
  }
  if {[llength $enable] != 1 || [llength $switched] != 1} {
    error "clamp $name: enable $enable, switched input $switched"
  }
  puts $file "clamp $name [expr {$gate eq "and" ? 0 : 1}] [lindex $enable 0] [lindex $switched 0]"
  incr clamps
}
close $file
puts "Domains: $clamps clamps"

# =============================================================================
# Abstract and netlist with supplies
# =============================================================================

write_abstract_lef -bloat_factor $::env(BLOAT_FACTOR) $out.lef
write_verilog -include_pwr_gnd -remove_cells [list $kit(tap_cell) {*}$finish(fill_cells)] $out.pg.v
