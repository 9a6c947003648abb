EGID specification
==================

The EGID macro finds electron and photon candidates in one region of a
Level-1 calorimeter trigger. One copy covers 20 crystals in eta by 60 in phi.
It is built from twelve identical hardened tiles (``egid_tile``) in one row,
each owning a strip of five phi columns, and the top-level control
(``egid``). The trigger die abuts six copies in phi, so the west and east
edges of a copy carry the same one-cycle neighbor exchange that runs between
the tiles inside it. Every rule below is bit-exact, and the reference model
(``model/egid_model.py``) implements it.

Clocks, resets and modes
------------------------

=============== ============== ======================================= ==========================================
Name            Kind           Value                                   Use
=============== ============== ======================================= ==========================================
``clk_core``    clock          943 ps (1.0604 GHz) in ``func``,        every tile register and the top's data path
                               10 ns in ``shift``
``pclk``        clock          10 ns in both modes                     APB slave and its registers
``rst_core_n``  reset, low     asynchronous at the pin                 core domain, synchronized at the top
``presetn``     reset, low     asynchronous at the pin                 ``pclk`` domain, synchronized at the top
``func``        mode           ``scan_en`` = 0                         functional
``shift``       mode           ``scan_en`` = 1, both clocks 100 MHz    scan shift
=============== ============== ======================================= ==========================================

``pclk`` and ``clk_core`` are asynchronous. ``pclk`` may stop while
``presetn`` is high. Transfers and snapshots wait for it, and the core runs
on. Every register is a scan flop
with a synchronous reset, because no ASAP7 scan flop has an asynchronous
reset. Each raw reset pin feeds only a two-flop synchronizer (``egid_sync``).

The synchronized core reset reaches the logic through registered reset
copies in ``u_reset``, so that no reset net has to cross the whole copy in
one cycle. Each tile pair has its own copy, which each tile registers once
more inside. The top's units take theirs from one level later, behind
``u_stage``. Both paths are therefore four registers deep (levels 1 and 2
are the synchronizer), and the tiles and the top enter and leave reset in
the same cycle, four cycles after the pin. The minimum length below and the
first accepted start at cycle 64 rest on that depth.

================================ ===== =============================================
Reset copy                       Level Resets
================================ ===== =============================================
``gen_pair[p].u_copy`` (six)     3     tiles 2p and 2p+1 (their ``rst_core_n`` pin,
                                       registered inside at level 4) and the rho
                                       tower counts beside them
``u_stage``                      3     the unit copies below
``u_feed_copy``                  4     ``u_feed``
``u_timing_copy``                4     ``u_timing``
``u_tracks_copy``                4     ``u_tracks``
``u_rho_copy``                   4     the published rho in ``u_rho``
``u_output_copy``                4     ``u_output``
``u_config_copy``                4     the core side of ``u_config``, apart from
                                       the snapshot's request synchronizer
                                       and ``snapshot_ack``
``gen_status[i].u_copy`` (four)  4     status counter i with its clock gates
================================ ===== =============================================

Synthesis merges registers that share an input, even when they are marked
to be kept, so every copy is an instance of ``egid_reset_copy``. The
synthesized netlist must hold all 17 of them as separate flops. The rho
tower counts leave reset one cycle before the tiles, which send no tower
until a crossing has started. The rho chains and repeaters have no reset.
The repeaters carry the reset rho to every tile pin within seven cycles of
``u_rho_copy`` going low, which is inside the minimum length.

Core reset alone (``rst_core_n`` low for at least 8 ``clk_core`` cycles):

* the logic follows the pin four cycles late. Inputs in the first four
  cycles that sample ``rst_core_n`` low may or may not be processed and
  counted, and whether the snapshot that reads return during the reset
  includes them is free. After the fifth ``clk_core`` edge that samples it
  low, the halo outputs carry zeros and ``cand_valid`` is low;
* every core register returns to its reset value, including the status
  counters, the tiles' local copies of the settings (which take the
  defaults of the register table), the previous-crossing rho (0) and the
  track store. The snapshot's request synchronizer and ``snapshot_ack``
  keep their state, and a copy that has not been acknowledged is stopped
  and starts again after the reset (see Status counters);
* the feed, track and halo inputs are ignored while the logic is in reset;
* the ``pclk`` side keeps running. APB reads and writes of the settings
  complete normally, and status reads return the last snapshot taken
  before the reset;
