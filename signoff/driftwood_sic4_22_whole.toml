# RELEASE 2.2 OVER THE WHOLE WORKLOAD RUN
# The 2.2 layout with power judged over the whole workload run, as 2.1 was signed off, for the
# record's comparison. Run it with --only power,ir and an --out of its own.
include = ["signoff/driftwood_sic4.limits.toml", "signoff/driftwood_sic4_22_layout.toml"]
name = "driftwood_sic4_22_whole"
