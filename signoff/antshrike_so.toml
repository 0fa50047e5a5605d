# -----------------------------------------------------------------------------
# antshrike_so.toml
# Sign-off of the stream-output unit at 937.5 MHz
# -----------------------------------------------------------------------------

include = ["signoff/antshrike_so.limits.toml", "signoff/antshrike_so.common.toml"]
design  = "design.json"

# The signed-off layout is the ECO stage's; -D layout=final judges the routed
# layout before it, whose parasitics the ECO reads.
[vars]
layout         = "eco"
core_period_ps = "1066.65"

# Workload power at TT, the specification's limit of release 1.2
[[goal]]
figure = "power_mw"
max    = 33.0
