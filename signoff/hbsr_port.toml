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
