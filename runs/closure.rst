Closure build: the copy edge and the tile's views
=================================================

Three changes after release 1.0 (run release_1), each from a gap that flat
timing showed there, and one clean ``make signoff`` of the result (run
closure_1).

What release_1 left
-------------------

Flat timing at SS, func (``make flat-timing``, run release_1)::

  func SS setup slack                      -4.5 ps          at least 0       FAIL
    west_in_sat[18] to gen_tile[0].u_tile/u_brem/east_send_joined$_SDFF_PN0_/D
  cfg SS setup                             +14.3 ps, tile 1 cfg_seed_thr[0]             within 10.0 ps FAIL
  clk_core SS latency                      +12.1 ps, tile 4 max                         within 10.0 ps FAIL

Halo input at the copy edge
---------------------------

Diagnosis. The path from the copy's ``west_in_sat[18]`` into tile 0 was
timed three ways on release_1's and top_route_13's sign-off outputs (sta,
both netlists and the sign-off SPEFs):

- The tile alone, on its sign-off netlist and SS extraction: +13.3 ps from
  ``west_in_*`` at the 490 ps budget (east_in +3.0 ps, chain_in +3.4 ps;
  these are the tile's worst paths). Hold from the same inputs at FF:
  +13.6 ps (west), +20.5 ps (east), +17.7 ps (chain).
- The copy's part: port buffer ``input478`` (BUFx2, SLVT) 19.5 ps and pin
  wire 1.1 ps, against 30 ps between the copy's 460 ps and the tile's
  490 ps.
- The clocks: flat, the input delay starts at the reference register's late
  arrival (471.3 ps, a tile register) and the capture at tile 0's early
  arrival (411.5 ps), -59.8 ps apart; in the tile alone the same two stand
  -30.5 ps apart (254.9 and 224.4 ps). The 5% derates cost 0.1 of the
  insertion, which is 455 ps in the copy and about 250 ps in the tile, and
  flat takes its reference among the tiles' registers, 7.3 to 8.4 ps later
  than the top's own.

So the tile's 490 ps left the copy edge about 29 ps short of what the
derates and the reference take, which no copy buffer could make up.

Fix (commit 6ee8d90). The tile's halo and scan inputs take 515 ps (the
specification's Port budgets: 460 + 21 + 20 + 8 = 509 ps, and 6 ps of
margin). The chain inputs are never copy ports and keep 490 ps. The tile
is hardened again with the new constraints; its hold budget (-60 ps) is
unchanged.

Settings inputs
---------------