* when the core leaves reset it asks the ``pclk`` side for the committed
  set, which arrives before cycle 64 while ``pclk`` runs, so the first
  accepted crossing uses it. If a commit still waits behind a transfer in
  flight when the core leaves reset, the first accepted crossing may use
  either set;
* cycle 0 is the first rising edge of ``clk_core`` at which the pin is
  sampled high. Feed and track inputs in cycles 0 to 3 are ignored and not
  counted, because the logic leaves reset in cycle 4. From cycle 4, a start
  before cycle 64 is dropped and counted as a rejected start. Every copy on
  a die must receive ``rst_core_n`` and ``clk_core`` with the same timing,
  so that abutted copies accept the same first crossing.

APB reset alone (``presetn`` low for at least 4 ``pclk`` cycles, while
``clk_core`` runs, because the core side of the snapshot handshake follows
``presetn`` only through ``clk_core``):

* the staging and committed settings return to their defaults, and the
  transfer handshake and the status snapshot logic restart;
* ``apb_pready`` is low while the ``pclk`` logic is in reset, so no access
  is accepted. The reset passes a two-flop synchronizer and one register
  level, so ``apb_pready`` falls at the third ``pclk`` edge that samples
  ``presetn`` low, is low from the fourth, and rises at the third edge that
  samples ``presetn`` high. An access that is held through the end of reset
  completes in the first cycle after it, with the reset values. The counter
  registers read 0 until the first snapshot after the reset, which is
  loaded 4 ``pclk`` cycles after ``apb_pready`` rises while the core runs
  out of reset, so a read that completes at the fifth edge after it returns
  the counts;
* when ``presetn`` ends, the ``pclk`` side sends the default settings to
  the core, which applies them as a normal commit. Traffic in the core
  continues without a break.

Both resets together behave as the two above, and the core applies the
defaults from its first crossing. The core leaves reset long before
``presetn`` has reached the ``pclk`` logic, so the committed set that the
``pclk`` side may still send in answer to the core's request is stale. The
core therefore takes ``presetn`` through a synchronizer of its own and drops
any set that arrives while it is low (the set is acknowledged, not
applied). The defaults follow when ``presetn`` ends.

Data flow
---------

Rows arrive one per cycle on the 600-bit feed. A crossing is 24 rows: halo
rows 0 and 1, core rows 2 to 21, halo rows 22 and 23. Halo rows supply
neighbors in eta and never hold a seed. Column ``p`` (0 to 59) of a row is
``xtal_data[10*p+9:10*p]``, in units of 0.125 GeV. Tile ``k`` owns columns
``5k`` to ``5k+4``.

Crossing timing
~~~~~~~~~~~~~~~

A start is a cycle with ``xtal_valid`` and ``xtal_start`` both high at the
south port. It is accepted when the core is ready (above) and at least 26
cycles have passed since the last accepted start. Cycle 0 of an accepted
crossing is its start cycle, and row ``r`` is the port data of cycle ``r``.

* A start that is not accepted (too close, in mid-crossing or too early) is
  counted in ``REJECTED``. Its row is still data of the running crossing
  if it falls within that crossing's rows 0 to 23.
* A row of an accepted crossing with ``xtal_valid`` low reads as all zeros
  and counts one in ``ROW_ERRORS``.
* A cycle with ``xtal_valid`` high that is not one of rows 0 to 23 of an
  accepted crossing counts one in ``ROW_ERRORS`` and is ignored.
* ``xtal_start`` without ``xtal_valid`` is ignored and not counted.

Tracks
~~~~~~

A track word is accepted with ``trk_valid``. It belongs to the accepted
crossing whose start cycle ``s`` satisfies ``s <= u <= s + 25``, where ``u``
is the track's cycle at the south port. Because accepted starts are at least
26 cycles apart, a track belongs to at most one crossing. The first
``TRACK_SLOTS`` tracks of a crossing are stored in arrival order. A track
beyond them, or one outside every window (before the first start, or after
``s + 25`` with no new start), is dropped and counted in
``TRACKS_DROPPED``. The track finder must therefore send a crossing's tracks
in the 26 cycles from its start.

