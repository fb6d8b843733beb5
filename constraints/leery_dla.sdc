# leery_dla constraints for the flow, which repairs both modes at once

source [file join [file dirname [info script]] leery_dla_common.sdc]

# Asynchronous core reset
# core_rst_n may change at any time. The input delay only gives it a clock, which the flow's
# set-up check asks of every endpoint, and a bound replaces the check that the clock would
# bring. In functional mode the synchroniser's first flop is its only load, and one core
# period bounds that wire, as in the functional mode's constraints. Every other load is
# reached through the test bypass alone, which shift mode times at its 10 ns period, so
# those get four core cycles, as the scan ports do below. With one core period on the
# bypass as well, the four column reset registers, which stand up to 500 um from the pin,
# missed that bound by up to 92 ps at the tree stage of run 27a.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n] -to [get_pins {u_reset_sync.meta$_DFF_P_/D}]
set_false_path -hold -from [get_ports core_rst_n]

# Scan controls and chains
# Shift runs at 10 ns and scan_en settles several shift cycles before a capture edge, so the
# scan ports get four core cycles here. The hold checks stay on the first edge, so the chains
# still get hold repair. Both shifts count in periods of the capturing clock, because scan_en
# also reaches the fabric_clk flops.
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_multicycle_path 4 -setup -end -from $scan_inputs
set_multicycle_path 3 -hold -end -from $scan_inputs
set_multicycle_path 4 -setup -end -to [get_ports scan_out*]
set_multicycle_path 3 -hold -end -to [get_ports scan_out*]
