include = "signoff/egid_tile.limits.toml"
design = "designs/egid_tile.json"

# The routed tile, or the closing ECO's result with -D layout=build/egid_tile/eco
[vars]
layout = "build/egid_tile/results"

[files]
synth = "build/egid_tile/results/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/egid_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/egid_tile/shift.sdc"]

# west and east halo and scan chains in, which are the copy's ports at tiles 0 and 11
[[timing.port]]
name = ["west_in_*", "east_in_*", "scan_in"]
input_ns = [-0.060, 0.515]

# candidate chain in, from the neighbor tile only
[[timing.port]]
name = ["chain_in_*"]
input_ns = [-0.060, 0.490]

# west and east halo, candidate chain and scan chains out
[[timing.port]]
name = ["west_out_*", "east_out_*", "chain_out_*", "scan_out"]
output_ns = [-0.015, 0.765]
load_ff = 4.0

# feed and tracks from the top's south strip, settings, rho, index and reset from its north strip
[[timing.port]]
name = ["xtal_*", "trk_*", "cfg_*", "rho_value", "tile_index", "rst_core_n"]
input_ns = [0.0, 0.300]

# tower sums to the top's rho collection
[[timing.port]]
name = ["tower_out_*"]
output_ns = [0.0, 0.300]
load_ff = 10.0

# every port, the clock included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after placement, and the RTL ties scan_out low"
