Integration notes
=================

An EGID copy is a hard macro of about 599 by 156 um that the trigger
processor die places six times in a row, abutted in phi. These notes list
what the die must provide so that the copies work together and meet the
figures of the specification.

Placement and abutment
----------------------

Copies are placed in R0 at a pitch equal to their width, with no gap, so
that the 4 um channel and the tile pitch continue across the copy edge.
``west_out_X`` of one copy then lies exactly on ``east_in_X`` of its western
neighbor, and each halo group is a straight M4 connection. At the two ends
of the row, the unused ``west_in_*`` and ``east_in_*`` inputs must be tied
to 0, which the copy reads as an empty neighbor.

Clock and reset
---------------

Every copy on the die must receive ``clk_core`` and ``rst_core_n`` with the
same timing. Each copy synchronizes ``rst_core_n`` on its own and accepts
crossings only from cycle 64 after the pin rises, so a reset that reaches
two copies in different cycles makes them accept different first crossings
and breaks the halo exchange between them. The halo budget of 460 ps on
each side of the abutment also assumes that the clock arrives at both
copies' edge registers within the 60 ps window of the specification.

``pclk`` and ``presetn`` may differ from copy to copy.

Feed and tracks
---------------

All copies must see a crossing's first row in the same cycle, because the
halo exchange assumes the neighbor's rows are in lock-step. The track finder
must send a crossing's tracks in the 26 cycles from its start. Tracks
outside that window are dropped and counted.

Settings
--------

Software writes the staging registers and then sets ``CTRL.COMMIT``. The new
set takes effect at the next crossing start that is at least 48 cycles after
the previous set was applied. ``CTRL.BUSY`` reads 1 until the set has been
sent to the core. Commits to different copies are independent, so software
that needs all copies to change together must commit them during a gap in
the beam.

Power
-----

The copy's grid ends in M8 and M9 straps: twenty-one M8 pairs of 1.6 um
straps across the copy, and on M9 two 2 um VDD straps over the middle of
each tile (4.5 um left and 1.5 um right of it) and two VSS straps over
each channel, placed the same way. Its static IR-drop share is 2.2% of the
supply, measured from feed points on the M9 straps where the die's bumps
are assumed: columns at the tile pitch (53.76 um) in x, VDD over the middle
of tiles 0, 2, 4, 6, 8 and 10 and VSS over the channel east of each of
them, and rows 50 um apart in y (at 26, 76 and 126 um). Each bump is taken
to land on a pad at least 12 um across that joins the two straps of its
rail under it over at least 9.6 um of their length. The pattern repeats every two tiles, and
the copy width is twelve tile pitches, so every copy on the die sees the
same bump pattern. A die with another bump array or smaller pads
must repeat the copy's IR analysis with its own feed points.

Views
-----

The hand-off contains the GDS, the LEF abstract, Liberty at SS, TT and FF,
the netlist, the SDC of each mode and the edge pin order. The Liberty views
are written from an SDC without a driving cell on the clock port, so the
clock-to-output and hold arcs are those of the registers themselves. Their
setup and hold values are single numbers, taken with a BUFx4 driving each
input, so each view limits the slew at its pins to 160 ps
(``default_max_transition``), half of the kit's limit, and the parent's
repair buffers any longer net to them.
