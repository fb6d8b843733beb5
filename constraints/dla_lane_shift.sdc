# dla_lane scan shift mode

# Shift mode holds scan_en and scan_mode high, so every SDFH takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

set core_clk_period 10000
source [file join [file dirname [info script]] dla_lane_common.sdc]
