include = "signoff/dla_lane.limits.toml"
design = "designs/dla_lane_rev1.json"

# The revision's synthesis is the reference for equivalence, and its layout is the ECO on the
# base lane's routed database.
[files]
synth = "build/rev1/dla_lane/1_synth.v"
odb = "build/rev1/dla_lane/6_final.odb"
gds = "build/rev1/dla_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dla_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dla_lane_shift.sdc"]

[[timing.port]]
name = ["core_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
input_ns = [0.05, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, onto ports that the RTL leaves unread or tied low"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the lane has no reset synchroniser for scan_mode to bypass, and the port is kept so that the lane carries the same test ports as the top"

[[allow]]
what = "unread_input"
names = ["cmd_entries[8]"]
reason = "cmd_entries runs from 1 to 256 and the lane keeps only its last entry, cmd_entries - 1, in eight bits, so bit 8 changes nothing"

[frozen]
start = "build/dla_lane/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_37410_"]
reason = "_37410_ decoded the old illegal rule from cmd_op[4]; the new NOR2 that takes the revision's rule over its loads leaves it without one, so the cone copy removes it"

# At most 1% of the lane's instances may move: 46,070 cells in the base of run 34, fill and taps
# left out as eco_compare counts them, gives 460.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 460
