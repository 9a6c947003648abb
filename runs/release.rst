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
``--record`` (SIGNOFF PASS at both levels, same figures).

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

The hand-off's manifest (``build/handoff/README.txt``) names commit 6aed676
and gives both verdicts as PASS. Its file list holds each file's sha256,
size in bytes and name::

    4d0e802cb3f7f2fcf6ff1b2ab9a45536c6eb5aea604683d5a8a04bb5e5708396      81080708  egid.gds
    9cb7526fc7d5f7de0b25507b00fe3b0231416e00848202fec91532a4890c7b12        168022  egid.lef
    edb5e610b0dfbb40b70c78b2ecfc6153da5d000ea761886eb3e9d3e9324708b8       3223575  egid.v
    2c714c01726c5863f77bbbe35bba6df203ddb764d703d8eee00369a5d1e889ea       2325564  egid_ff.lib
    5d9ddf7cbf612958719e1ef1cec72141985e5d1a26774e1d3bdb705362eeb1cf      30616471  egid_ff.spef
    4a4e31e4b3a802986aed484e625f0da6cf93bf033e84f1d6bb470089a71e8cff         50650  egid_func_ff.sdc
    d7e2eb2f3d53cc320e1b2a533c827eb18d6e8a43061e3761e170f88438d1330d         50651  egid_func_ss.sdc
    87512b42dcf7472c8804bf925566164dfb925459da6e53ed3d98dfe88baf5028         50649  egid_func_tt.sdc
    4ff535991490ad294e665c5af2d5718b0e6fd0cdd8e6a23dcfdd2216b0f490b2         50734  egid_shift_ff.sdc
    9987119cc06f245419af8416c19d08cfc5e6d96d9d2d2e19415427ab0c63887e         50735  egid_shift_ss.sdc
    c999c706d06d7520fa61c4e19ec2ffef8428d3e997996b04399ca188c6fd1c6d         50733  egid_shift_tt.sdc
    00f1f9642d61e05c1fcf048621b86cd6b4710a499c0a037b7957f0a8fbd78c2e       2330530  egid_ss.lib
    5d9ddf7cbf612958719e1ef1cec72141985e5d1a26774e1d3bdb705362eeb1cf      30616471  egid_ss.spef
    2c3115b664efd4aa58d0f90e3e8a2c3acf611a46d120c077e09c2f4ca624a9a8        133039  egid_tile.lef
    7a999777ac488b736b6b5406104af03cc9d17f0483f2e78d3bdc5074388fbab4       5910414  egid_tile.v
    3e1d2ef46f8830d27194f839cee576f5c82e5f5433928784ead6a17f9819933f        774671  egid_tile_ff.lib
    48d2b493f64bdb302e3a904564fb8be9d709e0972477f7d2540070a29eb97fff      55804707  egid_tile_ff.spef
    8d2089ae4ba9dd432008bbf46bfeaa95cffb7127eabb5cb4ceaa326ca935a150        781936  egid_tile_ss.lib
    48d2b493f64bdb302e3a904564fb8be9d709e0972477f7d2540070a29eb97fff      55804707  egid_tile_ss.spef
    e6e5c81e95e30a9a708f0a2b789b1169b7634986622378b11c9a65cd8be6486c        777576  egid_tile_tt.lib
    48d2b493f64bdb302e3a904564fb8be9d709e0972477f7d2540070a29eb97fff      55804707  egid_tile_tt.spef
    21cbb1c3ba1ce716c1b6a9a41c5fc580b791a2264e3da839f7ef2a4075bfe2f6       2327311  egid_tt.lib
    5d9ddf7cbf612958719e1ef1cec72141985e5d1a26774e1d3bdb705362eeb1cf      30616471  egid_tt.spef

``make handoff`` first ran while ``make images`` had rewritten the clone's
layout pictures, so that its manifest named the commit as modified. It was
run again once they were restored, and wrote the same SDC files byte for
byte.

Not run or not met
~~~~~~~~~~~~~~~~~~

- Flat setup at SS (-4.5 ps) and the tile view's settings and clock groups
  at SS fail, so the design is not signed off. Row ``flat_timing`` in
  ``signoff/pending``.
- ``lock`` was not applicable in the clone (see above).
- The kit has no LVS deck. The sign-off command traces metal and vias to
  the cells' pins and extracts no device.
