# Top floorplan, scan and placement settings

# Views of hardened blocks
# The base top reads the base lane's views; an ECO revision's top reads its own revision's
# lane views from LANE_DIR.
set lane_dir [expr {[info exists ::env(LANE_DIR)] ? $::env(LANE_DIR) : "build/dla_lane"}]
set extra_lefs [list $lane_dir/dla_lane.lef]
set extra_liberty_by_corner [list SS $lane_dir/dla_lane_SS.lib FF $lane_dir/dla_lane_FF.lib]

# Floorplan
# Eight lanes stand in two rows of four about a horizontal spine. The lane outline (W x H)
# is read from its abstract. Channels between lanes and at the die edge are 12 um rounded
# down to the grid (11.664 um in x on 0.432 um, 11.88 um in y on rows), and the spine is
# 40 um rounded up to rows (40.5 um):
#   width  = 4 W + 5 x 11.664 = 4 x 135.6 + 58.3 = 600.9 um
#   height = 2 H + 40.5 + 2 x 11.88 = 2 x 135.5 + 64.3 = 335.3 um, about 1.8 to 1
# Every lane then lands on the site and track grid.
set lane_lef [open build/dla_lane/dla_lane.lef]
regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} [read $lane_lef] -> lane_width lane_height
close $lane_lef

set channel_x [expr {floor(12.0 / 0.432) * 0.432}]
set channel_y [expr {floor(12.0 / 0.54) * 0.54}]
set spine_height [expr {ceil(40.0 / 0.54) * 0.54}]
set die_width [expr {4 * $lane_width + 5 * $channel_x}]
set die_height [expr {2 * $lane_height + $spine_height + 2 * $channel_y}]
set margin_x 0.432
set margin_y 0.54
set die_area [list 0 0 $die_width $die_height]
set core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
set spine_bottom [expr {$channel_y + $lane_height}]
set spine_top [expr {$spine_bottom + $spine_height}]

# Lanes 0 to 3 west to east below the spine, 4 to 7 above it, mirrored so that their pins
# on the north edge face the spine
set lane_sites {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$channel_x + $column * ($lane_width + $channel_x)}]
  dict set lane_sites $column [list $x $channel_y R0]
  dict set lane_sites [expr {$column + 4}] [list $x $spine_top MX]
}
set macro_orientations {R0 MX}
set macro_halo 2.0

# Taps every 25 um, which keeps every cell well inside the kit's 30 um rule
set tap_distance 25

# Pins
# Streams at the spine ends on M4 and M6, the rest on the south edge near the southwest
# corner on M5 and M7
set pin_groups [list \
  ingress west  $spine_bottom $spine_top {s_axis_*} {M4 M6} \
  egress  east  $spine_bottom $spine_top {m_axis_*} {M4 M6} \
  control south 0.0 [expr {$channel_x + $lane_width}] {core_clk fabric_clk core_rst_n fabric_rst_n ahb_* scan_*} {M5 M7}]

# Power grid
# M1 and M2 rails, M5 and M6 straps where the top has cells, M7 straps over everything that
# land on the lanes' M6 pins, and M8 and M9, which carry power only. The spine's M5 and M6
# straps stop pin_strip short of the stream pin edges.
set pdn_rail_width 0.018
set pdn_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0}
set pdn_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set pdn_m7 {-width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0}
# M8 and M9 pairs stand every 12.5 um, so that each 16 um bump pad lies over two straps of
# its rail. At a 25 um pitch a pad covered one, and the VSS drop at the east edge, 50 um
# from the nearest VSS pads, read 2.68% against 2.5% (run 28).
set pdn_m8 {-width 1.6 -spacing 0.4 -pitch 12.5 -offset 5.0}
set pdn_m9 {-width 1.6 -spacing 0.4 -pitch 12.5 -offset 5.0}
set pdn_pin_layer M9

# Scan
# Chains 0 to 95 pass through the lanes on their own ports. The top stitches 96 to 115,
# with 115 on fabric_clk as the SDC times it. The 7,320 core_clk flops fill 19 chains to
# 96%, and the 382 fabric_clk flops fit one.
set scan_chain_plan [dict create core_clk {} fabric_clk {115}]
for {set chain 96} {$chain < 115} {incr chain} {
  dict lappend scan_chain_plan core_clk $chain
}
set scan_chain_max 400
set async_inputs {core_rst_n}

