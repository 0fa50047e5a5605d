# -----------------------------------------------------------------------------
# synth.tcl
# gatesyn script: RTL to ASAP7 cells at the slow corner
# -----------------------------------------------------------------------------

# Words on the command line, as name=value
foreach word $argv {
    lassign [split $word =] name value
    set option($name) $value
}
set top          $option(top)
set out_dir      $option(out)
set sdc_file     $option(sdc)
set rtl_files    [split $option(files) ,]
set threads      $option(threads)
set vt_flavours  [split $option(vt) ,]

set platform     $env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform/lib/NLDM

file mkdir $out_dir
set_thread_count $threads

# =============================================================================
# Libraries
# =============================================================================

# Standard cells at SS, 0.63 V, 100 C in each threshold flavour; the first file
# sets the time unit (ps), and the register files, in ns, come last.
set lib_files {}
foreach vt $vt_flavours {
    lappend lib_files \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend lib_files \
    $lib_dir/fakeregfile_128x64.lib \
    $lib_dir/fakeregfile_64x64.lib

foreach lib $lib_files {
    read_liberty $lib
}

# Technology and cell views, for the wire estimate
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
         $platform/lef/fakeregfile_128x64.lef \
         $platform/lef/fakeregfile_64x64.lef

# =============================================================================
# Cells
# =============================================================================

# DFFHQx4 has no scan twin, so registers map to DFFHQN, which layout swaps for
# SDFH. Scan flops go in at layout, the design has no latches, and the
# fractional drives are barred as in the platform. Inferred clock gates use
# ICGx1 in RVT alone.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    DHL*_ASAP7_75t_*
    DLL*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
    ICGx2*_ASAP7_75t_* ICGx3*_ASAP7_75t_* ICGx4*_ASAP7_75t_*
    ICGx5*_ASAP7_75t_* ICGx6*_ASAP7_75t_* ICGx8*_ASAP7_75t_*
    ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
}

# =============================================================================
# Design
# =============================================================================

read_rtl -top $top {*}$rtl_files

# The two power domains stay apart, so that every cell of the flat netlist
# carries its domain's instance name (u_core or u_ao) for the layout's regions.
set_keep_hierarchy so_core so_ao

# Registers pair by name with the RTL and keep its polarity, so that the
# equivalence check and the scan swap find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Enables of 32 bits and more in the switched domain get ICGs of up to 64
# flops each. Their test enable is tied low here and joined to scan_en in layout
# with the scan flops. The always-on block has its own gates in the RTL, so it
# gets none here, which keeps a second gate out of series with them.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 32 -max_bits 64 u_core

# =============================================================================
# Constraints
# =============================================================================

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, so the depth
# of the clock tree is not charged to port paths: the ideal clocks get a zero
# latency, which gatesyn otherwise estimates as the tree's depth.
set_clock_latency 0 [all_clocks]

# =============================================================================
# Synthesis
# =============================================================================

synthesize -effort medium -stages $out_dir/stages

# =============================================================================
# Results
# =============================================================================

write_netlist -flat -paths $out_dir/$top.v

report_results                  > $out_dir/results.txt
report_cell_usage -flat         > $out_dir/cells.txt
report_estimate -path_count 4   > $out_dir/estimate.txt
report_checks -path_count 20    > $out_dir/paths.txt
report_self_check               > $out_dir/self_check.txt

# Libraries, for the equivalence job and the layout
set channel [open $out_dir/libraries.txt w]
puts $channel [join $lib_files \n]
close $channel