=========== ======== =====================================================
Bits        Field    Meaning
=========== ======== =====================================================
[11:0]      ``pt``   transverse momentum, 0.125 GeV units
[19:12]     ``eta``  signed crystal row relative to core row 0 (row 2)
[27:20]     ``phi``  signed crystal column relative to column 0
[31:28]     ``qual`` quality; a track is used only if ``qual >= TRK_QUAL``
=========== ======== =====================================================

Seeds and the claim mask
~~~~~~~~~~~~~~~~~~~~~~~~

Let ``E(r, p)`` be the ET of row ``r`` and column ``p``. Columns outside
the copy come from the neighbor copies through the halo ports (zero where
no copy abuts). Offsets ``(dr, dp)`` are in rows and columns.

A crystal at core row ``c`` (2 to 21) and column ``p`` is a *local maximum*
when ``E(c, p) > SEED_THR`` and, for every neighbor with ``|dr| <= 1``,
``|dp| <= 2`` other than itself, ``E(c, p) > E(c+dr, p+dp)`` if the
neighbor comes first (``dr < 0``, or ``dr = 0`` and ``dp < 0``) and
``E(c, p) >= E(c+dr, p+dp)`` otherwise. Two local maxima therefore never lie
within one row and two columns of each other, and two in the same row are
at least three columns apart.

A *seed* at ``(c, p)`` *claims* every crystal of its 5x5 footprint, rows
``c-2`` to ``c+2`` and columns ``p-2`` to ``p+2``. A local maximum is a seed
unless it is claimed by a seed of an earlier row (``c-2`` or ``c-1``). Seeds
of the same row claim in order of column, west first.

For the sums of seed ``(c, p)``, a crystal of its footprint is *taken* if it
lies in the footprint of a seed of an earlier row, or of a seed of the same
row with a lower column. Taken crystals are left out. This is the whole
rule that keeps a crystal out of two clusters: an earlier seed always owns
the crystals it reaches first. The model asserts it on every crossing.

Example: seeds at (10, 2) and (11, 5). Seed (11, 5) leaves out rows 9 to 12
of columns 3 and 4, which seed (10, 2) took, and adds column 5 to 7 of rows 9
to 13. Seeds at (10, 2) and (10, 5) in one row: seed (10, 5) leaves out
columns 3 and 4 of rows 8 to 12.

Sums and shape
~~~~~~~~~~~~~~

For seed ``(c, p)``, with taken crystals left out:

* ``E5x5`` is the sum of the 5x5 footprint;
* ``E2x5`` is the larger of the two 2x5 sums over columns ``p-2`` to
  ``p+2``, one of rows ``c-1`` and ``c``, the other of rows ``c`` and
  ``c+1``;
* the shape test passes when ``256 * E2x5 >= SHAPE_K * E5x5``, compared
  exactly (``SHAPE_K`` in Q0.8).

Every sum in the design saturates at 16383 (14 bits). A sum saturates once,
at its end; the comparisons use the saturated values.

Brem phi extension
~~~~~~~~~~~~~~~~~~

Clusters (seeds) of the same core row whose columns differ by at most 5
are *neighbors*, also across tile and copy edges. Because same-row seeds are
at least three apart, a cluster has at most one neighbor on each side.
Cluster A is *larger* than B if its ``E5x5`` is greater, or equal and A lies
to the west.

* A cluster with no larger neighbor is a *primary*.
* Any other cluster is a *satellite*. It joins the larger of its primary
  neighbors. If neither neighbor is a primary, it stays a cluster of its
  own.
* A primary's ET is its ``E5x5`` plus the ``E5x5`` of each satellite that
  joins it, saturated. Its ``brem`` flag is set when at least one joins.
* A satellite that joins a primary is removed. Every other cluster keeps
  ``ET = E5x5``.

Examples, one row, columns 2, 7 and 12: with ``E5x5`` of 40, 10 and 30, the
middle cluster joins column 2 (ET 50) and column 12 stays at 30. With 10, 20
and 30, column 7 joins column 12 (ET 50), and column 2 stays a cluster of
its own at 10, because its only larger neighbor is not a primary.

Towers and isolation
~~~~~~~~~~~~~~~~~~~~

Tower ``(t, k)`` is the saturated sum of all 25 crystals of rows ``2+5t``
to ``6+5t`` and columns ``5k`` to ``5k+4`` (``t`` = 0 to 3; no crystal is
left out). ``rho`` for a crossing is ``floor(S / 48)``, where ``S`` is the
plain sum of the 48 towers of the copy in the previous accepted crossing
since the core left reset, and 0 for the first crossing after reset.

