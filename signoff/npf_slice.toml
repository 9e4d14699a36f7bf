include = "signoff/npf_slice.limits.toml"
design = "designs/npf_slice.json"
patience = 5

[files]
synth = "build/npf_slice/synth.v"
def = "build/npf_slice/final.def"
gds = "build/npf_slice/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/npf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npf_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/npf_slice_capture.sdc"]

# slice ports against the spine (Brownsea-NPF constraints, section Slice budgets)
# The valids that enable the input registers' clock gates leave 0.32 ns outside, the
# other ports 0.5 ns.
[[timing.port]]
name = ["*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["rst_n", "cfg_*", "wake", "push_ray*", "push_entry*", "pop_ray*", "replay_valid", "rsp_tag*", "rsp_data*",
  "demand_credit", "prefetch_credit", "scan_in*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# SRAM power for IR, from the full-load run's access counts on the routed netlists: 3.0 mW
# (64x256) and 1.8 mW (128x64) at one access a cycle a port, 5% of that while disabled,
# taken from the busiest instance (make power-sram-ir)
[power]
macro_mw.fakeram7_64x256 = 0.432
macro_mw.fakeregfile_128x64 = 0.218
