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

Review of the first full pass
-----------------------------

The first routed copy (run top_route_8), the signed-off tile (run tile_eco_3)
and a clean rebuild of both were read for misses to be fixed at their cause
(C1 to C9). The three changes of the architecture among them (C1 to C3) were
then reviewed on their own against the requirements and the specification
before the RTL or the budgets changed. That review's findings are A1 to A10,
and the changes below already include their fixes.

.. list-table::
   :header-rows: 1

   * - Item
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - One ``rho_value`` register drives the rho pins of twelve tiles across 600 um, and the tower sums of the whole row meet in one adder: the worst path of the copy at sign-off (-33.6 ps, top_route_8) and flat (-56.3 ps), and -87.5 ps on the clean rebuild's tile views. Two trials that moved the unit's back end to the middle (top_grt_5, top_grt_6) overflowed in global routing.
     - high
     - Each tile's four towers are added in a register group beside it, two register chains carry the half-row sums to the middle one tile at a time, the middle captures the total in cycle 37, divides in 38 and publishes in 39, and a repeater beside each tile drives its rho pin (every pin by cycle 46, the next ISO latch is at 63 or later). See the specification, section Latency and stores.
     - bench ``rho`` (spacings of 26, 27, 40 and 100 cycles and long gaps, a wrong or stale rho flips a candidate bit in every tile) and ``workload``, bit-exact; run top_route_10: no rho broadcast path among the misses, but the last add missed by 52.2 ps (tile 5's chain register placed above tile 3, the adder above tile 7), and each half now takes one more register on its way to the adder (commit 334330b, bench only)
   * - C2
     - The synchronized core reset reaches clock-gate enables across the copy in one cycle (-18.6 ps into a ``u_status`` gate, top_route_8).
     - medium
     - 17 registered copies: six tile-pair copies from the synchronizer, and one stage that feeds a copy for each unit and for each status counter. The depth stays four levels, so the minimum reset lengths and the first accepted start (cycle 64) do not change.
     - bench ``core_reset`` (resets in cycles 36 to 46 of a crossing, starts at 63 and 64) and ``both_resets``; 17 copies in the synthesized netlist; run top_route_10: no reset path among the setup misses
   * - C3
     - The 116 halo inputs of the copy reach the end tiles' pins without a buffer, and the electrical check wants one at every port. No row lies beside these pins.
     - high
     - A short row at each halo input pin's height in the 2 um edge gaps, with a tap at both ends, holds that port's buffer (BUFx2, SLVT). The copy edge then leaves about 15 ps for the buffer within the 30 ps of the specification's copy-edge budget (flat slack of the halo inputs before the change: +13.8 ps west, +21.9 ps east at SS).
     - run top_route_10: every port has its buffer; flat setup of the halo inputs +7.1 ps (west) and +1.4 ps (east) at SS, hold +55.7 ps at FF; run top_route_13: +0.4 ps; run release_1: -4.5 ps at SS (west_in_sat[18] into tile 0), which failed. The tile's halo and scan inputs then took 515 ps instead of 490 ps, and the tile was hardened again (see A8). Run closure_1: flat setup of the halo inputs +4.0 ps at SS (east_in_sat[19] into tile 11), hold at FF +6.7 ps overall; the copy's sign-off reads setup +18.0 ps
   * - C4
     - The clean rebuild's tile came out of detailed routing different from tile_eco_3, and its closing ECO left hold at -7.1 ps at FF.
     - high
     - The closing ECO runs in rounds, one session each, timed on its own extraction at both corners, until setup is at least 0, hold at least +5 ps at the fast corner and no slew or capacitance miss remains, or a round gains nothing. ``make tile-eco`` fails when the margins are short.
     - clean builds tile_clean_a and tile_clean_b: the same routed and mended layout byte for byte, margins met on the flow's extraction, sign-off setup -2.2 ps on 3 endpoints (hold passes); the ECO now keeps +8 ps of setup. Run release_1 (clean make signoff): four ECO rounds to the margins, sign-off setup +3.0 ps and hold +10.1 ps; run clean_2 (515 ps halo inputs): one hold path (-10.5 ps) that no round mended, for want of setup room for two small buffers; the ECO now may take one HB2xp67 and mends hold to its target plus 3 ps. Run closure_1: one ECO round to the margins (35 hold buffers), sign-off setup +4.8 ps and hold +8.5 ps; its stages up to the ECO repeat clean_2's to the picosecond; runs closure_3 and closure_4 (clean builds of 9ff48ef and 77e328a, the same flow inputs at NUM_CORES 8): the tile's mended database the same byte for byte, and its SS view the same file as closure_2's; both builds SIGNOFF PASS at both levels. The copy's layout differed between the two from global placement on, not traced, and both pass
   * - C5
     - Flat timing reads 22.7 ps more than the tile's Liberty view on rho into tile 0 (top_route_8).
     - medium
     - ``write_timing_model`` leaves out the 5% derates (19.2 of the 22.6 ps) and takes every input at the BUFx4's slew. The views are now timed again with the derates, as tables over input slew, as the copy's are. Two groups stayed open at SS on release_1. The settings inputs' buffers sat up to 24 fF of tile wire away from their pins, and flat, the copy's wire resistance ahead of that wire slowed the edge at the buffer to 190.7 ps (tile 10, ``cfg_seed_thr[0]``), where the view's table saw the 84.6 ps at the pin: each input's port buffer now goes to its pin before repair (``pin_buffers.tcl``). The views' clock tree paths were the earliest register on its early path and the latest on its late path, which differ from the midway arrivals that flat timing counts even without derates (OpenSTA carries the two paths' slews apart): they now give the earliest and latest midway arrival. The earlier reading, that the flow's extraction made the tree 15.8 ps longer, was wrong (views on the sign-off's extraction came out identical; that session had left 29,604 drivers unannotated).
     - flat timing's comparison of each tile port group: within 10 ps but the settings inputs (+14.9 ps) and the clock latency at SS (+12.2 ps, the same at every tile), run top_route_13; sessions on its sign-off outputs traced the two causes. Run release_1: +14.3 and +12.1 ps; the new clock tree paths on top_route_13's outputs: +2.9 ps. Run closure_1: settings inputs +3.1 ps and clock latency +3.0 ps at SS, every group within 10 ps at FF; but the tower halo groups read -15.9 ps (west_out, tile 0) and -14.5 ps (east_in, tile 9) at SS, the view more pessimistic than flat, not traced yet. The same change made the copy's views read their minimum clock latency 113 to 188 ps early (they left out the tiles' internal latency); commit 0a6843e keeps it for the tile only, and the copy's views written again on closure_1's layout agree with its sign-off (0 misses at SS, TT and FF). The tower halo groups came from flat timing, which dropped the coupling capacitors on the tiles' pin nodes when it read the tile's SPEF into each instance; it now keeps them (``-keep_capacitive_coupling``), and on closure_1's files the two groups read -8.7 and +2.7 ps at SS. Run closure_2: every group within 10 ps at SS and FF (west_out -8.2 ps at SS), and the copy's views agree with its sign-off at SS, TT and FF (0 misses); run closure_4: the same figures
   * - C6
     - Flat ``clk_core`` skew 107.8 ps at SS (tile means from -20.5 to +17.9 ps around the copy's), ``pclk`` skew 124.7 ps, and six ``pclk`` registers over the clock slew limit behind a pad placed at its net's driver.
     - medium
     - The tile pins are padded again on the global routes before the register taps, and ``pclk``'s pads go among their loads.
     - run top_route_10, flat: clk_core skew 82.5 ps at SS and 56.3 ps at FF, pclk 54.9 ps, tile means within 14.3 ps, clock-pin slew 38.2 ps at TT (the tile pins are still padded only on the estimated wires); run release_1: skew 83.3 ps at SS, tile means within 18.5 ps; run closure_1: skew 99.7 ps at SS, tile 7 at -25.4 ps from the copy mean and the halo port window 62.6 ps, both over their limits. The trunk had routed on M4 and in part M2 where the tree step estimated M6, and the west half was clocked 26 ps after the east half; the clock nets above the register taps now route on M6 and M7. Trial clk_trial_1 on closure_1's tree: tile means within 11.1 ps, window 59.0 ps, skew 78.6 ps at SS. Run closure_2: skew 78.4 ps, tile means -10.8 to +11.1 ps and the halo window 58.8 ps at SS, all within their limits; the window keeps 1.2 ps, since tile 0 is clocked 16.5 ps after tile 11; run closure_4: the same figures (closure_3: skew 77.0 ps, window 57.4 ps)
   * - C7
     - Five links of the ``pclk`` scan chain reach 372 ps of slew at SS. The chain is one band along the whole north strip, and its snake ordered each half by y, so that consecutive links went back and forth in x.
     - medium
     - A band wider than it is tall is ordered west to east. The tile's bands are unchanged.
     - run top_route_10: no scan link among the slew misses (7 APB pins remain, worst 348.4 ps)
   * - C8
     - The top's closing ECO (top_eco_3) rerouted 1,103 nets in the north strip and lost 273 ps.
     - medium
     - ``make top-eco`` works in rounds on the routed top: slow nets' drivers are sized, a buffer goes in only where sizing can't reach, setup is repaired by sizing, hold buffers go in only under the target, unchanged cells stay locked, and only the nets whose pins changed are routed again. A round that stops on a pin without access point (DRT-1231) runs again with those cells' nets routed again.
     - trial on top_route_10: -52.2 to +8.3 ps in one round, 80 nets; run top_route_13: 9 drivers sized, 4 buffers and one hold buffer added, 52 nets routed again, sign-off setup +12.0 ps and hold +8.3 ps; run closure_1: four rounds, margins short (setup +4.4 ps on the view's check at tile 11's east_in_sat[19], which sizing can't reach), and sign-off hold -1.0 ps at FF on xtal_valid into u_feed/row_valid, counted from a reference register 58.5 ps earlier than the flop's clock, where the ECO read +8.2 ps. The ECO had read the SDC before its extraction and so picked another reference register (11 ps later at FF); it now reads the SPEF first. Trial eco_trial_3 on closure_1's routed top: margins met in three rounds, sign-off setup +18.0 ps and hold +8.2 ps. Run closure_2: margins met in two rounds, sign-off setup +26.8 ps and hold +12.8 ps; run closure_4: the same, SIGNOFF PASS (closure_3: +25.8 and +12.9 ps, SIGNOFF PASS)
   * - C9
     - Each tile chain changes clock-gate group 170 to 240 times, and about 2,800 hold buffers sit on shift paths.
     - low
     - Open. The tile was hardened again for C3 and C5 in one clean build (closure_1), with no time for a second, so its chains keep their order by location and the change is left for area recovery after release. Hold buffers on the tile's shift paths are still about 2,800.
     - none
   * - A1
     - With the tile-pair reset copies behind the shared stage, the tiles would leave reset one cycle after the top's logic, and a start at pin cycle 63 would be accepted.
     - high
     - The tile-pair copies take the synchronizer's output directly, so both paths keep four levels.
     - bench ``core_reset``: a start at 63 is rejected, at 64 accepted
   * - A2
     - Registers with one input are merged by synthesis even with a keep attribute.
     - medium
     - Each copy is an instance of a one-flop module kept as a hierarchy.
     - 17 copies in the synthesized netlist
   * - A3
     - One reset copy can't sit near all sixteen ``u_status`` clock gates.
     - low
     - One copy for each status counter.
     - run top_route_10
   * - A4
     - The divide's clock gate was enabled from a chain that the change removes, which would have divided the previous crossing's sum.
     - medium
     - A phase strobe in cycle 38, one cycle after the capture.
     - bench ``rho``
   * - A5
     - Each hop spans one tile pitch only if the middle sits near tiles 5 and 6, and the trials could not hold the old back end there.
     - medium
     - Placement still pulled tile 5's chain register above tile 3 and the adder above tile 7 (top_route_10), and moving the groups after placement overfilled the strip's middle (top_route_11). Each half now takes one more register before the adder.
     - run top_route_10; commit 334330b (bench only)
   * - A6
     - The rho case ran at 26-cycle spacing only, and core resets at one phase.
     - low
     - Spacings of 26, 27, 40 and 100 cycles, long gaps, and core resets in each of cycles 36 to 46.
     - bench ``rho`` and ``core_reset``
   * - A7
     - No buffer can sit beside a halo pin: the edge gaps are blocked and inside the row halo.
     - high
     - Rows opened in the two edge gaps only, four sites clear of the die edge and of the tile.
     - run top_route_10
   * - A8
     - The copy-edge budget rests on one run's tile clock offsets. A tile that leads the copy's mean by 25 ps leaves 5 ps for the buffer.
     - medium
     - The copy-edge budget now holds the derates' cost over the copy's longer tree and the reference register's offset (the specification's Port budgets): the tile's halo and scan inputs take 515 ps, which leaves 49 ps beyond the copy's 460 ps port budget for the port buffer (21 ps), the derates (20 ps) and the reference (8 ps). The end tiles' offsets are not held to 10 ps (release_1: -0.1 and +12.4 ps; closure_1: +13.0 and -7.3 ps at SS, tile 7 at -25.4 ps, beyond the 25 ps of the clock figures); flat timing of the halo inputs judges the margin. On release_1 the gap of -4.5 ps flat against +4.1 ps at sign-off came 7.3 ps from the port budgets' reference register, which flat timing picks among the tiles' registers and sign-off among the top's own, and the rest from the view.
     - flat timing of the halo inputs; path sessions on top_route_13's sign-off outputs; run closure_1: +4.0 ps at SS
   * - A9
     - Moving budget into the tile would cost setup inside the frozen tile, which signed off with +8.5 ps.
     - medium
     - First not needed (the buffer fitted the copy's budget on top_route_10), then taken: release_1 failed flat by 4.5 ps, and the tile's halo and scan inputs moved from 490 to 515 ps. The chain inputs, never copy ports, keep 490 ps. The tile closes the tighter budget in its own sign-off.
     - run top_route_10 (halo inputs +1.4 ps at SS, flat); run closure_1: flat +4.0 ps at SS; the tile signs off with +4.8 ps of setup and +8.5 ps of hold under the new budget
   * - A10
     - Only the 116 halo inputs lack a buffer. Outputs have theirs, and the clock ports belong to the tree.
     - low
     - Only the halo inputs get edge-row buffers.
     - run top_route_10

Status snapshot across a core reset
-----------------------------------

A status read after a core reset of the minimum length could return bytes
of two snapshots (D1). The fix changes which flops the core reset clears,
so it was reviewed on its own, in a separate pass against the
requirements, the specification and the RTL of ``u_config`` (D2 to D4).

.. list-table::
   :header-rows: 1

   * - Item
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The core reset cleared the core side of the snapshot handshake. When the ``pclk`` side had already seen the acknowledge, it loaded ``status`` two edges later, while the core, out of reset and answering the request that was still up, copied new segments: a read returned 0x100 for a count of 0x143 before the reset and 0 after it.
     - high
     - The core reset clears only ``copy_step``, which stops a copy that has not been acknowledged. The request synchronizer and ``snapshot_ack`` have no reset, and ``presetn`` clears the request, which the acknowledge follows down.
     - bench ``core_reset``, snapshot sweep (200 resets over one handshake in steps of 320 ps): fails before the change, passes after (bench_5); the layout with the change signs off on run closure_8
   * - D2
     - The specification said that the snapshot handshake keeps its state through a core reset, but a copy in progress is stopped, and segment 0 is copied again in every reset cycle while a request waits.
     - low
     - The specification names the two flops that keep their state and says that an unacknowledged copy starts again after the reset.
     - a scratch simulation of that review pass (1,400 core resets over one handshake, no torn load; not kept)
   * - D3
     - The interface document gave no outcome for a status read after a core reset ends, which can still return the counts from before the reset for up to 10 ``pclk`` cycles.
     - low
     - A row in Where requests meet.
     - bench ``core_reset``, snapshot sweep (reads up to 70 cycles after each reset)
   * - D4
     - Only ``presetn`` clears ``snapshot_ack``, through ``clk_core``, so the minimum ``presetn`` length holds only while ``clk_core`` runs.
     - low
     - Stated with the minimum length. The design before the change relied on it too.
     - none
