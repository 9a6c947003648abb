Tile routing and sign-off
=========================

tile_route_1
------------

The tile at 49.76 by 159.03 um went through the whole flow: scan stitching
after global placement (eight chains of 503 or 504 flops), the clock tree,
the hold chains behind the halo, chain and scan inputs (611 HB4xp67 cells
behind 173 ports), repair, global routing with the hold fix on short
branches (58 buffers on 54 pins), detailed routing and fill. Global routing
had no overflow, and detailed routing converged in eight passes::

    [INFO DRT-0199]   Number of violations = 12602.
    [INFO DRT-0199]   Number of violations = 1813.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The routed tile holds 4,873 um2 of cells and taps in 7,882 um2 of core,
61.8%, against the 62% target.

``signoff run signoff/egid_tile.toml`` (second run, after the assertion fix
below) reads SIGNOFF OPEN: 24 checks pass, and only the two rows in
``signoff/pending`` fail::

    fail hold/func/FF: -0.000388 ns (at least 0), west_in_sat[18] to u_brem/join_east[1]$_SDFF_PN0_/D; 1 of 8088 endpoints miss
    fail slew/func/SS: 3 pins over; worst u_track_match/_15817_/A 0.3208 ns (at most 0.32)
    fail slew/func/FF: 17 pins over; worst u_track_match/_15817_/A 0.3307 ns (at most 0.32)
    fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...

==================================== =================== =============
Figure                               Result              Limit
==================================== =================== =============
Setup slack, SS, both modes          +13.5 ps            0
Hold slack, FF                       -0.4 ps             0
Port registers from the mean, SS     27.5 ps             47.2 ps
Clock pin slew, TT                   40.3 ps             60 ps
Clock latency, mean at SS            230 ps              about 250 ps
Static drop, VDD and VSS             0.37%, 0.25%        0.8%
Power, workload at TT                4.07 mW             none
Mutants, all and control             27/30, 18/20        85%, 70%
Lines and branches covered           100%, 99.4%         90%
DRC, LVS, grid, routing              clean               clean
==================================== =================== =============

The first run failed ``gatesim`` on every run from one random start::

    [0] %Error: egid_rho.sv:135: Assertion failed in egid_tb.dut.u_rho.tower_step: 'assert' failed.

The assertion held the twelve tiles' tower valid flags equal whenever the
top's core reset was high. From a random start that reset is high before it
has ever been asserted, and the tiles' flags are still random. We removed
the assertion; the ``rho`` run checks the tower sums bit-exactly.

tile_eco_1
----------

``flow/scripts/eco.tcl`` was run once on the routed database of
tile_route_1, in a scratch folder: repair_design, the hold fix on short
branches (139 buffers on 136 pins, decided on placement parasitics), a
buffer behind each scan_out port placed at the port, detailed placement,
248 nets stripped and routed again (0 violations after eight passes, 28
minutes). The sign-off command, stopped after its timing and layout checks,
read::

    fail gds/wires: 775168 wires, vias or pins of the database are missing from the GDS
    fail output_setup/func/SS: -0.019131 ns (at least 0), u_track_match/rho[7]$_DFF_P_/QN to scan_out[6]
    fail hold/func/FF: -0.001896 ns (at least 0), west_in_sat[18] to u_brem/join_east[1]$_SDFF_PN0_/D

The slew and port-buffer items were gone, but the ECO is not used:

* The layout was streamed from a folder two levels below the build folder,
  so the flow's KLayout technology file, whose LEF paths count from the
  DEF's folder, lost the wires. ``make tile-eco`` streams from
  ``build/egid_tile/eco``, at the depth of the results folder, which is
  expected to keep them (not run yet).
* The hold fix judged the path on placement parasitics and left it 1.9 ps
  short on the extracted ones. It needs the SPEF of the routed tile for its
  decision and a larger margin.
* A scan_out buffer placed at the port lengthened the last chain hop by
  19 ps over the 150 ps output budget. It belongs beside the chain's last
  flop.

The views, the run table's tile figures and the top use tile_route_1.

tile_route_2
------------

The tile from scratch with the flow of commit 51ac049 at 8 threads
(``make tile-final``): repair keeps 20% below Liberty's slew limit
(SLEW_MARGIN), and the hold chains behind the halo, chain and scan inputs
are sized to 35 ps of margin. 62.0% utilization (cells and taps over
7,882 um2), 35,020 cells besides fill and taps.

The hold chains went in (743 HB4 behind 173 ports), but the setup repair
after the tree took 373 of them out again as plain buffers, and the one
after global routing 38 more, so the halo path of tile_route_1 came back::

    clock tree     worst slack max +4.7   min -27.8
    global route   worst slack max +1.7   min -11.0   (82 hold buffers on short branches)
    final, SPEF    worst slack max +12.3  min -11.8
    -11.0  west_in_sat[18] -> u_brem/join_east[1]$_SDFF_PN0_/D  (one HB4 left behind the pin)

The hold fix on short branches needs 3 buffers there for the 15 ps margin
and counts three times their fast delay for the slow corner, 118 ps,
against 83 ps of setup slack on the path, so it left the path alone.

tile_eco_2 and tile_eco_3
-------------------------

``make tile-eco`` on tile_route_2, in ``build/egid_tile/eco``. tile_eco_2
(eco.tcl of commit 51ac049): 214 hold buffers on 209 pins, 562 nets routed
again, 0 violations after five passes; on its own extraction setup +12.0 ps
and hold -12.1 ps, the same halo path. The hold fix now takes, in the ECO
only (HOLD_FIX_MIN_SLACK), the fewest buffers that reach +3 ps where the
whole margin does not fit. tile_eco_3 (commit d27d6e5): 216 hold buffers on
210 pins, 569 nets routed again, 0 violations after five passes, GDS
streamed at the results folder's depth; on its own extraction::

    worst slack max 8.9
    worst slack min 8.5

