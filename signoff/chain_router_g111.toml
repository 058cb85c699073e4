# The 111 MHz grade of release 1.2 (clk_frm 9 ns, clk_mem 10 ns), signed off
# on the same netlist and layout as the 100 MHz grade in chain_router.toml.
# Its design file states the grade's clocks and runs the locked bench with
# clk_mem at 10 ns wherever a run sets no clk_mem period of its own.
include = ["signoff/chain_router_g111.limits.toml", "signoff/chain_router.common.toml"]
design = "design_g111.json"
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
vars = { GRADE = "g111" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]
vars = { GRADE = "g111" }

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]
vars = { GRADE = "g111" }

# The hand-off views of this grade: its own constraints, and the abstract,
# pin order and timing models that both grades share (make views checks that
# the models written with this grade's constraints are the same).
[[rebuilt]]
committed = "views/chain_router.lef"
built = "build/chain_router/views/chain_router.lef"

[[rebuilt]]
committed = "views/chain_router_*.lib"
built = "build/chain_router/views/chain_router_*.lib"

[[rebuilt]]
committed = "views/chain_router_g111_*.sdc"
built = "build/chain_router/views/chain_router_g111_*.sdc"

[[rebuilt]]
committed = "views/chain_router_pins.csv"
built = "build/chain_router/views/chain_router_pins.csv"

[[goal]]
figure = "power_mw"
max = 38.9

[[goal]]
figure = "cell_area_um2"
max = 699526
