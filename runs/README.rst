Runs
====

Each row is one run of the flow, at 943 ps, with setup at the slow corner
(5% OCV, 28 ps of uncertainty) and hold at the fast corner (10 ps).
Placement runs stop after detailed placement, so their routing columns are
empty. Records of the runs that decided something are beside this file.

========================= ======= =========== ============ ========= ========= ====== ======== ===== =========== ===============================
Run                       Level   Stage       WNS (ps)     TNS (ps)  Hold      Overfl DRC      Util  Cells       Change
========================= ======= =========== ============ ========= ========= ====== ======== ===== =========== ===============================
tile_place_1              tile    placement   -89.7        -1021     not run   n/a    n/a      64.3% 29,976      first cut, 45.92 x 143.64 um, 8 slots
tile_place_2              tile    placement   -82.7        -915      not run   n/a    n/a      61.4% 29,351      6 slots, 148.23 um tall, tree comparator
tile_place_3              tile    placement   -83.4        -929      not run   n/a    n/a      57.4% 29,317      49.76 x 146.07 um, 53.76 um pitch
tile_place_4              tile    placement   -74.0        -799      not run   n/a    n/a      57.3% 30,163      49.76 x 150.39 um, landing RTL
top_place_1               top     placement   -429.8       -19496    not run   n/a    n/a      n/a   6,157 own   twelve tiles from unrouted views
tile_place_5              tile    placement   +4.5         0         not run   n/a    n/a      58.7% 30,649      neighbor summary registered at the port
tile_cts_1                tile    clock tree  +0.9         0         -95.0     n/a    n/a      n/a   n/a         hold repair stalls at the halo inputs
tile_cts_2                tile    clock tree  +5.0         0         -61.1     n/a    n/a      65.1% 34,563      -60 ps inputs, hold chains behind the pins
tile_grt_1                tile    global rt   +2.8         0         -29.5     0      n/a      65.3% 34,835      repair after global routing
top_place_2               top     placement   -29.7        -29.7     not run   n/a    n/a      n/a   n/a         trial on placed tile views, rho adder stage
tile_route_1              tile    sign-off    +13.5        0         -0.4      0      0        61.8% 34,888      159.03 um tall, hold fix on short branches
top_cts_1                 top     clock tree  -111.1       n/a       +7.9      n/a    n/a      n/a   n/a         stock tree; 2,559 hold buffers
top_grt_1                 top     global rt   n/a          n/a       n/a       0      n/a      n/a   n/a         overflow cleared; reroute after repair stopped
tile_eco_1                tile    ECO         -19.1        -31.6     -1.9      n/a    0        n/a   n/a         ECO on tile_route_1, not used (GDS lost wires)
tile_route_2              tile    final       +12.3        0         -11.8     0      0        62.0% 35,020      flow of 51ac049; repair removed hold chains
tile_eco_2                tile    ECO         +12.0        0         -12.1     n/a    0        n/a   n/a         ECO on tile_route_2, not used
tile_eco_3                tile    sign-off    +8.5         0         +10.3     0      0        62.2% 35,236      hold fix to +3 ps where the margin can't fit
top_cts_2                 top     clock tree  -61.4        n/a       n/a       n/a    n/a      n/a   n/a         own trunk; halo inputs behind strip buffers
top_grt_2                 top     global rt   -335.2       n/a       n/a       0      n/a      n/a   n/a         10% adjustment; taps moved 50 um by legalizer
top_cts_3                 top     clock tree  +9.5         0         +14.8     n/a    n/a      n/a   n/a         fixed trunk, per-branch pads at 18 ps (overshoot)
top_cts_4                 top     clock tree  +10.5        0         +14.8     n/a    n/a      n/a   n/a         pads in graded steps
top_grt_3                 top     global rt   -15.8        n/a       n/a       n/a    n/a      n/a   n/a         tile pins 90 ps apart; stopped in GRT-0116
top_grt_4                 top     global rt   -106.1       n/a       n/a       n/a    n/a      n/a   n/a         trunk at double width: tile pins 50 ps apart
top_route_1               top     detail rt   -10.1 (grt)  n/a       +11.0     0      263      n/a   n/a         trunk double width on all layers; stopped
top_route_2               top     sign-off    -72.4        -266.5    -14.8     0      615      n/a   11,050 own  trunk double width on M6/M7; routed to GDS
top_route_3               top     sign-off    -89.9        -540.1    -12.4     0      519      n/a   n/a         clock pads on every load, M8 1.6 um
top_eco_2                 top     ECO         n/a          n/a       n/a       n/a    ~2,000   n/a   n/a         slew and hold ECO; router stopped
top_route_4               top     sign-off    -31.4        -98.7     -51.3     0      0        n/a   11,953 own  slew limit at tile pins, 21 M8 pairs, BUFx4 pads
top_eco_3                 top     ECO         -273.4       n/a       -42.5     n/a    0        n/a   n/a         clock drivers upsized, 1,103 nets rerouted; not used
top_route_5               top     sign-off    -24.0        -34.2     +7.8      0      0        n/a   11,949 own  hold fix from the startpoint (was skipping all)
top_route_6               top     sign-off    -70.7        -466.1    -44.4     0      0        n/a   n/a         clock gates moved, 70 um wires; not used
top_route_7               top     sign-off    -26.1        -86.0     -0.3      0      0        n/a   11,792 own  top_route_6 without the wire length
top_grt_5                 top     clock tree  -13.9        n/a       +5.9      >0     n/a      n/a   n/a         rho back end in a region; GRT stopped
top_grt_6                 top     clock tree  +10.7        n/a       +4.6      >0     n/a      n/a   n/a         rho back end held mid-strip; GRT stopped
top_route_8               top     sign-off    -33.6        -83.8     +9.6      0      0        n/a   11,958 own  scan_out buffers, pclk padded
top_grt_7                 top     global rt   -28.5        n/a       +11.5     0      n/a      n/a   n/a         trial: halo buffers in edge rows, old RTL
top_route_9               top     global rt   n/a          n/a       n/a       >0     n/a      n/a   n/a         rho along the row; stopped, overflow
top_route_10              top     sign-off    -52.2        -193.2    +1.6      0      0        n/a   16,548 own  north strip 19 rows
top_route_11              top     placement   n/a          n/a       n/a       n/a    n/a      n/a   n/a         rho groups moved; DPL-0036
tile_clean_a              tile    sign-off    -2.2         -3.2      pass      0      0        n/a   n/a          clean build, ECO in rounds
tile_clean_b              tile    ECO         +4.5         n/a       +8.5      n/a    n/a      n/a   n/a          clean build, same as tile_clean_a
tile_eco_4                tile    sign-off    +2.97        0         +10.2     0      0        n/a   n/a         ECO setup target +8 ps, in rounds
top_eco_4                 top     ECO         +8.3 (ext)   n/a       +9.4      n/a    n/a      n/a   n/a         targeted ECO trial on top_route_10
top_trial_12              top     detail rt   +35.4 (ext)  n/a       -6.1      0      0        n/a   n/a         broadcast registers; old tile views
top_route_12              top     detail rt   -3.2 (ext)   n/a       -2.4      0      0        n/a   n/a         tiles 7 and 10 padded 21 ps late; left
top_route_13              top     sign-off    +12.0        0         +8.3      0      0        n/a   17,541 own  tile pins padded past half a pad; ECO
release_1 (tile)          tile    sign-off    +3.0         0         +10.1     0      0        62.3% 35,411      clean make signoff of 6aed676
release_1 (copy)          top     sign-off    +4.1         0         +6.8      0      0        n/a   17,625 own  same run; flat setup -4.5 ps
clean_2 (tile)            tile    ECO         +10.0 (ext)  0         -10.5     n/a    n/a      n/a   n/a         515 ps halo inputs; stopped in the ECO
eco_trial_2               tile    ECO         +8.3 (ext)   0         +8.5      n/a    n/a      n/a   n/a         ECO with the hold target, on clean_2
closure_1 (tile)          tile    sign-off    +4.8         0         +8.5      0      0        62.1% 35,085      clean make signoff of 06373ed
closure_1 (copy)          top     sign-off    +18.0        0         -1.0      0      0        n/a   17,475 own  same run; hold miss on xtal_valid
eco_trial_3               top     ECO         +18.0        0         +8.2      n/a    n/a      n/a   n/a         SPEF before SDC in the ECO, on closure_1
clk_trial_1               top     route       +25.1        0         +12.8     0      0        n/a   n/a         clock nets above the taps on M6, M7
closure_2 (tile)          tile    sign-off    +4.8         0         +8.5      0      0        62.1% 35,085      clean make signoff of 978f69b
closure_2 (copy)          top     sign-off    +26.8        0         +12.8     0      0        n/a   17,253 own  same run; gatesim, pending row, record
signoff_2 (copy)          top     sign-off    +26.8        0         +12.8     0      0        n/a   17,253 own  sign-off at 5bb93d6 on closure_2
closure_3 (tile)          tile    sign-off    +4.8         0         +8.5      0      0        62.1% 35,085      clean make signoff of 9ff48ef
closure_3 (copy)          top     sign-off    +25.8        0         +12.9     0      0        n/a   17,253 own  same run; SIGNOFF PASS, own checks pass
closure_4 (tile)          tile    sign-off    +4.8         0         +8.5      0      0        62.1% 35,085      clean make signoff of 77e328a
closure_4 (copy)          top     sign-off    +26.8        0         +12.8     0      0        n/a   17,253 own  same run; signed off
closure_5 (tile)          tile    sign-off    +4.8         0         +8.5      0      0        62.1% 35,085      clean make signoff of f3a2493
closure_6 (tile)          tile    ECO         +8.3 (ext)   0         +8.5      n/a    n/a      n/a   n/a         same commit; stopped after the ECO
closure_5 (copy)          top     global rt   n/a          n/a       n/a       34     n/a      n/a   n/a         GRT-0116 in the north strip
grt_trial_1               top     global rt   n/a          n/a       n/a       >0     n/a      n/a   n/a         adjustment 5%; stopped
grt_trial_2               top     global rt   +10.3        n/a       +11.4     0      n/a      n/a   n/a         tree's rules off before routing
closure_7 (tile)          tile    sign-off    +4.8         0         +8.5      0      0        62.1% 35,085      clean make signoff of 5ad67b1
route_trial_3             top     detail rt   n/a          n/a       n/a       0      0        n/a   n/a         grt_trial_2 routed, 4 threads
closure_7 (copy)          top     sign-off    +23.5        0         +12.0     0      0        n/a   17,392 own  same run resumed; SIGNOFF FAIL, clocks
closure_8 (tile)          tile    sign-off    +4.8         0         +8.5      0      0        62.1% 35,085      make signoff of 36b993c on closure_7
closure_8 (copy)          top     sign-off    +24.6        0         +12.5     0      0        n/a   17,388 own  same run; clock-leaf ECO, SIGNOFF PASS
========================= ======= =========== ============ ========= ========= ====== ======== ===== =========== ===============================

Rows marked (ext) read the flow's own extraction of the routed layout, not
sign-off. Cells are placed standard cells without taps. Utilization counts cells and
taps over the core. The top_cts_2 to top_grt_4 rows are trials on the
previous session's tile views, in a scratch folder (record in
top_route.rst). runs/signoff.csv holds the main figures of each level's
recorded sign-off run, written by the sign-off command's --record.
The two release_1 rows are the clean build of release 1.0, recorded in
release.rst, from which runs/signoff.csv was last written. The clean_2,
eco_trial_2 and closure_1 rows are recorded in closure.rst, the
eco_trial_3, clk_trial_1, closure_2 and signoff_2 rows in closure_2.rst
(the two trials' slack columns are sign-off's timing check alone), and
the closure_3 and closure_4 rows in closure_3.rst, the closure_5 to
grt_trial_2 rows in closure_5.rst, and the closure_7, route_trial_3 and
closure_8 rows in closure_7.rst.
runs/signoff.csv holds release_1's figures but for the copy's slack,
which closure_2 renewed.
