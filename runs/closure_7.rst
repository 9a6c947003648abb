Layout pass of the snapshot fix: closure_7, closure_8 and route_trial_3
=======================================================================

closure_7 is one ``make signoff`` of commit 5ad67b1 on a clean clone with
an empty build folder, under ``env -i`` with an empty HOME and
NUM_CORES = 8, started at 14:55. Its flow inputs are those of commit
3d034ca: the copy's RTL with the snapshot fix (commit e8a509d) and the
tree builder's rules taken off the clock nets before the first global
route. route_trial_3 detail-routed grt_trial_2's database (record in
closure_5.rst) on 4 threads beside it, from 14:56 to 17:28.

The session stopped after the copy's closing ECO met its margins. In the
next session ``make signoff`` ran again on the same clone and build folder
(closure_7, resumed at 21:24): it wrote the copy's views, ran both
sign-offs and started the own checks. The tile ended SIGNOFF PASS again,
and the copy **SIGNOFF FAIL** on its clock tree alone (section Copy
sign-off below). Commit 36b993c added a clock-leaf step to the copy's
closing ECO, and closure_8 is ``make signoff`` of that commit on the same
build folder: make kept everything up to the routed copy, whose inputs did
not change, and ran the copy's ECO from its first round, the views, both
sign-offs and the own checks. Both levels end SIGNOFF PASS on closure_8.

Tile
----

The tile's flow inputs are closure_4's, and its results repeat closure_4's
and closure_5's: 31,467 cells synthesized, the closing ECO met its margins
in one round (setup 0.1 and hold -11.1 ps before, +8.3 and +8.5 ps after),
and the sign-off command, in closure_7's ``make signoff``::

  SIGNOFF PASS egid_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

with setup +4.8 ps at SS, hold +8.5 ps at FF, 35,085 placed cells, 62.1%
utilization, port skew 27.7 ps, clock-pin slew 35.1 ps, 0.29% IR drop,
4.06 mW, mutants 96.7% and 90% (control), lines 100% and branches 99.5%.

Copy
----

========================================= ============== ============== ==============
Figure                                    closure_7      route_trial_3  closure_4
========================================= ============== ============== ==============
Cells synthesized                         11,787         (closure_5)    11,775
Overflow of the first global route        0              0              0
Tile pins after global route (ps)         221.3 to 252.9 221.3 to 252.9 n/a
Setup / hold after the post-route repair  +10.3 / +11.4  +10.3 / +11.4  n/a
Detailed route, threads                   8              4              8
Violations after the first pass           10,628         10,519         n/a
Violations at the end                     0              0              0
Detailed route time                       64 min         2 h 27 min     n/a
ECO, before round 1: setup / hold (ps)    -1.7 / +12.4   not run        +26.2 / +12.8
ECO, before round 2: setup / hold (ps)    +23.1 / +12.0  not run        +26.2 / +12.8
ECO, before round 3: setup / hold (ps)    +23.1 / +12.0  not run        n/a
ECO rounds to the margins                 2              not run        2
========================================= ============== ============== ==============

The global route of closure_7 repeats grt_trial_2's (the same tile pins
and slack), and ends with no overflow in the north strip that stopped
closure_5. Detailed routing took its own course with 8 threads (10,628
violations after the first pass, then 2,147, 1,455, 179, 90, 10, 3, 3
and 0); route_trial_3, on 4 threads with the same guides, went 10,519,
2,242, 1,535, 179, 46, 7, 7 and 0. Both routes end clean.

