Integration notes
=================

An EGID copy is a hard macro of 645.12 by 168.96 um. It contains twelve
``egid_tile`` tiles in one row, at a pitch of 53.76 um with 4 um channels,
and the top-level control in a south and a north strip. The trigger
processor die places six copies in one row, abutted in phi, so that one die
covers 360 crystal columns of a 20-row band in eta. Neighboring copies
exchange their halo across the shared edge in the same cycle, as the tiles
inside a copy do.

The design is signed off on run closure_8, commit 36b993c, on the routed
copy of the clean build closure_7 of commit 5ad67b1: both levels end
SIGNOFF PASS in the sign-off command, and flat timing across both levels,
the clock figures, the views' agreement with sign-off and two abutted
copies pass. Its outline, pins and ports are those of release 1.0 (run
release_1, commit 6aed676). The figures in these
notes come from release_1 unless another run is named.

Placement and abutment
----------------------

Copies are placed in R0 side by side at a pitch of 645.12 um, with no gap,
which makes the row of six 3,870.72 by 168.96 um. Tile 0 starts 2.016 um
from a copy's west edge and tile 11 ends 1.984 um from its east edge. The
channel across the edge between two copies is therefore 4 um wide, as inside
a copy, and the tile pitch stays 53.76 um because the copy is twelve pitches
wide (12 x 53.76 = 645.12 um).

The 116 halo pins of each edge are on M4, between y = 4.8 and 114.3 um, in
line with the end tiles' own halo pins. ``west_out_X`` lies at the same
offset as ``east_in_X`` on the opposite edge, and ``west_in_X`` at the
offset of ``east_out_X``. With the copies abutted the facing pins touch end
to end, and each halo bit is a straight M4 connection of zero length. The
die netlist must still connect them. ``east_out_X`` of the western copy
drives ``west_in_X`` of the eastern copy, and ``west_out_X`` of the eastern
copy drives ``east_in_X`` of the western one, for the groups ``xtal`` (20
bits), ``mask`` (4), ``sat`` (20) and ``tower`` (14). The edge pin table
lists every pin with its layer and offset.

All other signal pins are on M7, the feed and track pins at the south edge
and the rest at the north edge (interface document, section Copy ports).
The supply pins are the M9 straps described under Power and supply. The
abstract blocks M1 to M9 over the whole outline, and die wiring must run
around the row.

