include = "signoff/srs_top.limits.toml"
design = "$design_file"
patience = 4

# The stream whose activity gives power and IR, and the slice's run that gives each
# slice's power: the edge-heavy peak by default; the two-invocation stream, which
# draws more in a slice, with -D stream=test=two_inv -D slice_run=srs_slice.
[vars]
stream = "test=workload"
slice_run = "srs_slice_peak"
# The design with its bench (see srs_top_within.toml).
design_file = "designs/srs_top.json"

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
# The slice's run, as make signoff writes it: its whole run at the peak, or its power
# and IR run at the two-invocation stream (see [vars]).
report = "build/signoff_runs/$slice_run/report.json"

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
# pad 16 um square on its site of the 50 um array from (20.0, 8.0), fed to the M9
# straps of its net under it every 3 um.
[power]
workload = "$stream"
sources.VDD = [["M9", 23.560, 302.000], ["M9", 23.560, 305.000], ["M9", 12.280, 302.000], ["M9", 12.280, 305.000], ["M9", 68.680, 2.000], ["M9", 68.680, 5.000], ["M9", 68.680, 8.000], ["M9", 68.680, 11.000], ["M9", 68.680, 14.000], ["M9", 68.680, 102.000], ["M9", 68.680, 105.000], ["M9", 68.680, 108.000], ["M9", 68.680, 111.000], ["M9", 68.680, 114.000], ["M9", 125.080, 202.000], ["M9", 125.080, 205.000], ["M9", 125.080, 208.000], ["M9", 125.080, 211.000], ["M9", 125.080, 214.000], ["M9", 113.800, 202.000], ["M9", 113.800, 205.000], ["M9", 113.800, 208.000], ["M9", 113.800, 211.000], ["M9", 113.800, 214.000], ["M9", 170.200, 2.000], ["M9", 170.200, 5.000], ["M9", 170.200, 8.000], ["M9", 170.200, 11.000], ["M9", 170.200, 14.000], ["M9", 170.200, 302.000], ["M9", 170.200, 305.000], ["M9", 226.600, 2.000], ["M9", 226.600, 5.000], ["M9", 226.600, 8.000], ["M9", 226.600, 11.000], ["M9", 226.600, 14.000], ["M9", 215.320, 2.000], ["M9", 215.320, 5.000], ["M9", 215.320, 8.000], ["M9", 215.320, 11.000], ["M9", 215.320, 14.000], ["M9", 226.600, 102.000], ["M9", 226.600, 105.000], ["M9", 226.600, 108.000], ["M9", 226.600, 111.000], ["M9", 226.600, 114.000], ["M9", 215.320, 102.000], ["M9", 215.320, 105.000], ["M9", 215.320, 108.000], ["M9", 215.320, 111.000], ["M9", 215.320, 114.000], ["M9", 215.320, 202.000], ["M9", 215.320, 205.000], ["M9", 215.320, 208.000], ["M9", 215.320, 211.000], ["M9", 215.320, 214.000], ["M9", 215.320, 252.000], ["M9", 215.320, 255.000], ["M9", 215.320, 258.000], ["M9", 215.320, 261.000], ["M9", 215.320, 264.000], ["M9", 316.840, 2.000], ["M9", 316.840, 5.000], ["M9", 316.840, 8.000], ["M9", 316.840, 11.000], ["M9", 316.840, 14.000], ["M9", 373.240, 102.000], ["M9", 373.240, 105.000], ["M9", 373.240, 108.000], ["M9", 373.240, 111.000], ["M9", 373.240, 114.000]]
sources.VDD_MS = [["M9", 17.914, 52.000], ["M9", 17.914, 55.000], ["M9", 17.914, 58.000], ["M9", 17.914, 61.000], ["M9", 17.914, 64.000], ["M9", 17.914, 152.000], ["M9", 17.914, 155.000], ["M9", 17.914, 158.000], ["M9", 17.914, 161.000], ["M9", 17.914, 164.000], ["M9", 17.914, 252.000], ["M9", 17.914, 255.000], ["M9", 17.914, 258.000], ["M9", 17.914, 261.000], ["M9", 17.914, 264.000], ["M9", 74.314, 52.000], ["M9", 74.314, 55.000], ["M9", 74.314, 58.000], ["M9", 74.314, 61.000], ["M9", 74.314, 64.000], ["M9", 63.034, 52.000], ["M9", 63.034, 55.000], ["M9", 63.034, 58.000], ["M9", 63.034, 61.000], ["M9", 63.034, 64.000], ["M9", 74.314, 152.000], ["M9", 74.314, 155.000], ["M9", 74.314, 158.000], ["M9", 74.314, 161.000], ["M9", 74.314, 164.000], ["M9", 63.034, 152.000], ["M9", 63.034, 155.000], ["M9", 63.034, 158.000], ["M9", 63.034, 161.000], ["M9", 63.034, 164.000], ["M9", 74.314, 252.000], ["M9", 74.314, 255.000], ["M9", 74.314, 258.000], ["M9", 74.314, 261.000], ["M9", 74.314, 264.000], ["M9", 63.034, 252.000], ["M9", 63.034, 255.000], ["M9", 63.034, 258.000], ["M9", 63.034, 261.000], ["M9", 63.034, 264.000], ["M9", 119.434, 52.000], ["M9", 119.434, 55.000], ["M9", 119.434, 58.000], ["M9", 119.434, 61.000], ["M9", 119.434, 64.000], ["M9", 119.434, 152.000], ["M9", 119.434, 155.000], ["M9", 119.434, 158.000], ["M9", 119.434, 161.000], ["M9", 119.434, 164.000], ["M9", 119.434, 252.000], ["M9", 119.434, 255.000], ["M9", 119.434, 258.000], ["M9", 119.434, 261.000], ["M9", 119.434, 264.000], ["M9", 175.834, 52.000], ["M9", 175.834, 55.000], ["M9", 175.834, 58.000], ["M9", 175.834, 61.000], ["M9", 175.834, 64.000], ["M9", 164.554, 52.000], ["M9", 164.554, 55.000], ["M9", 164.554, 58.000], ["M9", 164.554, 61.000], ["M9", 164.554, 64.000], ["M9", 175.834, 152.000], ["M9", 175.834, 155.000], ["M9", 175.834, 158.000], ["M9", 175.834, 161.000], ["M9", 175.834, 164.000], ["M9", 164.554, 152.000], ["M9", 164.554, 155.000], ["M9", 164.554, 158.000], ["M9", 164.554, 161.000], ["M9", 164.554, 164.000], ["M9", 175.834, 252.000], ["M9", 175.834, 255.000], ["M9", 175.834, 258.000], ["M9", 175.834, 261.000], ["M9", 175.834, 264.000], ["M9", 164.554, 252.000], ["M9", 164.554, 255.000], ["M9", 164.554, 258.000], ["M9", 164.554, 261.000], ["M9", 164.554, 264.000], ["M9", 220.954, 52.000], ["M9", 220.954, 55.000], ["M9", 220.954, 58.000], ["M9", 220.954, 61.000], ["M9", 220.954, 64.000], ["M9", 277.354, 52.000], ["M9", 277.354, 55.000], ["M9", 277.354, 58.000], ["M9", 277.354, 61.000], ["M9", 277.354, 64.000], ["M9", 266.074, 52.000], ["M9", 266.074, 55.000], ["M9", 266.074, 58.000], ["M9", 266.074, 61.000], ["M9", 266.074, 64.000], ["M9", 322.474, 52.000], ["M9", 322.474, 55.000], ["M9", 322.474, 58.000], ["M9", 322.474, 61.000], ["M9", 322.474, 64.000], ["M9", 367.594, 52.000], ["M9", 367.594, 55.000], ["M9", 367.594, 58.000], ["M9", 367.594, 61.000], ["M9", 367.594, 64.000]]
sources.VSS = [["M9", 26.377, 5.000], ["M9", 26.377, 8.000], ["M9", 26.377, 11.000], ["M9", 26.377, 14.000], ["M9", 20.731, 5.000], ["M9", 20.731, 8.000], ["M9", 20.731, 11.000], ["M9", 20.731, 14.000], ["M9", 15.097, 5.000], ["M9", 15.097, 8.000], ["M9", 15.097, 11.000], ["M9", 15.097, 14.000], ["M9", 26.377, 102.000], ["M9", 26.377, 105.000], ["M9", 26.377, 108.000], ["M9", 26.377, 111.000], ["M9", 26.377, 114.000], ["M9", 20.731, 102.000], ["M9", 20.731, 105.000], ["M9", 20.731, 108.000], ["M9", 20.731, 111.000], ["M9", 20.731, 114.000], ["M9", 15.097, 102.000], ["M9", 15.097, 105.000], ["M9", 15.097, 108.000], ["M9", 15.097, 111.000], ["M9", 15.097, 114.000], ["M9", 26.377, 202.000], ["M9", 26.377, 205.000], ["M9", 26.377, 208.000], ["M9", 26.377, 211.000], ["M9", 26.377, 214.000], ["M9", 20.731, 202.000], ["M9", 20.731, 205.000], ["M9", 20.731, 208.000], ["M9", 20.731, 211.000], ["M9", 20.731, 214.000], ["M9", 15.097, 202.000], ["M9", 15.097, 205.000], ["M9", 15.097, 208.000], ["M9", 15.097, 211.000], ["M9", 15.097, 214.000], ["M9", 77.131, 202.000], ["M9", 77.131, 205.000], ["M9", 77.131, 208.000], ["M9", 77.131, 211.000], ["M9", 77.131, 214.000], ["M9", 71.497, 202.000], ["M9", 71.497, 205.000], ["M9", 71.497, 208.000], ["M9", 71.497, 211.000], ["M9", 71.497, 214.000], ["M9", 65.851, 202.000], ["M9", 65.851, 205.000], ["M9", 65.851, 208.000], ["M9", 65.851, 211.000], ["M9", 65.851, 214.000], ["M9", 77.131, 302.000], ["M9", 77.131, 305.000], ["M9", 77.131, 308.000], ["M9", 77.131, 311.000], ["M9", 77.131, 314.000], ["M9", 71.497, 302.000], ["M9", 71.497, 305.000], ["M9", 71.497, 308.000], ["M9", 71.497, 311.000], ["M9", 71.497, 314.000], ["M9", 65.851, 302.000], ["M9", 65.851, 305.000], ["M9", 65.851, 308.000], ["M9", 65.851, 311.000], ["M9", 65.851, 314.000], ["M9", 127.897, 5.000], ["M9", 127.897, 8.000], ["M9", 127.897, 11.000], ["M9", 127.897, 14.000], ["M9", 122.251, 5.000], ["M9", 122.251, 8.000], ["M9", 122.251, 11.000], ["M9", 122.251, 14.000], ["M9", 116.617, 5.000], ["M9", 116.617, 8.000], ["M9", 116.617, 11.000], ["M9", 116.617, 14.000], ["M9", 127.897, 102.000], ["M9", 127.897, 105.000], ["M9", 127.897, 108.000], ["M9", 127.897, 111.000], ["M9", 127.897, 114.000], ["M9", 122.251, 102.000], ["M9", 122.251, 105.000], ["M9", 122.251, 108.000], ["M9", 122.251, 111.000], ["M9", 122.251, 114.000], ["M9", 116.617, 102.000], ["M9", 116.617, 105.000], ["M9", 116.617, 108.000], ["M9", 116.617, 111.000], ["M9", 116.617, 114.000], ["M9", 127.897, 302.000], ["M9", 127.897, 305.000], ["M9", 127.897, 308.000], ["M9", 127.897, 311.000], ["M9", 127.897, 314.000], ["M9", 122.251, 302.000], ["M9", 122.251, 305.000], ["M9", 122.251, 308.000], ["M9", 122.251, 311.000], ["M9", 122.251, 314.000], ["M9", 116.617, 302.000], ["M9", 116.617, 305.000], ["M9", 116.617, 308.000], ["M9", 116.617, 311.000], ["M9", 116.617, 314.000], ["M9", 173.017, 102.000], ["M9", 173.017, 105.000], ["M9", 173.017, 108.000], ["M9", 173.017, 111.000], ["M9", 173.017, 114.000], ["M9", 167.371, 102.000], ["M9", 167.371, 105.000], ["M9", 167.371, 108.000], ["M9", 167.371, 111.000], ["M9", 167.371, 114.000], ["M9", 173.017, 202.000], ["M9", 173.017, 205.000], ["M9", 173.017, 208.000], ["M9", 173.017, 211.000], ["M9", 173.017, 214.000], ["M9", 167.371, 202.000], ["M9", 167.371, 205.000], ["M9", 167.371, 208.000], ["M9", 167.371, 211.000], ["M9", 167.371, 214.000], ["M9", 218.137, 152.000], ["M9", 218.137, 155.000], ["M9", 218.137, 158.000], ["M9", 218.137, 161.000], ["M9", 218.137, 164.000], ["M9", 212.491, 152.000], ["M9", 212.491, 155.000], ["M9", 212.491, 158.000], ["M9", 212.491, 161.000], ["M9", 212.491, 164.000], ["M9", 218.137, 302.000], ["M9", 218.137, 305.000], ["M9", 218.137, 308.000], ["M9", 218.137, 311.000], ["M9", 218.137, 314.000], ["M9", 212.491, 302.000], ["M9", 212.491, 305.000], ["M9", 212.491, 308.000], ["M9", 212.491, 311.000], ["M9", 212.491, 314.000], ["M9", 274.537, 5.000], ["M9", 274.537, 8.000], ["M9", 274.537, 11.000], ["M9", 274.537, 14.000], ["M9", 268.891, 5.000], ["M9", 268.891, 8.000], ["M9", 268.891, 11.000], ["M9", 268.891, 14.000], ["M9", 263.257, 5.000], ["M9", 263.257, 8.000], ["M9", 263.257, 11.000], ["M9", 263.257, 14.000], ["M9", 274.537, 102.000], ["M9", 274.537, 105.000], ["M9", 274.537, 108.000], ["M9", 274.537, 111.000], ["M9", 274.537, 114.000], ["M9", 268.891, 102.000], ["M9", 268.891, 105.000], ["M9", 268.891, 108.000], ["M9", 268.891, 111.000], ["M9", 268.891, 114.000], ["M9", 263.257, 102.000], ["M9", 263.257, 105.000], ["M9", 263.257, 108.000], ["M9", 263.257, 111.000], ["M9", 263.257, 114.000], ["M9", 325.291, 102.000], ["M9", 325.291, 105.000], ["M9", 325.291, 108.000], ["M9", 325.291, 111.000], ["M9", 325.291, 114.000], ["M9", 319.657, 102.000], ["M9", 319.657, 105.000], ["M9", 319.657, 108.000], ["M9", 319.657, 111.000], ["M9", 319.657, 114.000], ["M9", 314.011, 102.000], ["M9", 314.011, 105.000], ["M9", 314.011, 108.000], ["M9", 314.011, 111.000], ["M9", 314.011, 114.000], ["M9", 376.057, 5.000], ["M9", 376.057, 8.000], ["M9", 376.057, 11.000], ["M9", 376.057, 14.000], ["M9", 370.411, 5.000], ["M9", 370.411, 8.000], ["M9", 370.411, 11.000], ["M9", 370.411, 14.000], ["M9", 364.777, 5.000], ["M9", 364.777, 8.000], ["M9", 364.777, 11.000], ["M9", 364.777, 14.000]]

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
scheme = "synchroniser"
from = ["u_cfg_reset_sync.output_stage"]
to = ["u_cfg_running_sync.stage"]
reason = "the cfg_clk side's reset state, a level read on gclk through a two-flop synchroniser"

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
