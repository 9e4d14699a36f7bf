include = ["signoff/npf.limits.toml", "signoff/npf_bumps.toml"]
design = "designs/npf.json"
patience = 3

[files]
synth = "build/npf/synth.v"
def = "build/npf/final.def"
gds = "build/npf/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "npf_slice"
lef = "build/npf_slice/views/npf_slice.lef"
gds = "build/npf_slice/final.gds"
lib = { slow = "build/npf_slice/views/npf_slice_slow.lib", typical = "build/npf_slice/views/npf_slice_typical.lib", fast = "build/npf_slice/views/npf_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/npf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npf_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/npf_capture.sdc"]

# scan ports outside shift: the same 40% share of the period as in shift; chain 55 is on reg_clk
[[timing.port]]
name = ["scan_in[55]", "scan_out[55]"]
modes = ["func", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n", "rst_n"]
modes = ["func"]
reason = "each reset is released through its own domain's reset synchronizer and synchronized into the other domain for the register handshake"
