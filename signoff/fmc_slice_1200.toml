include = ["signoff/fmc_slice_1200.limits.toml"]
design = "designs/fmc_slice_1200.json"

[files]
synth = "build/synth/fmc_slice_1200/netlist.v"
def = "build/pnr/fmc_slice_1200/8_final.def"
gds = "build/pnr/fmc_slice_1200/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fmc_slice_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmc_slice_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The testbench instantiates the whole top, so its memories need their models here too.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["pix_last", "test_mode"]
reason = "the slice counts its own pixels and checks pix_last only by an assertion, and it has no reset synchronizer for test_mode to bypass; both stay on the partition so that its ports match the plan"
