include = ["signoff/npf.limits.toml", "signoff/npf_bumps.toml"]
design = "designs/npf.json"
patience = 5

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

# resets (Brownsea-NPF top, section Resets and start-up)
# Test modes hold both resets inactive in capture and bypass the synchronizers in shift.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.u_reset_sync.hold_n", "u_reset_control.u_reset_sync.meta_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer of clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.hold_n", "u_reg_reset_sync.meta_n"]
modes = ["func"]
reason = "reg_rst_n is asserted asynchronously and released through the two-flop reset synchronizer of reg_clk"

[[crossing]]
scheme = "reset"
from = ["u_reg_reset_sync.hold_n", "u_reset_control.u_reset_sync.hold_n"]
modes = ["func"]
reason = "each domain's synchronized reset is synchronized into the other domain once more, to clear that side's handshake flip-flops"

# register port handshake (Brownsea-NPF top, section Register port)
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_access.acknowledge_toggle", "u_reg_front.request_toggle"]
reason = "request and acknowledge toggles, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.hold_addr", "u_reg_front.hold_wdata", "u_reg_front.hold_write"]
reason = "address, write flag and write data are held by the reg_clk side from the request toggle's change until the acknowledge returns, and the clk side uses them only on the synchronized request toggle's change"

[[crossing]]
scheme = "qualified"
from = ["u_reg_access.read_data"]
to = ["u_reg_front.reg_rdata"]
reason = "read data is held by the clk side from the acknowledge toggle's change until the next request, and reg_rdata takes it only on the synchronized acknowledge toggle's change"

# scan inputs outside shift
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func", "capture"]
reason = "with scan_en at 0 the slices' scan inputs reach only the SI pins of scan flops that select their functional data; scan data moves only in shift mode, which times it against clk"
