# Sorata-EGID

EGID is the crystal-level electron and photon identifier of a Level-1
calorimeter trigger, hardened as an arrayable ASAP7 macro at 1.06 GHz. One
copy covers 20 eta by 60 phi crystals with twelve identical hardened tiles
(`egid_tile`, five phi columns each) in one row and the top-level control
(`egid`: APB registers, crossing timing, track distribution, rho and the
candidate output). Six copies abut in phi on the trigger die.

The last signed-off layout is run closure_8: `make signoff` of commit
36b993c on the build folder of the clean build closure_7 of commit 5ad67b1,
whose flow inputs up to the routed copy are the same (record in
`runs/closure_7.rst`). Both levels end SIGNOFF PASS in the sign-off
command (the tile with 27 checks passed, the copy with 29), and every own
check passes: flat timing in both modes at SS and FF, the clock figures,
the tile's view against flat timing, the copy's views against sign-off,
two abutted copies, the floorplan figures, scan shift and the four-state
runs. Its RTL holds the status snapshot fix of commit e8a509d: a core
reset leaves the snapshot handshake's request synchronizer and acknowledge
alone, so that status reads stay whole across a core reset of the minimum
length (bench `core_reset`, snapshot sweep, in `runs/bench.rst`, section
bench_5). closure_8 is not a clean build from an empty folder; the last
one that passed whole is closure_4 of commit 77e328a (record in
`runs/closure_3.rst`), which holds the RTL from before that fix. The table
below is closure_8's where it names that run.

<img src="runs/egid_tile_route.png" alt="routed tile, run closure_8" width="60" align="right">

