Signed-off builds: closure_3 and closure_4
==========================================

closure_2 left one item open, a clean ``make signoff`` of a single commit
that passes at both levels. We ran two, side by side on this machine, each
on its own clone with an empty build folder, under ``env -i`` with an empty
HOME and NUM_CORES = 8:

* closure_3, commit 9ff48ef, from 14:42 to 18:51, exit 0;
* closure_4, commit 77e328a, from 14:59 to 19:01, exit 0.

Between the two commits only the testbench cases changed (two more
crossings groups in ``brem`` and ``tracks``, bench_4 in bench.rst). Both
commits give the flow the same inputs as closure_2's commit 978f69b, apart
from a simulation-only block of the tile RTL that synthesis does not read.
closure_4 is the build of the current design.

Sign-off
--------

The sign-off command, in ``make signoff`` of closure_4::

  SIGNOFF PASS egid_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS egid: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in a clone outside the project folder, as in
every clean build. ``signoff lock`` in the project folder passes.

========================================= ============ ============ ============
Figure                                    closure_4    closure_3    closure_2
========================================= ============ ============ ============
tile setup at SS / hold at FF             +4.8 / +8.5  +4.8 / +8.5  +4.8 / +8.5
tile mutants, all / control               96.7% / 90%  90% / 90%    90% / 90%
copy ECO before its last round            +26.2 / +12.8 +26.7 / +12.9 +26.2 / +12.8
copy setup at SS / hold at FF             +26.8 / +12.8 +25.8 / +12.9 +26.8 / +12.8
copy port skew, clock-pin slew            33.8 / 48.6  33.2 / 48.2  33.8 / 48.6
copy IR drop, power                       1.09%, 55.80 1.09%, 55.80 1.09%, 55.80
copy mutants, coverage                    93.3% / 100%, 100% / 99.6% (all three)
copy sign-off verdict                     PASS         PASS         FAIL
========================================= ============ ============ ============

Times are in ps, power in mW. The copy's mutants in closure_4 are the same
28 of 30 as before: the new crossings run in the copy's bench too, but its
two survivors are those analysed in bench.rst.

Own checks
----------

Both runs pass every own check. closure_4's figures::

  flat timing func SS   setup +13.8 ps; insertion 437.8 ps, skew 78.4 ps; pclk 230.6 / 49.9 ps;
                        tile means -10.8 to +11.1 ps; halo port register window 58.8 ps;
                        tile view against flat: all groups within 10 ps (west_out -8.2 ps)
  flat timing func FF   hold +9.4 ps; insertion 274.6 ps, skew 50.0 ps; window 40.0 ps; all groups
  flat timing shift     SS setup +687.4 ps, FF hold +9.4 ps
  model agreement       0 misses at SS, TT and FF
  two copies            setup +196.9 ps at SS, hold +128.5 ps at FF
  floorplan figures     tile 62.1%, channels 4 um, outline 3.82, SLVT 19.7% / 20.0% / 19.7%
  scan shift            8 chains (tile) and 9 chains (copy)
  four-state            RTL and netlist

closure_3 read flat setup +14.1 ps at SS and hold +9.4 ps at FF, skew
77.0 ps, the halo window 57.4 ps, and two copies +184.0 and +129.8 ps.

Repeatability
-------------

The tile's stages are the same in all three runs. Its mended database is
byte for byte the same in closure_3 and closure_4, and its SS view is the
same file in closure_2, closure_3 and closure_4. Its ECO met the margins in
one round each time (setup 0.1 and hold -11.1 ps before, +8.3 and +8.5 ps
after).

The copy's stages are the same up to ``3_2_place_iop.odb`` in all three.
From global placement on, closure_3's databases differ from the other two,
while closure_4's repeat closure_2's: the same global route guides, the
same detailed route, ECO rounds and sign-off figures. closure_3's logs of
global placement, resizing, detailed placement, the tree and global route
give the same numbers as closure_4's, and the guides are the same file,
but detailed routing's track assignment and violation counts already
differ, so some placed cells stand elsewhere. We have not traced it. Both
builds pass, which is what the closing ECO is for. The tile and the copy
both signed off in each build.

Hand-off
--------

On closure_4's build, ``make handoff``, ``make handoff-sdc-check`` and
``make edge-pins`` pass (the manifest names commit 77e328a and both
sign-off verdicts PASS, every SDC of each mode and corner passes its
check, and the 232 edge pins stand in 116 pairs at equal offsets, and the
edge pin table that the target writes came out unchanged). The
layout pictures in runs/ come from closure_4 (``make images``).

Not run: the hand-off on closure_3.
