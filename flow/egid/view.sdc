# EGID copy, timing views of both modes (ps, fF)

# Clocks
create_clock -name clk_core -period 943 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]

# On-chip variation
# write_liberty.tcl (VIEW_SIGNOFF) times the setup and hold values with these derates.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers
# As in sign-off, clocks too, for the slews inside. write_liberty.tcl (VIEW_SIGNOFF)
# takes each driver's delay into its pin out of the arcs again.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]

# scan_en is left free, so that the view holds the arcs of both modes: the scan flops'
# SI and SE checks, the scan_out gates and the functional paths. There are no loads or
# port budgets here, since the view leaves them to the parent.

# Resets
# Both reset pins are asynchronous and bounded to one core period, ignoring clock
# latency, as in the functional and shift SDCs. A reset edge has no hold relation to
# either clock.
set_max_delay -ignore_clock_latency 943 -from [get_ports {rst_core_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n presetn}]
