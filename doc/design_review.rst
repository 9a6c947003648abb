Design review
=============

The plan was reviewed twice against the requirements, by reviewers who had
no part in writing it. Each finding below is a concrete case that breaks the
plan as it stood, with the fix now in the specification and the test or
run that covers it. Bench runs are named as in ``designs/egid.json``.

First review
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Crossings at 0, 26, 52: tile 11 merges crossing 0's list at 65 to 70 while crossing 52 writes its first cluster into the same bank at 69 (cycles of the plan)
     - high
     - Two list banks, and each tile copies its six matched entries into the chain stage at its own hand-off; store lifetimes tabulated in the specification
     - bench ``lists`` and ``workload``: clusters in core row 2 of every crossing, tile 11 holding the top entries, bit-exact; lifetime assertions
   * - R2
     - Tower sums and rho of crossing N overwritten by N+1 before N's isolation has read them
     - high
     - Own and received tower sums double-buffered; rho latched at isolation start; the top publishes rho of N-1 only after N-1 has latched its own
     - bench ``rho`` and ``workload``: tower energy and rho change every crossing
   * - R3
     - A threshold changed at cycle 26 seeds part of crossing 0 with the new value
     - high
     - Each unit group loads its settings at its own strobe; a set is held 48 cycles
     - bench ``settings`` and ``workload``: commits during back-to-back traffic
   * - R4
     - Strip registers clocked 200 ps before the tiles' registers (skew, hold buffers on every feed bit)
     - high
     - Strip registers balanced to the tiles' registers from the tile Liberty's latency
     - own trunk with strip register taps padded to the tile Liberty's insertion (run top_route_2): hold repair on the global routes added no buffer chain on the feed bits; flat timing of the routed copy: insertion 498.2 ps, halo port window 49.3 ps, skew 288.6 ps (limit 100 ps; earliest a strip register the balance left unpadded, gated branches in the middle of the north strip late), tile 1's mean 34.2 ps before the copy's (open)
   * - R5
     - Seed loop between tiles leaves 10 ps for wire, skew and derate
     - high
     - Halo outputs from a flop at the pin with 150 ps inside; inputs 425 ps; 340 ps between tiles
     - tile SDC budgets, met in the tile's sign-off (run tile_eco_3: setup +8.5 ps, hold +10.3 ps); two copies on the routed copy's views pass (+255.1 ps setup, +150.0 ps hold, run top_route_2); flat timing of the routed copy misses setup by 145.2 ps on the settings broadcast and hold by 14.8 ps on a scan path of the top (open)
   * - R6
     - Seeds at (10, 2) and (11, 5): rows 9 and 10 of columns 3 and 4 counted in both clusters
     - high
     - A seed claims its whole 5x5; later sums leave taken crystals out; edge claims cross for five rows
     - bench ``seeds``: pairs one and two rows and three and four columns apart, inside a tile, across tile and copy edges; model assertion
   * - R7
     - A five-row window cannot feed the masked sums of rows c-2 and c-1
     - high
     - Seven-row window with claim flags of the same rows
     - bench ``seeds``: consecutive-row seeds with overlapping footprints
   * - R8
     - Toggle synchronizer reset on both sides leaves the core on defaults while APB reads programmed values
     - high
     - Four-phase handshake; the core asks for the committed set when it leaves reset; ``presetn`` ends with a transfer of the defaults
     - bench ``core_reset``, ``apb_reset``, ``both_resets``
   * - R9
     - Two copies leave reset a cycle apart and accept different first crossings
     - medium
     - No start accepted before cycle 64 after the release; equal reset and clock timing on the die
     - bench ``core_reset``: starts at cycles 63 (rejected) and 64 (accepted)
   * - R10
     - Tile sized from synthesized area lands near 66%
     - medium
     - Tile sized from routed area, 45.92 by 143.64 um first cut
     - routed tile at 62.2% (run tile_eco_3); the copy's floorplan figures pass on the routed copy (run top_route_2: channels 4 um, outline 3.84)
   * - R11
     - Copies sit at different bump offsets
     - low
     - Bump array assumed at the tile pitch in x
     - top IR run with feed points on that array (run top_route_2): 4.29% VDD and 2.56% VSS against 2.2%, the mesh not yet sized for it (open)
   * - R12
     - TRACK_SLOTS set for size read as logic added to reach a size
     - rejected
     - Each slot matches one more track, within the accepted range of 6 to 12
     - none

Second review
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Set B reaches the top at cycle 10 with crossings at 0 and 26: crossing 0 seeds with A and matches with B; no commit time is safe
     - high
     - A set is applied at a crossing start and travels with it as a load flag; a group loads only at a flagged strobe
     - bench ``settings``: a commit arriving between the seed and matching loads of one crossing
   * - S2
     - Clusters at phi 2, 7 and 12 with ET 40, 10, 30: the middle one is added twice; with 10, 20, 30 the first is lost
     - high
     - Only a primary (no larger neighbor) absorbs; a satellite joins the larger primary neighbor or stays; summary, primary and joined flags exchanged
     - bench ``brem`` with both examples, inside tiles and across tile and copy edges; three-step ``sat`` halo group
   * - S3
     - A commit before traffic waits behind the reset defaults, and software that waits for it hangs
     - medium
     - A newer arrival replaces a pending set that no crossing has used; only a loading set blocks
     - bench ``settings``: a commit before traffic and two commits in a beam gap
   * - S4
     - A track at cycle 28 with crossings at 0 and 26 belongs to neither crossing clearly
     - medium
     - Track window s to s + 25 from the accepted start; tracks outside every window dropped and counted
     - bench ``tracks``: tracks at s, s + 25, s + 26 and outside every window
   * - S5
     - Halo hold between tiles 5 and 6 needs about 85 ps and the channels have no rows for buffers
     - high
     - Tile halo, chain and scan inputs carry a -60 ps minimum input delay and outputs a -15 ps minimum output delay (50 ps tile offset, 25 ps derate, 15 ps held by the sender, 10 ps uncertainty on top), so hold delay is placed in the receiving tile behind the pin
     - routed tile sign-off at FF: hold met but for 0.4 ps on one path (run tile_route_1); flat timing of the routed copy at FF not run yet
