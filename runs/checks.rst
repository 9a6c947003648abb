Own checks
==========

These are the project's scripts for what the sign-off command does not
measure. Each was seen to fail on a bad input when it was written. The
results are those on run top_route_8 (commit a633fe4) with the tile of run
tile_eco_3.

========================= ============================== ============================== =========================
Check                     Input                          Result                         Bad input, seen to fail
========================= ============================== ============================== =========================
scan shift, tile          routed tile netlist            PASS, 8 chains (503 or 504     SE of one flop tied low:
                          (tile_eco_3)                   flops), 384 bits a chain,      mismatches on that chain
                                                         no mismatch                    (make scan-shift-fail)
scan shift, copy          routed top and tile netlists   PASS, 9 chains through the     scan_out gate 0 with B
                                                         tiles, no mismatch             tied high: the chain
                                                                                        trace stops at it
four-state power-up       copy RTL, Icarus               PASS, no unknown control       phase reset removed from
                                                         output after reset (397 core   a copy of egid_timing:
                                                         cycles, 31 pclk edges)         cand_valid unknown
four-state, netlists      routed netlists                PASS (scan_out gated low in    as above
                                                         functional mode)
flat timing               both levels' sign-off outputs  FAIL: func setup -56.3 ps at   clock buffer slowed by
                                                         SS (rho into tile 0); hold     200 ps: tile mean +126 ps
                                                         +26.4 ps at SS, +9.6 ps at
                                                         FF; shift mode passes
clock figures             both levels' sign-off outputs  FAIL: clk_core skew 107.8 ps   as above
                                                         at SS (68.8 at FF), pclk skew
                                                         124.7 ps at SS (75.5 at FF);
                                                         insertion 524.9 ps, tile
                                                         means within 20.5 ps and halo
                                                         window 34.1 ps pass
floorplan figures         both routed databases          PASS (outline 3.84:1, SLVT     tile moved 6 um: channels
                                                         19.5% of the copy)             10 and -2 um
two-copy timing           the copy's routed views        PASS, setup +260.3 ps, hold    one halo arc 1 ns slower:
                                                         +162.4 ps                      setup -904 ps
========================= ============================== ============================== =========================

The figures come from ``make scan-shift``, ``make four-state``, ``make
flat-timing``, ``make floorplan-figures`` and ``make two-copy`` on the
build of run top_route_8; the bad inputs from ``make scan-shift-fail`` and
the runs that wrote each check.

Run top_route_10
----------------

The same checks on run top_route_10 (flow of commit e0f25f0) with the tile
of run tile_eco_3, and the checks added since:

========================= ============================== ==============================
Check                     Input                          Result
========================= ============================== ==============================
scan shift                routed netlists                PASS, 9 chains of the copy
                                                         and 8 of the tile
four-state, netlists      routed netlists                PASS
flat timing, func         both levels' sign-off outputs  FAIL: setup -52.2 ps at SS
                                                         (tile 5's chain link to the
                                                         rho total); hold +21.7 ps at
                                                         SS and +8.0 ps at FF; setup
                                                         +212.5 ps at FF
halo inputs, flat         as above, paths from the       setup +7.1 ps (west) and
                          copy's halo inputs, now        +1.4 ps (east) at SS, hold
                          through their edge-row         +55.7 ps (west) at FF
                          buffers
clock figures             as above                       PASS: clk_core insertion
                                                         489.4 ps, skew 82.5 ps at SS
                                                         and 56.3 ps at FF, pclk 54.9
                                                         and 32.1 ps, tile means
                                                         within 14.3 ps, halo window
                                                         36.1 and 30.2 ps
tile view against flat    tile_eco_3's views as written  FAIL on every group but the
                          for the flow (plain write)     clock latency: up to +82.3 ps
                                                         at SS (settings) and +33.3 ps
                                                         at FF
floorplan figures         both routed databases          PASS (outline 3.82:1, SLVT
                                                         19.7% of the copy)
copy view against         the copy's views of this run   PASS at SS, TT and FF, both
sign-off timing           and its sign-off outputs       modes: every port of every
                                                         group within 0.4 ps
two-copy timing           the copy's views of this run   PASS, setup +232.5 and +191.7
                                                         ps at SS, hold +161.0 and
                                                         +166.1 ps at FF
========================= ============================== ==============================

The tile's views that the flow now writes (timed with the derates, over
input slew) were compared with flat timing of top_route_8 only: every group
agrees within 10 ps but the settings inputs (+15.4 ps at SS, +11.2 ps at
FF) and the clock latency at SS (+12.1 ps). The check was seen to fail on a
view with rho_value[11]'s setup moved by 15 ps (``make
flat-model-check-fail``). The copy's views of top_route_8, written the same
way, agree with its sign-off timing within 0.4 ps at SS, TT and FF (``make
model-agreement``; the views as first written missed at all three corners,
by up to 438.9 ps on the reset arcs), and the check fails on a view with
xtal_valid's setup moved by 15 ps (``make model-agreement-fail``). The
delivered SDC of each mode and corner read back from the hand-off views
with every budget and exception unchanged (``make handoff-sdc-check``, on
top_route_8), and fails on one budget moved by 1 ps; the edge pin table has
116 pairs at equal offsets and fails on one pin moved by one track.

On top_route_10 the edge pin table was written again from the copy's LEF
(116 pairs at equal offsets, ``doc/edge_pins.rst``). ``make handoff``
stopped before copying anything: the sign-off report of this run lists no
sha256 for the copy's GDS, which the target requires of a signed-off build,
so nothing was handed off from it.
