include = "signoff/srs_top.limits.toml"
design = "designs/srs_top.json"
patience = 4

[files]
synth = "build/srs_top/synth.v"
def = "build/srs_top/final.def"
gds = "build/srs_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srs_top_shift.sdc"]

[[macro]]
name = "srs_slice"
lef = "build/srs_slice/srs_slice.lef"
gds = "build/srs_slice/final.gds"
lib = { slow = "build/srs_slice/srs_slice_slow.lib", typical = "build/srs_slice/srs_slice_typical.lib", fast = "build/srs_slice/srs_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in after the floorplan and chained by location after the first placement"

# The scan outputs carry no defined value in functional operation. They keep the
# shift mode's share of the period there, so their paths stay timed.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 20]
