include = "signoff/leery_dla.limits.toml"
design = "designs/leery_dla.json"

[files]
synth = "build/leery_dla/1_synth.v"
odb = "build/leery_dla/6_final.odb"
gds = "build/leery_dla/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/leery_dla_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/leery_dla_shift.sdc"]

[timing]
max_delay_ns = 1.0

# Budgets beyond the locked stream and bus budgets
[[timing.port]]
name = ["fabric_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = ["core_clk", "fabric_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "dla_lane"
lef = "build/dla_lane/dla_lane.lef"
gds = "build/dla_lane/6_final.gds"
lib = { slow = "build/dla_lane/dla_lane_SS.lib", typical = "build/dla_lane/dla_lane_TT.lib", fast = "build/dla_lane/dla_lane_FF.lib" }

[[macro]]
name = "fakeram_256x128"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.meta"]
modes = ["func"]
reason = "core_rst_n may change at any time, so reset_sync samples it through two core_clk flops before it resets anything"

[[crossing]]
scheme = "reset"
from = ["u_cdc.core_reset_flag"]
reason = "STATUS.CORE_RESET is the synchronised core reset itself, read into fabric_clk by u_sync_status"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.fabric_req", "u_cdc.fabric_ack", "u_cdc.core_req", "u_cdc.core_ack", "ctrl_bits", "egress_hold", "ingress_drop"]
reason = "the joint reset handshake, CTRL.UPSTREAM_RESET and CTRL.EGRESS_RELEASE, and the EGRESS_HOLD and INGRESS_DROP status levels are single bits, each through a sync_2ff of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.u_sync_write_gray.d", "u_cdc.report_ack"]
gated_by = ["core_fifo_reset"]
reason = "the Gray write pointer and the report acknowledge toggle, and their synchronisers are cleared with the core half of the FIFO in the joint reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.free_gray", "u_cdc.report_req"]
gated_by = ["u_cdc.fabric_req", "u_cdc.fabric_pend", "u_cdc.core_req_sync"]
reason = "the Gray free pointer and the report request toggle, and their synchronisers are cleared with the fabric half of the FIFO in the joint reset"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.fifo_mem"]
to = ["head_word", "u_seq.head_rsvd"]
reason = "an entry is written on the fabric edge that advances the write pointer, and the head word loads only entries that the pointer has covered after u_sync_write_gray"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_count", "u_cdc.held_flags", "u_cdc.held_cycles"]
to = ["report_count", "report_flags", "report_cycles"]
reason = "the completion report is held until the request toggle has passed u_sync_report_req, and only then loaded into fabric_clk"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan_in is idle in functional mode, and the lane chains that it feeds shift only with scan_en at 1"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, onto ports that the RTL leaves unread or tied low"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the registers take single transfers with no wait state, so burst type and protection carry nothing they use"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken on htrans[1] alone, so NONSEQ and SEQ are treated alike, and so are IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "bits 31:29 of CMD are ignored, and no other writable register has a bit there"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "only ID has bits above 23, and its top byte, 0x44, holds 0 in these six"

