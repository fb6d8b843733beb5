# Floorplan: outline, macros, taps, power grid and pins
source flow/common.tcl

read_views SS
read_verilog $out/1_synth.v
link_design $design
read_constraints $::env(SDC)
check_timing_setup

# Outline and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $kit_dir/openRoad/make_tracks.tcl

# Macros
source flow/$level/macros.tcl
check_macros $macro_orientations

# Taps
set tap_cell $tap_cell_pattern[lindex $flavours 0]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source flow/$level/pdn.tcl

# Pins
source flow/$level/pins.tcl

check_supplies
check_grid
report_design_area
write_db $out/2_floorplan.odb

set block [ord::get_db_block]
stage_summary floorplan "die [format %.1f $die_width] x [format %.1f $die_height] um, [llength [$block getRows]] rows, [llength [get_cells -filter "ref_name =~ TAPCELL*"]] taps"