From run top_route_10 on, each halo input has a buffer beside its pin, in
a short row of its own in the 2 um gap between the die edge and the end
tile (in top_route_8 they joined the end tiles' pins by a straight wire).
The inputs must be driven only by the facing copy's halo outputs or tied.

Die ends and phi wrap
---------------------

Every halo input must either come from the facing copy's output in the
same cycle or be tied to 0. A tied input reads as an edge with no crystals,
seeds, clusters or tower energy (specification, section Seeds and the claim
mask). The copies at the two ends of the row then find clusters as if phi
ended there. A cluster within two columns of the end loses the crystals
beyond it, brem merging stops at the end, and the annulus counts the towers
beyond it as zero. The bench run ``open_edges`` checks a copy with both
edges tied against the model. The other bench runs close one copy on itself
as a ring of 60 columns.

If the trigger needs phi to wrap around the die, the easternmost copy's
``east_out_*`` must drive the westernmost copy's ``west_in_*``, and the
other way round. The logic is the same as for abutted copies, but the
connection spans the row, about 3.9 mm, and must still arrive in the same
cycle. A register stage on it is not possible, because each halo group
carries a fixed cycle of the crossing (interface document, section Halo
timing) and an extra stage would pair one copy's row r with the other's row
r + 1.

The two-copy timing run placed two copies side by side with no wire between
them, fed both ``clk_core`` pins from one clock source, and tied the outer
halo inputs to 0, as at a die edge. It timed every halo bit in both
directions on the copy's Liberty views with 5% derating on the launch arcs.
Its smallest margins were:

=============== ============== ============== ===========
Direction       Setup, SS      Hold, FF       Run
=============== ============== ============== ===========
west to east    +203.4 ps      +156.9 ps      release_1
east to west    +211.6 ps      +132.6 ps      release_1
=============== ============== ============== ===========

A wrap connection, with its repeaters and with any difference between the
clock arrivals at the two end copies, must fit in the setup margin. No run
has checked such a connection.

Clocks
------

``clk_core`` runs at 943 ps (1.06 GHz) in functional mode and at 10 ns in
scan shift, and ``pclk`` at 10 ns in both modes. ``clk_core`` enters on M7
at the middle of the north edge, over the root of the copy's clock trunk.

The die's clock tree must deliver ``clk_core`` to the ``clk_core`` pins of
abutted copies with equal insertion. The halo budget of 460 ps on each side
of the abutment counts from each copy's own mean register clock arrival and
has no term for a difference between two copies. A difference of d ps
between two neighbors' pins takes d from the setup margin in one direction
and from the hold margin in the other. On the views of release_1 the halo
paths would therefore miss hold beyond 132.6 ps at FF, and that margin must
also cover the variation of the die tree between the two pins, which the
two-copy run did not model.

Inside a copy the registers see the clock after the pin as follows. The
port budgets count from the mean arrival. The die registers that launch
the feed, track and APB inputs and capture the candidate and APB outputs
should therefore be clocked near it.

================================== ========== ========== ========== ==========================
Figure                             SS         TT         FF         Run
================================== ========== ========== ========== ==========================
``clk_core``, mean register        452.9 ps   346.6 ps   286.5 ps   release_1, sign-off
``pclk``, mean register            251.1 ps   183.2 ps   144.5 ps   release_1, sign-off
``clk_core``, latest register      497.6 ps              322.5 ps   release_1, flat timing
halo port register window          37.7 ps               28.1 ps    release_1, flat timing
================================== ========== ========== ========== ==========================

``pclk`` is asynchronous to ``clk_core``, and the die needs no phase or
frequency relation between them. Inside the copy every transfer between
the two clocks passes a two-flop synchronizer or a synchronized four-phase
handshake. ``pclk`` and ``presetn`` may differ from copy to copy. The
testbench and the constraints use the specification's periods, and other
ratios have been neither simulated nor timed.

Resets
------

Both resets are active low. Each pin may fall at any time and acts through
its two-flop synchronizer, so the core logic follows ``rst_core_n`` four
``clk_core`` cycles late and the ``pclk`` logic follows ``presetn`` at the
third ``pclk`` edge.

================ ======================= ==============================================
Reset            Minimum low time        Release
================ ======================= ==============================================
``rst_core_n``   8 ``clk_core`` cycles   synchronous to ``clk_core``, in the same cycle at every copy
``presetn``      4 ``pclk`` cycles       at any time, and independently for each copy
================ ======================= ==============================================

A copy accepts a crossing start only from cycle 64 after ``rst_core_n``
rises at its pin, where cycle 0 is the first ``clk_core`` edge that samples
the pin high (specification, section Clocks, resets and modes). If two
abutted copies count from different edges, a start that falls between
their two cycles 64 is accepted by one and dropped by the other. From then
on their halo exchange pairs different crossings. The die should therefore
release ``rst_core_n`` from a register on its ``clk_core`` tree and time the
release to every copy's pin as a synchronous path. The copy's constraints
give the pin one core period (943 ps) to the first stage of its
synchronizer, without clock latency. Where the release cannot be made
equal, no crossing start may be sent between the earliest and the latest
copy's cycle 64.

While one copy is held in core reset its halo outputs carry zeros, and its
neighbors see an empty edge. Resetting a single copy during beam therefore
changes its neighbors' clusters near the shared edges until that copy
accepts crossings again.

Feed, tracks and candidates
---------------------------

Every copy must see a crossing's start (``xtal_start`` with
``xtal_valid``) in the same cycle, because the halo groups carry fixed
cycles counted from each copy's own start. Starts must be at least 26
cycles apart (specification, section Crossing timing).

