include = "signoff/egid.limits.toml"
design = "designs/egid.json"

# twelve hardened tiles, simulated as RTL in the top's bench
patience = 4

# The closing ECO's layout, or the routed top with -D layout=build/egid/results
[vars]
layout = "build/egid/eco"

[files]
synth = "build/egid/results/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/egid/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/egid/shift.sdc"]

# core scan chains in functional mode, where the scan flop still checks SI
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]

# functional ports in scan shift, where the scan flop still checks D
[[timing.port]]
name = ["west_*", "east_*"]
modes = ["shift"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]

[[timing.port]]
name = ["xtal_*"]
modes = ["shift"]
input_ns = [0.0, 0.515]

[[timing.port]]
name = ["trk_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["cand_*"]
modes = ["shift"]
output_ns = [0.0, 0.425]

[[macro]]
name = "egid_tile"
lef = "build/egid_tile/views/egid_tile.lef"
gds = "build/egid_tile/views/egid_tile.gds"
lib = { slow = "build/egid_tile/views/egid_tile_ss.lib", typical = "build/egid_tile/views/egid_tile_tt.lib", fast = "build/egid_tile/views/egid_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, "gen_tile*/scan_in*" = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains through the tiles after placement, and the RTL ties scan_out low; the RTL also ties the tiles' scan_in pins to 0, where the layout joins each to the chain before it, and with scan_en at 0 a tile reads scan_in only at its scan flops' SI, which the flop then ignores"

# reserved write-data bits
[[allow]]
what = "unread_input"
names = ["apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no field of the register map lies in bits 31:30, so nothing reads the write data's top two bits"

# raw reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken only by two-flop egid_sync instances: rst_core_n in clk_core, presetn in pclk and once more in clk_core, where the core drops a settings set that arrives while presetn is low"

# settings transfer, four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_config.transfer_request", "u_config.transfer_ack", "u_config.core_request"]
reason = "request and acknowledge levels that each hold until the other side answers, and the core's request for the committed set after its reset"

# settings transfer, committed set
[[crossing]]
scheme = "qualified"
from = ["u_config.committed"]
reason = "the committed set stays still from the request until the acknowledge, and the core captures it through a clock gate enabled by the synchronized request"

# status snapshot, four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_config.snapshot_request", "u_config.snapshot_ack"]
reason = "request and acknowledge levels that each hold until the other side answers"

# status snapshot, counter segments
[[crossing]]
scheme = "qualified"
from = ["u_config.gen_segment*"]
reason = "the snapshot segments stay still from the acknowledge until the next request, also across a core reset, which stops only a copy that has not been acknowledged and leaves the acknowledge up; the pclk side captures them through a clock gate enabled by the synchronized acknowledge"

# Bumps of the trigger die, as the architecture assumes them: columns at the tile pitch
# with the rails alternating, so that the pattern repeats every two tiles, and rows 50 um
# apart. Each VDD bump lies over an even tile's middle, each VSS bump over the channel
# east of that tile. A bump's pad, taken as 12 um across, lands on the two M9 straps
# of its rail under it (4.5 um left of the bump's centre and 1.5 um right of it), and
# each strap is fed at three points 4 um apart under the pad.
[power]
sources.VDD = [
  ["M9", 22.396, 22.0], ["M9", 22.396, 26.0], ["M9", 22.396, 30.0], ["M9", 28.396, 22.0], ["M9", 28.396, 26.0], ["M9", 28.396, 30.0],
  ["M9", 22.396, 72.0], ["M9", 22.396, 76.0], ["M9", 22.396, 80.0], ["M9", 28.396, 72.0], ["M9", 28.396, 76.0], ["M9", 28.396, 80.0],
  ["M9", 22.396, 122.0], ["M9", 22.396, 126.0], ["M9", 22.396, 130.0], ["M9", 28.396, 122.0], ["M9", 28.396, 126.0], ["M9", 28.396, 130.0],
  ["M9", 129.916, 22.0], ["M9", 129.916, 26.0], ["M9", 129.916, 30.0], ["M9", 135.916, 22.0], ["M9", 135.916, 26.0], ["M9", 135.916, 30.0],
  ["M9", 129.916, 72.0], ["M9", 129.916, 76.0], ["M9", 129.916, 80.0], ["M9", 135.916, 72.0], ["M9", 135.916, 76.0], ["M9", 135.916, 80.0],
  ["M9", 129.916, 122.0], ["M9", 129.916, 126.0], ["M9", 129.916, 130.0], ["M9", 135.916, 122.0], ["M9", 135.916, 126.0], ["M9", 135.916, 130.0],
  ["M9", 237.436, 22.0], ["M9", 237.436, 26.0], ["M9", 237.436, 30.0], ["M9", 243.436, 22.0], ["M9", 243.436, 26.0], ["M9", 243.436, 30.0],
  ["M9", 237.436, 72.0], ["M9", 237.436, 76.0], ["M9", 237.436, 80.0], ["M9", 243.436, 72.0], ["M9", 243.436, 76.0], ["M9", 243.436, 80.0],
  ["M9", 237.436, 122.0], ["M9", 237.436, 126.0], ["M9", 237.436, 130.0], ["M9", 243.436, 122.0], ["M9", 243.436, 126.0], ["M9", 243.436, 130.0],
  ["M9", 344.956, 22.0], ["M9", 344.956, 26.0], ["M9", 344.956, 30.0], ["M9", 350.956, 22.0], ["M9", 350.956, 26.0], ["M9", 350.956, 30.0],
  ["M9", 344.956, 72.0], ["M9", 344.956, 76.0], ["M9", 344.956, 80.0], ["M9", 350.956, 72.0], ["M9", 350.956, 76.0], ["M9", 350.956, 80.0],
  ["M9", 344.956, 122.0], ["M9", 344.956, 126.0], ["M9", 344.956, 130.0], ["M9", 350.956, 122.0], ["M9", 350.956, 126.0], ["M9", 350.956, 130.0],
  ["M9", 452.476, 22.0], ["M9", 452.476, 26.0], ["M9", 452.476, 30.0], ["M9", 458.476, 22.0], ["M9", 458.476, 26.0], ["M9", 458.476, 30.0],
  ["M9", 452.476, 72.0], ["M9", 452.476, 76.0], ["M9", 452.476, 80.0], ["M9", 458.476, 72.0], ["M9", 458.476, 76.0], ["M9", 458.476, 80.0],
  ["M9", 452.476, 122.0], ["M9", 452.476, 126.0], ["M9", 452.476, 130.0], ["M9", 458.476, 122.0], ["M9", 458.476, 126.0], ["M9", 458.476, 130.0],
  ["M9", 559.996, 22.0], ["M9", 559.996, 26.0], ["M9", 559.996, 30.0], ["M9", 565.996, 22.0], ["M9", 565.996, 26.0], ["M9", 565.996, 30.0],
  ["M9", 559.996, 72.0], ["M9", 559.996, 76.0], ["M9", 559.996, 80.0], ["M9", 565.996, 72.0], ["M9", 565.996, 76.0], ["M9", 565.996, 80.0],
  ["M9", 559.996, 122.0], ["M9", 559.996, 126.0], ["M9", 559.996, 130.0], ["M9", 565.996, 122.0], ["M9", 565.996, 126.0], ["M9", 565.996, 130.0],
]
sources.VSS = [
  ["M9", 49.276, 22.0], ["M9", 49.276, 26.0], ["M9", 49.276, 30.0], ["M9", 55.276, 22.0], ["M9", 55.276, 26.0], ["M9", 55.276, 30.0],
  ["M9", 49.276, 72.0], ["M9", 49.276, 76.0], ["M9", 49.276, 80.0], ["M9", 55.276, 72.0], ["M9", 55.276, 76.0], ["M9", 55.276, 80.0],
  ["M9", 49.276, 122.0], ["M9", 49.276, 126.0], ["M9", 49.276, 130.0], ["M9", 55.276, 122.0], ["M9", 55.276, 126.0], ["M9", 55.276, 130.0],
  ["M9", 156.796, 22.0], ["M9", 156.796, 26.0], ["M9", 156.796, 30.0], ["M9", 162.796, 22.0], ["M9", 162.796, 26.0], ["M9", 162.796, 30.0],
  ["M9", 156.796, 72.0], ["M9", 156.796, 76.0], ["M9", 156.796, 80.0], ["M9", 162.796, 72.0], ["M9", 162.796, 76.0], ["M9", 162.796, 80.0],
  ["M9", 156.796, 122.0], ["M9", 156.796, 126.0], ["M9", 156.796, 130.0], ["M9", 162.796, 122.0], ["M9", 162.796, 126.0], ["M9", 162.796, 130.0],
  ["M9", 264.316, 22.0], ["M9", 264.316, 26.0], ["M9", 264.316, 30.0], ["M9", 270.316, 22.0], ["M9", 270.316, 26.0], ["M9", 270.316, 30.0],
  ["M9", 264.316, 72.0], ["M9", 264.316, 76.0], ["M9", 264.316, 80.0], ["M9", 270.316, 72.0], ["M9", 270.316, 76.0], ["M9", 270.316, 80.0],
  ["M9", 264.316, 122.0], ["M9", 264.316, 126.0], ["M9", 264.316, 130.0], ["M9", 270.316, 122.0], ["M9", 270.316, 126.0], ["M9", 270.316, 130.0],
  ["M9", 371.836, 22.0], ["M9", 371.836, 26.0], ["M9", 371.836, 30.0], ["M9", 377.836, 22.0], ["M9", 377.836, 26.0], ["M9", 377.836, 30.0],
  ["M9", 371.836, 72.0], ["M9", 371.836, 76.0], ["M9", 371.836, 80.0], ["M9", 377.836, 72.0], ["M9", 377.836, 76.0], ["M9", 377.836, 80.0],
  ["M9", 371.836, 122.0], ["M9", 371.836, 126.0], ["M9", 371.836, 130.0], ["M9", 377.836, 122.0], ["M9", 377.836, 126.0], ["M9", 377.836, 130.0],
  ["M9", 479.356, 22.0], ["M9", 479.356, 26.0], ["M9", 479.356, 30.0], ["M9", 485.356, 22.0], ["M9", 485.356, 26.0], ["M9", 485.356, 30.0],
  ["M9", 479.356, 72.0], ["M9", 479.356, 76.0], ["M9", 479.356, 80.0], ["M9", 485.356, 72.0], ["M9", 485.356, 76.0], ["M9", 485.356, 80.0],
  ["M9", 479.356, 122.0], ["M9", 479.356, 126.0], ["M9", 479.356, 130.0], ["M9", 485.356, 122.0], ["M9", 485.356, 126.0], ["M9", 485.356, 130.0],
  ["M9", 586.876, 22.0], ["M9", 586.876, 26.0], ["M9", 586.876, 30.0], ["M9", 592.876, 22.0], ["M9", 592.876, 26.0], ["M9", 592.876, 30.0],
  ["M9", 586.876, 72.0], ["M9", 586.876, 76.0], ["M9", 586.876, 80.0], ["M9", 592.876, 72.0], ["M9", 592.876, 76.0], ["M9", 592.876, 80.0],
  ["M9", 586.876, 122.0], ["M9", 586.876, 126.0], ["M9", 586.876, 130.0], ["M9", 592.876, 122.0], ["M9", 592.876, 126.0], ["M9", 592.876, 130.0],
]
