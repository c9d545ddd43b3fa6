include = "signoff/rsu_slice.limits.toml"
design = "designs/rsu_slice.json"
patience = 3

[files]
synth = "build/flow/rsu_slice/1_synth.v"
def = "build/flow/rsu_slice/final.def"
gds = "build/flow/rsu_slice/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rsu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsu_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# partition budgets: every pin is registered on both sides, and the spine keeps the rest of the cycle
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[allow]]
what = "unread_input"
names = ["ld_addr[9]"]
reason = "bit 9 of the load address pin is reserved; the largest slice table, the 512-entry point store, takes 9 bits"
