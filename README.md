# Sorata-EGID

EGID is the crystal-level electron and photon identifier of a Level-1
calorimeter trigger, hardened as an arrayable ASAP7 macro at 1.06 GHz. One
copy covers 20 eta by 60 phi crystals with twelve identical hardened tiles
(`egid_tile`, five phi columns each) in one row and the top-level control
(`egid`: APB registers, crossing timing, track distribution, rho and the
candidate output). Six copies abut in phi on the trigger die.

Both levels end SIGNOFF PASS in the sign-off command: the tile on run
tile_eco_4 and the copy on run top_route_13 with its closing ECO. The copy's
sign-off was recorded (`runs/signoff.csv`). These runs were built in a kept
build folder, stage by stage, and not by one `make signoff` from a clean
checkout, so the design is not signed off in the sense of the
requirements yet (see below). The figures come from the flow of commit
eaa3304 (top_route_13 from synthesis at b0a8dd3, its ECO at eaa3304) and,
for the tile, from tile_route_2 (commit 51ac049) with the ECO of bbec3ed.

<img src="runs/egid_tile_route.png" alt="routed tile" width="60" align="right">

![routed copy, run top_route_13](runs/egid_route.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, tile | 943 ps at SS, 0.63 V, 100 C, 5% OCV; hold at FF | setup +2.97 ps, hold +10.2 ps | tile_eco_4 |
| Tile cells | about 26,000 | 31,467 synthesized at TRACK_SLOTS = 6; 35,412 placed | tile_eco_4 |
| Top's own cells | about 15,000 | 11,775 synthesized, 17,541 placed, besides the 12 tiles; 363,295 at both levels | top_route_13 |
| Tile utilization | 62% | 62.3% routed (cells and taps over 7,882 um2) | tile_eco_4 |
| Outline | about 4:1, at most 109,000 um2 | 645.12 by 168.96 um, 3.82:1, 108,999.5 um2 | top_route_13 |
| Channels | at most 8 um | 4 um | top_route_13 |
| SLVT share | at most 35% | 19.7% of the tile's cells, of the top's own and of the copy's | top_route_13 |
| Tile clock | insertion and skew inside the tile's budget | port registers 28.4 ps from the mean at SS, clock-pin slew 32.8 ps at TT | tile_eco_4 |
| Static IR drop, tile | 0.8% of the 3% | 0.27% | tile_eco_4 |
| Tile power | none | 4.06 mW at the workload | tile_eco_4 |
| Latency | at most 74 cycles | 66 cycles, every crossing of every run | bench, all twelve runs |
| Crossing interval | 26 cycles | 26 cycles over 110 crossings | bench `workload` |
| Mutants, copy | 85% all, 70% control | 93.3% and 100% | top_route_13 |
| Coverage, copy | 90% lines and branches | 100% and 99.6% | top_route_13 |
| Clock insertion, skew, port window (flat) | 595 ps, 100 ps, 60 ps | 480.9 ps, 88.8 ps (every tile's mean within 16.3 ps of the copy's; pclk 75.8 ps), 39.5 ps, at SS | top_route_13 |
| Clock, copy | 943 ps | sign-off: setup +12.0 ps at SS, hold +8.3 ps at FF; flat: setup +0.4 ps at SS, hold +8.3 ps at FF | top_route_13 |
| Copy clock tree | port skew 47.15 ps, clock-pin slew 60 ps | 28.6 ps, 33.2 ps | top_route_13 |
| Copy power | none | 55.9 mW at the workload | top_route_13 |
| Static IR drop, top | 2.2% of the 3% | 1.21% VDD, 0.89% VSS | top_route_13 |
| Copy views against sign-off | 10 ps at every port | within 0.4 ps at SS, TT and FF, both modes | top_route_13 |
| Two abutted copies | setup and hold | setup +186.2 ps at SS, hold +131.9 ps at FF | top_route_13 |

Each figure names its run in the run table in `runs/`.

## What is closed and what is open

The RTL of the tile is frozen (see the specification, section Floorplan):
the tile is 49.76 by 159.03 um (7,913 um2). The copy's own RTL changed
after the first full pass (see the design review, section Review of the
first full pass): rho is gathered along the row, the core reset reaches
the top's units through 17 registered copies, and the registers that drive
the crossing strobes, the track broadcast and the applied settings stand
once beside each tile pair. The copy is 645.12 by 168.96 um.

Closed on the kept build: the tile (tile_eco_4) and the copy (top_route_13
with its ECO) each end SIGNOFF PASS; flat timing meets setup and hold at SS
and FF in both modes; the clock figures, the floorplan figures, the scan
shift through all nine chains of the copy and eight of the tile, the
four-state run on RTL and netlists, the copy's views against its sign-off
(within 0.4 ps), the two-copy run and the run record pass. The copy's closing ECO is now a stage of `make signoff`
(`make top-eco`, in rounds: sizing first, a buffer only where sizing can't
reach, hold buffers under the target, and only the touched nets routed
again). On top_route_13 it sized 9 drivers, added 4 buffers and one hold
buffer, and routed 52 nets again.

Open:

- No single `make signoff` from a clean checkout has been run on this
  commit. The tile's flow was shown reproducible before (two clean builds
  gave the same routed and mended layout), and the ECO of tile_eco_4, run
  again in the kept build, gave the same margins, the same views (byte
  sizes) and the same sign-off figures (SIGNOFF PASS again), but the
  copy's flow has not been repeated from a clean checkout. The copy's GDS
  was merged again with that tile and signed off again (SIGNOFF PASS, same
  figures).
- The tile's views against flat timing (make flat-model-check): every port
  group agrees within 10 ps at FF, and at SS all but the settings inputs
  (+14.9 ps, tile 10's `cfg_seed_thr[0]`, 24 fF of tile wire behind the
  pin) and the clock latency (+12.2 ps, tile 1's latest register). Row
  `flat_timing` in `signoff/pending`.
- Flat setup at SS is +0.4 ps on a halo input into tile 0 (the tile's
  hold buffers on those inputs took 31 ps of its setup time); tiles 0 and
  11 sit -0.6 and +13.5 ps from the copy's mean clock, against the 10 ps
  that the design review asks (A8).
- Release 1.0 is not made.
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
| `make top-eco` | the closing ECO on the routed top in rounds (slow nets sized, then buffered where sizing can't reach; setup by sizing; hold buffers; only touched nets routed again; a round that stops on a pin without access point runs again), in `build/egid/eco`; fails when its margins (setup +8 ps, hold +5 ps, no slew or capacitance pin) are short, while `top-eco-layout` only builds it. Sign-off, views and own checks take its layout |
| `make top-views` | the copy's hand-off views, from the ECO's layout, when it is newer than them |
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
