# The IR feed points stand in a file of their own, which flow/power_sources.tcl writes from the
# layout: 16 um VDD and VSS bump pads on 50 um grids, fed along the M9 strap under each pad.
include = ["signoff/leery_dla.limits.toml", "signoff/leery_dla.power.toml"]
design = "designs/leery_dla_rev2.json"

# The revision's synthesis is the reference for equivalence, and its layout is the ECO on the
# previous revision's routed top, with revision 1's lane in every slot.
[files]
synth = "build/rev2/leery_dla/1_synth.v"
odb = "build/rev2/leery_dla/6_final.odb"
gds = "build/rev2/leery_dla/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/leery_dla_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/leery_dla_shift.sdc"]

[timing]
# The longest set_max_delay: one core period on every crossing, and the fabric period on
# fabric_rst_n, a single-bit level that reaches its synchroniser straight from a port whose
# budget already takes 1.1 ns of the fabric cycle (see the SDC's crossing section).
max_delay_ns = 2.5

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
lef = "build/rev1/dla_lane/dla_lane.lef"
gds = "build/rev1/dla_lane/6_final.gds"
lib = { slow = "build/rev1/dla_lane/dla_lane_SS.lib", typical = "build/rev1/dla_lane/dla_lane_TT.lib", fast = "build/rev1/dla_lane/dla_lane_FF.lib" }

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
from = ["fabric_rst_n"]
to = ["u_cdc.u_sync_fabric_reset.meta"]
reason = "the ingress and egress learn of a fabric reset from its level, which u_sync_fabric_reset brings into core_clk; fabric_rst_n is released in step with fabric_clk, so it is a fabric-domain signal"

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
reason = "an entry changes only on the fabric edge of a push, which advances the write pointer past it, or once in the joint reset, on the fabric edge where the core's echo ends the fabric request, while the core half is flushed and the write pointer is 0; the head word loads only entries that the pointer has covered after u_sync_write_gray"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_count", "u_cdc.held_flags", "u_cdc.held_cycles"]
to = ["report_count", "report_flags", "report_cycles"]
reason = "the completion report is held until the request toggle has passed u_sync_report_req, and only then loaded into fabric_clk"

