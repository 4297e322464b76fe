include = "signoff/hbsr_port.limits.toml"
design = "designs/hbsr_port.json"

[files]
synth = "build/hbsr_port/synth.v"
def = "build/hbsr_port/final.def"
gds = "build/hbsr_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hbsr_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hbsr_port_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "noc_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"

# The spine and configuration inputs come from the top's registers, whose clock to output at FF less
# the 15 ps that they may stand ahead of the partition's mean leaves 12 ps at the least (specification,
# Clocking), in every mode.
[[timing.port]]
name = "spn_*"
input_ns = [0.012, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cfg_*"
input_ns = [0.012, 0.45]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 5

[[crossing]]
scheme = "reset"
from = ["noc_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, sampled by the partition's two-flop reset synchronizer"


# the partition's own bench, which times read beats from the capture at spn_r to s_axi_rvalid
[[extra_bench]]
top = "hbsr_port_tb"
files = ["tb/hbsr_sram_probe_pkg.sv", "model/hbsr_ref_pkg.sv", "tb/hbsr_initiator_pkg.sv", "tb/hbsr_port_tb_spine_pkg.sv", "tb/hbsr_port_tb.sv"]
plusargs = ["+test=latency +seed=1", "+test=stream +seed=1", "+test=stream +seed=2", "+test=idle +seed=1"]
