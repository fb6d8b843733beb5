# A top revision reads its own revision's lane views, from LANE_DIR
if {[info exists ::env(LANE_DIR)]} {
  set extra_lefs [list $::env(LANE_DIR)/dla_lane.lef]
  set extra_liberty_by_corner [list SS $::env(LANE_DIR)/dla_lane_SS.lib FF $::env(LANE_DIR)/dla_lane_FF.lib]
}