For a cluster at core row ``c`` in tile ``k``, with ``t = (c-2) / 5``, the
*annulus* is the saturated sum of the eight towers ``(t+dt, k+dk)`` with
``|dt| <= 1``, ``|dk| <= 1`` and ``(dt, dk) != (0, 0)``. Towers with
``t+dt`` outside 0 to 3 count as zero, and towers of tiles beyond the copy's
edge come from the neighbor copy. The fixed area is eight towers, so the
tower isolation is ``max(0, annulus - 8 * rho)``. It passes when it is at
most ``TOWER_ISO``.

Track matching and the track cone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a cluster with ``eta = c - 2`` and ``phi`` its copy column, and each
stored track with ``qual >= TRK_QUAL``, let ``de = track.eta - eta`` and
``dp = track.phi - phi`` (exact signed values).

* The track *matches* when ``|de| <= MATCH_DETA`` and ``|dp| <= MATCH_DPHI``.
* A track that does not match lies in the *cone* when ``|de| <= CONE_DETA``
  and ``|dp| <= CONE_DPHI``. The cone sum is the saturated sum of their
  ``pt``, and the track isolation passes when it is at most ``TRK_ISO``.
* The candidate records the number of matching tracks, saturated at 7.

Candidate list
~~~~~~~~~~~~~~

Every cluster that remains after brem is a candidate. Candidates are ordered
by the key (ET descending, then ``eta`` ascending, then ``phi``
ascending), which is a strict order because no two share a crystal. The
copy sends the first six candidates of the crossing in that order, followed
by empty words when there are fewer than six. Each tile keeps its own best
six, and the chain from tile 0 to tile 11 merges them by the same key, so
the result equals the first six of the whole copy.

=========== ============== ==============================================
Bits        Field          Meaning
=========== ============== ==============================================
[13:0]      ``et``         cluster ET after brem, saturated
[18:14]     ``eta``        core row minus 2 (0 to 19)
[24:19]     ``phi``        copy column (0 to 59)
[38:25]     ``tower_iso``  tower isolation value
[39]        ``valid``      1 for a candidate, 0 for an empty word
[40]        ``shape``      shape test passed
[41]        ``brem``       at least one satellite joined
[42]        ``matched``    at least one track matched
[43]        ``trk_iso``    track isolation passed
[44]        ``tower_pass`` tower isolation passed
[47:45]     ``nmatch``     matching tracks, saturated at 7
=========== ============== ==============================================

An empty word is all zeros.

Settings
--------

The settings are the seed threshold and shape constant (used by the seed
and sums group of each tile) and the matching and isolation limits (used by
the matching group). Software writes them into staging registers and
commits them. A crossing is processed with exactly one set.

* A commit copies the staging registers into the committed set in the
  ``pclk`` domain and sends it to the core over a four-phase handshake. A
  commit while a transfer is in flight waits. It is sent when the transfer
  in flight completes, 6 ``pclk`` cycles after that one was sent, while the
  core runs out of reset, with the staging values held at that edge. A staging write that completes before
  that edge goes out with it, and one that completes later waits for the
  next commit.
* In the core, an arriving set becomes *pending*. A newer arrival replaces
  a pending set that no crossing has used yet.
* At an accepted start, a pending set is applied if at least 48 cycles have
  passed since the start of the crossing that applied the previous set.
  That crossing carries a load flag with its start, and each group of every
  tile loads the set at its own strobe for that crossing. The top holds the
  set on the settings bus for those 48 cycles. Otherwise the set stays
  pending and the crossing uses the same set as the one before it.
* When the core leaves reset it asks for the committed set. When
  ``presetn`` ends, the ``pclk`` side sends the defaults.

So the settings in effect equal the last commit from the first crossing
that starts after the set reached the core and at least 48 cycles after the
previous set was applied. At the 26-cycle spacing that is the next crossing
or the one after. A commit reaches the core within one ``pclk`` cycle plus
four core cycles of the ``pclk`` edge that completes the APB write.

Latency and stores
------------------

Cycle 0 is the crossing's start at the south port. The fixed cycles of the
pipeline are constants of ``egid_pkg``.

