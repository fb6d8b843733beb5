# Lane floorplan, scan and placement settings

# Views of hardened blocks
set extra_lefs {}
set extra_liberty_by_corner {SS {} TT {} FF {}}

# Floorplan
# The lane is square and sized for 46% utilisation of its placeable core, which is the core
# less the four SRAMs and their 2 um halos. For a cell area A after scan insertion:
#   core = A / 0.46 + 4 x (16.72 + 2 x 2) x (84 + 2 x 2) = A / 0.46 + 7,293 um2
# Synthesis (MUL_BITS = 8) gives 4,600 um2 of cells, and scan adds 0.073 um2 to each of
# 3,536 flops, so A = 4,858 um2. The core is then 17,854 um2, or 133.6 um on a side.
set cell_area 4858
set utilisation 0.46
set sram_width 16.72
set sram_height 84.0
set macro_halo 2.0
set lane_side [expr {sqrt($cell_area / $utilisation + 4 * ($sram_width + 2 * $macro_halo) * ($sram_height + 2 * $macro_halo))}]

# The die adds 0.432 um at the sides and two rows at the top, which keeps the edge rails
# and their vias inside it. At the bottom it adds 2.16 um (eight rows), the first height on
# both the row grid and the M4 track grid, so that the SRAMs stand flush with the core
# edge, on a row and with their M4 pins on tracks. The die is kept square, with the core
# width on a 0.432 um grid (eight sites, nine M5 tracks) and its height on two rows.
set margin_x 0.432
set margin_bottom 2.16
set margin_top 0.54
set die_side [expr {$lane_side + ($margin_x + $margin_x + $margin_bottom + $margin_top) / 2}]
set core_width [expr {ceil(($die_side - 2 * $margin_x) / 0.432) * 0.432}]
set core_height [expr {ceil(($die_side - $margin_bottom - $margin_top) / 0.54) * 0.54}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$margin_bottom + $core_height + $margin_top}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $margin_x $margin_bottom [expr {$margin_x + $core_width}] [expr {$margin_bottom + $core_height}]]

# SRAMs stand on the south edge in two facing pairs, A|B at the west corner and T|R at the
# east corner. Each pair faces its pin edges across a 12 um channel, so A and T are mirrored.
# Every SRAM is on the site grid, so R stops up to one site short of the east edge.
set sram_channel 12.0
set pair_pitch [expr {ceil(($sram_width + $sram_channel) / $site_width) * $site_width}]
set sram_east [expr {floor(($margin_x + $core_width - $sram_width) / $site_width) * $site_width}]
set sram_sites [dict create \
  a [list $margin_x MY] \
  b [list [expr {$margin_x + $pair_pitch}] R0] \
  t [list [expr {floor(($sram_east - $pair_pitch) / $site_width) * $site_width}] MY] \
  r [list $sram_east R0]]
set macro_orientations {R0 MY}

# Taps every 25 um, which keeps every cell well inside the kit's 30 um rule
set tap_distance 25

# Signal pins on M5 along the north edge, by group from west to east
set pin_layer M5
set pin_groups [list \
  west   0.00 0.36 {wr_*} \
  centre 0.36 0.64 {core_clk core_rst_n cmd_* st_* scan_*} \
  east   0.64 1.00 {rd_*}]

# Power grid
# M1 and M2 rails, M5 straps across the core and over the SRAMs (whose supply pins are M4
# bars), and M6 straps that are the lane's supply pins.
set pdn_rail_width 0.018
set pdn_m5 {-width 0.12 -spacing 0.072 -pitch 5.4}
set pdn_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set pdn_pin_layer M6

# Scan
set scan_chain_plan {core_clk {0 1 2 3 4 5 6 7 8 9 10 11}}
set scan_chain_max 400
set async_inputs {}

# Spare cells
# Revision 1 rewrites the round increment (above | tie) as above | (tie & (half_up |
# quotient_lsb)), so the spares stand beside the rounding stage: enough two-input gates,
# AND-OR gates and inverters for that term and its select (AO22 stands in for a mux, which
# the library lacks), and two flops. 24 cells and 4 tie cells, about 0.06% of the lane.
set spare_mix {NAND2x1 4 NOR2x1 4 AOI21x1 2 AO21x1 2 OA21x2 2 INVx1 4 AO22x1 2 XOR2x1 2 DFFHQNx1 2}
set spare_groups {round u_booth.u_round.* core_clk}

# Placement
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25
set place_density 0.62

# Port registers stand in a band 4.32 um (16 rows) deep along the north edge, so each is
# within 15 um of its pin once the pins are placed over them.
set port_register_distance 15.0
# Ports whose path holds more registers and gates than this are left out of the regions.
set port_path_limit 8
set registered_ports {core_rst_n cmd_* wr_* rd_* st_*}
set port_band_depth 4.32
set port_register_regions [list \
  north_ports [list $margin_x [expr {$margin_bottom + $core_height - $port_band_depth}] [expr {$margin_x + $core_width}] [expr {$margin_bottom + $core_height}]] $registered_ports]

# Clock tree
# LVT buffers on M5 and up. The SRAMs hang on a tap about 25 ps ahead of the mean register
# found within 40 um of their clock pin.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_master fakeram_256x128
set sram_clock_lead 25.0
set sram_tap_reach 40.0
set leaf_reach 15.0

# SLVT is read at every stage but left to the post-route repair, which swaps flavours only.
lappend flavours SL
lappend dont_use_cells *_ASAP7_75t_SL

# Repair margins (ps). Hold inside a block reads 4 to 6 ps worse in flat timing than alone,
# so the lane keeps 15 ps of hold margin.
set setup_margin 10
set hold_margin 15

# Routing
set route_layers {M2 M6}
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set decap_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}

# Post-route repair
# Nets over the slew limit after detailed routing get a larger driver, or buffers that cut
# their wires, and only those nets are routed again. Flavour swaps follow on the new wires.
set resize_after_route 1
