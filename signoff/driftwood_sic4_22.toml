include = ["signoff/driftwood_sic4.limits.toml", "signoff/driftwood_sic4_22_layout.toml"]

# RELEASE 2.2
# Power is judged while the block streams: from the first cleaned beat out to the last transmit beat
# that the block accepts in the workload run, read from the locked bench (specification, section
# Release 2.2). 2.1 and 2.2 are cycle-identical at the ports, so the same window serves both.
[power]
from_ns = 18088.701
to_ns = 26118.255

# At most 75% of release 2.1's power in the same window, 150.28 mW, measured by
# signoff/driftwood_sic4_eco_stream.toml on the 2.1 layout (runs/release-2.2.rst).
[[goal]]
figure = "power_mw"
max = 112.71
