Release build
=============

release_1
---------

Release 1.0 is built by one ``make signoff`` on a clone of commit 6aed676
in a folder of its own, with an empty build folder, under ``env -i`` with an
empty HOME and NUM_CORES = 8. It started at 19:52 and ended at 23:32 (3 h
40 min). The make target exits with an error, because flat timing fails at
SS (below). The sign-off command then ran once more on each level with
``--release`` over the same build folder, and ``make handoff`` wrote the
hand-off views from it.

Tile
~~~~

The tile's flow gave setup +1.7 ps and hold -11.0 ps at global routing and
routed to 0 violations. Its closing ECO needed four rounds::

    before round 1: setup 4.4 ps, hold -13.1 ps, slew and capacitance 0 pins
    before round 2: setup -0.8 ps, hold 8.0 ps, slew and capacitance 0 pins
    before round 3: setup 7.0 ps, hold 8.9 ps, slew and capacitance 0 pins
    before round 4: setup 9.2 ps, hold 8.6 ps, slew and capacitance 0 pins
    margins met

Round 1 added 380 hold buffers and routed 681 nets again, round 2 added 11
and routed 62. The build does not match tile_eco_4 byte for byte (that
tile came from the flow of an older commit), but the figures are within a
few tenths of a picosecond:

==================================== ============== ==============
Figure                               tile_eco_4     release_1
==================================== ============== ==============
Setup at SS                          +2.97 ps       +3.0 ps
Hold at FF                           +10.2 ps       +10.1 ps
Placed cells                         35,412         35,411
Utilization                          62.3%          62.3%
Port registers from the mean, SS     28.4 ps        28.1 ps
Clock-pin slew at TT                 32.8 ps        32.2 ps
Static IR drop                       0.27%          0.27%
Power at the workload                4.06 mW        4.06 mW
==================================== ============== ==============

Copy
~~~~

The top's flow ran on the tile's new views. The tree put the tile pins
between 212.9 and 223.4 ps without a pad, and they spread to 244.5 to
270.3 ps on the global routes. Global routing ended with setup -27.1 ps and
hold +14.2 ps after its repairs, and detailed routing reached 0
violations. The closing ECO met its margins in one round::

    before round 1: setup -37.0 ps, hold -7.5 ps, slew and capacitance 3 pins
    before round 2: setup 12.8 ps, hold 5.0 ps, slew and capacitance 0 pins
    margins met

Round 1 sized one driver up, buffered two nets, brought setup to +15.1 ps by
sizing, added 11 hold buffers, and routed 67 nets again.

The sign-off command, in ``make signoff`` and again with ``--release``::

    slack       setup/func/SS 4.1 ps, west_in_sat[18] to gen_tile[0].u_tile/west_in_sat[18]
                hold/func/FF 6.8 ps, u_config/gen_segment[2].segment[13] to u_config/settings_next[23] (SI)
    electrical  0 pins over; worst slew gen_tile[11].u_tile/east_out_sat[15] 155.2 ps (view limit 160)
    clocks      port skew 39.3 ps at FF (at most 47.15), clock-pin slew 46.6 ps at TT (at most 60)
    ir          1.22% on VDD, 0.91% on VSS (at most 2.2)
    drc, lvs    0 wires or cells differ from the database; 258 rules; 0 shorts, 0 of 20,460 nets open
    power       56.05 mW at the workload
    SIGNOFF PASS egid: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's runs end ``SIGNOFF PASS egid_tile: 27 passed``. ``lock`` is not
applicable in the clone, which has no locked limits beside it. The same
commit's checkout, which has them, passed ``lock`` under ``--release`` on
the kept build of top_route_13. Both release runs also passed ``record``
against ``runs/signoff.csv`` of top_route_13 and tile_eco_4 (every figure
within 2%). The record was then written again from this build with
``--record``.

Own checks
~~~~~~~~~~

==================================== ============== ==============
Figure                               top_route_13   release_1
==================================== ============== ==============
Sign-off setup at SS                 +12.0 ps       +4.1 ps
Sign-off hold at FF                  +8.3 ps        +6.8 ps
Flat setup at SS, func               +0.4 ps        -4.5 ps (FAIL)
Flat hold at FF, func                +8.3 ps        +6.8 ps
Flat clk_core insertion at SS        480.9 ps       497.6 ps
Flat clk_core skew at SS / FF        88.8 / 70.6 ps 83.3 / 76.7 ps
Tile means from the copy's mean, SS  16.3 ps        18.5 ps (tile 4)
Tiles 0 and 11 from the mean, SS     -0.6, +13.5 ps -0.1, +12.4 ps
Halo port register window, SS        39.5 ps        37.7 ps
pclk skew at SS                      75.8 ps        53.9 ps
Tile view against flat, cfg at SS    +14.9 ps       +14.3 ps (FAIL)
Tile view against flat, clock, SS    +12.2 ps       +12.1 ps (FAIL)
Copy views against sign-off          0.4 ps         0.4 ps
Two copies, setup SS / hold FF       +186.2/+131.9  +203.4/+132.6
Scan shift, copy and tile chains     9 and 8        9 and 8
==================================== ============== ==============

Flat setup fails by 4.5 ps on ``west_in_sat[18]`` into tile 0's
``u_brem/east_send_joined``, the path that read +0.4 ps on top_route_13.
Sign-off reads +4.1 ps on the same input. Flat timing takes the port
budgets' reference register among the tiles' registers (tile 9's
``u_towers/tower_west[10]``), 7.3 ps later than the top's own reference
that sign-off uses, and the tile's view is about 1.3 ps optimistic on the
rest. The two tile-view groups fail for the causes traced on top_route_13
(see that record). Every other own check passes: the floorplan figures
(tile utilization 62.3%, channels 4 um, outline 3.82:1, SLVT share 19.7%
of the tile's 35,411 cells, of the top's own 17,625 and of the copy's
442,557), the shift through all nine chains of the copy and eight of the
tile, the four-state run on RTL and on both routed netlists, the copy's
views against its sign-off (within 0.4 ps at SS, TT and FF in both modes;
``apb_pwdata[30]`` and ``[31]`` are untimed on both sides, and the nine
scan outputs are timed only by the view in shift), and the two-copy run.

Hand-off
~~~~~~~~

``make handoff`` copied the views of this build into ``build/handoff`` and
checked that the GDS, databases and tile views are the files that the
sign-off judged. ``make handoff-sdc-check`` read each delivered SDC with
only the hand-off views and found every budget and exception equal to the
project's (six SDC files, two modes at three corners), and
``make handoff-sdc-check-fail`` showed it fail on one hold budget moved by
1 ps. ``make edge-pins`` wrote ``doc/edge_pins.rst`` from this build's LEF
(232 edge pins, every offset equal to its partner's), and
``make edge-pins-fail`` showed it fail on a pin moved one track.

Not run or not met
~~~~~~~~~~~~~~~~~~

- Flat setup at SS (-4.5 ps) and the tile view's settings and clock groups
  at SS fail, so the design is not signed off. Row ``flat_timing`` in
  ``signoff/pending``.
- ``lock`` was not applicable in the clone (see above).
- The kit has no LVS deck. The sign-off command traces metal and vias to
  the cells' pins and extracts no device.