Diagnosis (top_route_13, the path through tile 10's ``cfg_seed_thr[0]``):
the top's BUFx5 drives 31.9 fF, 24 fF of it tile wire between the pin and
the tile's input buffer ``input27``. The view reads its setup table at the
pin's slew (84.6 ps); flat, the edge reaches ``input27`` at 190.7 ps. The
flow's ``buffer_ports`` places the buffers among their loads.

Fix (commit 6ee8d90). ``flow/scripts/pin_buffers.tcl`` (the tile's
PRE_RESIZE_TCL) moves each input's port buffer to its pin before repair and
legalization; inputs that get a hold chain at the pin after the tree
(PORT_HOLD_PORTS) keep that chain first. It stops with FLW-0980 if an input
has no single port buffer: run on placement of the kept build without that
exception, it stopped on the eight ``scan_in`` pins, whose first cell is the
chain's flop; with it, it moved 343 buffers.

Clock latency of the views
--------------------------

Diagnosis. Release 1.0's notes put the +12.1 ps on the flow's extraction.
That was wrong: the tile's views written on the sign-off's SS extraction
(``signoff run --only parasitics``, read in sta on the sign-off's netlist)
came out identical to those on the flow's, table for table. The earlier
session had read the sign-off SPEF in sta with the path divider set to
``|``, which leaves 29,604 drivers unannotated (``report_parasitic_annotation``;
270, all without loads, when sta reads it as it stands), so its 15.8 ps came
from missing wires.

The cause is what is compared. The views' ``min_clock_tree_path`` and
``max_clock_tree_path`` came from ``report_clock_latency``: the earliest
register on its early path and the latest on its late path. Flat timing and
the clock figures count each register midway between its early and late
arrival. Even without derates the two paths of one register differ (tile
alone, nominal, 20 ps edge at the pin: ``tower_iso_limit[2]`` 179.3 and
194.0 ps, ``word[14]`` 229.8 and 246.2 ps), because OpenSTA carries the
slews of the two paths apart. The view's spread was 69.0 ps against 51.4 ps
flat, hence -5.6 ps at the earliest register and +12.1 ps at the latest.
The arcs themselves are timed from the clock pin and don't use these values;
the top's tree balancing (the middle of the two) and the comparison do.

Fix (commit 3457b2e). The view writer gives the earliest and latest
register arrival, each midway between its early and late path, nominal, less
the SDC driver's delay into the pin. On tile_eco_4's layout at SS the values
move from 178.9/247.9 ps (rise) to 187.2/238.6 ps, and every other table of
the view is unchanged (``diff``). The middle, which the top balances to,
moves by 0.5 ps.

Trial: flat timing's view comparison on top_route_13's sign-off outputs with
that view (sta, 4 threads, func SS)::

  clk_core SS latency                      +2.9 ps, tile 1 min                          within 10.0 ps PASS
  cfg SS setup                             +14.9 ps, tile 10 cfg_seed_thr[0]            within 10.0 ps FAIL

(the cfg group needs the new tile, which top_route_13 doesn't have; every
other group read as before).

Clean build of 3457b2e (run clean_2, stopped)
---------------------------------------------

``make signoff`` on a clean clone of commit 3457b2e (env -i, empty build
folder, NUM_CORES 8), stopped by hand in the tile's closing ECO. The
stages up to there, against release_1's (flow's own figures)::

  stage                       clean_2 (515 ps)    release_1 (490 ps)
  tile CTS, after repair      setup +5.1 ps       +4.7 ps
                              hold -33.2 ps       -27.8 ps
  tile global route           setup -7.6 ps       +1.7 ps
                              hold -7.6 ps        -11.0 ps
  before ECO round 1          setup +0.1 ps       +4.4 ps
                              hold -11.1 ps       -13.1 ps
  before ECO round 2          setup +7.0 ps       -0.8 ps
                              hold -10.2 ps       +8.0 ps
  before ECO round 3          setup +10.0 ps      +7.0 ps
                              hold -10.5 ps       +8.9 ps

``pin_buffers.tcl`` moved 343 input buffers. One hold path stayed in every
round (sta on the round's own extraction, FF)::

  Startpoint: west_in_sat[18] (input port clocked by clk_core)
  Endpoint: u_brem/join_east[1]$_SDFF_PN0_
     -60.0   61.7 ^ input external delay
      34.1   96.2 ^ port_hold_232319/Y (HB4xp67_ASAP7_75t_R)
      13.7  109.9 ^ input256/Y (BUFx2_ASAP7_75t_SL)
      ...
      13.4  158.9 v hold6856/Y (BUFx2_ASAP7_75t_R)
     -10.5   slack (VIOLATED)

Its gates up to ``u_brem/_2616_`` are shared with the path into
``u_brem/east_send_joined``, which has 23.3 ps of setup; the flop's own pin
has 72.4 ps. The ECO's hold fix asks, for each BUFx2, three times its
12 ps step at SS plus the 10 ps setup margin: two buffers (needed for the
+5 ps target) want 82 ps, so no pin fitted and the path was left.

Fix (commit 60d944d). The ECO may take one HB2xp67 (about 19 ps at FF and
40 ps at SS by the kit's tables at small loads) on a path where BUFx2 fits
nowhere; its estimate needs 64 ps. Everything that fitted before is fixed
as before.

Trial (run eco_trial_1): round 1 of the ECO with the fix, on the routed
tile of clean_2 (same database, NUM_CORES 6, a scratch folder): 159 hold
buffers where clean_2 put 158, one of them an HB2xp67; before round 2,
setup +4.2 ps and hold +8.4 ps, against clean_2's +7.0 and -10.2 ps.
Round 2 then resized 13 cells for setup and put 50 hold buffers on 37
paths, whose hold slack already met the ECO's 5 ps target but not the
flow's 15 ps margin that the hold fix works to. Before round 3: setup
-2.1 ps (``east_in_sat[19]`` into ``u_brem/cluster_et[6]``, through three
hold buffers), hold +8.4 ps; the round gained nothing and the ECO ended
with its margins short.

Fix (commit 06373ed). The ECO's hold fix works to the ECO's own target
plus 3 ps (8 ps) instead of the flow's 15 ps.

Trial (run eco_trial_2): the ECO of commit 06373ed on the same routed tile
(NUM_CORES 6, scratch folder). Round 1 added 35 hold buffers (one
HB2xp67) and routed 96 nets again::

  before round 1: setup 0.1 ps, hold -11.1 ps, slew and capacitance 0 pins
  before round 2: setup 8.3 ps, hold 8.5 ps, slew and capacitance 0 pins
  margins met

``signoff run --only`` on that layout: slack, electrical, clocks, placement,
routing, power, exceptions, constrained and record pass (setup +4.8 ps,
hold +8.5 ps, cell area 4,848.4 um2 against the record's 4,870.2).

closure_1: the tile
-------------------

``make signoff`` on a clone of commit 06373ed in a folder of its own, with
an empty build folder, under ``env -i`` with an empty HOME and
NUM_CORES = 8, started at 04:22 and ended at 07:56 (3 h 34 min); the make
target exits with an error (the top's ECO margins, the copy's sign-off
and the own checks below). The layout pictures in ``runs/`` are this
run's. The tile's stages repeat clean_2's to the
picosecond (placement moved the same 343 input buffers; global routing
setup -7.6 ps, hold -7.6 ps), and its ECO repeats eco_trial_2's (35 hold
buffers, 96 nets, the same margins). The views give the clock tree paths
187.5/191.3 ps (min, rise/fall) and 232.6 ps (max, rise) at SS, and the
top's tree takes 220.6 ps from them (derate 1.05).

The tile's sign-off, in ``make signoff``::

  slack       setup +4.8 ps at SS, hold +8.5 ps at FF (func and shift)
  clocks      port skew 27.7 ps, clock-pin slew 35.1 ps
  ir          0.29%
  power       4.06 mW at the workload
  placement   35,085 placed cells, 62.1%
  mutants     90% of all and of control mutants
  record      16 of 16 figures within 2% of runs/signoff.csv
  SIGNOFF PASS egid_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

closure_1: the copy
-------------------

The top's tree took the tile's insertion as 220.6 ps (min 187.5, max
232.6 ps, derate 1.05). Global routing ended with setup -28.3 ps and hold
+12.5 ps after its repairs (release_1: -27.1 and +14.2 ps); after detailed
routing the flow's extraction read setup +4.4 ps. The closing ECO::

  before round 1: setup 4.4 ps, hold 4.7 ps, slew and capacitance 6 pins
  before round 2: setup 4.4 ps, hold 8.2 ps, slew and capacitance 2 pins
  before round 3: setup 4.4 ps, hold 8.2 ps, slew and capacitance 1 pins
  before round 4: setup 4.4 ps, hold 8.2 ps, slew and capacitance 0 pins
  margins short

Its worst setup endpoint is the view's check at ``gen_tile[11].u_tile/east_in_sat[19]``,
whose driver is the copy's edge-row buffer, and sizing found nothing, so
``make top-eco`` fails (setup 4.4 ps against its 8 ps).

The sign-off command, in ``make signoff``::

  slack       setup/func/SS +18.0 ps
              fail hold/func/FF: -0.000986 ns (at least 0), xtal_valid to u_feed/row_valid$_SDFF_PN0_/D; 1 of 9479 endpoints miss
              fail hold/shift/FF: the same path
  clocks      port skew 42.3 ps (at most 47.15), clock-pin slew 46.9 ps (at most 60)
  ir          1.13%
  power       55.89 mW at the workload
  record      17 of 17 figures within 2% of runs/signoff.csv
  SIGNOFF FAIL egid (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults

The hold miss: sign-off counts the input budget of ``xtal_valid`` from its
reference register ``gen_pair[0].u_broadcast/applied[63]`` (early arrival
275.6 ps at FF), and ``u_feed/row_valid`` is clocked 58.5 ps later
(334.1 ps) behind its pads; the path (port buffer, ``u_feed/place3348``,
one AND2) takes 71.5 ps. The ECO, on its own extraction and its own
reference, read hold +8.2 ps. Flat timing reads +6.7 ps on the same path,
counting from a tile register. Not fixed in this build.

Own checks (``make signoff``, after the sign-off)::

  flat func SS   setup +4.0 ps (east_in_sat[19] into tile 11), hold +22.1 ps         PASS
  flat func FF   setup +207.9 ps, hold +6.7 ps (xtal_valid into u_feed/row_valid)   PASS
  flat shift     SS setup +680.0, hold +23.7 ps; FF hold +6.4 ps                    PASS
  clk_core SS    insertion 516.4 ps, skew 99.7 ps (at most 100)                     PASS
  tile 7 mean    -25.4 ps from the copy's mean at SS (within 25)                    FAIL
  halo window    62.6 ps at SS (at most 60); 45.2 ps at FF                          FAIL
  tile view against flat, SS: cfg +3.1 ps, clock latency +3.0 ps                   PASS
                 west_out -15.9 ps (tile 0 west_out_tower[0]),
                 east_in -14.5 ps (tile 9 east_in_tower[0])                        FAIL
  tile view against flat, FF: every group within 10 ps                             PASS
  floorplan figures                                                                PASS
  four-state (RTL and netlists)                                                    PASS
  two-copy       setup +196.2 ps at SS, hold +115.7 ps at FF                         PASS
  model agreement (copy views against sign-off)                                    FAIL
                 clk_core latency: min -187.8 ps (SS), -140.0 (TT), -113.2 (FF)

The copy's views failed because the views' new clock tree values (commit
3457b2e) also applied to the copy, whose registers there leave out its
tiles' internal latency, which ``report_clock_latency
-include_internal_latency`` counted. Commit 0a6843e keeps the new values
for the tile only.

The tile means spread from -25.4 to +22.3 ps (release_1: -18.5 to
+14.1 ps), with the same balancing scripts and a tile insertion that moved
by 0.5 ps. The two port groups of the view comparison that miss at SS
(the view 14.5 to 15.9 ps more pessimistic than flat, on tower halo pins
between tiles) read within 10 ps on release_1. Neither was traced in this
session.

Copy views again (commit 0a6843e), on closure_1's layout
-------------------------------------------------------

The closure_1 checkout was brought to commit 0a6843e (only the view writer
and its Makefile line differ from 06373ed), the copy's views written again
(``make model-views``) and the model agreement run on them against the same
sign-off (``make model-agreement-SS model-agreement-TT model-agreement-FF
MODEL_VIEWS=build/models/views``). This is not a clean build::

  model agreement SS: 0 misses, limit 10 ps: PASS   (clocks and resets -0.0 ps)
  model agreement TT: 0 misses, limit 10 ps: PASS
  model agreement FF: not judged. The FF view's session was stopped before it
  ended (its file is write_timing_model's raw output, half the size of the
  others), so the 1,646 misses read on it say nothing of the view writer;
  FF was not written and run again in this session.
