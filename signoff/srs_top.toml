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
# The slice's whole sign-off run, as make signoff writes it.
report = "build/signoff_runs/srs_slice_peak/report.json"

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

# Feed points, from the bump map of the placed top (make top-bumps): each bump is a
# pad 16 um square on its site of the 50 um array from (6.0, 28.0), fed to the M9
# straps of its net under it every 3 um.
[power]
sources.VDD = [["M9", 199.000, 122.000], ["M9", 199.000, 125.000], ["M9", 199.000, 128.000], ["M9", 199.000, 131.000], ["M9", 199.000, 134.000], ["M9", 199.000, 222.000], ["M9", 199.000, 225.000], ["M9", 199.000, 228.000], ["M9", 199.000, 231.000], ["M9", 199.000, 234.000], ["M9", 299.000, 122.000], ["M9", 399.000, 22.000], ["M9", 399.000, 25.000], ["M9", 399.000, 28.000], ["M9", 399.000, 31.000], ["M9", 399.000, 34.000], ["M9", 399.000, 122.000]]
sources.VDD_MS = [["M9", 9.000, 31.000], ["M9", 9.000, 34.000], ["M9", 9.000, 122.000], ["M9", 9.000, 125.000], ["M9", 9.000, 128.000], ["M9", 9.000, 131.000], ["M9", 9.000, 134.000], ["M9", 9.000, 222.000], ["M9", 9.000, 225.000], ["M9", 9.000, 228.000], ["M9", 9.000, 231.000], ["M9", 9.000, 234.000], ["M9", 59.000, 72.000], ["M9", 59.000, 75.000], ["M9", 59.000, 78.000], ["M9", 59.000, 81.000], ["M9", 59.000, 84.000], ["M9", 59.000, 172.000], ["M9", 59.000, 175.000], ["M9", 59.000, 178.000], ["M9", 59.000, 181.000], ["M9", 59.000, 184.000], ["M9", 59.000, 272.000], ["M9", 59.000, 275.000], ["M9", 59.000, 278.000], ["M9", 59.000, 281.000], ["M9", 59.000, 284.000], ["M9", 109.000, 31.000], ["M9", 109.000, 34.000], ["M9", 109.000, 122.000], ["M9", 109.000, 125.000], ["M9", 109.000, 128.000], ["M9", 109.000, 131.000], ["M9", 109.000, 134.000], ["M9", 109.000, 222.000], ["M9", 109.000, 225.000], ["M9", 109.000, 228.000], ["M9", 109.000, 231.000], ["M9", 109.000, 234.000], ["M9", 159.000, 72.000], ["M9", 159.000, 75.000], ["M9", 159.000, 78.000], ["M9", 159.000, 81.000], ["M9", 159.000, 84.000], ["M9", 159.000, 172.000], ["M9", 159.000, 175.000], ["M9", 159.000, 178.000], ["M9", 159.000, 181.000], ["M9", 159.000, 184.000], ["M9", 159.000, 272.000], ["M9", 159.000, 275.000], ["M9", 159.000, 278.000], ["M9", 159.000, 281.000], ["M9", 159.000, 284.000], ["M9", 209.000, 31.000], ["M9", 209.000, 34.000], ["M9", 259.000, 72.000], ["M9", 259.000, 75.000], ["M9", 259.000, 78.000], ["M9", 259.000, 81.000], ["M9", 259.000, 84.000], ["M9", 309.000, 31.000], ["M9", 309.000, 34.000], ["M9", 359.000, 72.000], ["M9", 359.000, 75.000], ["M9", 359.000, 78.000], ["M9", 359.000, 81.000], ["M9", 359.000, 84.000]]
sources.VSS = [["M9", 4.000, 72.000], ["M9", 4.000, 75.000], ["M9", 4.000, 78.000], ["M9", 4.000, 81.000], ["M9", 4.000, 84.000], ["M9", 4.000, 172.000], ["M9", 4.000, 175.000], ["M9", 4.000, 178.000], ["M9", 4.000, 181.000], ["M9", 4.000, 184.000], ["M9", 4.000, 272.000], ["M9", 4.000, 275.000], ["M9", 4.000, 278.000], ["M9", 4.000, 281.000], ["M9", 4.000, 284.000], ["M9", 54.000, 22.000], ["M9", 54.000, 25.000], ["M9", 54.000, 28.000], ["M9", 54.000, 31.000], ["M9", 54.000, 34.000], ["M9", 54.000, 122.000], ["M9", 54.000, 125.000], ["M9", 54.000, 128.000], ["M9", 54.000, 131.000], ["M9", 54.000, 134.000], ["M9", 54.000, 222.000], ["M9", 54.000, 225.000], ["M9", 54.000, 228.000], ["M9", 54.000, 231.000], ["M9", 54.000, 234.000], ["M9", 104.000, 72.000], ["M9", 104.000, 75.000], ["M9", 104.000, 78.000], ["M9", 104.000, 81.000], ["M9", 104.000, 84.000], ["M9", 104.000, 172.000], ["M9", 104.000, 175.000], ["M9", 104.000, 178.000], ["M9", 104.000, 181.000], ["M9", 104.000, 184.000], ["M9", 104.000, 272.000], ["M9", 104.000, 275.000], ["M9", 104.000, 278.000], ["M9", 104.000, 281.000], ["M9", 104.000, 284.000], ["M9", 154.000, 22.000], ["M9", 154.000, 25.000], ["M9", 154.000, 28.000], ["M9", 154.000, 31.000], ["M9", 154.000, 34.000], ["M9", 154.000, 122.000], ["M9", 154.000, 125.000], ["M9", 154.000, 128.000], ["M9", 154.000, 131.000], ["M9", 154.000, 134.000], ["M9", 154.000, 222.000], ["M9", 154.000, 225.000], ["M9", 154.000, 228.000], ["M9", 154.000, 231.000], ["M9", 154.000, 234.000], ["M9", 204.000, 72.000], ["M9", 204.000, 75.000], ["M9", 204.000, 78.000], ["M9", 204.000, 81.000], ["M9", 204.000, 84.000], ["M9", 204.000, 172.000], ["M9", 204.000, 175.000], ["M9", 204.000, 178.000], ["M9", 204.000, 181.000], ["M9", 204.000, 184.000], ["M9", 204.000, 272.000], ["M9", 204.000, 275.000], ["M9", 204.000, 278.000], ["M9", 204.000, 281.000], ["M9", 204.000, 284.000], ["M9", 254.000, 22.000], ["M9", 254.000, 25.000], ["M9", 254.000, 28.000], ["M9", 254.000, 31.000], ["M9", 254.000, 34.000], ["M9", 254.000, 122.000], ["M9", 254.000, 125.000], ["M9", 304.000, 72.000], ["M9", 304.000, 75.000], ["M9", 304.000, 78.000], ["M9", 304.000, 81.000], ["M9", 304.000, 84.000], ["M9", 354.000, 22.000], ["M9", 354.000, 25.000], ["M9", 354.000, 28.000], ["M9", 354.000, 31.000], ["M9", 354.000, 34.000], ["M9", 354.000, 122.000], ["M9", 354.000, 125.000], ["M9", 404.000, 72.000], ["M9", 404.000, 75.000], ["M9", 404.000, 78.000], ["M9", 404.000, 81.000], ["M9", 404.000, 84.000]]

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
