# dla_lane functional mode

# Functional mode holds the scan controls low, so every SDFH takes D and no clock gate is forced open.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] dla_lane_common.sdc]
