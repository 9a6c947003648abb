Layout pass of the snapshot fix: closure_7 and route_trial_3
===========================================================

closure_7 is one ``make signoff`` of commit 5ad67b1 on a clean clone with
an empty build folder, under ``env -i`` with an empty HOME and
NUM_CORES = 8, started at 14:55. Its flow inputs are those of commit
3d034ca: the copy's RTL with the snapshot fix (commit e8a509d) and the
tree builder's rules taken off the clock nets before the first global
route. route_trial_3 detail-routed grt_trial_2's database (record in
closure_5.rst) on 4 threads beside it, from 14:56 to 17:28.

closure_7 had not ended when this record was written: the session stopped
after the copy's closing ECO met its margins and before its sign-off, so
the copy is not signed off at this commit. closure_4 (commit 77e328a, record in closure_3.rst) stays the last
signed-off layout.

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

Not run
-------

closure_7's ECO met its margins at 20:40; the session stopped before the
copy's sign-off. The copy's views, sign-off, own checks (flat timing, clock
figures, model agreement, two copies) and the hand-off were not reached
for this commit. The tile-5 clock figure, which the global routes put
19.3 ps after the twelve tile pins' mean, has not been measured on a
routed copy against its 25 ps limit. The layout pictures in runs/ are
still closure_4's.
