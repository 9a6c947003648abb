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
