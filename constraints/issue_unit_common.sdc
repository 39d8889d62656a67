# Issue unit, constraints shared by every mode (ps, fF)

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Register port crossings
# The request and acknowledge cross as four-phase levels through two-flop synchronizers, and the address,
# write data and read data are held stable while the request is up. Each crossing path is bounded to one
# core_clk period from its launching register, well inside the two cycles that the qualifying level takes
# through its synchronizer, and its hold check is dropped because the receiving side samples it only once stable.
set_max_delay -ignore_clock_latency 1142.8 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1142.8 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Asynchronous resets
# Both resets are asynchronous at the pins and pass through their own reset synchronizer, so the pin-to-synchronizer
# wire is only bounded, to one core_clk period, and has no hold check.
set_max_delay -ignore_clock_latency 1142.8 -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
