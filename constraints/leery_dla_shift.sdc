# leery_dla scan shift mode

# Shift mode holds scan_en and scan_mode high, so every SDFH takes SI, every clock gate is open
# and core_rst_n bypasses reset_sync.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

set core_clk_period 10000
set fabric_clk_period 10000
source [file join [file dirname [info script]] leery_dla_common.sdc]

# Core reset from the tester
# With the synchroniser bypassed, the tester drives core_rst_n in step with core_clk.
set_input_delay {*}$core_outside -max 400 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
