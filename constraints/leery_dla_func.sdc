# leery_dla functional mode

# Functional mode holds the scan controls low, so every SDFH takes D and reset_sync drives the
# core reset.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] leery_dla_common.sdc]

# Asynchronous core reset
# core_rst_n may change at any time and reaches only the first reset_sync flop, so it has no
# input delay. One core period bounds the wire to that flop.
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Idle scan ports
# With scan_en at 0 the chains carry nothing, but the SDFH default checks still time scan_in
# and scan_out against the functional clocks. The lane chains end up to 500 um from their pins
# at the south-west corner, which no 1 GHz output budget can cover.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
