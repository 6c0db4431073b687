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

[[allow]]
what = "unread_input"
names = ["reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map defines bit 0 and bits 15 to 8 of a write; the other data bits are reserved and read by no register"

# The scan outputs carry no defined value in functional operation. They keep the
# shift mode's share of the period there, so their paths stay timed.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 20]

# Feed points: each bump of the 50 um array from (6.0, 28.0) lands where the M8
# and M9 straps of its net cross, within 7 um of the site's centre.
[power]
sources.VDD = [["M9", 199.0, 121.0], ["M9", 199.0, 221.0], ["M9", 299.0, 121.0], ["M9", 399.0, 21.0], ["M9", 399.0, 121.0]]
sources.VDD_MS = [["M9", 9.0, 31.0], ["M9", 9.0, 131.0], ["M9", 9.0, 231.0], ["M9", 59.0, 81.0], ["M9", 59.0, 181.0], ["M9", 59.0, 281.0], ["M9", 109.0, 31.0], ["M9", 109.0, 131.0], ["M9", 109.0, 231.0], ["M9", 159.0, 81.0], ["M9", 159.0, 181.0], ["M9", 159.0, 281.0], ["M9", 209.0, 31.0], ["M9", 259.0, 81.0], ["M9", 309.0, 31.0], ["M9", 359.0, 81.0]]
sources.VSS = [["M9", 4.0, 76.0], ["M9", 4.0, 176.0], ["M9", 4.0, 276.0], ["M9", 54.0, 26.0], ["M9", 54.0, 126.0], ["M9", 54.0, 226.0], ["M9", 104.0, 76.0], ["M9", 104.0, 176.0], ["M9", 104.0, 276.0], ["M9", 154.0, 26.0], ["M9", 154.0, 126.0], ["M9", 154.0, 226.0], ["M9", 204.0, 76.0], ["M9", 204.0, 176.0], ["M9", 204.0, 276.0], ["M9", 254.0, 26.0], ["M9", 254.0, 126.0], ["M9", 304.0, 76.0], ["M9", 354.0, 26.0], ["M9", 354.0, 126.0], ["M9", 404.0, 76.0]]

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["pwr_off_req"]
to = ["u_power.u_request_sync.stage"]
reason = "the power controller's request is asynchronous and passes a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.draw_echo", "u_bridge.reload", "u_bridge.status_toggle", "u_regs.draw_request", "u_regs.status_ack"]
reason = "two-phase toggles of the draw and status handshakes, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.release_stage", "u_status_reset_sync.release_stage"]
reason = "asserted asynchronously, released through the reset synchronisers of gclk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.release_stage"]
reason = "asserted asynchronously, released through the reset synchroniser of cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.status_word"]
to = ["u_regs.status_copy"]
reason = "held word, copied when the synchronised status toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.shadow_timeout", "u_regs.shadow_promote"]
to = ["u_bridge.warp_timeout", "u_bridge.promote_edges"]
reason = "held draw state, taken when the synchronised draw toggle changes"
