# -----------------------------------------------------------------------------
# corner.tcl
# Reads the kit's views of one corner and the layout
# -----------------------------------------------------------------------------

source $::env(LAYOUT_FLOW)/load.tcl

array set corner_process {slow SS typical TT fast FF}

# One corner a session: with several loaded, a timing model takes the slow
# corner's clock-to-output at every corner. The register files take the views
# that sign-off reads, without the kit's placeholder power.
proc read_corner {corner def} {
  global corner_process
  read_kit_lefs
  read_kit_libraries $corner_process($corner) "" $::env(MACRO_VIEW_DIR)
  read_def $def
}

# Supply net of a cell's power pin, as the layout connects it
proc supply_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return none
}
