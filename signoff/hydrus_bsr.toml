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
lib = { slow = "build/hbsr_port/hbsr_port_slow.lib", typical = "build/hbsr_port/hbsr_port_typical.lib", fast = "build/hbsr_port/hbsr_port_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[[crossing]]
scheme = "reset"
from = ["noc_rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer in its own domain"
