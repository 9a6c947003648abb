# Sorata-EGID

EGID is the crystal-level electron and photon identifier of a Level-1
calorimeter trigger, hardened as an arrayable ASAP7 macro at 1.06 GHz. One
copy covers 20 eta by 60 phi crystals with twelve identical hardened tiles
(`egid_tile`, five phi columns each) in one row and the top-level control
(`egid`: APB registers, crossing timing, track distribution, rho and the
candidate output). Six copies abut in phi on the trigger die.

Release 1.0 comes from one `make signoff` on a clean clone of commit
6aed676 (run release_1, record in `runs/release.rst`). Both levels end
SIGNOFF PASS in the sign-off command, also under its release bars, and
every own check passes but flat timing at SS. Flat setup misses by 4.5 ps
on a halo input into tile 0, and the tile's timing view disagrees with flat
timing by more than 10 ps on the settings inputs and the clock latency.
**The design is therefore not signed off.** What remains is listed below
and in `signoff/pending`. Commits after 6aed676 change the tile's halo
input budget, its input buffers, its views' clock tree values and its
closing ECO; their clean build closure_1 is not signed off either
(section After release 1.0). The table below is release_1's.

<img src="runs/egid_tile_route.png" alt="routed tile, run closure_1" width="60" align="right">

![routed copy, run closure_1](runs/egid_route.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, tile | 943 ps at SS, 0.63 V, 100 C, 5% OCV; hold at FF | setup +3.0 ps, hold +10.1 ps | release_1 |
| Tile cells | about 26,000 | 31,467 synthesized at TRACK_SLOTS = 6; 35,411 placed | release_1 |
| Top's own cells | about 15,000 | 11,775 synthesized, 17,625 placed, besides the 12 tiles; 363,295 at both levels | release_1 |
| Tile utilization | 62% | 62.3% routed (cells and taps over 7,882 um2) | release_1 |
| Outline | about 4:1, at most 109,000 um2 | 645.12 by 168.96 um, 3.82:1, 108,999.5 um2 | release_1 |
| Channels | at most 8 um | 4 um | release_1 |
| SLVT share | at most 35% | 19.7% of the tile's cells, of the top's own and of the copy's | release_1 |
| Tile clock | insertion and skew inside the tile's budget | port registers 28.1 ps from the mean at SS, clock-pin slew 32.2 ps at TT | release_1 |
| Static IR drop, tile | 0.8% of the 3% | 0.27% | release_1 |
| Tile power | none | 4.06 mW at the workload | release_1 |
| Latency | at most 74 cycles | 66 cycles, every crossing of every run | bench, all twelve runs |
| Crossing interval | 26 cycles | 26 cycles over 110 crossings | bench `workload` |
| Mutants, copy | 85% all, 70% control | 93.3% and 100% | release_1 |
| Coverage, copy | 90% lines and branches | 100% and 99.6% | release_1 |
| Clock insertion, skew, port window (flat) | 595 ps, 100 ps, 60 ps | 497.6 ps, 83.3 ps (every tile's mean within 18.5 ps of the copy's; pclk 53.9 ps), 37.7 ps, at SS | release_1 |
| Clock, copy | 943 ps | sign-off: setup +4.1 ps at SS, hold +6.8 ps at FF; flat: **setup -4.5 ps at SS**, hold +6.8 ps at FF | release_1 |
| Copy clock tree | port skew 47.15 ps, clock-pin slew 60 ps | 39.3 ps, 46.6 ps | release_1 |
| Copy power | none | 56.1 mW at the workload | release_1 |
| Static IR drop, top | 2.2% of the 3% | 1.22% VDD, 0.91% VSS | release_1 |
| Tile view against flat timing | 10 ps at every tile pin | within 10 ps at FF; at SS **+14.3 ps** on the settings inputs and **+12.1 ps** on the clock latency | release_1 |
| Copy views against sign-off | 10 ps at every port | within 0.4 ps at SS, TT and FF, both modes | release_1 |
| Two abutted copies | setup and hold | setup +203.4 ps at SS, hold +132.6 ps at FF | release_1 |

Each figure names its run in the run table in `runs/`.

## What is closed and what is open

The RTL of the tile is frozen (see the specification, section Floorplan):
the tile is 49.76 by 159.03 um (7,913 um2). The copy's own RTL changed
after the first full pass (see the design review, section Review of the
first full pass): rho is gathered along the row, the core reset reaches
the top's units through 17 registered copies, and the registers that drive
the crossing strobes, the track broadcast and the applied settings stand
once beside each tile pair. The copy is 645.12 by 168.96 um.

Closed on release_1: the tile and the copy each end SIGNOFF PASS, in
`make signoff` and under `signoff run --release`; flat hold at FF and flat
setup in shift; the clock figures, the floorplan figures, the scan shift
through all nine chains of the copy and eight of the tile, the four-state
run on RTL and netlists, the copy's views against its sign-off (within
0.4 ps), the two-copy run and the hand-off checks pass. Both levels'
closing ECOs are stages of `make signoff` that work in rounds and fail when
their margins are short.

Open on release_1, and what the later commits do about it:

- Flat setup at SS is -4.5 ps on `west_in_sat[18]` into tile 0, where
  sign-off reads +4.1 ps. The copy edge left 30 ps between the copy's
  460 ps port budget and the tile's 490 ps, but the port buffer takes
  21 ps, the derates over the copy's longer tree 20 ps more than the
  tile's own timing counts, and flat timing's reference register up to
  8 ps. The tile's halo and scan inputs now take 515 ps (specification,
  Port budgets; design review, A8 and A9).