=================================================== ===========
Step                                                Cycle
=================================================== ===========
port register, then tile input register             row r at r + 2
window complete for center row c                    c + 5
local maximum, then seed with claim mask            c + 6, c + 7
sums, shape test, brem exchange and merge           c + 8 to c + 16
last core row (c = 21) in the local list            ``LIST_END_CYCLE`` (37)
matching and isolation (rho latched at start)       ``ISO_LATCH_CYCLE`` (37) onward
row tower total captured, divided, rho published    ``RHO_CAPTURE_CYCLE`` (37) to ``RHO_PUBLISH_CYCLE`` (39)
new rho at the pins of tiles 5 and 6                41
new rho at the pins of tiles 0 and 11               46
tile 0's first chain input word                     ``CHAIN_START_CYCLE`` (41)
tile k's first chain output word                    ``CHAIN_START_CYCLE + 2k + 2``
first candidate word at the north port              ``CAND_FIRST_CYCLE`` (66)
=================================================== ===========

The bound is 74 cycles. The six words leave in six consecutive cycles.

Each per-crossing store lives for the cycles below and has the copies
shown, so that a new crossing every 26 cycles never overwrites a live one.

============================ =================== ================ ========
Store                        Written             Read until       Copies
============================ =================== ================ ========
window and claim flags       row r at r + 2      c + 12           1
tower sums (own, halo)       13 + 5t             ISO latch (37)   1
tower sums for rho           13 + 5t             capture (37)     1
track store                  s + 3 to s + 28     ISO latch (37)   2
matching copy (tracks, rho,  ISO latch           ISO latch + 3    1
towers)
local list                   c + 16 (18 to 37)   hand-off         2
chain stage                  hand-off            last word out    1
rho                          39, at pins by 46   next ISO latch   1
settings (each group)        its strobe          next load        1
============================ =================== ================ ========

Tile k's hand-off is its first chain input word, in cycle
``CHAIN_START_CYCLE + 2k`` (41 to 63). The next crossing's tower sums are
first written in cycle 39 and its list bank is the other one, and the
crossing after that writes this list bank from cycle 70.

For rho, each tile's four towers are added beside the tile, and two chains
with one register a tile add these sums from tile 0 to tile 5 and from tile
11 to tile 6. Each half takes one more register on its way to the middle,
wherever placement puts the adder there, and the row total holds the
crossing's sum in cycles 36 to 42 and is captured in cycle 37. rho is published in cycle 39, after the crossing's
own ISO latch, and a repeater beside each tile passes it one tile a cycle
outward from the middle. The next ISO latch comes in cycle 63 at the
earliest, so every tile latches the previous crossing's rho at any spacing
of 26 cycles or more.

Every tile input that carries the same value to all twelve tiles in the same
cycle (the valid, start and load strobes, the track broadcast and the applied
settings) comes from a register beside its tile pair. The six copies load
the same next value in the same cycle, as one register would, so the tiles
see no change of cycle or value. The long wire along the strip lies ahead of
these registers, with a whole cycle for it, and only a short one follows
them into the tiles' 300 ps input budget. A single register at the middle of
the strip left its last tile 39 ps short at SS (run top_route_10).

Status counters
---------------

``CROSSINGS``, ``TRACKS_DROPPED``, ``REJECTED`` and ``ROW_ERRORS`` are
32-bit counters in the core domain that wrap. Each is built from 8-bit
segments with a registered carry and a predecoded terminal count, so that
no counter needs a multicycle path. The ``pclk`` side takes a snapshot of
all four over a four-phase handshake, again and again, and reads return the
latest snapshot. While the core runs out of reset, a new snapshot is loaded
every 6 ``pclk`` cycles: the core copies the counters within one ``pclk``
cycle of the request, the ``pclk`` side loads them 3 cycles after its
request and asks again 3 cycles after that. A read therefore returns counts
at most 11 ``pclk`` cycles old, counting one cycle for the read and one for
the counters' input registers. Segment ``i`` of the snapshot is copied
``i`` cycles after segment 0, after its carries have settled, so the
snapshot is the exact count of one cycle.

A core reset stops a copy that has not been acknowledged, but it leaves the
request synchronizer and ``snapshot_ack`` alone. An acknowledge that the
``pclk`` side may already have seen therefore stays up, and no segment
changes, until that side has loaded the snapshot and dropped its request.
A read that completes before, during or after a core reset of any length
returns the snapshot taken before the reset or one taken after it, each
register whole. ``presetn`` clears the request and the acknowledge follows
it down, so this part of the handshake has no reset of its own.