The closing ECO's first round read setup -1.7 ps at SS on the copy edge
(tile 11's ``east_in_sat[19]``) and three slew misses on tile pins
(``gen_tile[0]`` ``west_out_tower[6]`` and ``[8]``, ``gen_tile[4]``
``tower_out_data[5]``; 160 ps limit, worst 176.8 ps). One VT swap gave
setup +23.0 ps, and two buffers mended two of the slew misses. The third
(one pin) got a buffer in round 2, and the check before round 3 read
setup +23.1 ps, hold +12.0 ps and no slew or capacitance miss: margins
met, at 20:40, on the flow's extraction. Round 1's detailed route took 44
minutes for 7 nets: its first two passes worked over the whole copy (21
and 22 minutes, 139 and 13 violations), and two short passes ended at 0. Round 2 routed its one net in about 20
minutes.

Copy sign-off
-------------

closure_7's sign-off of the copy (``signoff run signoff/egid.toml``, in
``make signoff``)::

  SIGNOFF FAIL egid (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults
  fail port_skew/func/SS/clk_core: 0.063424 ns (at most 0.04715), u_config/gen_segment[2].segment[22]$_DFF_P_/CLK at 0.4673, mean 0.4038; 1 of 692 port registers over
  fail slew/func/TT: 60.794 ps (at most 60), u_config/gen_segment[2].segment[20]$_DFF_P_/CLK; 4 of 2707 pins over
  fail port_skew/func/TT/clk_core: 0.051099 ns (at most 0.04715), ...; 1 of 692 port registers over
  fail slew/shift/TT: 60.794 ps (at most 60), ...; 4 of 2707 pins over

Every other check passed, with setup +23.5 ps at SS and hold +12.0 ps at
FF. Flat timing, which ran before the build was stopped, read the same
cause: clk_core skew 107.2 ps at SS (limit 100 ps), its latest register
``u_config/gen_segment[2].segment[20]``.

The clock paths of the four leaves of the settings segment 2 (its clock
gate, then a BUFx12f, a long wire, a BUFx8 and a balance pad, BUFx4, at
the driver of each leaf) show why. clock_balance.tcl had padded these
leaves as early on the placement estimate; on the routes they were late,
their registers 47 to 79 ps after the mean of the top's clk_core
registers at SS (flow's extraction), and the pads, each driving a leaf's
whole wire, gave a clock-pin slew up to 78.5 ps at SS. Two changes were
tried on the routed database of closure_7 in a scratch session, timed on
its parasitics: the four pads sized up to BUFx12f moved the latest leaf
from +69.4 to +49.2 ps after the mean; the pads taken out moved it to
+20 ps (those nets then lacked the leaf wires' parasitics, so this is
optimistic).

Commit 36b993c adds a step before the others in each round of the copy's
closing ECO (``flow/scripts/clock_leaves.tcl``): a balance pad on a leaf
whose latest register is more than 30 ps after its clock's mean at SS is
taken out, its registers going back on the net that fed it, and a leaf
whose clock-pin slew is over 50 ps at SS gets a BUFx12f driver. The
leaves left to mend count among the ECO's margins. On closure_7's layout
the count was 4, and ECO rounds would not have ended "margins met" on it.

closure_8
---------

``make signoff`` of commit 36b993c on closure_7's build folder, NUM_CORES = 8,
under ``env -i`` with an empty HOME, from 23:06. The closing ECO of the
copy, from the routed database::

  before round 1: setup -1.7 ps, hold 12.4 ps, slew and capacitance 3 pins, clock leaves 4
  before round 2: setup 23.4 ps, hold 12.5 ps, slew and capacitance 1 pins, clock leaves 0
  before round 3: setup 23.4 ps, hold 12.5 ps, slew and capacitance 0 pins, clock leaves 0
  margins met

Round 1 took out the pads ``clk_pad_108``, ``clk_pad_109``,
``clk_pad_122`` and ``clk_pad_123``, swapped one cell's threshold for setup
and buffered two tile pins for slew, and routed 11 nets again (detailed
route 27 and 22 minutes for its first two passes, 0 violations at the
end); round 2 buffered the last slow pin. The segment 2 leaves then read
+31.8 and +32.1 ps after the mean at SS with 34 ps of clock-pin slew,
and the segment 1 leaves, which have no pad, +41.5 to +53.6 ps.

Sign-off::

  SIGNOFF PASS egid_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS egid: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

========================================= ============== ==============
Figure                                    closure_8      closure_4
========================================= ============== ==============
Copy setup at SS / hold at FF (ps)        +24.6 / +12.5  +26.8 / +12.8
Port skew at SS, clk_core (ps)            46.0           33.8
Clock-pin slew at TT (ps)                 35.5           48.6
Clock skew, sign-off (ps)                 84.1           n/a
Placed cells, top's own                   17,388         17,253
Static IR drop (worst rail)               1.10%          1.09%
Power at the workload                     55.75 mW       55.80 mW
Mutants, all / control                    93.3% / 100%   93.3% / 100%
Lines / branches                          100% / 99.6%   100% / 99.6%
DRC violations, stock markers             0, 138,980     0, 135,881
Tile: setup / hold (ps)                   +4.8 / +8.5    +4.8 / +8.5
========================================= ============== ==============

The port skew passes by 1.1 ps. Its worst register is now
``u_config/gen_segment[1].segment[9]``, at 449.6 ps against the mean of
403.5 ps: the segment 1 leaves were as late in closure_7, and the step
leaves them, since no pad sits on them.

Own checks on closure_8, in its ``make signoff`` (exit 0 at 02:09):

========================================= =============== ===============
Check                                     closure_8       closure_4
========================================= =============== ===============
Flat setup at SS / hold at FF, func (ps)  +16.9 / +9.4    +13.8 / +9.4
Flat setup at SS / hold at FF, shift (ps) +659.4 / +9.4   +687.4 / +9.4
clk_core insertion / skew at SS (ps)      452.9 / 84.1    437.8 / 78.4
Tile means against the copy's, SS (ps)    -9.7 to +13.6   -10.8 to +11.1
Halo port register window at SS (ps)      47.9            58.8
pclk skew at SS (ps)                      31.6            49.9
Tile view against flat, worst group (ps)  -8.7 (west_out) -8.2 (west_out)
Copy views against sign-off               0 misses        0 misses
Two copies: setup SS / hold FF (ps)       +210.7 / +132.5 +196.9 / +128.5
Floorplan figures, scan shift, four-state pass            pass
========================================= =============== ===============

Tile 5's registers, which the global routes had put 19.3 ps after the
twelve tile pins' mean, are clocked 13.6 ps after the copy's mean at SS
(limit 25 ps). On closure_7's layout, before the clock-leaf step, flat
timing had failed on clk_core skew (107.2 ps at SS), while the floorplan
figures, four-state runs, two copies, model agreement and the tile's scan
shift passed; that build was stopped during the copy's scan shift to run
closure_8.

Not run
-------

closure_8 is not a clean build: its copy was placed, clock-treed and
routed by closure_7 under commit 5ad67b1, whose flow inputs up to the
routed copy are those of 36b993c, and make judged them unchanged by
content. A clean build of 36b993c would run the same flow, but the copy's
layout has not repeated between clean builds before (closure_3 and
closure_4), so its clock leaves may come out otherwise. The layout
pictures in runs/ are closure_8's. On closure_8's build ``make handoff``,
``make handoff-sdc-check`` (func and shift at SS, TT and FF) and ``make
edge-pins`` (232 edge pins in 116 pairs) pass, and the manifest names
commit 36b993c with both verdicts PASS.
