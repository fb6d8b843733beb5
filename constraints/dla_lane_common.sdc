# dla_lane timing constraints shared by the flow and the sign-off modes (ps, fF)

# Clock
if {![info exists core_clk_period]} {
    set core_clk_period 1000
}
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM ships a typical view only, so its delays are derated by 10% each way instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Boundary drivers and loads
# Every input is taken as driven by a BUFx4, the clock by a BUFx8, and every output as loaded with 5 fF.
# The lane views are written with clock_driver set to "" because write_timing_model would otherwise
# count the clock driver into every arc.
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R $inputs
if {![info exists clock_driver]} {
    set clock_driver BUFx8_ASAP7_75t_R
}
if {$clock_driver ne ""} {
    set_driving_cell -lib_cell $clock_driver [get_ports core_clk]
}
set_load 5 [all_outputs]

# Port budgets
# Every lane input and output is a flop beside its pin, and the top drives the lane from spine
# registers, so the lane takes 450 ps of each port path and leaves 550 ps to the top. The budgets
# count from the mean clock arrival at the lane registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 550 $inputs
set_input_delay {*}$outside -min 50 $inputs
set_output_delay {*}$outside -max 550 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
