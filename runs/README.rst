Runs
====

Each row is one run of the flow, at 943 ps, at the slow corner with 5% OCV
and 28 ps of setup uncertainty. Placement runs stop after detailed placement,
so the routing columns are empty. Records of the runs that decided something
are beside this file.

========================= ======= =========== ============ ========= ========= ====== ======== ===== =========== ===============================
Run                       Level   Stage       WNS (ps)     TNS (ps)  Hold      Overfl DRC      Util  Cells       Change
========================= ======= =========== ============ ========= ========= ====== ======== ===== =========== ===============================
tile_place_1              tile    placement   -89.7        -1021     not run   n/a    n/a      64.3% 29,976      first cut, 45.92 x 143.64 um, 8 slots
tile_place_2              tile    placement   -82.7        -915      not run   n/a    n/a      61.4% 29,351      6 slots, 148.23 um tall, tree comparator
tile_place_3              tile    placement   -83.4        -929      not run   n/a    n/a      57.4% 29,317      49.76 x 146.07 um, 53.76 um pitch
tile_place_4              tile    placement   -74.0        -799      not run   n/a    n/a      57.3% 30,163      49.76 x 150.39 um, landing RTL
top_place_1               top     placement   -429.8       -19496    not run   n/a    n/a      n/a   6,157 own   twelve tiles from unrouted views
========================= ======= =========== ============ ========= ========= ====== ======== ===== =========== ===============================

Cells are placed standard cells without taps. Utilization counts cells and
taps over the core.