Tile interface
--------------

Every halo and chain output of a tile is driven straight from a flop placed
beside its pin, and no tile input reaches a tile output without a flop. The
halo groups, for each direction, are:

=========== ====== ===========================================================
Group       Bits   Contents
=========== ====== ===========================================================
``xtal``    20     the two columns nearest the edge, [9:0] the nearest, one row a cycle
``mask``    4      seed flags of the four columns nearest the edge, bit 0 the nearest
``sat``     20     [0] cluster valid, [3:1] columns from the edge (0 to 4),
                   [17:4] ``E5x5``, [18] primary flag, [19] joined flag.
                   When a row has no cluster ([0] = 0), its other summary
                   bits and its primary flag are free, and its joined flag
                   is 0.
``tower``   14     each tower sum, once, in a fixed cycle after its last row
=========== ====== ===========================================================

``sat`` carries the cluster nearest the edge of each row (the only one that
can be a neighbor across it). The receiving tile registers the summary at
its port before it decides which clusters are primaries, because the summary
arrives late in its cycle and a 14-bit compare does not fit behind the halo
input budget. The primary flag therefore follows two cycles after the
summary, and the joined flag (this satellite joins your cluster) one cycle
after that. ``west_out_X`` faces ``east_in_X`` of the western neighbor, for
tiles and copies alike. The exact cycles of each group are in the section Halo timing of the
interface document.

Port budgets
------------

External delays count from the mean clock arrival at the registers. With
28 ps of setup uncertainty a copy halo port leaves 455 ps inside the copy.

========================= ===================== ==========================
Port                      Copy (locked)          Tile
========================= ===================== ==========================
west and east halo in     460 ps                 515 ps input delay (400 inside)
west and east halo out    460 ps                 765 ps output delay (150 inside)
chain in                  not a copy port        490 ps input delay (425 inside)
chain out                 not a copy port        as halo
scan in and out           4 ns in shift          as halo (in func; the copy gives its core chains 460 ps there)
feed ``xtal_*``           515 ps                 from the top's south register: 300 ps input delay
tracks ``trk_*``          470 ps                 from the pair's broadcast register: 300 ps input delay
settings, rho, tile index not a copy port        300 ps input delay
``tower_out_*``           not a copy port        300 ps output delay
candidates                425 ps                 not a tile port
APB                       4 ns                   not a tile port
========================= ===================== ==========================

Between tiles the 765 ps and 515 ps leave about 365 ps for the channel, the
unshared trunk with its 5% derate and the two tiles' clock offset (340 ps on
the chain).

The copy edge: a halo or scan input of the copy reaches tile 0 or tile 11
through the port's buffer. Counted from the copy's mean clock, the path
takes the 460 ps port budget, the buffer and pin wire (about 21 ps at SS),
and the tile's own path from its pin. Each budget counts from a reference
register's late arrival and each capture from the early one, so the 5%
derates cost 0.1 of the insertion between reference and capture: about 45 ps
over the copy's 455 ps tree, where the tile's own timing, with its 250 ps
tree, counts 25 ps. Flat timing also takes its reference register among the
tiles', up to 8 ps off the top's. With the tile's halo input at 490 ps these
left -4.5 ps at SS (run release_1, ``west_in_sat[18]`` into tile 0). At
515 ps the copy edge holds 460 + 21 + 20 + 8 = 509 ps and 6 ps of margin,
which the tile's 400 ps from pin to flop pays for, the hold delay behind the
pin included. The tile
feed, track and north-edge budgets assume a register in the top's strip that
is clocked with the tiles (within 25 ps of their mean) and a route of up to
300 um with repeaters, which takes about 250 ps at SS.

Hold between tiles: a halo output leaves a flop at the pin and crosses 4 um
of channel. The two tiles' mean clocks may differ by up to 50 ps, and a 5%
derate on about 500 ps of mostly unshared insertion adds 25 ps. Every tile
keeps its halo and chain outputs stable for 15 ps after its mean clock (a
minimum output delay of -15 ps, which the clock-to-output of the kit's
smallest scan flop, 29 ps at FF, covers). An input may therefore change
60 ps before the receiving tile's mean clock, and the tile carries a minimum
input delay of -60 ps on every halo, chain and scan input. The 10 ps hold
uncertainty is applied on top by the constraints. The hold delay sits inside
the receiving tile, right behind the pin and within the 400 ps budget (425 ps on the chain), and
the channel needs no buffer.

