# -----------------------------------------------------------------------------
# antshrike_so_1000.toml
# Sign-off of the stream-output unit at 1000 MHz
# -----------------------------------------------------------------------------

include = ["signoff/antshrike_so_1000.limits.toml", "signoff/antshrike_so.common.toml"]

# The design file differs from design.json only in the clock periods, so the
# bench runs, and the workload's power for IR, are those of the 1 ns clock.
design  = "signoff/antshrike_so_1000.design.json"

# The same layout as the 937.5 MHz grade
[vars]
layout         = "eco"
core_period_ps = "1000"
