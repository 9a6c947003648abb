# Sorata-EGID

EGID is the crystal-level electron and photon identifier of a Level-1
calorimeter trigger, hardened as an arrayable ASAP7 macro at 1.06 GHz. One
copy covers 20 eta by 60 phi crystals with twelve identical hardened tiles
(`egid_tile`, five phi columns each) in one row and the top-level control
(`egid`: APB registers, crossing timing, track distribution, rho and the
candidate output). Six copies abut in phi on the trigger die. The tile is
signed off (`signoff run signoff/egid_tile.toml`: SIGNOFF PASS, run
tile_eco_3). The copy is routed to GDS (run top_route_8) but not signed off
(see below).

<img src="runs/egid_tile_route.png" alt="routed tile" width="60" align="right">

![routed copy, run top_route_8](runs/egid_route.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, tile | 943 ps at SS, 0.63 V, 100 C, 5% OCV; hold at FF | setup +8.5 ps, hold +10.3 ps | tile_eco_3 |
| Tile cells | about 26,000 | 31,467 synthesized at TRACK_SLOTS = 6; 35,236 placed | tile_eco_3 |
| Top's own cells | about 15,000 | 6,020 synthesized, 11,958 placed, besides the 12 tiles; 357,849 at both levels | top_route_8 |
| Tile utilization | 62% | 62.2% routed (cells and taps over 7,882 um2) | tile_eco_3 |
| Outline | about 4:1 | 645.12 by 167.88 um, 3.84:1 | top_route_2 |
| Channels | at most 8 um | 4 um | top_route_2 |
| SLVT share | at most 35% | 19.8% of the tile's cells, 9.9% of the top's own, 19.5% of the copy's | top_route_8 |
| Tile clock | insertion and skew inside the tile's budget | latency 235 ps, skew 52 ps, port registers 28.7 ps from the mean at SS | tile_eco_3 |
| Static IR drop, tile | 0.8% of the 3% | 0.27% | tile_eco_3 |
| Tile power | none | 4.05 mW at the workload | tile_eco_3 |
| Latency | at most 74 cycles | 66 cycles, every crossing of every run | bench, all twelve runs |
| Crossing interval | 26 cycles | 26 cycles over 110 crossings | bench `workload` |
| Mutants, tile and copy | 85% all, 70% control | 90% and 90% (tile); 90% and 95% (copy) | tile_eco_3, top_route_8 |
| Coverage, tile and copy | 90% lines and branches | 100% and 99.4% (tile); 100% and 99.6% (copy) | tile_eco_3, top_route_8 |
| Clock insertion, skew, port window (flat) | 595 ps, 100 ps, 60 ps | 524.9 ps, 107.8 ps (68.8 ps at FF; every tile's mean within 20.5 ps of the copy's; pclk 124.7 ps at SS, 75.5 ps at FF), 34.1 ps at SS | top_route_8 |
| Clock, copy | 943 ps | sign-off: setup -33.6 ps at SS, hold +9.6 ps at FF; flat: setup -56.3 ps at SS, hold +9.6 ps at FF | top_route_8 |
| Copy power | none | 53.8 mW at the workload | top_route_8 |
| Static IR drop, top | 2.2% of the 3% | 1.06% VDD, 0.84% VSS, from the assumed bumps | top_route_8 |

Each figure names its run in the run table in `runs/`. The tile figures
come from `signoff run signoff/egid_tile.toml` on the tile that the flow
files of commit 51ac049 routed (tile_route_2) and the closing ECO of commit
d27d6e5 mended (tile_eco_3).

## What is closed and what is open

The RTL is frozen (see the specification, section Floorplan): the tile is
49.76 by 159.03 um (7,913 um2) and the copy 645.12 by 167.88 um
(108,303 um2) at 62% tile utilization.

Closed: the specification, interface and review table (`doc/`), the
bit-exact reference model with its generated cases, the full RTL of both
levels, the testbench (mutants and coverage above their bars at both
levels), the constraints by mode, and the tile from RTL to GDS: its own
sign-off run passes every check (run tile_eco_3).

Open, each listed in `signoff/pending` where it is a check's item. The top
is routed (run top_route_8: 0 violations after detailed routing, GDS with
the twelve tiles merged). Its recorded sign-off run (`--record`, figures in
`runs/signoff.csv`) ends SIGNOFF OPEN: every miss is on the pending list.
Hold at every corner, DRC (0 markers), IR drop, port skew, equivalence
with the synthesized netlist and the RTL, crossings, gate-level
simulation, LVS, mutants, coverage, power, SDC and routing pass. It reads:

- Setup -33.6 ps at SS on 7 endpoints: rho_value into tile 0 (-33.6 ps),
  the core reset into a u_status clock gate's enable (-18.6 ps), and the
  rho group sums into the total adder (-9.5 ps; -26.1 ps in top_route_7).
  The rho unit's back end lies east of the strip's middle; two trials that
  moved it to the middle (top_grt_5, top_grt_6) left global routing
  overflowing and were stopped.
- Clock-pin slew 72.1 ps at TT on 7 of 1,766 pins (limit 60 ps): six
  u_config status registers on one pclk balance pad, which the padding puts
  at its net's driver, and the one clk_core pin of top_route_7 (69.4 ps).
- Slew over 320 ps on 5 pins of u_config scan links (worst 372.2 ps). The
  116 halo inputs meet their tile pins without a buffer, as the copy-edge
  budget plans; the 9 scan_out ports now have a buffer after their scan_en
  gates.
- Own checks on top_route_8: flat timing misses setup by 56.3 ps at SS on
  the rho broadcast into tile 0 (flat timing reads 22.7 ps more on this
  path than the tile's Liberty view does); hold passes (+9.6 ps at FF).
  The clock skew over every register is 107.8 ps at SS (limit 100 ps;
  68.8 ps at FF) and pclk's 124.7 ps at SS (177.5 ps in top_route_7, before
  pclk was padded; 75.5 ps at FF). Every tile's mean now lies within
  20.5 ps of the copy's. The floorplan figures, the scan shift through all
  nine chains, the two-copy run and the four-state run pass.
- A maximum wire length of 70 um in the repair after global routing took
  the slew misses to 14 pins but cost setup (-70.7 ps) and hold (-44.4 ps)
  in run top_route_6, and is left unset.
- The closing ECO (`make top-eco`) is not part of the sign-off: on
  top_route_4 its reroutes in the crowded north strip lost setup on the
  settings broadcast (-273.4 ps, run top_eco_3).
- `make signoff` from a clean clone ran every step to the end (see
  `runs/top_route.rst`, section Clean build), after three Makefile faults
  that it showed were fixed. The tile built there misses hold by 7.1 ps at
  FF on one input path: its detailed routing came out different from that
  of the signed-off tile_eco_3, from identical placement, tree and global
  routes. The copy built on that tile's views missed setup by 87.5 ps (the
  rho group sums), against 33.6 ps in top_route_8: the copy's result moves
  a lot with small changes of the tile's views.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `egid_pkg.sv` holds `TRACK_SLOTS` and the pipeline cycles |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated cases, one folder a bench run |
