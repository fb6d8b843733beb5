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

# Spine registers that the RTL copies once per lane column, so that each copy drives only
# the two lanes of its column. Left to the generic optimisation, each set merged into one
# flop that drove all eight lanes across the die (flat timing of run 26).
set keep_registers {column_rst_n column_cmd_ column_wr_valid_ column_rd_valid_ column_wr_tile column_wr_addr column_rd_tile column_rd_addr}