# Revision 2's one new crossing, into LANE_FLAGS and the read data that shows its next value
[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_lane_flags"]
to = ["u_regs.lane_flags", "ahb_hrdata"]
reason = "the lane flags travel with the completion report: the held word is written on the core edge that toggles the report request and stays unchanged until the acknowledge returns, and LANE_FLAGS takes it only in the fabric cycle in which the request has passed u_sync_report_req; a read of LANE_FLAGS shows the register's next value, so the held word reaches HRDATA through the same qualifying gate in the same cycle"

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

[frozen]
start = "build/rev1/leery_dla/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The cone copy's 50 new flops join the clock tree, and it removes 10 cells of revision 1's
# read-data logic, one merged copy of the column reset registers with its output inverter,
# and revision 1's repeater of the reset of lanes 3 and 7.
except = [
  "u_cdc.held_lane_flags[0]$_DFF_P_", "u_cdc.held_lane_flags[10]$_DFF_P_",
  "u_cdc.held_lane_flags[11]$_DFF_P_", "u_cdc.held_lane_flags[12]$_DFF_P_",
  "u_cdc.held_lane_flags[13]$_DFF_P_", "u_cdc.held_lane_flags[14]$_DFF_P_",
  "u_cdc.held_lane_flags[15]$_DFF_P_", "u_cdc.held_lane_flags[1]$_DFF_P_",
  "u_cdc.held_lane_flags[2]$_DFF_P_", "u_cdc.held_lane_flags[3]$_DFF_P_",
  "u_cdc.held_lane_flags[4]$_DFF_P_", "u_cdc.held_lane_flags[5]$_DFF_P_",
  "u_cdc.held_lane_flags[6]$_DFF_P_", "u_cdc.held_lane_flags[7]$_DFF_P_",
  "u_cdc.held_lane_flags[8]$_DFF_P_", "u_cdc.held_lane_flags[9]$_DFF_P_",
  "u_cdc.pending_lane_flags[0]$_DFF_P_", "u_cdc.pending_lane_flags[10]$_DFF_P_",
  "u_cdc.pending_lane_flags[11]$_DFF_P_", "u_cdc.pending_lane_flags[12]$_DFF_P_",
  "u_cdc.pending_lane_flags[13]$_DFF_P_", "u_cdc.pending_lane_flags[14]$_DFF_P_",
  "u_cdc.pending_lane_flags[15]$_DFF_P_", "u_cdc.pending_lane_flags[1]$_DFF_P_",
  "u_cdc.pending_lane_flags[2]$_DFF_P_", "u_cdc.pending_lane_flags[3]$_DFF_P_",
  "u_cdc.pending_lane_flags[4]$_DFF_P_", "u_cdc.pending_lane_flags[5]$_DFF_P_",
  "u_cdc.pending_lane_flags[6]$_DFF_P_", "u_cdc.pending_lane_flags[7]$_DFF_P_",
  "u_cdc.pending_lane_flags[8]$_DFF_P_", "u_cdc.pending_lane_flags[9]$_DFF_P_",
  "u_regs.lane_flags[0]$_SDFF_PN0_", "u_regs.lane_flags[10]$_SDFF_PN0_",
  "u_regs.lane_flags[11]$_SDFF_PN0_", "u_regs.lane_flags[12]$_SDFF_PN0_",
  "u_regs.lane_flags[13]$_SDFF_PN0_", "u_regs.lane_flags[14]$_SDFF_PN0_",
  "u_regs.lane_flags[15]$_SDFF_PN0_", "u_regs.lane_flags[1]$_SDFF_PN0_",
  "u_regs.lane_flags[2]$_SDFF_PN0_", "u_regs.lane_flags[3]$_SDFF_PN0_",
  "u_regs.lane_flags[4]$_SDFF_PN0_", "u_regs.lane_flags[5]$_SDFF_PN0_",
  "u_regs.lane_flags[6]$_SDFF_PN0_", "u_regs.lane_flags[7]$_SDFF_PN0_",
  "u_regs.lane_flags[8]$_SDFF_PN0_", "u_regs.lane_flags[9]$_SDFF_PN0_",
  "u_regs.write_lanes$_SDFF_PN0_", "_24718_", "_24719_", "_24759_", "_24786_", "_24787_",
  "_24788_", "_24789_", "_24790_", "_24791_", "_24792_",
  "column_rst_n[3]$_DFF_P_", "column_rst_n[0]$_DFF_P_", "_15647_", "rev1_eco_repeater_0"
]
reason = "the 49 flops are LANE_FLAGS (u_regs.lane_flags), its write strobe (u_regs.write_lanes), and the pending and held words that carry the lane flags across (u_cdc.pending_lane_flags, u_cdc.held_lane_flags), each on the nearest leaf buffer of its clock and in the nearest scan chain of its domain; the 10 removed cells are gates of revision 1's read-data logic (an AO22, three AO21, four AND2, an OA21 and an inverter), which the cone copy replaces with revision 2's mapping of the same endpoints; column_rst_n[3] is the copy of the equal column reset registers that the revision's synthesis keeps where revision 1 kept column_rst_n[0], so the cone copy adds it beside lanes 3 and 7 and removes column_rst_n[0] with its output inverter _15647_; rev1_eco_repeater_0 is revision 1's repeater of lanes 3 and 7's reset from core_rst_n_q's tree, which the cone copy sweeps when it moves those lanes onto column_rst_n[3]"

# At most 1% of the top's instances may move: 32,387 cells in revision 1's top of run 35, fill
# and taps left out as the placement stage counts them, gives 323.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 323
