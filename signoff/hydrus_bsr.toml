include = "signoff/hydrus_bsr.limits.toml"
design = "designs/hydrus_bsr.json"

[files]
synth = "build/hydrus_bsr/synth.v"
def = "build/hydrus_bsr/final.def"
gds = "build/hydrus_bsr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hydrus_bsr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hydrus_bsr_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "hbsr_port"
lef = "build/hbsr_port/hbsr_port.lef"
gds = "build/hbsr_port/final.gds"
lib = { slow = "build/hbsr_port/hbsr_port_SS.lib", typical = "build/hbsr_port/hbsr_port_TT.lib", fast = "build/hbsr_port/hbsr_port_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[[crossing]]
scheme = "reset"
from = ["noc_rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by two-flop synchronizers; presetn also by one in the noc_clk domain that holds off configuration requests"

[[crossing]]
scheme = "other"
from = ["noc_rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets straight from the pins"

[[timing.port]]
name = "s*_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m*_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