Floorplan
---------

The tile is 49.76 by 159.03 um (589 rows of 0.27 um, of which the core
takes the inner 587) at a pitch of 53.76 um, which is a multiple of both the
M5 and M7 pitches, with 4 um channels. Tile 0 stands at x = 2.016 um and
the tile row at y = 3.36 um, both on the 48 nm grid of the M4 and M5
tracks, so that the tiles' pins lie on the top's tracks. Tile 11 then ends 1.984 um from the
copy's east edge, and two abutted copies continue the same 4 um channel and
the same pitch (12 x 53.76 = 645.12 um). A south strip of 8 rows (y = 0.27
to 2.43 um) and a north strip of 19 rows (y = 163.35 to 168.48 um) hold the
top's cells. The rows between the strips and the tiles reach into the
tiles' 0.7 um row halo and are removed. The copy is 645.12 by 168.96 um
(3.82 to 1, 108,999.5 um2), and its rows span 168.21 um of that height.
Both levels keep their core one row inside the die at the south and north
edges, so that the outer power rails keep their vias.

The north strip had 15 rows at RTL freeze, and the copy was 167.88 um tall
(108,303 um2). The rho unit's registers beside every tile and the reset
copies (see Latency and stores, and Clocks, resets and modes) added about
4,700 cells to the strips, and with 15 rows global routing had not cleared
its overflow after 48 extra iterations (run top_route_9). The four rows that
the outline's limit of 109,000 um2 leaves went to the north strip, and
global routing then cleared in 7 (run top_route_10).

Each halo input of the copy has a row of its own in the 2 um gap between
the die edge and tile 0 or tile 11, at its pin's height, with a tap at both
ends and the port's buffer between them.

The first cut was 45.92 by 143.64 um, sized for 26,000 cells. The first
synthesis gave 34,845 tile cells at ``TRACK_SLOTS`` = 8 and 30,830 at 6, so
``TRACK_SLOTS`` is 6, the setting nearest the estimate. We widened the tile
rather than making it only taller, which keeps the copy near 4 to 1. The
first globally routed tile (run tile_grt_1) held 4,868 um2 of cells, 11%
more than at placement: the clock tree, the hold chains behind the halo
inputs and the hold buffers on the scan shift paths. At 62% that needs
7,850 um2 of core, so the tile is 159.03 um tall.

The RTL is frozen. From the commit that added this paragraph on, a change
to it needs a reason from a report, a review finding or a failing test, and
the run record names it. At the 62% tile utilization reached in run
tile_route_1 (61.8%, and 62.2% in the signed-off tile of run tile_eco_3),
the tile is 49.76 by 159.03 um (7,913 um2) and the copy 645.12 by
167.88 um (108,303 um2).

Tiles route M1 to M5, with power straps and supply pins on M5. West and
east halo and chain pins are on M4, the north-edge and feed pins on M5. A
signal's offset on the west edge equals its partner's offset on the east
edge. The top routes M1 to M7 and carries its power mesh on M8 and M9. The
copy's halo pins are on M4 (y = 4.8 to 114.3 um), in line with the end
tiles' own halo pins, and its other signal pins are on M7 at the north and
south edges.

Sizes
-----

The requirements estimate about 26,000 cells for a tile and about 15,000
for the top's own logic. Neither level is padded or cut to meet these
figures. No logic was added to reach a size, and no function was left out
to stay under one. The only size setting is ``TRACK_SLOTS``, which is 6,
the lowest that the requirements accept (6 to 12, with 8 planned). Each
slot adds the storage and the matching of one track in every tile, about
2,000 cells a tile by the first synthesis (section Floorplan), or 24,000 a
copy.

================== ============== ============ ========= ============
Level              Estimate       Synthesized  Placed    Run
================== ============== ============ ========= ============
tile               about 26,000   31,467       35,411    release_1
top's own logic    about 15,000   11,775       17,625    release_1
copy with 12 tiles about 327,000  389,379      442,557   release_1
================== ============== ============ ========= ============

