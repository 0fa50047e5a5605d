# -----------------------------------------------------------------------------
# ocv.sdc
# On-chip variation derates for cells, nets and macros
# -----------------------------------------------------------------------------

# Standard cells and wires
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Register files
# The register files have a typical view only. Their delays take the kit's
# largest slow-to-typical and smallest fast-to-typical ratios of comparable cells
# times the variation above (Antshrike-SO Specification, section 11), in every
# corner, which only adds margin where the corner is not slow or fast.
set_timing_derate -cell_delay -early 0.65 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late  1.67 [get_lib_cells */fakeregfile_*]
