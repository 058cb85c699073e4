# Power of a write stream: the block's sign-off configuration with the bench's
# writes run as the power workload in place of the read workload. Run as
# make power-writes, with --only power; it is a measurement, not a sign-off.
include = "signoff/chain_router.toml"
name = "chain_router-writes"

[power]
workload = "test=writes"