| `designs/` | design files of both levels for sign-off |
| `flow/` | ORFS configuration and SDC of each level, and our Tcl hooks |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the tools of this machine: `signoff` (the sign-off
command), OpenROAD-flow-scripts with OpenROAD, OpenSTA (`sta`) and Yosys
(with its built-in `read_slang`), Verilator, Icarus Verilog, KLayout,
Python 3 and, for `make images` only, ImageMagick's `convert`. Nothing is
installed from a package registry.

## Commands

The test command is `make ci`, which `.ci/run` calls. It checks the model
against its cases, runs `signoff run --only lock,design,bench,coverage` on
the tile and adds `mutants` on the copy, synthesizes and places the tile,
writes views of the placed tile, synthesizes the top against them, runs
`signoff run --early` at both levels, and holds the placed tile to the
floorplan and scan targets (and shows once that the check fails on a moved
pin).

`make signoff` rebuilds both levels from a clean checkout to GDS (several
hours on 8 cores), runs the sign-off command on each and then the project's
own checks. The tile's sign-off runs beside the top's flow, and the own
checks two at a time after the top's sign-off. A stage reruns when its sources' content changes
(`scripts/content_stamps.py`), so a kept build folder is reused.

| Target | Does |
|---|---|
| `make tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final` | the tile up to each stage |
| `make tile-eco` | the closing ECO on the routed tile (hold, slew, scan_out buffers; touched nets routed again), in `build/egid_tile/eco` |
| `make tile-views` | the mended tile's abstract LEF, GDS and Liberty at SS, TT and FF, one corner a session, when the mended layout is newer than them |
| `make top-place` ... `top-final` | the top with the tile as a block, up to each stage |
| `make top-eco` | the closing ECO on the routed top (trunk wires at the default rule), in `build/egid/eco` |
| `make top-views` | the copy's hand-off views, from the routed layout, when it is newer than them |
| `make signoff-tile`, `signoff-top` | the sign-off command on one level |
| `make flat-timing`, `floorplan-figures` | flat timing and clock figures of the copy; utilization, channels, outline and SLVT share |
| `make scan-shift`, `four-state`, `two-copy` | shift through every chain; four-state power-up simulation; two abutted copies on the views |
| `make scan-shift-fail` | shows that the shift fails on a tile flop with SE tied low and on a top scan_out gate not driven by scan_en |
| `make check-floorplan` | the floorplan and scan check on both placed databases |
| `make images` | the layout pictures in `runs/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
