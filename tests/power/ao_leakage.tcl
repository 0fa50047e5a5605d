# -----------------------------------------------------------------------------
# ao_leakage.tcl
# Leakage of every always-on cell at one corner
# -----------------------------------------------------------------------------

source $::env(PROJECT)/handoff/corner.tcl

read_corner $::env(CORNER) $::env(VIEW_DEF)
read_sdc $::env(PROJECT)/constraints/so_off.sdc
set_power_activity -global -density 0
set_power_activity -input -density 0

# Cells on VDD_AO as the layout connects them, as in the standby report
set table [open $::env(LEAKAGE_TABLE) w]
set count 0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {[supply_of $inst] ne "VDD_AO" || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    error "no Liberty view for [get_full_name $cell] ([[$inst getMaster] getName]) on VDD_AO"
  }
  set leakage [lindex [sta::instance_power $cell [sta::cmd_scene]] 2]
  puts $table "[get_full_name $cell]\t[get_property $cell ref_name]\t$leakage"
  incr count
}
close $table
if {$count == 0} {
  error "no cell on VDD_AO in $::env(VIEW_DEF)"
}
puts "ao-leakage: $count cells"
