include = ["signoff/hydrus_bsr.limits.toml", "signoff/hydrus_bsr_power.toml"]
design = "designs/hydrus_bsr.json"

# the routed partition's views; the landing checks point it at the placed ones
[vars]
partition = "build/hbsr_port/final"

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
lef = "$partition/hbsr_port.lef"
gds = "build/hbsr_port/final.gds"
lib = { slow = "$partition/hbsr_port_SS.lib", typical = "$partition/hbsr_port_TT.lib", fast = "$partition/hbsr_port_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[[crossing]]
scheme = "other"
from = ["noc_rst_n"]
to = ["u_port*"]
modes = ["func"]
reason = "each partition samples noc_rst_n in its own two-flop reset synchronizer, which the partition's own sign-off run judges"

[[crossing]]
scheme = "reset"
from = ["noc_rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by two-flop synchronizers; presetn also by one in the noc_clk domain that holds off configuration requests"

# register block, four-phase handshakes between pclk and noc_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.c_req", "u_regs.c_ack", "u_regs.s_req", "u_regs.s_ack"]
reason = "request and acknowledge of the configuration and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.c_data"]
to = ["u_regs.c_pend"]
reason = "configuration word, held from the request until the acknowledge falls, loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_valid", "u_regs.hold_granule", "u_regs.hold_busy", "u_regs.hold_idle", "u_regs.hold_err", "u_regs.hold_rd", "u_regs.hold_wr"]
reason = "status words, held from the acknowledge until the request falls, read on the synchronized acknowledge"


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

[[allow]]
what = "constant_output"
names = ["m*_axi_arlen[4]", "m*_axi_arlen[5]", "m*_axi_arlen[6]", "m*_axi_arlen[7]", "m*_axi_awlen[4]", "m*_axi_awlen[5]", "m*_axi_awlen[6]", "m*_axi_awlen[7]"]
reason = "AXI4 length fields of the channel ports; a piece is at most 16 beats, so the upper four bits are 0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the only writable register, CTRL, holds three bits"
