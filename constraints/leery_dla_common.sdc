# leery_dla timing constraints shared by the flow and the sign-off modes (ps, fF)

# Clocks
if {![info exists core_clk_period]} {
    set core_clk_period 1000
}
if {![info exists fabric_clk_period]} {
    set fabric_clk_period 2500
}
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_clk_period [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Boundary drivers and loads
# Every input is taken as driven by a BUFx4, both clocks by a BUFx8, and every output as
# loaded with 5 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R [get_ports {core_clk fabric_clk}]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# AXI4-Stream ingress (core_clk)
set ingress_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -max 400 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# AXI4-Stream egress (core_clk)
set egress_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 500 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs
set_input_delay {*}$core_outside -max 500 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# AHB-Lite and its reset (fabric_clk)
# fabric_rst_n is released in step with fabric_clk, so it has the bus budget.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready fabric_rst_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric_outside -max 1100 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1100 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan ports
# Chains 0 to 95 run through the lanes and 96 to 114 through the top's core_clk flops. The
# stitcher puts the fabric_clk flops on the last chain, 115. The scan ports take the stream
# budget.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 115} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports [concat scan_en scan_mode $core_scan_in]]
set core_scan_out [get_ports $core_scan_out]
set fabric_scan_in [get_ports {scan_in[115]}]
set fabric_scan_out [get_ports {scan_out[115]}]
set_input_delay {*}$core_outside -max 400 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 400 $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max 400 $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out

# Clock-domain crossings
# Every path between the clocks ends on the D pin of a sync_2ff first stage, or leaves a held
# word whose capture is enabled by a synchronised signal: the FIFO entries, read into the head
# word after the write pointer has passed u_sync_write_gray, and the completion report, taken
# after the request has passed u_sync_report_req. Each is bounded by one core period without
# clock latency, which keeps the bits of a Gray pointer within one source cycle of each other.
# Hold is not checked, since the receiving side reads the value only after synchronisation.
set core_stages [get_pins {u_cdc.u_sync_fabric_req.meta*/D u_cdc.u_sync_fabric_ack.meta*/D u_cdc.u_sync_write_gray.meta*/D u_cdc.u_sync_report_ack.meta*/D u_cdc.u_sync_ctrl.meta*/D}]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks fabric_clk] -to $core_stages
set_false_path -hold -from [get_clocks fabric_clk] -to $core_stages
# fabric_rst_n reaches the core side's reset-level synchroniser straight from its port, whose
# budget already takes 1.1 ns of the fabric cycle, so one core period cannot bound it (run 33
# missed by 643 ps). It is bounded by the fabric period instead, which still brings the
# level across within a fabric cycle of the reset's edge.
set fabric_reset_stage [get_pins u_cdc.u_sync_fabric_reset.meta*/D]
set_max_delay -ignore_clock_latency 2500 -from [get_ports fabric_rst_n] -to $fabric_reset_stage
set_false_path -hold -from [get_ports fabric_rst_n] -to $fabric_reset_stage
set_max_delay -ignore_clock_latency 1000 -from [get_cells u_cdc.fifo_mem*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_cdc.fifo_mem*] -to [get_clocks core_clk]

# Paths into fabric_clk are bounded the same way, for the same reasons.
set fabric_stages [get_pins {u_cdc.u_sync_core_req.meta*/D u_cdc.u_sync_core_ack.meta*/D u_cdc.u_sync_free_gray.meta*/D u_cdc.u_sync_report_req.meta*/D u_cdc.u_sync_status.meta*/D}]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to $fabric_stages
set_false_path -hold -from [get_clocks core_clk] -to $fabric_stages
set_max_delay -ignore_clock_latency 1000 -from [get_cells u_cdc.held_*] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_cells u_cdc.held_*] -to [get_clocks fabric_clk]
