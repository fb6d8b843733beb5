# Lane synthesis settings

set design dla_lane

# LVT first, so flops and clock buffers are LVT. SLVT is left to repair, to stay under
# its 25% share of cells.
set flavours {L R}
set slvt_limit_pct 25

# ABC delay target in ps. It sits below the 1,000 ps period to leave room for wires,
# setup, uncertainty and derates.
set abc_delay 800
set synth_blackboxes {}
set blackbox_parameters {}
