# Global placement and scan stitching
source flow/common.tcl

open_checkpoint $out/3_scan.odb SS
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

source flow/port_regions.tcl

# Pins follow a first placement of the logic
global_placement -skip_io -density $place_density
source flow/$level/pins.tcl

global_placement -timing_driven -routability_driven -density $place_density

# Port registers move to the point of their band nearest the pin. Their other loads pull
# them away in global placement.
foreach bterm [$block getBTerms] {
  if {[is_registered_port $bterm]} {
    foreach inst [lindex [plain_port_paths $bterm] 0] {
      pull_to_pin $inst $bterm
    }
  }
}

source flow/scan_stitch.tcl

# Every port gets a buffer
buffer_ports
global_connect
claim_port_paths

source flow/spare_cells.tcl

# Legal placement, so that the checks and the early sign-off run read real rows
detailed_placement
estimate_parasitics -placement

# Stage checks
check_supplies
check_macros $macro_orientations
check_timing_setup
report_design_area
write_db $out/4_1_global_place.odb

stage_summary global_place "WNS [worst_slack_ps] ps (estimated), [llength [get_cells *]] instances"
