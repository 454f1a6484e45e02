# RELEASE 2.1 WHILE STREAMING
# The 2.1 configuration with the power window set to the streaming part of the workload run: from
# the first cleaned beat out to the last transmit beat that the block accepts, read from the locked
# bench's workload run (the specification, section Release 2.2, says how). Run it with --only
# power,ir and an --out of its own; it judges nothing else of 2.1.
include = "signoff/driftwood_sic4_eco.toml"
name = "driftwood_sic4_eco_stream"

[power]
from_ns = 18088.701
to_ns = 26118.255
