# Sorata-EGID

EGID is the crystal-level electron and photon identifier of a Level-1
calorimeter trigger, hardened as an arrayable ASAP7 macro at 1.06 GHz. One
copy covers 20 eta by 60 phi crystals with twelve identical hardened tiles
(`egid_tile`, five phi columns each) in one row and the top-level control
(`egid`: APB registers, crossing timing, track distribution, rho and the
candidate output). Six copies abut in phi on the trigger die.

The design is not signed off. The tile passes its sign-off on run
tile_eco_3, and a clean rebuild of it misses setup by 2.2 ps. The copy is
routed to GDS (run top_route_10) and its sign-off fails (see below). The
figures here come from the flow of commit e0f25f0 for the copy and of
commit 51ac049 with the ECO of d27d6e5 for tile_eco_3; the rebuilt tile is
that of commit 8996f47. Commit 334330b then added one register on each half
of the rho sum, for the worst path of top_route_10, and bbec3ed connects the
halo input buffers to the supply and raises the tile ECO's setup margin;
these passed the testbench but have not been through a layout yet.

<img src="runs/egid_tile_route.png" alt="routed tile" width="60" align="right">

![routed copy, run top_route_10](runs/egid_route.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, tile | 943 ps at SS, 0.63 V, 100 C, 5% OCV; hold at FF | setup +8.5 ps, hold +10.3 ps (clean rebuild: setup -2.2 ps, hold met) | tile_eco_3, tile_clean_a |
| Tile cells | about 26,000 | 31,467 synthesized at TRACK_SLOTS = 6; 35,236 placed | tile_eco_3 |
| Top's own cells | about 15,000 | 10,672 synthesized, 16,548 placed, besides the 12 tiles; 362,192 at both levels | top_route_10 |
| Tile utilization | 62% | 62.2% routed (cells and taps over 7,882 um2) | tile_eco_3 |
| Outline | about 4:1, at most 109,000 um2 | 645.12 by 168.96 um, 3.82:1, 108,999.5 um2 | top_route_10 |
| Channels | at most 8 um | 4 um | top_route_10 |
| SLVT share | at most 35% | 19.8% of the tile's cells, 17.1% of the top's own, 19.7% of the copy's | top_route_10 |
| Tile clock | insertion and skew inside the tile's budget | latency 235 ps, skew 52 ps, port registers 28.7 ps from the mean at SS | tile_eco_3 |
| Static IR drop, tile | 0.8% of the 3% | 0.27% | tile_eco_3 |
| Tile power | none | 4.05 mW at the workload | tile_eco_3 |
| Latency | at most 74 cycles | 66 cycles, every crossing of every run | bench, all twelve runs |
| Crossing interval | 26 cycles | 26 cycles over 110 crossings | bench `workload` |
| Mutants, tile and copy | 85% all, 70% control | 90% and 90% (tile); 86.7% and 95% (copy) | tile_eco_3, top_route_10 |
| Coverage, tile and copy | 90% lines and branches | 100% and 99.4% (tile); 100% and 99.6% (copy) | tile_eco_3, top_route_10 |
| Clock insertion, skew, port window (flat) | 595 ps, 100 ps, 60 ps | 489.4 ps, 82.5 ps (every tile's mean within 14.1 ps of the copy's; pclk 54.9 ps), 36.1 ps, at SS | top_route_10 |
| Clock, copy | 943 ps | sign-off: setup -52.2 ps at SS, hold +1.6 ps at FF; flat: setup -52.2 ps, hold +21.7 ps at SS | top_route_10 |
| Copy power | none | 54.8 mW at the workload | top_route_10 |
| Copy views against sign-off | 10 ps at every port | within 0.4 ps at SS, TT and FF, both modes | top_route_10 |
| Two abutted copies | setup and hold | setup +191.7 ps at SS, hold +161.0 ps at FF | top_route_10 |
| Static IR drop, top | 2.2% of the 3% | not measured on top_route_10 (232 supply pins off their nets); 1.06% VDD, 0.84% VSS on top_route_8 | top_route_8 |

Each figure names its run in the run table in `runs/`.

## What is closed and what is open

The RTL of the tile is frozen (see the specification, section Floorplan):
the tile is 49.76 by 159.03 um (7,913 um2). The copy's own RTL changed
after the first full pass (see the design review, section Review of the
first full pass): rho is gathered along the row and broadcast through a
register beside every tile, and the core reset reaches the top's units
through 17 registered copies. The copy's north strip took the four rows
that the outline's limit leaves, and the copy is now 645.12 by 168.96 um.

Closed: the specification, interface, integration notes and review table
(`doc/`), the bit-exact reference model with its generated cases, the full
RTL of both levels, the testbench (mutants and coverage above their bars
at both levels), the constraints by mode, the tile from RTL to GDS (run
tile_eco_3: its last sign-off run, after the copy's RTL changed, failed
only on its pending row, under which nothing failed any more and which is
removed), a buffer at every port of the copy (each
halo input's in a row of its own in the edge gap), the clock figures of the
copy at SS, and the hand-off scripts and checks.

The tile's flow is reproducible from a clean checkout: two clean builds
gave the same routed and mended layout byte for byte, equal to the kept
tile_route_2 (see `runs/tile_route.rst`, section tile_clean_a and
tile_clean_b). Their closing ECO met its margins on the flow's own
extraction, but the sign-off command read setup -2.2 ps on 3 endpoints; the
ECO now keeps +8 ps of setup, which no build has run yet.

The copy's sign-off on top_route_10 (`build/signoff/egid`, not recorded)
ends SIGNOFF FAIL:

- Setup -52.2 ps at SS on 5 endpoints, four of them the rho unit's last
  add: global placement put tile 5's chain link above tile 3 and the total
  adder above tile 7. Two tries of moving the unit's groups over their tiles
  after global placement (top_route_11) left the strip's middle too full to
  legalize. The fifth is the cfg_load strobe into tile 11 (-39.0 ps).
- Slew over 320 ps at SS on 7 pins of the APB unit (worst 348.4 ps).
- The 116 halo input buffers were left off the supply nets (global_connect
  skips dont_touch cells), which failed the grid check and stopped the IR
  analysis; the flow now connects them first.
- The tile's sign-off report was older than the copy's RTL files that the
  tile's bench reads (levels), and the record's figures moved with the new
  RTL (record): the tile's sign-off has been run again, and the copy's
  needs a recorded run on the next layout.
- Hold, the clock tree (clock-pin slew 38.2 ps at TT, port skew), DRC,
  LVS, equivalence, crossings, gate-level simulation, mutants, coverage,
  power and the SDC checks pass. The clocks check failed only on the pending
  row that top_route_8 needed, which is removed.

Own checks on top_route_10: flat timing misses setup by 52.2 ps on the same
path (hold +8.0 ps at FF); the clock figures at SS and FF, the floorplan
figures, the scan shift through all nine chains, the four-state run, the
copy's views against its sign-off timing (within 0.4 ps at SS, TT and FF)
and the two-copy run pass. The tile's views as the flow wrote them
disagree with flat timing by up to 82.3 ps on top_route_10 (the derates
were left out). The writer now times them with the derates and over input
slew, and the views of tile_eco_3 written so
agree within 10 ps on every port group but the settings inputs (+15.4 ps,
24 fF of tile wire behind cfg_seed_thr) and the clock latency at SS
(+12.1 ps). The top's ECO is not yet a targeted stage of make signoff.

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
| `make tile-eco` | the closing ECO on the routed tile in rounds (hold, setup, slew, scan_out buffers; touched nets routed again), in `build/egid_tile/eco`; fails when its margins (setup +8 ps, hold +5 ps on its own extraction) are short, while `tile-eco-layout` only builds it |
| `make tile-views` | the mended tile's abstract LEF, GDS and Liberty at SS, TT and FF, one corner a session, when the mended layout is newer than them |
| `make top-place` ... `top-final` | the top with the tile as a block, up to each stage |
| `make top-eco` | the closing ECO on the routed top (trunk wires at the default rule), in `build/egid/eco` |
| `make top-views` | the copy's hand-off views, from the routed layout, when it is newer than them |
| `make signoff-tile`, `signoff-top` | the sign-off command on one level |
| `make flat-timing`, `floorplan-figures` | flat timing and clock figures of the copy; utilization, channels, outline and SLVT share |
| `make scan-shift`, `four-state`, `two-copy` | shift through every chain; four-state power-up simulation; two abutted copies on the views |
| `make scan-shift-fail` | shows that the shift fails on a tile flop with SE tied low and on a top scan_out gate not driven by scan_en |
| `make check-floorplan` | the floorplan and scan check on both placed databases |
| `make model-agreement`, `model-agreement-fail` | the copy's Liberty against its sign-off timing at every port, SS, TT and FF, both modes (10 ps); the second shows that a view with one arc moved by 15 ps fails |
| `make flat-model-check`, `flat-model-check-fail` | the tile's Liberty against flat timing at every tile pin that the copy uses, by port group (10 ps), after `make flat-timing` |
| `make handoff` | the hand-off views in `build/handoff`: the copy's GDS with the tiles merged, the abstract LEF of both levels, Liberty of the copy and the tile at SS, TT and FF, the final netlists and SPEF of both levels, and an SDC for each mode and corner with its budgets resolved |
| `make handoff-sdc-check`, `handoff-sdc-check-fail` | reads each delivered SDC with only the hand-off views and compares every budget and exception with the project's SDC |
| `make edge-pins`, `edge-pins-fail` | writes `doc/edge_pins.rst` from the copy's LEF and fails where a pin's offset differs from its partner's |
| `make images` | the layout pictures in `runs/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