The track finder sends a crossing's tracks in the 26 cycles from its start
(specification, section Tracks). Tracks are not exchanged over the halo.
The ``phi`` field is signed and counts from the copy's column 0, and a
cluster matches tracks up to ``MATCH_DPHI`` columns away and sums them in
its cone up to ``CONE_DPHI``. The die must therefore send a track to every
copy that has a column within the larger of the two windows, in that copy's
coordinates. For example, with the default ``CONE_DPHI`` of 8, a track at
die column 62 (column 2 of copy 1) goes to copy 1 with ``phi`` = 2 and to
copy 0 with ``phi`` = 62. With phi wrapped, a track at die column 359 also
goes to copy 0 with ``phi`` = -1. Each copy keeps the first
``TRACK_SLOTS`` (6) tracks of a crossing, and a track sent to two copies
takes a slot in each.

Each copy sends six 48-bit candidate words per accepted crossing on its
north edge.

======================================== =================== =========================
Figure                                   Value               Run
======================================== =================== =========================
start to first candidate word            66 cycles (62.2 ns) release_1, every crossing of the twelve bench runs
candidate words                          cycles 66 to 71     release_1, bench
crossing interval, sustained             26 cycles (24.5 ns) release_1, bench ``workload``
======================================== =================== =========================

The latency bound of the specification is 74 cycles, which leaves 8 cycles
of margin.

Settings and registers
----------------------

Each copy has its own APB3 slave with 12-bit byte addresses, and the die
decodes one address range for each copy. The register map is in the
interface document, section Registers, and the outcome of requests that
meet in section Where requests meet.

Commits to different copies are independent. A set takes effect at the
first suitable crossing start after it reaches that copy's core
(specification, section Settings), which depends on each copy's ``pclk``
phase. Software that needs every copy on the same settings from one
crossing on must commit them during a gap in the beam. An APB reset of one
copy loads the default settings into that copy only.

Scan
----

Each copy has nine chains. Chains 0 to 7 are on ``clk_core`` and pass
through the twelve tiles (6,340 to 6,352 flops each), and chain 8 holds the
272 ``pclk`` flops. ``scan_in`` lies over tile 0 and ``scan_out`` over tile
11, both on the north edge. Shift runs with ``scan_en`` high and both
clocks at 100 MHz, and ``scan_out`` stays low while ``scan_en`` is low. A
shift through all nine chains passes on the routed netlists (release_1).

Power and supply
----------------

The copy's grid ends in two metal layers. M8 carries 21 pairs of 1.6 um
straps running east to west across the copy. M9 carries 2 um straps running
south to north, two VDD straps over each tile and two VSS straps over each
channel, with their center lines 4.5 um west and 1.5 um east of the tile's
or channel's middle. These M9 straps are the supply pins.

The IR analysis of the copy assumes bumps over every second tile, with the
rails alternating, so that the pattern repeats every two tile pitches
(107.52 um). The copy is six such periods wide, and every copy on the die
sees the same pattern.

======= ================================================ ================== ==========
Rail    x of the bump centers                             y                  Per copy
======= ================================================ ================== ==========
VDD     26.896 + 107.52 k um (k = 0 to 5), over tiles     26, 76 and 126 um  18
        0, 2, 4, 6, 8 and 10
VSS     53.776 + 107.52 k um, over the channel east of    26, 76 and 126 um  18
        each of those tiles
======= ================================================ ================== ==========

Each bump is taken to land on a pad 12 um across that covers both M9 straps
of its rail, and the analysis feeds each strap at three points 4 um apart
under the pad (108 points a rail in each copy). The bumps are ideal
sources. A die with another bump array or smaller pads must repeat the
analysis with its own feed points.

The 3% static drop limit is shared between the tile (0.8%) and the copy
(2.2%), because the drops of the two levels add.

========= ================= ============== ============
Level     Static drop       Limit          Run
========= ================= ============== ============
tile      VDD 0.27%, VSS    0.8%           release_1
          0.26%
copy      VDD 1.22%, VSS    2.2%           release_1
          0.91%
sum       VDD 1.49%, VSS    3%
          1.17%
========= ================= ============== ============

The drop in the die's bumps and package lies outside this budget.

