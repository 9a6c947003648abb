# EGID tile, timing views of both modes (ps, fF)

# Core clock
create_clock -name clk_core -period 943 [get_ports clk_core]

# On-chip variation
# write_liberty.tcl (VIEW_SIGNOFF) times the setup and hold values with these derates.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers
# As in sign-off, the clock too, for the slews inside. write_liberty.tcl (VIEW_SIGNOFF)
# takes each driver's delay into its pin out of the arcs again.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]

# scan_en is left free, so that the view holds the arcs of both modes: the scan flops'
# SI and SE checks, the scan_out paths and the functional paths. There are no loads or
# port budgets here, since the view leaves them to the copy.

# Reset
# rst_core_n is registered in the tile before it reaches any reset pin, so it is timed
# as a data input and has no exception here, as in the functional and shift SDCs.