[power]
# Bump pads assumed for integration: 16 um VDD and VSS pads, each rail on a 50 um grid, the two
# grids offset by 25 um in x and y. Each pad sits over an M9 strap of its own net and feeds it
# at five points along its 16 um. The points hold for the 599.2 x 335.3 um die, with M9 straps
# every 25 um (VDD at x = 7.432 + 25k, VSS 2 um to the west of each), and follow the final die.
sources.VDD = [
  ["M9", 7.432, 17.0], ["M9", 7.432, 21.0], ["M9", 7.432, 25.0], ["M9", 7.432, 29.0], ["M9", 7.432, 33.0],
  ["M9", 7.432, 67.0], ["M9", 7.432, 71.0], ["M9", 7.432, 75.0], ["M9", 7.432, 79.0], ["M9", 7.432, 83.0],
  ["M9", 7.432, 117.0], ["M9", 7.432, 121.0], ["M9", 7.432, 125.0], ["M9", 7.432, 129.0], ["M9", 7.432, 133.0],
  ["M9", 7.432, 167.0], ["M9", 7.432, 171.0], ["M9", 7.432, 175.0], ["M9", 7.432, 179.0], ["M9", 7.432, 183.0],
  ["M9", 7.432, 217.0], ["M9", 7.432, 221.0], ["M9", 7.432, 225.0], ["M9", 7.432, 229.0], ["M9", 7.432, 233.0],
  ["M9", 7.432, 267.0], ["M9", 7.432, 271.0], ["M9", 7.432, 275.0], ["M9", 7.432, 279.0], ["M9", 7.432, 283.0],
  ["M9", 7.432, 317.0], ["M9", 7.432, 321.0], ["M9", 7.432, 325.0], ["M9", 7.432, 329.0], ["M9", 7.432, 333.0],
  ["M9", 57.432, 17.0], ["M9", 57.432, 21.0], ["M9", 57.432, 25.0], ["M9", 57.432, 29.0], ["M9", 57.432, 33.0],
  ["M9", 57.432, 67.0], ["M9", 57.432, 71.0], ["M9", 57.432, 75.0], ["M9", 57.432, 79.0], ["M9", 57.432, 83.0],
  ["M9", 57.432, 117.0], ["M9", 57.432, 121.0], ["M9", 57.432, 125.0], ["M9", 57.432, 129.0], ["M9", 57.432, 133.0],
  ["M9", 57.432, 167.0], ["M9", 57.432, 171.0], ["M9", 57.432, 175.0], ["M9", 57.432, 179.0], ["M9", 57.432, 183.0],
  ["M9", 57.432, 217.0], ["M9", 57.432, 221.0], ["M9", 57.432, 225.0], ["M9", 57.432, 229.0], ["M9", 57.432, 233.0],
  ["M9", 57.432, 267.0], ["M9", 57.432, 271.0], ["M9", 57.432, 275.0], ["M9", 57.432, 279.0], ["M9", 57.432, 283.0],
  ["M9", 57.432, 317.0], ["M9", 57.432, 321.0], ["M9", 57.432, 325.0], ["M9", 57.432, 329.0], ["M9", 57.432, 333.0],
  ["M9", 107.432, 17.0], ["M9", 107.432, 21.0], ["M9", 107.432, 25.0], ["M9", 107.432, 29.0], ["M9", 107.432, 33.0],
  ["M9", 107.432, 67.0], ["M9", 107.432, 71.0], ["M9", 107.432, 75.0], ["M9", 107.432, 79.0], ["M9", 107.432, 83.0],
  ["M9", 107.432, 117.0], ["M9", 107.432, 121.0], ["M9", 107.432, 125.0], ["M9", 107.432, 129.0], ["M9", 107.432, 133.0],
  ["M9", 107.432, 167.0], ["M9", 107.432, 171.0], ["M9", 107.432, 175.0], ["M9", 107.432, 179.0], ["M9", 107.432, 183.0],
  ["M9", 107.432, 217.0], ["M9", 107.432, 221.0], ["M9", 107.432, 225.0], ["M9", 107.432, 229.0], ["M9", 107.432, 233.0],
  ["M9", 107.432, 267.0], ["M9", 107.432, 271.0], ["M9", 107.432, 275.0], ["M9", 107.432, 279.0], ["M9", 107.432, 283.0],
  ["M9", 107.432, 317.0], ["M9", 107.432, 321.0], ["M9", 107.432, 325.0], ["M9", 107.432, 329.0], ["M9", 107.432, 333.0],
  ["M9", 157.432, 17.0], ["M9", 157.432, 21.0], ["M9", 157.432, 25.0], ["M9", 157.432, 29.0], ["M9", 157.432, 33.0],
  ["M9", 157.432, 67.0], ["M9", 157.432, 71.0], ["M9", 157.432, 75.0], ["M9", 157.432, 79.0], ["M9", 157.432, 83.0],
  ["M9", 157.432, 117.0], ["M9", 157.432, 121.0], ["M9", 157.432, 125.0], ["M9", 157.432, 129.0], ["M9", 157.432, 133.0],
  ["M9", 157.432, 167.0], ["M9", 157.432, 171.0], ["M9", 157.432, 175.0], ["M9", 157.432, 179.0], ["M9", 157.432, 183.0],
  ["M9", 157.432, 217.0], ["M9", 157.432, 221.0], ["M9", 157.432, 225.0], ["M9", 157.432, 229.0], ["M9", 157.432, 233.0],
  ["M9", 157.432, 267.0], ["M9", 157.432, 271.0], ["M9", 157.432, 275.0], ["M9", 157.432, 279.0], ["M9", 157.432, 283.0],
  ["M9", 157.432, 317.0], ["M9", 157.432, 321.0], ["M9", 157.432, 325.0], ["M9", 157.432, 329.0], ["M9", 157.432, 333.0],
  ["M9", 207.432, 17.0], ["M9", 207.432, 21.0], ["M9", 207.432, 25.0], ["M9", 207.432, 29.0], ["M9", 207.432, 33.0],
  ["M9", 207.432, 67.0], ["M9", 207.432, 71.0], ["M9", 207.432, 75.0], ["M9", 207.432, 79.0], ["M9", 207.432, 83.0],
  ["M9", 207.432, 117.0], ["M9", 207.432, 121.0], ["M9", 207.432, 125.0], ["M9", 207.432, 129.0], ["M9", 207.432, 133.0],
  ["M9", 207.432, 167.0], ["M9", 207.432, 171.0], ["M9", 207.432, 175.0], ["M9", 207.432, 179.0], ["M9", 207.432, 183.0],
  ["M9", 207.432, 217.0], ["M9", 207.432, 221.0], ["M9", 207.432, 225.0], ["M9", 207.432, 229.0], ["M9", 207.432, 233.0],
  ["M9", 207.432, 267.0], ["M9", 207.432, 271.0], ["M9", 207.432, 275.0], ["M9", 207.432, 279.0], ["M9", 207.432, 283.0],
  ["M9", 207.432, 317.0], ["M9", 207.432, 321.0], ["M9", 207.432, 325.0], ["M9", 207.432, 329.0], ["M9", 207.432, 333.0],
  ["M9", 257.432, 17.0], ["M9", 257.432, 21.0], ["M9", 257.432, 25.0], ["M9", 257.432, 29.0], ["M9", 257.432, 33.0],
  ["M9", 257.432, 67.0], ["M9", 257.432, 71.0], ["M9", 257.432, 75.0], ["M9", 257.432, 79.0], ["M9", 257.432, 83.0],
  ["M9", 257.432, 117.0], ["M9", 257.432, 121.0], ["M9", 257.432, 125.0], ["M9", 257.432, 129.0], ["M9", 257.432, 133.0],
  ["M9", 257.432, 167.0], ["M9", 257.432, 171.0], ["M9", 257.432, 175.0], ["M9", 257.432, 179.0], ["M9", 257.432, 183.0],
  ["M9", 257.432, 217.0], ["M9", 257.432, 221.0], ["M9", 257.432, 225.0], ["M9", 257.432, 229.0], ["M9", 257.432, 233.0],
  ["M9", 257.432, 267.0], ["M9", 257.432, 271.0], ["M9", 257.432, 275.0], ["M9", 257.432, 279.0], ["M9", 257.432, 283.0],
  ["M9", 257.432, 317.0], ["M9", 257.432, 321.0], ["M9", 257.432, 325.0], ["M9", 257.432, 329.0], ["M9", 257.432, 333.0],
  ["M9", 307.432, 17.0], ["M9", 307.432, 21.0], ["M9", 307.432, 25.0], ["M9", 307.432, 29.0], ["M9", 307.432, 33.0],
  ["M9", 307.432, 67.0], ["M9", 307.432, 71.0], ["M9", 307.432, 75.0], ["M9", 307.432, 79.0], ["M9", 307.432, 83.0],
  ["M9", 307.432, 117.0], ["M9", 307.432, 121.0], ["M9", 307.432, 125.0], ["M9", 307.432, 129.0], ["M9", 307.432, 133.0],
  ["M9", 307.432, 167.0], ["M9", 307.432, 171.0], ["M9", 307.432, 175.0], ["M9", 307.432, 179.0], ["M9", 307.432, 183.0],
  ["M9", 307.432, 217.0], ["M9", 307.432, 221.0], ["M9", 307.432, 225.0], ["M9", 307.432, 229.0], ["M9", 307.432, 233.0],
  ["M9", 307.432, 267.0], ["M9", 307.432, 271.0], ["M9", 307.432, 275.0], ["M9", 307.432, 279.0], ["M9", 307.432, 283.0],
  ["M9", 307.432, 317.0], ["M9", 307.432, 321.0], ["M9", 307.432, 325.0], ["M9", 307.432, 329.0], ["M9", 307.432, 333.0],
  ["M9", 357.432, 17.0], ["M9", 357.432, 21.0], ["M9", 357.432, 25.0], ["M9", 357.432, 29.0], ["M9", 357.432, 33.0],
  ["M9", 357.432, 67.0], ["M9", 357.432, 71.0], ["M9", 357.432, 75.0], ["M9", 357.432, 79.0], ["M9", 357.432, 83.0],
  ["M9", 357.432, 117.0], ["M9", 357.432, 121.0], ["M9", 357.432, 125.0], ["M9", 357.432, 129.0], ["M9", 357.432, 133.0],
  ["M9", 357.432, 167.0], ["M9", 357.432, 171.0], ["M9", 357.432, 175.0], ["M9", 357.432, 179.0], ["M9", 357.432, 183.0],
  ["M9", 357.432, 217.0], ["M9", 357.432, 221.0], ["M9", 357.432, 225.0], ["M9", 357.432, 229.0], ["M9", 357.432, 233.0],
  ["M9", 357.432, 267.0], ["M9", 357.432, 271.0], ["M9", 357.432, 275.0], ["M9", 357.432, 279.0], ["M9", 357.432, 283.0],
  ["M9", 357.432, 317.0], ["M9", 357.432, 321.0], ["M9", 357.432, 325.0], ["M9", 357.432, 329.0], ["M9", 357.432, 333.0],
  ["M9", 407.432, 17.0], ["M9", 407.432, 21.0], ["M9", 407.432, 25.0], ["M9", 407.432, 29.0], ["M9", 407.432, 33.0],
  ["M9", 407.432, 67.0], ["M9", 407.432, 71.0], ["M9", 407.432, 75.0], ["M9", 407.432, 79.0], ["M9", 407.432, 83.0],
  ["M9", 407.432, 117.0], ["M9", 407.432, 121.0], ["M9", 407.432, 125.0], ["M9", 407.432, 129.0], ["M9", 407.432, 133.0],
  ["M9", 407.432, 167.0], ["M9", 407.432, 171.0], ["M9", 407.432, 175.0], ["M9", 407.432, 179.0], ["M9", 407.432, 183.0],
  ["M9", 407.432, 217.0], ["M9", 407.432, 221.0], ["M9", 407.432, 225.0], ["M9", 407.432, 229.0], ["M9", 407.432, 233.0],
  ["M9", 407.432, 267.0], ["M9", 407.432, 271.0], ["M9", 407.432, 275.0], ["M9", 407.432, 279.0], ["M9", 407.432, 283.0],
  ["M9", 407.432, 317.0], ["M9", 407.432, 321.0], ["M9", 407.432, 325.0], ["M9", 407.432, 329.0], ["M9", 407.432, 333.0],
  ["M9", 457.432, 17.0], ["M9", 457.432, 21.0], ["M9", 457.432, 25.0], ["M9", 457.432, 29.0], ["M9", 457.432, 33.0],
  ["M9", 457.432, 67.0], ["M9", 457.432, 71.0], ["M9", 457.432, 75.0], ["M9", 457.432, 79.0], ["M9", 457.432, 83.0],
  ["M9", 457.432, 117.0], ["M9", 457.432, 121.0], ["M9", 457.432, 125.0], ["M9", 457.432, 129.0], ["M9", 457.432, 133.0],
  ["M9", 457.432, 167.0], ["M9", 457.432, 171.0], ["M9", 457.432, 175.0], ["M9", 457.432, 179.0], ["M9", 457.432, 183.0],
  ["M9", 457.432, 217.0], ["M9", 457.432, 221.0], ["M9", 457.432, 225.0], ["M9", 457.432, 229.0], ["M9", 457.432, 233.0],
  ["M9", 457.432, 267.0], ["M9", 457.432, 271.0], ["M9", 457.432, 275.0], ["M9", 457.432, 279.0], ["M9", 457.432, 283.0],
  ["M9", 457.432, 317.0], ["M9", 457.432, 321.0], ["M9", 457.432, 325.0], ["M9", 457.432, 329.0], ["M9", 457.432, 333.0],
  ["M9", 507.432, 17.0], ["M9", 507.432, 21.0], ["M9", 507.432, 25.0], ["M9", 507.432, 29.0], ["M9", 507.432, 33.0],
  ["M9", 507.432, 67.0], ["M9", 507.432, 71.0], ["M9", 507.432, 75.0], ["M9", 507.432, 79.0], ["M9", 507.432, 83.0],
  ["M9", 507.432, 117.0], ["M9", 507.432, 121.0], ["M9", 507.432, 125.0], ["M9", 507.432, 129.0], ["M9", 507.432, 133.0],
  ["M9", 507.432, 167.0], ["M9", 507.432, 171.0], ["M9", 507.432, 175.0], ["M9", 507.432, 179.0], ["M9", 507.432, 183.0],
  ["M9", 507.432, 217.0], ["M9", 507.432, 221.0], ["M9", 507.432, 225.0], ["M9", 507.432, 229.0], ["M9", 507.432, 233.0],
  ["M9", 507.432, 267.0], ["M9", 507.432, 271.0], ["M9", 507.432, 275.0], ["M9", 507.432, 279.0], ["M9", 507.432, 283.0],
  ["M9", 507.432, 317.0], ["M9", 507.432, 321.0], ["M9", 507.432, 325.0], ["M9", 507.432, 329.0], ["M9", 507.432, 333.0],
  ["M9", 557.432, 17.0], ["M9", 557.432, 21.0], ["M9", 557.432, 25.0], ["M9", 557.432, 29.0], ["M9", 557.432, 33.0],
  ["M9", 557.432, 67.0], ["M9", 557.432, 71.0], ["M9", 557.432, 75.0], ["M9", 557.432, 79.0], ["M9", 557.432, 83.0],
  ["M9", 557.432, 117.0], ["M9", 557.432, 121.0], ["M9", 557.432, 125.0], ["M9", 557.432, 129.0], ["M9", 557.432, 133.0],
  ["M9", 557.432, 167.0], ["M9", 557.432, 171.0], ["M9", 557.432, 175.0], ["M9", 557.432, 179.0], ["M9", 557.432, 183.0],
  ["M9", 557.432, 217.0], ["M9", 557.432, 221.0], ["M9", 557.432, 225.0], ["M9", 557.432, 229.0], ["M9", 557.432, 233.0],
  ["M9", 557.432, 267.0], ["M9", 557.432, 271.0], ["M9", 557.432, 275.0], ["M9", 557.432, 279.0], ["M9", 557.432, 283.0],
  ["M9", 557.432, 317.0], ["M9", 557.432, 321.0], ["M9", 557.432, 325.0], ["M9", 557.432, 329.0], ["M9", 557.432, 333.0],
]
sources.VSS = [
  ["M9", 30.432, 42.0], ["M9", 30.432, 46.0], ["M9", 30.432, 50.0], ["M9", 30.432, 54.0], ["M9", 30.432, 58.0],
  ["M9", 30.432, 92.0], ["M9", 30.432, 96.0], ["M9", 30.432, 100.0], ["M9", 30.432, 104.0], ["M9", 30.432, 108.0],
  ["M9", 30.432, 142.0], ["M9", 30.432, 146.0], ["M9", 30.432, 150.0], ["M9", 30.432, 154.0], ["M9", 30.432, 158.0],
  ["M9", 30.432, 192.0], ["M9", 30.432, 196.0], ["M9", 30.432, 200.0], ["M9", 30.432, 204.0], ["M9", 30.432, 208.0],
  ["M9", 30.432, 242.0], ["M9", 30.432, 246.0], ["M9", 30.432, 250.0], ["M9", 30.432, 254.0], ["M9", 30.432, 258.0],
  ["M9", 30.432, 292.0], ["M9", 30.432, 296.0], ["M9", 30.432, 300.0], ["M9", 30.432, 304.0], ["M9", 30.432, 308.0],
  ["M9", 80.432, 42.0], ["M9", 80.432, 46.0], ["M9", 80.432, 50.0], ["M9", 80.432, 54.0], ["M9", 80.432, 58.0],
  ["M9", 80.432, 92.0], ["M9", 80.432, 96.0], ["M9", 80.432, 100.0], ["M9", 80.432, 104.0], ["M9", 80.432, 108.0],
  ["M9", 80.432, 142.0], ["M9", 80.432, 146.0], ["M9", 80.432, 150.0], ["M9", 80.432, 154.0], ["M9", 80.432, 158.0],
  ["M9", 80.432, 192.0], ["M9", 80.432, 196.0], ["M9", 80.432, 200.0], ["M9", 80.432, 204.0], ["M9", 80.432, 208.0],
  ["M9", 80.432, 242.0], ["M9", 80.432, 246.0], ["M9", 80.432, 250.0], ["M9", 80.432, 254.0], ["M9", 80.432, 258.0],
  ["M9", 80.432, 292.0], ["M9", 80.432, 296.0], ["M9", 80.432, 300.0], ["M9", 80.432, 304.0], ["M9", 80.432, 308.0],
  ["M9", 130.432, 42.0], ["M9", 130.432, 46.0], ["M9", 130.432, 50.0], ["M9", 130.432, 54.0], ["M9", 130.432, 58.0],
  ["M9", 130.432, 92.0], ["M9", 130.432, 96.0], ["M9", 130.432, 100.0], ["M9", 130.432, 104.0], ["M9", 130.432, 108.0],
  ["M9", 130.432, 142.0], ["M9", 130.432, 146.0], ["M9", 130.432, 150.0], ["M9", 130.432, 154.0], ["M9", 130.432, 158.0],
  ["M9", 130.432, 192.0], ["M9", 130.432, 196.0], ["M9", 130.432, 200.0], ["M9", 130.432, 204.0], ["M9", 130.432, 208.0],
  ["M9", 130.432, 242.0], ["M9", 130.432, 246.0], ["M9", 130.432, 250.0], ["M9", 130.432, 254.0], ["M9", 130.432, 258.0],
  ["M9", 130.432, 292.0], ["M9", 130.432, 296.0], ["M9", 130.432, 300.0], ["M9", 130.432, 304.0], ["M9", 130.432, 308.0],
  ["M9", 180.432, 42.0], ["M9", 180.432, 46.0], ["M9", 180.432, 50.0], ["M9", 180.432, 54.0], ["M9", 180.432, 58.0],
  ["M9", 180.432, 92.0], ["M9", 180.432, 96.0], ["M9", 180.432, 100.0], ["M9", 180.432, 104.0], ["M9", 180.432, 108.0],
  ["M9", 180.432, 142.0], ["M9", 180.432, 146.0], ["M9", 180.432, 150.0], ["M9", 180.432, 154.0], ["M9", 180.432, 158.0],
  ["M9", 180.432, 192.0], ["M9", 180.432, 196.0], ["M9", 180.432, 200.0], ["M9", 180.432, 204.0], ["M9", 180.432, 208.0],
  ["M9", 180.432, 242.0], ["M9", 180.432, 246.0], ["M9", 180.432, 250.0], ["M9", 180.432, 254.0], ["M9", 180.432, 258.0],
  ["M9", 180.432, 292.0], ["M9", 180.432, 296.0], ["M9", 180.432, 300.0], ["M9", 180.432, 304.0], ["M9", 180.432, 308.0],
  ["M9", 230.432, 42.0], ["M9", 230.432, 46.0], ["M9", 230.432, 50.0], ["M9", 230.432, 54.0], ["M9", 230.432, 58.0],
  ["M9", 230.432, 92.0], ["M9", 230.432, 96.0], ["M9", 230.432, 100.0], ["M9", 230.432, 104.0], ["M9", 230.432, 108.0],
  ["M9", 230.432, 142.0], ["M9", 230.432, 146.0], ["M9", 230.432, 150.0], ["M9", 230.432, 154.0], ["M9", 230.432, 158.0],
  ["M9", 230.432, 192.0], ["M9", 230.432, 196.0], ["M9", 230.432, 200.0], ["M9", 230.432, 204.0], ["M9", 230.432, 208.0],
  ["M9", 230.432, 242.0], ["M9", 230.432, 246.0], ["M9", 230.432, 250.0], ["M9", 230.432, 254.0], ["M9", 230.432, 258.0],
  ["M9", 230.432, 292.0], ["M9", 230.432, 296.0], ["M9", 230.432, 300.0], ["M9", 230.432, 304.0], ["M9", 230.432, 308.0],
  ["M9", 280.432, 42.0], ["M9", 280.432, 46.0], ["M9", 280.432, 50.0], ["M9", 280.432, 54.0], ["M9", 280.432, 58.0],
  ["M9", 280.432, 92.0], ["M9", 280.432, 96.0], ["M9", 280.432, 100.0], ["M9", 280.432, 104.0], ["M9", 280.432, 108.0],
  ["M9", 280.432, 142.0], ["M9", 280.432, 146.0], ["M9", 280.432, 150.0], ["M9", 280.432, 154.0], ["M9", 280.432, 158.0],
  ["M9", 280.432, 192.0], ["M9", 280.432, 196.0], ["M9", 280.432, 200.0], ["M9", 280.432, 204.0], ["M9", 280.432, 208.0],
  ["M9", 280.432, 242.0], ["M9", 280.432, 246.0], ["M9", 280.432, 250.0], ["M9", 280.432, 254.0], ["M9", 280.432, 258.0],
  ["M9", 280.432, 292.0], ["M9", 280.432, 296.0], ["M9", 280.432, 300.0], ["M9", 280.432, 304.0], ["M9", 280.432, 308.0],
  ["M9", 330.432, 42.0], ["M9", 330.432, 46.0], ["M9", 330.432, 50.0], ["M9", 330.432, 54.0], ["M9", 330.432, 58.0],
  ["M9", 330.432, 92.0], ["M9", 330.432, 96.0], ["M9", 330.432, 100.0], ["M9", 330.432, 104.0], ["M9", 330.432, 108.0],
  ["M9", 330.432, 142.0], ["M9", 330.432, 146.0], ["M9", 330.432, 150.0], ["M9", 330.432, 154.0], ["M9", 330.432, 158.0],
  ["M9", 330.432, 192.0], ["M9", 330.432, 196.0], ["M9", 330.432, 200.0], ["M9", 330.432, 204.0], ["M9", 330.432, 208.0],
  ["M9", 330.432, 242.0], ["M9", 330.432, 246.0], ["M9", 330.432, 250.0], ["M9", 330.432, 254.0], ["M9", 330.432, 258.0],
  ["M9", 330.432, 292.0], ["M9", 330.432, 296.0], ["M9", 330.432, 300.0], ["M9", 330.432, 304.0], ["M9", 330.432, 308.0],
  ["M9", 380.432, 42.0], ["M9", 380.432, 46.0], ["M9", 380.432, 50.0], ["M9", 380.432, 54.0], ["M9", 380.432, 58.0],
  ["M9", 380.432, 92.0], ["M9", 380.432, 96.0], ["M9", 380.432, 100.0], ["M9", 380.432, 104.0], ["M9", 380.432, 108.0],
  ["M9", 380.432, 142.0], ["M9", 380.432, 146.0], ["M9", 380.432, 150.0], ["M9", 380.432, 154.0], ["M9", 380.432, 158.0],
  ["M9", 380.432, 192.0], ["M9", 380.432, 196.0], ["M9", 380.432, 200.0], ["M9", 380.432, 204.0], ["M9", 380.432, 208.0],
  ["M9", 380.432, 242.0], ["M9", 380.432, 246.0], ["M9", 380.432, 250.0], ["M9", 380.432, 254.0], ["M9", 380.432, 258.0],
  ["M9", 380.432, 292.0], ["M9", 380.432, 296.0], ["M9", 380.432, 300.0], ["M9", 380.432, 304.0], ["M9", 380.432, 308.0],
  ["M9", 430.432, 42.0], ["M9", 430.432, 46.0], ["M9", 430.432, 50.0], ["M9", 430.432, 54.0], ["M9", 430.432, 58.0],
  ["M9", 430.432, 92.0], ["M9", 430.432, 96.0], ["M9", 430.432, 100.0], ["M9", 430.432, 104.0], ["M9", 430.432, 108.0],
  ["M9", 430.432, 142.0], ["M9", 430.432, 146.0], ["M9", 430.432, 150.0], ["M9", 430.432, 154.0], ["M9", 430.432, 158.0],
  ["M9", 430.432, 192.0], ["M9", 430.432, 196.0], ["M9", 430.432, 200.0], ["M9", 430.432, 204.0], ["M9", 430.432, 208.0],
  ["M9", 430.432, 242.0], ["M9", 430.432, 246.0], ["M9", 430.432, 250.0], ["M9", 430.432, 254.0], ["M9", 430.432, 258.0],
  ["M9", 430.432, 292.0], ["M9", 430.432, 296.0], ["M9", 430.432, 300.0], ["M9", 430.432, 304.0], ["M9", 430.432, 308.0],
  ["M9", 480.432, 42.0], ["M9", 480.432, 46.0], ["M9", 480.432, 50.0], ["M9", 480.432, 54.0], ["M9", 480.432, 58.0],
  ["M9", 480.432, 92.0], ["M9", 480.432, 96.0], ["M9", 480.432, 100.0], ["M9", 480.432, 104.0], ["M9", 480.432, 108.0],
  ["M9", 480.432, 142.0], ["M9", 480.432, 146.0], ["M9", 480.432, 150.0], ["M9", 480.432, 154.0], ["M9", 480.432, 158.0],
  ["M9", 480.432, 192.0], ["M9", 480.432, 196.0], ["M9", 480.432, 200.0], ["M9", 480.432, 204.0], ["M9", 480.432, 208.0],
  ["M9", 480.432, 242.0], ["M9", 480.432, 246.0], ["M9", 480.432, 250.0], ["M9", 480.432, 254.0], ["M9", 480.432, 258.0],
  ["M9", 480.432, 292.0], ["M9", 480.432, 296.0], ["M9", 480.432, 300.0], ["M9", 480.432, 304.0], ["M9", 480.432, 308.0],
  ["M9", 530.432, 42.0], ["M9", 530.432, 46.0], ["M9", 530.432, 50.0], ["M9", 530.432, 54.0], ["M9", 530.432, 58.0],
  ["M9", 530.432, 92.0], ["M9", 530.432, 96.0], ["M9", 530.432, 100.0], ["M9", 530.432, 104.0], ["M9", 530.432, 108.0],
  ["M9", 530.432, 142.0], ["M9", 530.432, 146.0], ["M9", 530.432, 150.0], ["M9", 530.432, 154.0], ["M9", 530.432, 158.0],
  ["M9", 530.432, 192.0], ["M9", 530.432, 196.0], ["M9", 530.432, 200.0], ["M9", 530.432, 204.0], ["M9", 530.432, 208.0],
  ["M9", 530.432, 242.0], ["M9", 530.432, 246.0], ["M9", 530.432, 250.0], ["M9", 530.432, 254.0], ["M9", 530.432, 258.0],
  ["M9", 530.432, 292.0], ["M9", 530.432, 296.0], ["M9", 530.432, 300.0], ["M9", 530.432, 304.0], ["M9", 530.432, 308.0],
  ["M9", 580.432, 42.0], ["M9", 580.432, 46.0], ["M9", 580.432, 50.0], ["M9", 580.432, 54.0], ["M9", 580.432, 58.0],
  ["M9", 580.432, 92.0], ["M9", 580.432, 96.0], ["M9", 580.432, 100.0], ["M9", 580.432, 104.0], ["M9", 580.432, 108.0],
  ["M9", 580.432, 142.0], ["M9", 580.432, 146.0], ["M9", 580.432, 150.0], ["M9", 580.432, 154.0], ["M9", 580.432, 158.0],
  ["M9", 580.432, 192.0], ["M9", 580.432, 196.0], ["M9", 580.432, 200.0], ["M9", 580.432, 204.0], ["M9", 580.432, 208.0],
  ["M9", 580.432, 242.0], ["M9", 580.432, 246.0], ["M9", 580.432, 250.0], ["M9", 580.432, 254.0], ["M9", 580.432, 258.0],
  ["M9", 580.432, 292.0], ["M9", 580.432, 296.0], ["M9", 580.432, 300.0], ["M9", 580.432, 304.0], ["M9", 580.432, 308.0],
]