Power at the workload is given at TT (0.70 V, 25 C) and 1.06 GHz, with the
activity of the bench run ``workload`` (a crossing every 26 cycles). That
activity comes from a simulation without cell delays, so glitch power is
left out. The copy's analysis counts each tile with the figure of the
tile's own run.

========================== ======================== ============
Part                       Power                    Run
========================== ======================== ============
one tile                   4.06 mW                  release_1
twelve tiles               48.7 mW                  release_1
top's own logic            7.4 mW (3.9 mW clock)    release_1
copy                       56.1 mW                  release_1
six copies on a die        about 336 mW             release_1
========================== ======================== ============

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff``. Release 1.0 holds
those of run release_1.

===================== =====================================================================
View                  Contents
===================== =====================================================================
GDS, copy             the routed copy with the twelve tiles' layouts merged in
LEF, copy             abstract with the 645.12 by 168.96 um outline, the signal pins (M4
                      at the west and east edges, M7 at the north and south edges), VDD
                      and VSS on the M8 and M9 straps, and a blockage of M1 to M9 over
                      the whole outline
LEF, tile             abstract of ``egid_tile`` (49.76 by 159.03 um, pins on M4 and M5),
                      which the copy's netlist and SPEF refer to
Liberty, copy         one view each at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
                      (0.77 V, 0 C), written from the routed layout and its parasitics
Netlists              final Verilog of the copy, with the tiles as ``egid_tile``
                      instances, and of the tile
SPEF                  both levels at SS, TT and FF
SDC                   one for each mode (``func`` and ``shift``) and corner (SS, TT, FF),
                      with every budget resolved at that corner's clock latencies;
                      each is read with the Liberty and SPEF of its corner
edge pin table        every west and east pin with its layer and offset
===================== =====================================================================

The Liberty views hold the arcs of both modes (``scan_en`` is left free)
and are timed as the sign-off command times the layout: setup and hold
with the 5% derates, as tables over the input slew, with the driver's own
delay into each pin taken out, and each output at every load of its table
for both its longest and its shortest path. They assume a BUFx4 driving
each input, and say so. The reset arcs carry no clock latency, so a parent
that times ``rst_core_n`` and ``presetn`` as synchronous inputs must add
the capture latency. ``make model-agreement`` compares every port of each
view with the sign-off timing of the routed copy at SS, TT and FF (10 ps).
The views of release_1 agree within 0.4 ps at every timed port. Each view limits the slew at its
input pins to 160 ps (``default_max_transition``), half of the kit's limit,
and the die must buffer any net whose slew at a copy pin would exceed it.

What was not checked
--------------------

* No silicon exists. ASAP7 is a predictive PDK, and every figure here comes
  from the flow and the sign-off command.
* On release_1, flat timing of both levels missed setup at SS by 4.5 ps
  on ``west_in_sat[18]`` into tile 0, and the tile's views disagreed with
  flat timing at SS by 14.3 ps on the settings inputs and 12.1 ps on the
  clock latency. On closure_8, flat setup is +16.9 ps at SS and hold
  +9.4 ps at FF, every tile port group agrees with flat timing within
  10 ps (worst ``west_out`` at -8.7 ps), and the copy's views agree with its
  sign-off at SS, TT and FF. The halo port register window keeps 12.1 ps
  (47.9 of 60 ps at SS), and the copy's port skew at SS keeps 1.1 ps
  (46.0 of 47.15 ps).
* The sign-off DRC runs 258 rules of the kit's deck with no violation. Its
  135,881 markers fall in the classes of error that stock ASAP7 blocks
  also show.
* LVS is as the sign-off command runs it. Because ASAP7 has no LVS deck,
  the metal and vias of the GDS were traced to the cells' pins and no
  device was extracted. Inside the tiles the tracing was done by the
  tile's own sign-off run.
* The IR drop is static, from the assumed bumps taken as ideal sources.
  Dynamic drop was not analyzed.
* Power is given at TT only, from zero-delay activity.
* The kit has one set of RC rules, which serves every corner.
* The two-copy run covers two copies on the views with one ideal clock
  source. A row of six, a phi wrap, the die's clock tree, the reset
  release across copies and the duplication of tracks at copy edges are
  not covered by any run.