# Spare cells
# Revision 1 adds a CTRL bit that is copied into each command at the FIFO write, and
# revision 2 adds sticky lane flags to the register block, so spares stand beside the
# register block (fabric_clk) and the command FIFO (core_clk): two-input gates, AND-OR
# gates, inverters and AO22 for a mux, with four flops each. 26 cells and 4 tie cells a group.
set spare_mix {NAND2x1 4 NOR2x1 4 AOI21x1 2 AO21x1 2 OA21x2 2 INVx1 4 AO22x1 2 XOR2x1 2 DFFHQNx1 4}
set spare_groups {regs u_regs.* fabric_clk cdc u_cdc.* core_clk}

# Placement
set signal_layers M2-M7
set clock_layers M5-M7
set layer_adjustment 0.25
set place_density 0.55

# Stream registers stand within 20 um of their pins, in zones at the spine ends.
set port_register_distance 20.0
# Ports whose path holds more registers and gates than this are left out of the regions.
set port_path_limit 8
# The port buffers and hold buffers just before a stream register join its zone, and count
# against no limit. Left out, 207 input buffers stood below the ingress zone at placement
# and 773 cells in the strip west of lane 0 after routing, whose nets global routing
# detoured round lane 0 (run 28).
set claim_port_buffers 1
set registered_ports {s_axis_* m_axis_*}
set stream_zone 16.0
set pin_strip 4.0
# m_axis_tready fans out to the whole output stage, so its ports are past the path limit.
# Its one-gate-deep loads in the packet tracking were placed beside the CDC, 470 um from
# the pin, and m_axis_tready to egress_hold missed setup by 24 ps at SS in run 26 through
# 420 ps of repeated wire. Those registers join the egress zone by name.
set port_region_registers {egress_ports {egress_hold$* u_egress.packet_open$*}}
set port_register_regions [list \
  ingress_ports [list $margin_x $spine_bottom [expr {$margin_x + $stream_zone}] $spine_top] {s_axis_*} \
  egress_ports [list [expr {$die_width - $margin_x - $stream_zone}] $spine_bottom [expr {$die_width - $margin_x}] $spine_top] {m_axis_*}]

# Clock tree
# The trunk and H-tree carry the clock about 680 um from the southwest corner to the
# farthest lane, so they are SLVT BUFx16f, the only SLVT cells besides the repair's, with a
# repeater every 150 um at most on wires of twice the spacing. LVT took 420 ps to the lane
# pins. The top's registers and clock gates each get a stock tree from a tap at the spine's
# centre, delayed by BUFx4 stages to the lanes' mean arrival.
lappend flavours SL
lappend dont_use_cells *_ASAP7_75t_SL
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set trunk_buffer BUFx16f_ASAP7_75t_SL
set leaf_buffer BUFx12f_ASAP7_75t_SL
set trunk_step 150.0
# The trunk's wires keep the layers' own widths and get twice their spacing. The kit's vias
# fit only 24 nm M5 wires and M5 takes rectangles only, so 48 nm M5 wires left 39
# rectangle-only markers through 17 router passes; and the DRC deck bars line ends of an
# even multiple of the minimum width on M5 to M7 (M6.W.3), which 64 nm M6 wires broke. The
# next width that the layers' width table allows, 160 nm, stopped global routing at its
# first step (GRT-0228, an edge usage of 65,460 against 3,300), on M6 and M7 and on M7 alone.
set trunk_ndr_width {M5 0.024 M6 0.032 M7 0.032}
set trunk_ndr_spacing {M5 0.048 M6 0.064 M7 0.064}
set delay_buffer BUFx4_ASAP7_75t_L
set delay_buffer_ps {SS 20.0 FF 12.0}
set max_delay_buffers 24
# A register further than this from its leaf buffer moves to a nearer leaf of the same
# tap (um). The leaves' loads stood within 14 um of them in run 26, the one stray at 84 um.
set stray_reach 40.0
# A stray register moves only to a buffer that drives fewer registers than this. The tree
# builder's leaves drove 20 to 30 in run 31, at up to 45 ps of clock-pin slew at TT.
set leaf_sink_limit 32
# A leaf buffer further than this from its registers' centroid moves to it (um).
set leaf_reach 20.0

# Repair margins (ps)
set setup_margin 10
set hold_margin 10
# Cells that global routing's repair adds between a stream port and its register join the
# port zone, as those of the earlier stages do. Left out, they were legalised outside the
# zone, in the strip between the die's west edge and lane 0.
set claim_at_global_route 1
# Wires that run more than crossing_reach up or down a lane row get repeaters in a channel
# at most crossing_step apart after global routing's repair (um).
set crossing_buffer BUFx12f_ASAP7_75t_R
set crossing_reach 60.0
set crossing_step 45.0
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
  HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing
set route_layers {M2 M7}
# The SLVT trunk buffers need SLVT fillers beside them.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
