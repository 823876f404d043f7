include = "signoff/ska.limits.toml"
design = "design.json"
patience = 4

# the flow's build folder; another folder with the same layout may be judged with -D flow_build=FOLDER
[vars]
flow_build = "build/flow"

[files]
synth = "$flow_build/results/1_synth.v"
odb = "$flow_build/final.odb"
gds = "$flow_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ska.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ska.sdc"]

# the kit ships an empty stub for two of these and a model that ORs writes for the third
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# scan flops are swapped in and stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after placement; the RTL ties scan_out low"

[power]
workload = "test=workload,seed=1"

# APB register bits that no register has: the interface's register table says that bits not listed read 0 and
# ignore writes. Bits 10:8 are in no writable register, and bits 10:9 in no readable one (the ID 0x534B4101 has bit 8).
[[allow]]
what = "constant_output"
names = ["apb_rdata[9]", "apb_rdata[10]"]
reason = "no APB register has bits 10:9, which read 0"

[[allow]]
what = "unread_input"
names = ["apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]"]
reason = "no writable APB register has bits 10:8, and writes ignore them"

# clock-domain crossings between pclk and clk, and the two resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge", "u_apb.core_request", "u_apb.status_acknowledge", "u_apb.status_request", "u_apb.transfer_request"]
reason = "levels of the four-phase request and acknowledge handshakes, each through a two-flop ska_sync in the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage"]
reason = "core reset: synchronised on both edges, assertion and release, by its two-flop synchroniser on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage"]
reason = "APB reset: synchronised on both edges, assertion and release, by its two-flop synchroniser on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.status_word"]
to = ["u_apb.status_sample"]
reason = "the core holds the status word while its request is up; pclk loads it only once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb.transfer_word"]
to = ["u_apb.cfg_refill_threshold", "u_apb.cfg_spill_threshold", "u_apb.cfg_timeout", "u_apb.cfg_valid", "u_apb.core_base", "u_apb.u_base_gate.u_cell*.ENA"]
reason = "pclk holds the configuration word while its request is up; the core loads it only on capture, which follows from the synchronised request; the tree stage may split the base gate into copies, hence the wildcard"
