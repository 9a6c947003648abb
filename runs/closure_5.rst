Layout pass of the snapshot fix: closure_5 and closure_6
========================================================

Commit e8a509d changed the copy's RTL: the core reset no longer clears the
request synchronizer and the acknowledge of the status snapshot handshake
(``egid_config``). The tile's RTL did not change. We started two clean
``make signoff`` runs of commit f3a2493, each on its own clone with an
empty build folder, under ``env -i`` with an empty HOME and NUM_CORES = 8,
side by side from 09:01:

* closure_5 ran until the copy's global route failed at 13:01;
* closure_6 was stopped by hand at 11:54, after the tile's closing ECO, to
  give closure_5 the whole machine.

Neither reached the copy's sign-off, so the copy of the current RTL is not
signed off. closure_4 (commit 77e328a, record in closure_3.rst) is the last
signed-off layout, and it holds the RTL from before the fix.

Tile
----

The tile's flow inputs are those of closure_4, and its results repeat
closure_4's: 31,467 cells synthesized, 30,670 placed, the closing ECO met
its margins in one round (setup 0.1 and hold -11.1 ps before, +8.3 and
+8.5 ps after), and the sign-off command, in closure_5's ``make signoff``::

  SIGNOFF PASS egid_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

with setup +4.8 ps at SS, hold +8.5 ps at FF, 4.06 mW, mutants 96.7% and
90% (control). The ECO's databases of closure_5 and closure_6
(``6_final.odb``, ``6_final.v``, ``6_final.def``) are the same byte for
byte. The tile's own checks (flat timing, clock figures, tile view
against flat) run only after the copy and were not reached.

Copy: global route overflow
---------------------------

The copy synthesized to 11,787 cells (closure_4: 11,775) and placed and
built its tree without trouble. Its first global route then gave up the
double spacing on five clock nets (``GRT-0273``) and still ended with
overflow after 43 minutes::

  M2   486122   115957   23.85%   1 / 0 /  2
  M4   412288   132234   32.07%   1 / 0 /  2
  M6  1183330    72885    6.16%   3 / 0 / 30
  Total                   7.70%   5 / 0 / 34
  [ERROR GRT-0116] Global routing finished with congestion.

Eight gcells overflow by one track, all in the north strip's center (x 237
to 319 um, y 162 to 168 um), mostly at the columns of the power straps.
The nets there are the settings buses, the rho stage of tile 5, and the
tree builder's clock nets of ``u_config`` and ``u_status``, which run at
double spacing on M6 and M7. closure_2 to closure_4 had the same band one
track short and cleared it by giving up the rule on eight nets. The few
cells that the fix changed moved the placement enough that it no longer
cleared. The ``top-eco`` step of the make target then began the same
global route again, and we stopped it by hand at 13:21, since it would
repeat the failure.

The tree builder's rules came off these nets right after the first
global route in any case (``top_post_grt.tcl``, for the heap underflow of
run top_route_4), so they only added demand where the strip is short of
tracks. Commit 3d034ca takes them off before the first global route.

Two trials ran on closure_5's tree (``4_cts.odb``), 8 threads each:

========================================= ============== ============== ==============
Figure                                    closure_5      grt_trial_1    grt_trial_2
========================================= ============== ============== ==============
Change                                    none           adjustment 5%  rules off first
Overflow of the first global route        34             not cleared    0
Nets whose rule the router gave up        5              2              0
Global route time                         43 min         stopped        3 min 22 s
Setup / hold after the post-route repair  n/a            n/a            +10.3 / +11.4
Tile pins after global route (ps)         n/a            n/a            221.3 to 252.9
========================================= ============== ============== ==============

grt_trial_1 halved the layer adjustment (10% to 5%). Its extra
iterations did not clear the overflow in two rounds of 30 (32 gcells over
at iteration 15 of the second), after which the router gave up the rule on
the trunk's root and on one segment clock of ``u_config``. We stopped it in
its third round.

grt_trial_2 is the change of commit 3d034ca. Its post-route repair, clock
balance and hold fixes ran as in the flow, with incremental routes. The
tile pins span 31.6 ps on its global routes, where closure_2 read 217.2 to
233.6 ps. Tile 5, under the strip's center, is the late one (252.9 ps,
19.3 ps after the mean of the twelve). The clock figures allow a tile's
mean 25 ps from the copy's, and they were not measured on the trial.

Detailed routing of grt_trial_2's database (route_trial_2, 8 threads)
started at 13:47. Its first pass left 10,519 violations, where closure_2's
left 9,795, and its second pass was still running at 14:33, down to 8,251
at 40%. It had not ended when this record was written, so whether it
routes clean is not known.

Not run
-------

The copy's sign-off, closing ECO, views, own checks (flat timing, clock
figures, model agreement, two copies) and the hand-off, for commit
f3a2493 or 3d034ca. A clean ``make signoff`` of commit 3d034ca is the next
step. The layout pictures in runs/ are still closure_4's.