- The tile's views against flat timing at SS: the settings inputs
  (+14.3 ps) and the clock latency (+12.1 ps at every tile). The settings
  inputs' buffers sat up to 24 fF of tile wire from their pins; each
  input's buffer now goes to its pin. The views' clock tree values were
  the earliest early and the latest late path, where flat timing counts
  midway arrivals; they are now midway arrivals too (on top_route_13's
  outputs: +2.9 ps). The earlier reading, that the flow's extraction made
  the difference, was wrong (design review, C5).
- Tiles 0 and 11 sit -0.1 and +12.4 ps from the copy's mean clock, against
  the 10 ps that the design review asks (A8). Not changed: the copy-edge
  budget now carries a margin, and flat timing judges it.
- Scan chains are not ordered by clock-gate group (C9), left for area
  recovery.
- The first clean build with the new budget (run clean_2, commit 3457b2e)
  left one tile hold path at -10.5 ps in every ECO round, where the
  ECO's hold fix found no setup room for two small buffers. The ECO now
  may take one larger hold cell there (commit 60d944d; a trial round on
  the same database ended at hold +8.4 ps).

## After release 1.0

The run closure_1 is one `make signoff` on a clean clone of commit
06373ed (env -i, empty build folder, NUM_CORES 8, 04:22 to 07:56; record in
`runs/closure.rst`). **It is not signed off either.**

| Figure | closure_1 | release_1 |
|---|---|---|
| Tile sign-off | SIGNOFF PASS, setup +4.8 ps, hold +8.5 ps | SIGNOFF PASS, +3.0 / +10.1 ps |
| Tile placed cells, power, IR drop | 35,085, 4.06 mW, 0.29% | 35,411, 4.06 mW, 0.27% |
| Copy sign-off | **SIGNOFF FAIL**: hold -1.0 ps at FF on one endpoint (`xtal_valid`); setup +18.0 ps | SIGNOFF PASS, +4.1 / +6.8 ps |
| Copy port skew, clock-pin slew, IR drop, power | 42.3 ps, 46.9 ps, 1.13%, 55.89 mW | 39.3 ps, 46.6 ps, 1.22%, 56.05 mW |
| Flat timing | setup +4.0 ps at SS, hold +6.7 ps at FF | **-4.5 ps** / +6.8 ps |
| Flat clock | insertion 516.4 ps, skew 99.7 ps, **tile 7 at -25.4 ps**, **halo window 62.6 ps** | 497.6 ps, 83.3 ps, within 18.5 ps, 37.7 ps |
| Tile view against flat | settings +3.1 ps, clock latency +3.0 ps; **tower halo -15.9 and -14.5 ps** at SS | **+14.3** and **+12.1 ps** |
| Copy views against sign-off | **clock latency min off by up to 188 ps**; views of commit 0a6843e on the same layout: within 0.4 ps at SS and TT, FF not run again | within 0.4 ps |
| Two copies | setup +196.2 ps, hold +115.7 ps | +203.4 / +132.6 ps |
| Floorplan figures, four-state | pass | pass |

What it fixed: the copy edge (halo and scan inputs of the tile at 515 ps,
flat setup from -4.5 to +4.0 ps), the settings inputs and the clock latency
of the tile's view. What it left or broke:

- The copy's hold at FF misses by 1.0 ps on `xtal_valid` into
  `u_feed/row_valid`, counted from a reference register 58.5 ps earlier
  than that flop's clock; the closing ECO read +8.2 ps there (listed in
  `signoff/pending`). The ECO also ended short of its setup margin (+4.4 ps
  against 8 ps on the flow's extraction), so `make top-eco` fails.
- The clock figures: tile 7 sits 25.4 ps from the copy's mean (25 allowed)
  and the halo port registers spread 62.6 ps (60 allowed).
- The tile's view reads the tower halo groups 14.5 to 15.9 ps more
  pessimistic than flat timing at SS (10 allowed).
- The new clock tree values of the views also went into the copy's views,
  which then left out the tiles' own latency; commit 0a6843e restricts them
  to the tile, and its copy views, written again on closure_1's layout,
  agree with sign-off (SS and TT 0 misses, FF not run again). That commit has not
  been through a clean build.

## Release 1.0

Release 1.0 is the content of `build/handoff` after `make signoff` and
`make handoff` on a clean checkout of commit 6aed676. `make handoff` takes
only files that the sign-off judged, and writes a manifest
(`README.txt`) with each file's sha256.

| File | Contents |
|---|---|
| `egid.gds` | the copy with its twelve tiles merged |
| `egid.lef`, `egid_tile.lef` | abstracts of the copy and of the tile |
| `egid_ss.lib`, `egid_tt.lib`, `egid_ff.lib` | timing views of the copy, both modes, clock latency on `clk_core` and `pclk` |
| `egid_tile_ss.lib`, `egid_tile_tt.lib`, `egid_tile_ff.lib` | timing views of the tile |
| `egid.v`, `egid_tile.v` | final netlists |
| `egid_*.spef`, `egid_tile_*.spef` | parasitics of both levels at SS, TT and FF |
| `egid_func_*.sdc`, `egid_shift_*.sdc` | constraints of each mode at each corner, budgets resolved |

To rebuild it, run `make signoff` and then `make handoff` on a clean
checkout of that commit (about four hours on 8 cores), and check it with
`make handoff-sdc-check` and `make edge-pins`. The chip integration notes
are in `doc/integration.rst`, and the edge pin table in
`doc/edge_pins.rst`.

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
