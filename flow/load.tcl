# -----------------------------------------------------------------------------
# load.tcl
# Reads the kit's views and the stage's database
# -----------------------------------------------------------------------------

source $::env(LAYOUT_FLOW)/settings.tcl

set_thread_count $::env(LAYOUT_THREADS)
set layout_dir   $::env(LAYOUT_DIR)

# Libraries
set lef_dir $kit(platform)/lef
set lib_dir $kit(platform)/lib/NLDM

# The kit's technology, cell and register-file abstracts
proc read_kit_lefs {} {
  global kit lef_dir
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $kit(vts) {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $kit(macro_masters) {
    read_lef $lef_dir/$macro.lef
  }
}

# Cell Liberty of one process (SS, TT or FF), into an analysis corner where one
# is named. The register files have a typical view only, read at every process;
# macro_dir replaces the kit's folder for them.
proc read_kit_libraries {process {corner ""} {macro_dir ""}} {
  global kit lib_dir
  set files {}
  foreach vt $kit(vts) {
    set flavor ${vt}VT
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
  }
  if {$macro_dir eq ""} {
    set macro_dir $lib_dir
  }
  foreach macro $kit(macro_masters) {
    lappend files $macro_dir/$macro.lib
  }
  foreach file $files {
    if {$corner eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $corner $file
    }
  }
}

proc read_views {} {
  global kit
  read_kit_lefs
  read_kit_libraries $kit(corner)
}

proc load_stage {name} {
  global layout_dir
  read_views
  read_db $layout_dir/$name.odb
}

proc save_stage {name} {
  global layout_dir
  write_db  $layout_dir/$name.odb
  write_def $layout_dir/$name.def
}

# Queries
proc instances_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  set named [lsort -dictionary -index 0 [lmap inst $found {list [$inst getName] $inst}]]
  return [lmap entry $named {lindex $entry 1}]
}

# Always-on cells are those of the always-on groups, and the always-on block's
# own cells before the floorplan has grouped them.
proc is_always_on {inst} {
  expr {[$inst getGroup] ne "NULL" || [regexp {^u_ao[./]} [$inst getName]]}
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}
