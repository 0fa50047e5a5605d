# -----------------------------------------------------------------------------
# settings.tcl
# Layout settings of the stream-output unit by stage
# -----------------------------------------------------------------------------

# =============================================================================
# Kit
# =============================================================================

set kit(platform)        $::env(FLOW_HOME)/platforms/asap7
set kit(site)            asap7sc7p5t
set kit(row_height)      0.270
set kit(site_width)      0.054
set kit(tap_cell)        TAPCELL_ASAP7_75t_R
set kit(vts)             {R L SL}
set kit(corner)          SS
set kit(macro_masters)   {fakeregfile_128x64 fakeregfile_64x64}

# =============================================================================
# Floorplan
# =============================================================================

# The outline was frozen with the RTL: the scan netlist's cells and the ten
# macros at 52% utilization and an aspect of 1.2. Later RTL changes keep it, so
# utilization may move within 51 to 54%.
set floorplan(die_width)       120.204
set floorplan(die_height)      144.180
set floorplan(utilization)     0.52
set floorplan(utilization_min) 0.51
set floorplan(utilization_max) 0.54
set floorplan(aspect)          1.2
set floorplan(keepout)         30.0
set floorplan(core_margin)     1.080
set floorplan(domain_gap)      0.432
set floorplan(macro_halo)      1.080
set floorplan(tap_distance)    25.0

# Always-on L
# The strip holds the L2 clamps, the east arm's clamp-enable register and the
# offset registers with their clock gates; the bar allows for the buffers that
# placement and repair add.
set floorplan(ao_density)      0.55
set floorplan(ao_growth)       1.09
set floorplan(ao_bar_min)      8.1
set floorplan(ao_strip_width)  10.0
set floorplan(strip_cells)     {u_ao.u_clamps.g_l2* u_ao.u_power.iso_en_east* u_ao.u_counters.g_stream*.offset* u_ao.u_counters.g_stream*.u_offset_gate*}
set floorplan(port_buffer)     BUFx2_ASAP7_75t_R

# Switched regions
# The west, channel and east regions share one density, at most so_density.
set floorplan(so_density)      0.60
set floorplan(west_min)        8.0
set floorplan(channel_min)     8.0

# =============================================================================
# Pins
# =============================================================================

set pins(horizontal_layers)    {M4 M6}
set pins(vertical_layers)      {M5 M7}

# =============================================================================
# Power grid
# =============================================================================

# Dense M5 over each register file reaches every one of its M4 rails. M6 and
# M7 keep the wide pitch: at 3.6 and 2.7 um they overflowed global routing by
# two edges, and with the specification's macro power the drop needs no more.
set pdn(rail_width)            0.018
set pdn(m5_width)              0.120
set pdn(m5_pitch)              5.400
set pdn(macro_m5_pitch)        0.960
set pdn(macro_m5_offset)       0.300
set pdn(m6_width)              0.288
set pdn(m6_pitch)              5.400
set pdn(m7_width)              0.544
set pdn(m7_pitch)              10.800
set pdn(top_width)             2.000
set pdn(top_spacing)           1.000
set pdn(top_pitch)             6.000
set pdn(keepout_clearance)     1.000
set pdn(keepout_clearance_low) 0.200
set pdn(split_gap)             0.240
set pdn(split_gap_top)         1.200
set pdn(bump_pitch)            50.0
set pdn(bump_pad)              16.0
set pdn(bump_edge)             8.0
set pdn(bump_row_inset)        1.5
set pdn(m8_resistance)         8.4e-3
set pdn(m9_resistance)         8.9e-3

# Static IR estimate: assumed toggle rate per clock cycle, the specification's
# power factor and macro powers, and its limit at that power
set ir(activity)                     0.2
set ir(power_scale)                  1.25
set ir(macro_mw,fakeregfile_128x64)  2.0
set ir(macro_mw,fakeregfile_64x64)   1.2
set ir(limit_pct)                    3.0

# =============================================================================
# Scan
# =============================================================================

set scan(so_chains)            20
set scan(ao_clk_chains)        2
set scan(ao_axi_chains)        2
set scan(max_length)           499
set scan(sync_pattern)         *sync_stage_*

# =============================================================================
# Placement
# =============================================================================

set place(density)             0.62
set place(signal_layers)       M2-M7
set place(clock_layers)        M4-M7
set place(setup_margin)        0.0
set place(wns_goal)            -53

# Repair picks no tiny, scan, clock-gate or latch cells.
set repair(dont_use)           {*x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp2_ASAP7* SDF* ICG* DFF* DHL* DLL* TIE*}
