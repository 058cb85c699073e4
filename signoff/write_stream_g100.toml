# Power of a saturated write stream at the 100 MHz grade (clk_frm 10 ns,
# clk_mem 11.111 ns): the stream bench's write_stream run as the workload, over
# its steady state from the first beat of write 16 to that of write 47. Run
# as make power-write-stream with --only power. It is a measurement beside
# the sign-off of chain_router, whose design file names the locked
# bench, so it stands alone rather than including that configuration.
include = ["signoff/chain_router.limits.toml", "signoff/chain_router.common.toml"]
design = "design_write_stream_g100.json"
name = "chain_router-write_stream"
patience = 4

[vars]
run = "build/chain_router/eco"

[files]
synth = "$run/synth.v"
odb = "$run/final.odb"
gds = "$run/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]
vars = { GRADE = "g100" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]
vars = { GRADE = "g100" }

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]
vars = { GRADE = "g100" }

[power]
workload = "+test=write_stream"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