![routed copy, run closure_8](runs/egid_route.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, tile | 943 ps at SS, 0.63 V, 100 C, 5% OCV; hold at FF | setup +4.8 ps, hold +8.5 ps | closure_8 |
| Tile cells | about 26,000 | 31,467 synthesized at TRACK_SLOTS = 6; 35,085 placed | closure_8 |
| Top's own cells | about 15,000 | 11,775 synthesized, 17,388 placed, besides the 12 tiles | closure_8 |
| Tile utilization | 62% | 62.1% routed (cells and taps over 7,882 um2) | closure_8 |
| Outline | about 4:1, at most 109,000 um2 | 645.12 by 168.96 um, 3.82:1, 108,999.5 um2 | closure_8 |
| Channels | at most 8 um | 4 um | closure_8 |
| SLVT share | at most 35% | 19.7% of the tile's cells, 19.8% of the top's own, 19.7% of the copy's | closure_8 |
| Tile clock | insertion and skew inside the tile's budget | port registers 27.7 ps from the mean at SS, clock-pin slew 35.1 ps at TT | closure_8 |
| Static IR drop, tile | 0.8% of the 3% | 0.29% | closure_8 |
| Tile power | none | 4.06 mW at the workload | closure_8 |
| Latency | at most 74 cycles | 66 cycles, every crossing of every run | bench, all twelve runs |
| Crossing interval | 26 cycles | 26 cycles over 110 crossings | bench `workload` |
| Mutants, copy | 85% all, 70% control | 93.3% and 100%; tile 96.7% and 90% | closure_8 |
| Coverage, copy | 90% lines and branches | 100% and 99.6% | closure_8 |
| Clock insertion, skew, port window (flat) | 595 ps, 100 ps, 60 ps | 452.9 ps, 84.1 ps (every tile's mean within 13.6 ps of the copy's; pclk 31.6 ps), 47.9 ps, at SS | closure_8 |
| Clock, copy | 943 ps | sign-off: setup +24.6 ps at SS, hold +12.5 ps at FF; flat: setup +16.9 ps at SS, hold +9.4 ps at FF | closure_8 |
| Copy clock tree | port skew 47.15 ps, clock-pin slew 60 ps | 46.0 ps, 35.5 ps | closure_8 |
| Copy power | none | 55.75 mW at the workload | closure_8 |
| Static IR drop, top | 2.2% of the 3% | 1.10% (worst rail) | closure_8 |
| Tile view against flat timing | 10 ps at every tile pin | within 10 ps at SS and FF (worst west_out -8.7 ps at SS) | closure_8 |
| Copy views against sign-off | 10 ps at every port | 0 misses at SS, TT and FF, both modes | closure_4 |
| Two abutted copies | setup and hold | setup +196.9 ps at SS, hold +128.5 ps at FF | closure_4 |

Each figure names its run in the run table in `runs/`.

## What is closed and what is open

The RTL of the tile is frozen (see the specification, section Floorplan):
the tile is 49.76 by 159.03 um (7,913 um2). The copy's own RTL changed
after the first full pass (see the design review, section Review of the
first full pass): rho is gathered along the row, the core reset reaches
the top's units through 17 registered copies, and the registers that drive
the crossing strobes, the track broadcast and the applied settings stand
once beside each tile pair. The copy is 645.12 by 168.96 um.

Closed on closure_8, for the RTL of commit e8a509d and the flow of commit
36b993c: the tile and the copy each end SIGNOFF PASS in the sign-off
command; flat setup and hold in both modes, the clock figures, the tile's
view against flat timing, the copy's views against its sign-off, two
abutted copies, the floorplan figures, scan shift through all nine chains
of the copy and eight of the tile, and the four-state runs pass. Both
closing ECOs met their margins. signoff/pending is empty.

Open and noticed:

- The copy's port skew at SS is 46.0 ps against 47.15 ps on closure_8.
  Its worst register is in the settings segment 1 of `u_config`, whose
  leaves arrive 42 to 54 ps after the mean of the top's clk_core
  registers at SS (flow's extraction) with no balance pad on them, so the
  ECO's clock-leaf step leaves them. The pads of segment 2, placed by the
  clock balance on the placement estimate and late on the routes, made
  closure_7 fail sign-off on port skew (63.4 ps) and clock-pin slew
  (60.8 ps); the ECO now takes such pads out. The balance itself still
  puts its pads at a leaf's driver and counts them on the placement
  estimate (`runs/closure_7.rst`).
- closure_8 is not a clean build: it reran the copy's ECO, views, sign-off
  and own checks on closure_7's routed copy. No clean build of 36b993c has
  run.
- The detailed route of each round of the copy's closing ECO takes 20 to
  50 minutes for a few nets: the router's first two passes work over the
  whole copy (27 and 22 minutes in closure_8's first round) before the
  last passes clear the few violations left.
- Only `presetn` clears the snapshot handshake's acknowledge, and it does
  so through `clk_core`. The minimum `presetn` length therefore holds only
  while `clk_core` runs, as the specification says (design review, D4).
  Until the first `presetn` after power-up the handshake starts from
  whatever state its flops come up in.

- The halo port register window at SS was 58.8 ps against 60 ps on
  closure_4 and is 47.9 ps on closure_8; the copy's clock tree differs
  between builds by up to 11 ps here. Tile 5's registers are clocked
  13.6 ps after the copy's mean at SS on closure_8 (limit 25 ps).
- Scan chains are not ordered by clock-gate group (design review, C9),
  left for area recovery.
- The tile's closing ECO still reads its SDC before its extraction, and so
  takes its port budgets from another reference register than sign-off
  does. The copy's ECO was changed (it missed hold by 1.0 ps on closure_1
  for this reason); the tile's was left as it is, since its layout passes
  sign-off with +4.8 and +8.5 ps.
- Three tile-level mutants survive in the tile's sign-off
  (`egid_brem.sv:405`, `egid_list.sv:81`, `egid_track_match.sv:112`). Each
  moves a per-crossing load or clear, which no port shows while crossings
  start at least 26 cycles apart. They stay listed as misses. Two more
  (`egid_brem.sv:181`, `egid_track_match.sv:59`) are caught by crossings
  added to the `brem` and `tracks` cases. The analysis, and that of the
  copy's two survivors, is in `runs/bench.rst`.
- A core reset in the one cycle in which a status counter carries out of a
  segment is tried for segments 0 and 1 (bench `core_reset`, carry sweep,
  `runs/bench.rst`, section bench_6), but not for segment 2: its carry
  comes after 2^24 counted inputs, about 13 minutes of simulation for one
  trial. A lost reset on that carry alone passes every run and stays
  listed as a miss. closure_8 was signed off with the cases from before
  the sweep.
- The copy's layout did not repeat between the two clean builds of
  closure_3 and closure_4: it differs from global placement on, although
  the logs give the same numbers and the global routes are the same. Both
  pass. The tile repeats byte for byte (`runs/closure_3.rst`). The copy's
  detailed route also differs with the thread count (closure_7 on 8
  threads, route_trial_3 on 4, the same guides).

## After release 1.0

Four clean builds followed release 1.0. closure_3 and closure_4 repeat
closure_2's flow with the fixes listed at the end of this section, and
both pass (record in `runs/closure_3.rst`). closure_1 (commit 06373ed, record
in `runs/closure.rst`) fixed the copy edge and the tile view's settings
and clock latency groups, and left one copy hold miss and three own-check
failures. closure_2 (commit 978f69b, record in `runs/closure_2.rst`) is one
`make signoff` on a clean clone (env -i, empty build folder, NUM_CORES 8,
10:04 to 13:42; the make target failed on the copy's sign-off alone).

| Figure | closure_2 | closure_1 |
|---|---|---|
| Tile sign-off | SIGNOFF PASS, setup +4.8 ps, hold +8.5 ps | the same, to the picosecond |
| Copy sign-off in `make signoff` | **SIGNOFF FAIL** on gatesim, a stale pending row and the record; setup +26.8 ps, hold +12.8 ps | **SIGNOFF FAIL**: hold -1.0 ps at FF; setup +18.0 ps |
| Copy sign-off again at 5bb93d6 | SIGNOFF PASS | not run |
| Copy ECO | margins met in two rounds | margins short (setup +4.4 ps) |
| Copy port skew, clock-pin slew, IR drop, power | 33.8 ps, 48.6 ps, 1.09%, 55.80 mW | 42.3 ps, 46.9 ps, 1.13%, 55.89 mW |
| Flat timing | setup +13.8 ps at SS, hold +9.4 ps at FF | +4.0 / +6.7 ps |
| Flat clock at SS | insertion 437.8 ps, skew 78.4 ps, tile means -10.8 to +11.1 ps, halo window 58.8 ps | 516.4 ps, 99.7 ps, **-25.4** to +22.3 ps, **62.6 ps** |
| Tile view against flat | all groups within 10 ps at SS and FF | **tower halo -15.9 and -14.5 ps** at SS |
| Copy views against sign-off | 0 misses at SS, TT and FF | **clock latency min off by up to 188 ps** |
| Two copies | setup +196.9 ps, hold +128.5 ps | +196.2 / +115.7 ps |
| Floorplan figures, scan shift, four-state | pass | pass |

What closure_2 changed (commit 978f69b), each traced on closure_1's
outputs and tried on its databases first:

- The copy's closing ECO reads the extraction before the SDC, so that the
  port budgets count from the same reference register as at sign-off. It
  had chosen one 11 ps later at FF and read hold +8.2 ps where sign-off
  read -1.0 ps.
- The copy's clock nets above the register taps route on M6 and M7, where
  the tree step estimates them. The trunk had lain on M4 and in part M2,
  and tiles 0 to 5 were clocked 26 ps after tiles 6 to 11.
- Flat timing keeps the coupling capacitors that OpenSTA dropped on the
  tiles' pin nodes, which had made the view's tower halo groups look
  14 to 16 ps pessimistic.

After closure_2, commit 140ad7a makes the tile units' assertions wait for
five reset cycles in a row (the final netlist's simulation from seed 2
started with a random reset pulse of two cycles in tile 6) and removes the
stale pending row, and commit 5bb93d6 renews the copy's slack figures in
`runs/signoff.csv` from closure_2's layout.

## Hand-off of closure_8

`make handoff`, `make handoff-sdc-check` (both modes at SS, TT and FF) and
`make edge-pins` (232 edge pins in 116 pairs) pass on closure_8's build,
and its manifest names commit 36b993c with both sign-off verdicts PASS. It
holds the same files as release 1.0 below. It is rebuilt by `make signoff`
and `make handoff` on a checkout of that commit; from an empty build
folder the copy is placed and routed again, and its layout may differ from
closure_8's (see What is closed and what is open).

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
