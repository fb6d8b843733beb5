# dla_lane constraints for the flow, which repairs both modes at once

source [file join [file dirname [info script]] dla_lane_common.sdc]

# Scan enable
# scan_en is left free here so that shift paths get hold repair, but it settles several shift
# cycles before a capture edge. Four core cycles keep the flow from building the 4,800-pin
# enable tree for a single cycle.
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold -from [get_ports scan_en]
