# Sorata-EGID

EGID is the crystal-level electron and photon identifier of a Level-1
calorimeter trigger, hardened as an arrayable ASAP7 macro at 1.06 GHz. One
copy covers 20 eta by 60 phi crystals with twelve identical hardened tiles
(`egid_tile`, five phi columns each) in one row and the top-level control
(`egid`: APB registers, crossing timing, track distribution, rho and the
candidate output). Six copies abut in phi on the trigger die. The tile is
signed off (`signoff run signoff/egid_tile.toml`: SIGNOFF PASS, run
tile_eco_3). The copy is routed to GDS (run top_route_7) but not signed off
(see below).

<img src="runs/egid_tile_route.png" alt="routed tile" width="60" align="right">

![routed copy, run top_route_7](runs/egid_route.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, tile | 943 ps at SS, 0.63 V, 100 C, 5% OCV; hold at FF | setup +8.5 ps, hold +10.3 ps | tile_eco_3 |
| Tile cells | about 26,000 | 31,467 synthesized at TRACK_SLOTS = 6; 35,236 placed | tile_eco_3 |
| Top's own cells | about 15,000 | 6,020 synthesized, 11,792 placed, besides the 12 tiles; 357,683 at both levels | top_route_7 |
| Tile utilization | 62% | 62.2% routed (cells and taps over 7,882 um2) | tile_eco_3 |
| Outline | about 4:1 | 645.12 by 167.88 um, 3.84:1 | top_route_2 |
| Channels | at most 8 um | 4 um | top_route_2 |
| SLVT share | at most 35% | 19.8% of the tile's cells, 9.7% of the top's own, 19.5% of the copy's | top_route_7 |
| Tile clock | insertion and skew inside the tile's budget | latency 235 ps, skew 52 ps, port registers 28.7 ps from the mean at SS | tile_eco_3 |
| Static IR drop, tile | 0.8% of the 3% | 0.27% | tile_eco_3 |
| Tile power | none | 4.05 mW at the workload | tile_eco_3 |
| Latency | at most 74 cycles | 66 cycles, every crossing of every run | bench, all twelve runs |
| Crossing interval | 26 cycles | 26 cycles over 110 crossings | bench `workload` |
| Mutants, tile and copy | 85% all, 70% control | 90% and 90% (tile); 90% and 95% (copy) | tile_eco_3, top_route_7 |
| Coverage, tile and copy | 90% lines and branches | 100% and 99.4% (tile); 100% and 99.6% (copy) | tile_eco_3, top_route_7 |
| Clock insertion, skew, port window (flat) | 595 ps, 100 ps, 60 ps | 510.5 ps, 108.3 ps (78.6 ps at FF; tile 4's mean 25.1 ps from the copy's at SS, limit 25 ps), 44.6 ps at SS | top_route_7 |
| Clock, copy | 943 ps | sign-off: setup -26.1 ps at SS, hold -0.3 ps at FF; flat: setup -33.6 ps at SS, hold -0.3 ps at FF | top_route_7 |
| Copy power | none | 53.8 mW at the workload | top_route_7 |
| Static IR drop, top | 2.2% of the 3% | 1.14% VDD, 0.85% VSS, from the assumed bumps | top_route_7 |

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
is routed (run top_route_7: 0 violations after detailed routing, GDS with
the twelve tiles merged). Its recorded sign-off run (`--record`, figures in
`runs/signoff.csv`) ends SIGNOFF OPEN: every miss is on the pending list.
Hold at SS and TT, DRC (0 markers), IR drop, port skew, equivalence with
the synthesized netlist and the RTL, crossings, gate-level simulation, LVS,
mutants, coverage, power, SDC and routing pass. It reads:

- Setup -26.1 ps at SS on 5 endpoints (u_rho group sums into the rho total
  adder).
- Hold -0.3 ps at FF on one scan link (u_config/applied[64] to a u_status
  crossing counter's SI).
- Clock-pin slew 67.9 ps at TT on 1 of 1,766 pins (limit 60 ps; 7 pins up
  to 99.1 ps in top_route_5). The tree builder moves each clock gate to the
  middle of its registers, and the top now does so before it chooses the
  gate's register tap; clock pins far from their driver get a buffer.
- Slew over 320 ps on 4 pins of u_config scan links (worst 348.0 ps; 39
  pins in top_route_5). 125 ports meet logic without a buffer: the 116 halo
  inputs, as the copy-edge budget plans, and the 9 scan_out ports, whose
  scan_en gates (new in this run) drive them directly; a buffer after each
  gate is the next flow change.
- Own checks on top_route_7: flat timing misses setup by 33.6 ps at SS on
  the rho broadcast into tile 0, and hold by 0.3 ps at FF (the sign-off's
  path). The clock skew over every register is 108.3 ps at SS (limit
  100 ps; 78.6 ps at FF), pclk skew 177.5 ps at SS (the status registers
  behind the new far-pin buffers come last), and tile 4's mean lies 25.1 ps
  from the copy's (limit 25 ps): the routed trunk brings the east tiles'
  pins up to 50 ps after the west ones. The floorplan figures, the scan
  shift through all nine chains, the two-copy run and the four-state run on
  the netlists pass (scan_out is now gated low in functional mode).
- A maximum wire length of 70 um in the repair after global routing took
  the slew misses to 14 pins but cost setup (-70.7 ps) and hold (-44.4 ps)
  in run top_route_6, and is left unset.
- The closing ECO (`make top-eco`) is not part of the sign-off: on
  top_route_4 its reroutes in the crowded north strip lost setup on the
  settings broadcast (-273.4 ps, run top_eco_3).
- `make signoff` on a clean clone of commit 94b4cd9 rebuilt the tile bit for
  bit and signed it off (SIGNOFF PASS, every recorded figure matched), and
  routed the top to GDS; it then started the top again, because the tile's
  views were written on every call. They are now written only when the
  tile's layout is newer, and `make signoff` has not been run end to end
  since.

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
