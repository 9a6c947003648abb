# EGID tile, functional mode (ps, fF)

# Core clock
create_clock -name clk_core -period 943 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan shift is off in functional mode, so every flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs -no_clocks]

# The timing views are written with TIMING_VIEW set, which leaves the clock
# port undriven. write_timing_model adds that driver's delay to every arc,
# which would show the top about 25 ps of hold margin that is not there.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk_core]
}

# Loads
set_load 4 [get_ports {west_out_* east_out_* chain_out_* scan_out}]
set_load 10 [get_ports tower_out_*]

# Budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# West and east halo, candidate chain
# A neighbor's mean clock may lead ours by 50 ps, and the derate on the
# unshared trunk adds 25 ps. Each tile keeps its halo outputs stable for 15 ps
# after its mean clock (output -min -15), so an input may change 60 ps before
# ours. The hold delay then sits in this tile ahead of its first flop, and the
# 4 um channel needs no buffer.
# The halo and scan inputs of tiles 0 and 11 are also the copy's ports, whose budget of
# 460 ps counts from the copy's mean clock. Between that port and this pin lie the
# copy's port buffer and wire (21 ps at SS) and the 5% derates on the copy's longer
# tree: an input delay counts from its reference register's late arrival and a capture
# from the early one, and over the copy's 455 ps of insertion that takes 20 ps more
# than over a tile's own 250 ps, with up to 8 ps more where the reference register lies
# off the mean (flat timing of run release_1: -4.5 ps on west_in_sat[18] into tile 0,
# with this budget at 490 ps). These inputs therefore take 515 ps. The chain inputs
# are never copy ports and keep 490 ps.
set_input_delay {*}$outside -max 515 [get_ports {west_in_* east_in_*}]
set_input_delay {*}$outside -max 490 [get_ports chain_in_*]
set_input_delay {*}$outside -min -60 [get_ports {west_in_* east_in_* chain_in_*}]
set_output_delay {*}$outside -max 765 [get_ports {west_out_* east_out_* chain_out_*}]
set_output_delay {*}$outside -min -15 [get_ports {west_out_* east_out_* chain_out_*}]

# Scan chains
# The scan ports keep the halo budgets in this mode too. The kit's scan flop
# checks SI against its clock even with SE low, so the top times the scan
# wires between tiles in functional mode as well.
set_input_delay {*}$outside -max 515 [get_ports scan_in]
set_input_delay {*}$outside -min -60 [get_ports scan_in]
set_output_delay {*}$outside -max 765 [get_ports scan_out]
set_output_delay {*}$outside -min -15 [get_ports scan_out]

# Crystal feed and tracks, south edge
set_input_delay {*}$outside -max 300 [get_ports {xtal_* trk_*}]
set_input_delay {*}$outside -min 0 [get_ports {xtal_* trk_*}]

# Settings, rho, tile index and reset, north edge
set_input_delay {*}$outside -max 300 [get_ports {cfg_* rho_value tile_index rst_core_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_* rho_value tile_index rst_core_n}]

# Tower sums, north edge
set_output_delay {*}$outside -max 300 [get_ports tower_out_*]
set_output_delay {*}$outside -min 0 [get_ports tower_out_*]