Synthesized counts are the cells of the synthesized netlist, and placed
counts the standard cells of the routed layout without taps and fill. The
copy's figures are twelve tiles plus the top's own logic (for example
12 x 31,467 + 11,775 = 389,379), and the requirements round its estimate to
about 330,000. The tile comes out 21% above its estimate at synthesis, and
placement and the closing ECO add 3,944 cells to it, mostly the clock tree, the hold chains
behind the halo, chain and scan inputs, and hold buffers. The top's own
logic is 78% of its estimate. Nearly a quarter of its cells are flops
(2,707), and the rho unit, which adds the tower sums beside every tile, is
its only large block of arithmetic. Its placed count is half again the
synthesized one, because
its nets run along strips 645 um long and take repeaters, and because the
clock trunk, its balance pads and the hold buffers of the top all stand in
the strips.

The top's own cells by unit are counted from the flow's synthesis
statistics of the top (``synth_stat.txt``) for the synthesis that runs
top_route_12, top_route_13 and release_1 were built from. The synthesis keeps the
hierarchy, so each unit is counted with its clock gates and synchronizers.

=============== =============================================== ======= =======
Unit            Function                                        Cells   Flops
=============== =============================================== ======= =======
``u_feed``      south port registers of the crystal feed        1,206   602
``u_timing``    crossing acceptance and the crossing strobes    156     23
``u_tracks``    track window, slots and the track broadcast     98      38
``u_broadcast`` broadcast registers beside each tile pair (six) 1,302   648
``u_rho``       rho from the previous crossing's tower sums     6,537   692
``u_status``    status counters                                 728     156
``u_output``    candidate output register                       157     49
``u_config``    settings transfer and status snapshot           999     409
``u_apb``       APB3 slave and staging registers                526     66
``u_reset``     reset synchronizers and the core reset copies   55      24
``egid``        tie cells and the ``scan_out`` drivers          11      0
total                                                           11,775  2,707
=============== =============================================== ======= =======

Every top-level function that the requirements name is present, and the
bench runs below check it against the model.

==================== ====================================== ===================================================
Function             Units                                  Bench runs
==================== ====================================== ===================================================
APB registers        ``u_apb``, ``u_config``, ``u_status``  ``settings``, ``protocol``, ``apb_reset``, ``both_resets``
crossing timing      ``u_timing``, ``u_feed``               ``protocol``, ``core_reset``, ``workload``
track distribution   ``u_tracks``, ``u_broadcast``          ``tracks``
rho                  ``u_rho``                              ``rho``
==================== ====================================== ===================================================

Clock tree
----------

``clk_core`` enters at the center of the north edge. The top builds a
balanced trunk along the north strip to the twelve tile clock pins (the
middle of each tile's north edge), about 250 ps, and each tile builds its
own tree, about 250 ps. The top's own registers are balanced to the tiles'
registers using the latency of the tile's Liberty (the middle of its
minimum and maximum clock tree path on ``clk_core`` at SS). The trunk's
buffers stand in fixed rows of the north strip, and its nets are drawn at
double spacing on M6 and M7 (the deck forbids a width of twice the minimum
there). Every clock net above the register taps routes on M6 and M7, the
layer on which the tree step estimates it; left to M4 and above, the trunk
took M4 and in part M2, and one half of the row was clocked 26 ps after the
other. Where the north strip is full, the global router gives up the double
spacing of a few of these nets. Beside each tile pin a tap feeds the strip
registers above that tile and another, in the south strip, those below it.
Each clock net below these taps is delayed until its registers arrive with
the tiles' registers, once on the estimated clock wires and again on the
global routes. Insertion is at most 595
ps, skew at most 100 ps over every register of the copy, each tile's mean
register arrival within 25 ps of the copy's, and the registers on the west
and east ports within a 60 ps window.

Scan
----

Every flop is a scan flop. The tile has eight chains, stitched by location
from west to east, with ``scan_in`` at its north-west corner and
``scan_out`` at its north-east corner. At the top each of eight core chains
passes through the twelve tiles in order and through part of the top's core
flops, and a ninth chain carries the ``pclk`` flops. No chain mixes clocks
or ends on a synchronizer's first stage. The RTL declares the scan ports
(outputs tied low), and they are stitched after placement. At the top each
``scan_out`` port takes its chain through an AND with ``scan_en``, so that it
stays low in functional mode, as the RTL ties it.
