# Top synthesis settings

set design leery_dla

# The lane is a hardened block here, so only its ports are read. It is hardened with its
# default parameters, which are dropped from the instances because the netlist readers of
# the back end take no parameters on a macro.
set synth_blackboxes {dla_lane}
set blackbox_parameters {MUL_BITS}

# LVT first, so flops and clock buffers are LVT. SLVT is left to repair, to stay under
# its 25% share of cells.
set flavours {L R}
set slvt_limit_pct 25

# ABC delay target in ps. It sits below the 1,000 ps period to leave room for wires,
# setup, uncertainty and derates.
set abc_delay 800
