include = "signoff/cone_engine.limits.toml"
design = "designs/cone_engine.json"

[files]
synth = "build/cone_engine/synth.v"
odb = "build/cone_engine/final.odb"
gds = "build/cone_engine/final.gds"

# MEMORIES
[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/sram/fakeram7_64x28.sv"]

# The bench runs the engine where it stands in the top, so the event store needs its model too.
[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cone_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cone_engine.shift.sdc"]

# PORT BUDGETS
# Every engine port faces a register in the spine beside the engine, so the hop is split in two.
[[timing.port]]
name = "*"
input_ns = [0.015, 0.15]
output_ns = [-0.015, 0.15]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# UNUSED INPUTS
[[allow]]
what = "unread_input"
names = ["seed_data[30]", "seed_data[29]", "seed_data[28]", "seed_data[27]", "seed_data[26]"]
reason = "reserved bits of the seed word, ignored by the interface definition"
