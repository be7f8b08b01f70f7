include = ["signoff/atsugi_fmc.limits.toml", "signoff/atsugi_fmc.bench.toml"]
design = "designs/atsugi_fmc.json"

[files]
synth = "build/synth/atsugi_fmc/netlist.v"
def = "build/pnr/atsugi_fmc/8_final.def"
gds = "build/pnr/atsugi_fmc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/atsugi_fmc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atsugi_fmc_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fmc_slice"
lef = "build/pnr/fmc_slice/fmc_slice.lef"
gds = "build/pnr/fmc_slice/final.gds"
lib = { slow = "build/pnr/fmc_slice/fmc_slice_slow.lib", typical = "build/pnr/fmc_slice/fmc_slice_typical.lib", fast = "build/pnr/fmc_slice/fmc_slice_fast.lib" }

# POWER
# Bumps stand at a 40 um pitch, VSS offset from VDD by half a pitch, and each one lands on the
# nearest M9 strap of its net.
[power]
sources.VDD = [
    ["M9", 15.88, 20], ["M9", 59.08, 20], ["M9", 102.28, 20], ["M9", 145.48, 20],
    ["M9", 188.68, 20], ["M9", 210.28, 20], ["M9", 253.48, 20], ["M9", 296.68, 20],
    ["M9", 339.88, 20], ["M9", 383.08, 20], ["M9", 426.28, 20], ["M9", 15.88, 60],
    ["M9", 59.08, 60], ["M9", 102.28, 60], ["M9", 145.48, 60], ["M9", 188.68, 60],
    ["M9", 210.28, 60], ["M9", 253.48, 60], ["M9", 296.68, 60], ["M9", 339.88, 60],
    ["M9", 383.08, 60], ["M9", 426.28, 60], ["M9", 15.88, 100], ["M9", 59.08, 100],
    ["M9", 102.28, 100], ["M9", 145.48, 100], ["M9", 188.68, 100], ["M9", 210.28, 100],
    ["M9", 253.48, 100], ["M9", 296.68, 100], ["M9", 339.88, 100], ["M9", 383.08, 100],
    ["M9", 426.28, 100], ["M9", 15.88, 140], ["M9", 59.08, 140], ["M9", 102.28, 140],
    ["M9", 145.48, 140], ["M9", 188.68, 140], ["M9", 210.28, 140], ["M9", 253.48, 140],
    ["M9", 296.68, 140], ["M9", 339.88, 140], ["M9", 383.08, 140], ["M9", 426.28, 140],
    ["M9", 15.88, 180], ["M9", 59.08, 180], ["M9", 102.28, 180], ["M9", 145.48, 180],
    ["M9", 188.68, 180], ["M9", 210.28, 180], ["M9", 253.48, 180], ["M9", 296.68, 180],
    ["M9", 339.88, 180], ["M9", 383.08, 180], ["M9", 426.28, 180],
]
sources.VSS = [
    ["M9", 48.28, 40], ["M9", 69.88, 40], ["M9", 113.08, 40], ["M9", 156.28, 40],
    ["M9", 199.48, 40], ["M9", 242.68, 40], ["M9", 285.88, 40], ["M9", 329.08, 40],
    ["M9", 350.68, 40], ["M9", 393.88, 40], ["M9", 48.28, 80], ["M9", 69.88, 80],
    ["M9", 113.08, 80], ["M9", 156.28, 80], ["M9", 199.48, 80], ["M9", 242.68, 80],
    ["M9", 285.88, 80], ["M9", 329.08, 80], ["M9", 350.68, 80], ["M9", 393.88, 80],
    ["M9", 48.28, 120], ["M9", 69.88, 120], ["M9", 113.08, 120], ["M9", 156.28, 120],
    ["M9", 199.48, 120], ["M9", 242.68, 120], ["M9", 285.88, 120], ["M9", 329.08, 120],
    ["M9", 350.68, 120], ["M9", 393.88, 120], ["M9", 48.28, 160], ["M9", 69.88, 160],
    ["M9", 113.08, 160], ["M9", 156.28, 160], ["M9", 199.48, 160], ["M9", 242.68, 160],
    ["M9", 285.88, 160], ["M9", 329.08, 160], ["M9", 350.68, 160], ["M9", 393.88, 160],
]

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts at once and is released through the two-flop synchronizer of its own clock"

# Test mode bypasses both synchronizers, and the tester drives the resets as timed inputs.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers and the resets are timed against the shift clocks"

# REGISTER PORT HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level"]
reason = "request level from the register side into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.core_ready", "u_reg_core.core_busy", "u_reg_core.core_ack"]
reason = "core status levels into two-flop synchronizers on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_address", "u_reg_port.hold_wdata"]
reason = "held from the request until the acknowledge, and loaded on clk only after the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_rdata"]
reason = "held while the acknowledge level is high, and loaded on reg_clk only after the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# The scan pins are still in functional mode; a nominal budget keeps their paths timed.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "lockup latch on reg_clk where scan chain 7 passes from the register-port flops to the clk flops"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]",
         "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]",
         "m_axi_wstrb[0]", "m_axi_wstrb[1]", "m_axi_wstrb[2]", "m_axi_wstrb[3]",
         "m_axi_wstrb[4]", "m_axi_wstrb[5]", "m_axi_wstrb[6]", "m_axi_wstrb[7]"]
reason = "bursts start on 16-byte beats and hold at most 16 beats, and every beat writes at least its low 8 bytes"