No slew or capacitance violator was reported. The tile's views (LEF, GDS,
Liberty at SS, TT and FF, each in a session of its own) and its sign-off
take tile_eco_3.

The rebuild of tile_route_2 after a comment-only change to the clock wire
hook (its content now reads the layer from CLOCK_WIRE_LAYER, M5 when unset,
as before) was stopped in detailed routing; the routed results of
tile_route_2 were kept and the ECO run from them by its own target.

tile_clean_a and tile_clean_b
-----------------------------

Two clones of commit 5ff1ffa, each with an empty build folder and an empty
environment (``env -i``, HOME empty), built the tile with ``make
tile-final`` at NUM_CORES = 4, side by side. The synthesized netlists of
both, of the kept build of tile_route_2 (routed at NUM_CORES = 8) and of the
earlier clean build (commit 02e1f92, section Clean build of the top's
record) are identical once the checkout's path is taken out of their source
attributes. The databases of every stage up to the clock tree were byte for
byte the same in both clones and in the kept build (the flow's own sha1 of
each ``.odb``). The global-routing databases of the two clones differed in
their bytes, but their DEF and route guides were identical, and so were the
routed databases (``5_2_route.odb``) and the final DEF and netlist of both
clones, byte for byte, and both equal tile_route_2's.

The bytes of the databases still vary from run to run where DEF and guides
do not. A change to ``egid_pkg`` (constants of the copy's rho unit, since
moved to ``egid_top_pkg``) sent both clones back to synthesis. This second
pass gave the same netlist, but databases whose sha1 from global placement
on equal those of the earlier clean build and not those of the first pass
(and its two global-routing databases again differed from each other),
while their DEF and guides equal the first pass's. The earlier clean build
is the one whose detailed routing came out different from tile_route_2's.
So the router reads some state of the database that DEF and guides don't
show and that the flow does not fix from run to run. We have not found
which. The first difference is in the database of global placement (stage
3_3, which also runs our scan stitch), and every thread count comes from
NUM_CORES. The second pass was stopped after global routing, and the
closing ECO was run on the first pass's routed tile (commit 8996f47,
``make -o tile-final tile-views`` and ``make tile-eco``), whose margins
make tile-eco now enforces whichever routes the router gives.

The closing ECO in rounds (eco.tcl of commit 3a2dd3d, NUM_CORES = 4) gave
the same figures in both clones, and the same mended DEF and netlist byte
for byte::

    before round 1: setup 4.2 ps, hold -14.5 ps, slew and capacitance 0 pins
    before round 2: setup -5.9 ps, hold 9.8 ps, slew and capacitance 0 pins
    before round 3: setup 4.5 ps, hold 8.5 ps, slew and capacitance 0 pins
    margins met

Round 1 fixed hold with 384 buffers on 382 pins and cost setup, round 2
repaired setup, and round 3 found the margins met. The sign-off command on
tile_clean_a's mended layout (with the earlier pending row of the tile
taken out of that clone's list) passed every check but one::

    FAIL  slack   setup/func/SS: -2.2 ps, chain_in_valid to u_chain/entry[230]; 3 of 8,088 endpoints, 3.2 ps in all
    hold passes at every corner in both modes; DRC, LVS, IR and the rest pass

The flow's extraction read setup 6.7 ps better than sign-off's on this
layout, so the ECO now keeps setup at +8 ps (commit bbec3ed), which the
next clean build has to show. The sign-off command on tile_eco_3 again,
after the copy's RTL files that the tile's bench reads had changed, failed
only on its pending row, under which nothing failed any more, and the row
is removed.

tile_eco_4
----------

The closing ECO of commit bbec3ed (setup target +8 ps) on the kept routed
tile, which equals tile_route_2 and both clean builds, at NUM_CORES = 4
(``make -o tile-final tile-views``). Round 1 met hold with 381 buffers on
378 pins, round 2 mended setup and 11 more hold pins, and round 3 found the
margins met::

    before round 1: setup 4.2 ps, hold -14.5 ps, slew and capacitance 0 pins
    before round 2: setup 6.2 ps, hold 7.7 ps, slew and capacitance 0 pins
    before round 3: setup 8.8 ps, hold 6.4 ps, slew and capacitance 0 pins
    margins met

The views were written with VIEW_SIGNOFF, the three corners side by side.
The sign-off command on this layout, run from a clean worktree of commit
3747800 over the same build folder, ends SIGNOFF PASS::

    slack   setup/func/SS pass 2.97 ps, chain_in_valid to u_chain/entry[188]
            hold/func/SS pass 23.4 ps; hold 10.2 ps at FF
    clocks  port skew 28.4 ps at SS (at most 47.15), clock-pin slew 32.8 ps at TT
    ir      0.27% on VDD, power 4.06 mW (workload, TT)
    SIGNOFF PASS egid_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

``lock`` is not applicable there because the worktree has no copy of the
locked limits beside it; ``signoff lock`` passes in the main checkout. The
flow's extraction again read setup about 6 ps better than sign-off (+8.8
against +2.97 ps).

=================== ============= ============
Figure              tile_clean_a  tile_eco_4
=================== ============= ============
Setup at SS         -2.2 ps       +2.97 ps
Hold at FF          pass          +10.2 ps
Hold buffers, ECO   384 + 0       381 + 11
Verdict             FAIL (slack)  PASS
=================== ============= ============

The new tile is slower on the halo inputs seen from the copy: the view's
setup time at ``east_in_sat[19]`` rose from 153.3 to 184.4 ps (at 10 ps of
slew), most likely from hold buffers that round 1 put on those inputs (not
traced path by path).
