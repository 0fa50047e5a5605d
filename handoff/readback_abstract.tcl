# -----------------------------------------------------------------------------
# readback_abstract.tcl
# Pins and obstructions of the block's abstract as read
# -----------------------------------------------------------------------------

source $::env(LAYOUT_FLOW)/load.tcl

read_kit_lefs
read_lef $::env(LEF)

set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster antshrike_so]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "no antshrike_so in $::env(LEF)"
}

# No block is loaded, so the technology gives the database unit.
set unit [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
proc um {dbu} {
  expr {$dbu / $::unit}
}

set out [open $::env(OUT) w]
puts $out "size [um [$master getWidth]] [um [$master getHeight]]"
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  puts $out "pin $name [$mterm getSigType] [$mterm getIoType]"
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $out "shape $name [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]]\
                 [um [$box xMax]] [um [$box yMax]]"
    }
  }
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  puts $out "obs [$layer getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $out
