include = "signoff/srs_slice.limits.toml"
design = "designs/srs_slice.json"

# The stream whose activity gives power and IR: the edge-heavy peak by default, and
# the two-invocation stream with -D stream=test=two_inv.
[vars]
stream = "test=workload"

[files]
synth = "build/srs_slice/synth.v"
def = "build/srs_slice/final.def"
gds = "build/srs_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srs_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srs_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after the first placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test mode is carried out by the top, which opens the clamps, runs the slice clock and releases the slice reset; no register of the slice reads the port"

# Port budgets derived in the plan (Slice port budgets)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[power]
workload = "$stream"
