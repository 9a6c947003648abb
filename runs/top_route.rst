Top clock tree and routing runs
===============================

top_cts_1
---------

The top was synthesized with the routed tile's views (one Liberty a corner,
written without a driver on the clock port), placed on the 645.12 by
167.88 um floorplan with the scan chains stitched through the twelve tiles
(eight core chains of 186 to 188 own flops, a pclk chain of 272), and given
the stock tree. The tree builder puts the tiles' clock pins on a macro tree
and the 1,046 strip registers on one register tree across the whole width.
To balance them against the tiles' internal insertion from the Liberty it
adds delay buffers ahead of the register tree, and the long branches to the
strip ends get repeaters of up to 120 ps each. At SS the strip registers'
leaves arrive between 443 and 565 ps, and their mean about 680 ps after
late derating, while the tiles' clock pins see about 250 ps and their
registers about 500 ps.

The first attempt stopped in hold repair::

    [INFO RSZ-0046] Found 1662 endpoints with hold violations.
    [ERROR RSZ-0060] Max buffer count reached.

600 of the violations were feed inputs into strip registers clocked late
(``xtal_data`` with a 0 ps minimum input delay against the mean arrival).
With 60% of the instances allowed as buffers, repair inserted 2,559 hold
buffers and left::

    worst slack max -111.1
    worst slack min 7.9

Every setup miss is a copy-edge halo input into tile 0 or tile 11, whose
460 ps budget counts from the strip registers' late mean arrival while the
tile captures about 180 ps earlier::

    gen_tile[0].u_tile/west_in_sat[18]   -254.3 ps (before repair)
    gen_tile[11].u_tile/east_in_sat[18]  -236.2 ps

The two-copy run on views of this database (placement parasitics) passes
in both directions, +146 ps setup and +173 ps hold, since both copies see
the same clock. The fix is the planned trunk: the north strip carries the
trunk to the tile pins, and the strip registers hang from it with the
tiles' insertion as extra delay, so that their mean lands on the tiles'
registers. It is not built yet.

top_grt_1
---------

Global routing needed three rounds of extra iterations to clear overflow
of one track in the middle of both strips, where the control logic and the
APB and feed pins meet, and then finished clean::

    Total          4564819        462507           10.13%             0 /  0 /  0

The first global route took 26 minutes. Repair then inserted 288 buffers on
145 nets with slew violations (the long strip nets), and the incremental
reroute of those nets ran for 50 minutes on one thread without output,
after which we stopped it. The congestion sits where the control logic and
its pins crowd the middle of both strips: the next run spreads the strip
logic (a lower placement density in the strips) and spaces the APB and
control pins along the north edge, before any retry of routing.

Not run on the top: detailed routing, GDS, views and sign-off.

Trunk trials (runs top_cts_2 to top_cts_4, top_grt_2, top_grt_3)
-----------------------------------------------------------------

These runs were made on the placed top of the previous session's views
(the tile as routed in tile_route_1), in a scratch folder, to decide the
trunk before the top's own run. Figures are the flow's own, at placement
or global-route parasitics.

top_cts_2, own trunk (flow/scripts/top_clock.tcl): a root buffer at the
middle of the north strip, a repeater and a branch buffer on each half, a
group buffer over tiles 1, 4, 7 and 10, and a tap buffer at each tile
pin; register taps beside each tile pin in both strips, which the tree
builder builds alone (clock_tree_synthesis -clk_nets); register taps
delayed by the tile's insertion from its Liberty (217 ps: the middle of
176 and 238 ps, late-derated). The strip registers then landed within
9 ps of their targets, and setup after repair at the tree was -61.4 ps,
only on the copy-edge halo inputs::

    460.0  977.3 v input external delay
     38.6 1015.9 v west_in_sat[19] (in)
     34.7 1050.7 v input361/Y (BUFx6f_ASAP7_75t_SL)
     15.1 1065.8 v gen_tile[0].u_tile/west_in_sat[19] (egid_tile)
    -61.9         slack (VIOLATED)

The input buffer that placement puts on each port can only sit in a strip,
up to 80 um from the pin, and costs about 70 ps of the 30 ps that the
architecture leaves at the copy edge. The halo inputs now join the tile
pins directly (flow/scripts/halo_direct.tcl, 116 buffers removed); the
tile pin's own input buffer stands behind each.

top_grt_2: global routing at the platform's 25% adjustment overflowed by
one track in the band between the tile row and the north strip, where the
settings buses leave the strip; at 15% the incremental route after repair
failed (GRT-0116, two gcells), at 10% it passed in about 4 minutes
(flow/scripts/top_pre_grt.tcl). Setup then read -335 ps at the start of
repair: legalization had moved the north register taps of tiles 4 and 5
by 48 and 50 um in the crowded middle of the strip, which doubled their
trunk nets. The trunk buffers are now snapped to strip rows and fixed.

top_cts_3 and top_cts_4: clock wires estimated at M6 (the tile keeps M5),
tile pins within 211.7 to 220.3 ps before any pad, and a per-branch
balance: every clock net below a register tap whose registers all arrive
early is padded, so that branches behind clock gates, which the tree
builder does not balance against the others, get their own delay. Counted
at 18 ps a pad from the start, padding at several levels overshot by up
to 76 ps (top_cts_3); with steps of 30, 24, 20 and 18 ps over four passes
(top_cts_4, 179 pads) all taps but two lay within 15 ps below their
targets, the north tap of tile 4 (363 registers, the settings and status
gates) spread from 366 to 417 ps against 431 ps, and that of tile 5
(17 registers) from 448 to 473 ps against 437 ps. Repair then left
setup +10.5 ps and hold +14.8 ps.

top_grt_3: on the global routes the tile pins read 314 to 405 ps, slower
than the M6 estimate and spread by 90 ps, most in the group of tiles 3 to
5 in the middle of the strip; the rebalance added 25 pads, setup repair
left -15.8 ps on the rho adder (u_rho/total[16]), and the incremental
route after 63 hold buffers stopped with GRT-0116. The incremental routes
of the top now allow that overflow (flow/scripts/top_post_grt.tcl) and
leave it to detailed routing.

top_grt_4: the trunk's nets at double width and spacing (an NDR set in
flow/scripts/top_clock.tcl). At the tree the tile pins read 201.7 to
205.3 ps; on the global routes 232 to 282 ps, half the spread of
top_grt_3. Repair after the first global route met the strips' setup but
for the scan_out ports (-229 ps before, -106 ps after); the north tap of
tile 4 spread from 436 to 678 ps, the gated branches of the settings and
status registers in the crowded middle of the strip. The repair that
followed the rebalance ran inside incremental routing and stopped with
GRT-0228; it now runs outside, as the flow's own repair does.

top_route_1
-----------

The top's own run in ``build/egid``, synthesized against the views of
tile_eco_3 (flow files of commit 8632dd5, with the
trunk at double width on every layer). At the tree the tile pins read
202.2 to 207.6 ps and, after 251 pads, the register taps lay within 20 ps
below their targets but for the north taps of tiles 3 and 4 (388 to 423
and 360 to 418 ps against 425 and 422 ps). Repair left setup +11.2 ps and
hold +14.7 ps. On the global routes the tile pins read 236 to 286 ps, the
rebalance added 44 pads, and setup ended at -10.1 ps on the rho adder
(u_rho/total[16]) with hold +11.0 ps. Detailed routing went from 11,413
violations to 263 in ten passes (2 h 10 min), most of them rectangle and
spacing violations of the double-width trunk nets on M2 to M5
(clk_trunk_group_7_net alone 69 of 416 after five passes); we stopped it.
The trunk keeps double width and spacing only on M6 and M7 since.

top_route_2
-----------

As top_route_1, with the trunk at double width and spacing on M6 and M7
only (flow files of commit 6f1fa8d). At the tree the tile pins read 212.2
to 222.8 ps, 239 pads balanced the register taps, and repair left setup
+11.7 ps and hold +15.0 ps. On the global routes the tile pins read 227 to
277 ps; the flow's repair met setup (+10.6 ps) and hold (+1.5 ps), the
rebalance added 63 pads, and after the last incremental route setup read
-40.2 ps and hold +1.3 ps. The north tap of tile 4 spread from 450 to
574 ps against 461 ps. Detailed routing went from 9,149 violations after
the first pass to 2,356, 279, 100 and 75 after the fifth, all 75 in the
north strip between x = 240 and 360 um, where the control logic sits, and
to 0 after further passes (about two hours in all). Fill, the final report
and the GDS with the twelve tiles merged followed (``make top-final``).

``signoff run signoff/egid.toml`` on this layout (SIGNOFF FAIL, each miss now
in ``signoff/pending``): 19 checks pass, among them lvs, levels (the tile's
own PASS), mutants (90%, control 95%), coverage (100% lines, 99.6%
branches), power (53.6 mW, 48.6 of them in the tiles), routing and sdc.
It reads::

    setup/func/SS   -72.4 ps, u_reset/core_rst_n to u_status/u_row_errors/gen_segment[3].u_gate/u_icg/ENA; 7 of 7665 endpoints
    hold/func/FF    -14.8 ps, u_status/u_row_errors/gen_segment[3].value[0] to u_rho/rho_value[6] SI; 8 endpoints
    clocks slew/TT  91.6 ps at u_config/gen_segment[0].segment[8] CLK, 10 of 1766 pins over 60 ps
    slew/func/SS    57 pins over 320 ps, worst place2949/A 575 ps
    port_buffers    116 halo input ports without a buffer (planned)
    drc             M6.W.2 547, M6.W.3 50, M7.W.3 18 markers, on the double-width trunk
    crossings       u_reset.u_core_sync.stage1 feeds gen_tile[0].u_tile.scan_in[6]
    equiv, rtl      96 tile scan_in pins differ (stitched; the RTL ties them to 0)
    gatesim         tile assertion egid_chain at_most_six_words fires at time 0
    ir              VDD 4.29%, VSS 2.56% from the assumed bumps
    structure       apb_pwdata[31:30] unread (now allowed: no register field there)

The project's own checks on it: flat timing (func SS setup -145.2 ps on the
settings broadcast to tile 0, FF hold -14.8 ps; shift mode setup met, hold
-14.8 ps at FF), clock figures (insertion 498.2 ps SS, halo port window
49.3 ps, skew 288.6 ps, tile 1 34.2 ps before the copy's mean), floorplan
figures pass (tile 62.2%, channels 4 um, outline 3.84, SLVT 19.8% tile,
19.6% copy), scan shift through the nine chains passes, two copies on its
views pass (+255.1 ps setup, +150.0 ps hold), the four-state run on the
netlists sees the scan_out ports unknown after reset.

top_eco_1
---------

``make top-eco``: the 13 trunk nets lose the double-width rule and their
wires and are routed again; detailed routing then repairs around them in
the crowded north strip (934 violations after the first pass, 815 after
the second, about 50 minutes). It was stopped at the end of this session;
the sign-off figures above are those of top_route_2. The recorded sign-off
run (--record) on top_route_2 repeated the misses above and left 65
register proofs of the rho unit undecided in the rtl check, which the run
before had decided; it shared the machine with this ECO.

top_eco_1 was not continued. The next run changes the flow instead.

top_route_3
-----------

Flow of commit 45401b7, from synthesis (the top's netlist is unchanged; the
tile RTL's assertion guard lies outside synthesis). Four changes, each from
a line of top_route_2's logs or sign-off:

- The clock balance handed lists of pin names to ``get_pins`` at once, which
  dropped every name with an escaped bracket (384 ``STA-0363 pin not found``
  warnings in the tree step, 283 after global routing): those loads stayed
  on the unpadded net, u_rho/tower[5] among them. Each pin is now looked up
  by its own name, and the script stops if a padded net keeps any other load.
- The synchronizers' second stages are named ``q``, so the stitch saw
  one-stage groups and could leave a first stage for a tile's scan_in. They
  are now found as two-stage groups (``Found 8 synchronizers``).
- The trunk keeps double spacing on M6 and M7 at the minimum width.
- M8 straps of 1.6 um with 1 um spacing in place of 0.8 and 0.5; slew and
  capacitance margin of 20%.

The tree step inserted 178 balance buffers (111, 52, 11 and 2 in the four
passes); the tile pins lie from 214.1 to 239.1 ps. Global routing took
9 minutes to clear overflow in the middle of the north strip, and the
incremental routes after repair left congestion there; the estimate then
read setup -314.2 ps and hold -60.9 ps. On the global routes the north taps
3 to 5 have registers up to 624 ps against targets near 466 ps: they sit
behind clock gates in the crowded middle, and the balance only adds delay.
Detailed routing took 1 h 39 min, from 11,544 violations after the first
pass to 0.

``signoff run signoff/egid.toml -D layout=build/egid/results`` (a first run
beside other runs, then again with ``--record``, SIGNOFF OPEN: every miss on
the pending list; the first run still read the tile's previous sign-off,
from before the assertion guard, and failed levels)::

    setup/func/SS   -89.9 ps, u_rho/rho_value[7] to gen_tile[0].u_tile/rho_value[7]; 16 of 7665 endpoints
    hold/func/FF    -12.4 ps, u_status/u_crossings/gen_segment[2].value[3] to u_config/gen_segment[2].segment[3] D; 19 endpoints
    clocks slew/TT  75.0 ps at u_config/gen_segment[0].segment[23] CLK, 15 of 1766 pins over 60 ps
    port_skew/SS    73.7 ps (limit 47.15), a u_status/u_row_errors register
    slew/func/SS    65 pins over 320 ps, worst place2886/A 641 ps
    port_buffers    116 halo input ports without a buffer (planned)
    ir              VDD 3.38% (was 4.29%), VSS passes
    equiv, rtl      96 tile scan_in pins differ (stitched; the RTL ties them to 0)
    rtl registers   65 of 1770 proofs undecided, with three other runs on the machine

crossings and gatesim now pass, with nothing under their pending rows; lvs,
mutants, coverage, bench, power, sdc and routing pass. The deck leaves 519
markers of M6.W.2 (M6 at most 640 nm tall), all on the rows of the M8
straps and 6.24 um apart along the strips: the stacked vias from the M5
straps to M8 land on M6 with the M8 strap's full width (1.6 um). The 547
M6.W.2 markers of top_route_2 lie on its M8 straps' rows too (y 0.46, 1.76,
164.86, 166.16 um and between), so they came from the same via stacks and
not from the trunk, as its record said; its 68 M6.W.3 and M7.W.3 markers
were the trunk's and are gone.

Flat timing of the copy (sign-off netlists and parasitics of tile_eco_3
and this run): clk_core skew 139.2 ps at SS (288.6 in top_route_2; limit
100 ps), every tile's mean within 13.4 ps of the copy's (34.2 before),
insertion 513.9 ps, halo port window 34.4 ps; pclk skew 157.5 ps. Setup is
-314.0 ps at SS on the settings broadcast, u_config/applied[20] to tile 1's
match_deta register: the tile Liberty's setup values are scalar, so the
top's own timing does not see how the tile's input hold buffer slows down
behind a long broadcast wire. Hold passes at SS (+25.6 ps).

top_eco_2
---------

``make top-eco`` with the new closing ECO (top_eco.tcl: repair_design and
the hold fix on the routed database, only touched nets routed again): 12
buffers on 35 slew nets, 92 hold buffers on 36 pins, 190 nets to route.
Detailed routing in the crowded middle of the north strip stood at about
2,000 violations in its second pass after 25 minutes and was stopped, so
the figures above are those of top_route_3 before any ECO.

top_route_4
-----------

Flow of commit f23fd16, from synthesis (the top's netlist is unchanged).
Each change comes from a line of top_route_3's sign-off or flat timing:

- The tile's Liberty views now carry ``default_max_transition : 160.0``. In
  top_route_3 the rho and settings broadcasts reached the tile pins with up
  to 1.2 ns of slew, which the views did not limit. The top's own timing
  missed only by 89.9 ps there, since the views' setup values are scalars,
  but flat timing saw the tile's input hold buffer take 855 ps behind such a
  wire (u_config/applied[20] to tile 1, -314.0 ps). Repair after global
  routing now buffered 111 nets (204 buffers).
- Grid: 21 M8 pairs in place of 11, via stacks from M5 to M8 of at most
  eight rows, so that their M6 landing is 600 nm tall (M6.W.2 allows 640),
  and two 2 um M9 straps for each rail under each bump. The script asked for
  four straps 3 um apart. pdngen left out the second and fourth without a
  message, and the script now asks for the two that it builds (the grid
  shapes were compared and are identical). The IR check feeds each bump at
  three points on each of the two straps under its pad, taken as 12 um
  across (specification and integration notes).
- Balance pads are BUFx4 in place of BUFx2. A BUFx2 that drove a branch's
  loads gave 107 ps of slew at SS on the settings registers.
- The hold fix after global routing keeps 30 ps in hand (15 before).
- The flow's own repair after global routing stops on any overflow
  (GRT-0116 at two gcells of one track, first attempt). It is skipped, and
  top_post_grt.tcl runs repair_design with the overflow allowed. The second
  attempt then stopped with GRT-0183 (heap underflow) on a balance pad's
  net, which had taken the tree builder's non-default rule. The tree's
  rules now come off before the incremental routes.

The tree step inserted 158 balance buffers, the global-route passes 11
more. On the global routes setup read -8.0 ps and hold -94.6 ps after 368
hold buffers. Detailed routing took 34 minutes to 0 violations (1 h 39 min
for top_route_3), and the whole flow about an hour.

``signoff run signoff/egid.toml -D layout=build/egid/results`` (with
``--record``; the run failed only because the drc and ir rows of the
pending list no longer matched, so nothing was recorded)::

    setup/func/SS   -31.4 ps, u_reset/core_rst_n to a u_status/u_row_errors clock gate's ENA; 6 of 7665 endpoints
    hold/func/FF    -51.3 ps, u_status/u_rejected/event_q to a u_status/u_tracks_dropped SI; 36 endpoints
    hold/func/SS    -2.9 ps on 2 endpoints
    clocks slew/TT  96.2 ps at u_config/status[24] CLK, 8 of 1766 pins over 60 ps
    port_skew       passes
    slew/func/SS    23 pins over 320 ps, worst u_config/committed[18]/SI 367.5 ps
    drc             0 markers (was 519 of M6.W.2)
    ir              VDD 1.06%, VSS 0.85% (limit 2.2%), from a run of the ir check alone
    rtl registers   65 of 1770 proofs undecided, with no other run on the machine
    equiv, rtl      96 tile scan_in pins differ (stitched; the RTL ties them to 0)

The rho broadcast meets setup. The hold misses come from corner skew: the
balance pads are cells, whose delay falls more from SS to FF than that of
the long gated branches in the middle of the north strip, so registers on
padded branches run up to 124 ps ahead of the gated ones at FF. The
clock gate inputs of the status counters sit behind a BUFx4 pad and two
BUFx8 tree buffers driving up to 53 fF, with up to 195 ps of slew at SS.

Flat timing of the copy (sign-off netlists and parasitics of tile_eco_3 and
this run): setup -31.4 ps at SS (the same clock gate path; the settings
broadcast now meets it), hold -51.3 ps at FF; clk_core skew 110.4 ps at SS
and 91.3 ps at FF (limit 100 ps), insertion 523.9 ps, halo port window
33.3 ps, every tile's mean within 14.4 ps of the copy's; pclk skew 107.1 ps
at SS and 65.4 ps at FF.

top_eco_3
---------

``make top-eco`` on top_route_4. The ECO upsized the 7 clock drivers whose
sinks saw over 65 ps of slew at SS, repaired slew (27 buffers) and setup
(11 cells resized), and its hold fix added no buffer. A first attempt
stopped in detailed routing with DRT-1231 on a flop's SE pin beside an
upsized clock buffer. The second also routed the nets of every cell within
0.5 um of a changed one (1,103 nets) and reached 0 violations after 7
iterations (5,848 after the first). The rerouted broadcast nets came out
longer in the crowded north strip, and a run of the parasitics, slack,
clocks and electrical checks on it read setup -273.4 ps (u_config/applied
to tile 0's cfg_trk_qual pin), hold -42.5 ps, clock-pin slew 91.7 ps and 32
slew pins up to 829 ps. The copy is therefore signed off on top_route_4, and
``make signoff`` no longer runs the ECO. The hold fix found no path to mend
with hold at -48.2 ps because, with propagated clocks, a path's pins begin
with the launching clock's tree, so every register path looked like one
through the clock tree and was left out: of 187 paths under the margin, 0
were candidates. The hold fixes of every earlier top run mended only paths
from ports for the same reason.

top_route_5
-----------

Flow of commit 653f40f, from global routing on the tree of top_route_4.
The only change is in the hold fix (hold_fix.tcl). With propagated clocks
the pins of a timing path begin with the launching clock's tree, so the fix
took every register path for one through the clock tree and left it alone:
in a session on top_route_4 it found 0 candidates among 187 paths under its
margin, and in every earlier top run it had mended only paths from ports.
At the top it now starts each path at its startpoint (the tile keeps the
old selection, with which its signed-off layout was built). The margin
after global routing is back at the flow's 15 ps, since the global routes
read hold about 40 ps worse than the routed copy.

After global routing the hold fix put 367 buffers on 171 pins; the
estimate then read hold +7.7 ps and setup -103.2 ps (top_route_4 read
-8.0 ps at the same point, from a repair that inserted 205 buffers in
place of 204). Detailed routing took about 35 minutes to 0 violations.

``signoff run signoff/egid.toml --record`` (SIGNOFF OPEN, every miss on the
pending list; the report quotes the pending rows of top_route_4, which were
updated after the run)::

    setup/func/SS   -24.0 ps, u_rho/tower[58] to u_rho/group[29] D; 3 of 7665 endpoints
    hold            passes at SS, TT and FF in both modes
    clocks slew/TT  99.1 ps at u_config/status[24] CLK, 7 of 1766 pins over 60 ps
    slew/func/SS    39 pins over 320 ps, worst u_rho/place5469/A 435.9 ps
    port_buffers    116 halo input ports without a buffer (planned)
    drc             0 markers
    ir              VDD 1.06%, VSS 0.84%
    rtl registers   65 of 1770 proofs undecided
    equiv, rtl      96 tile scan_in pins differ (stitched; the RTL ties them to 0)

Port skew, crossings, gatesim, lvs, mutants (90%, control 95%), coverage
(100% lines, 99.6% branches), power (53.8 mW), sdc and routing pass.

Flat timing of the copy (sign-off netlists and parasitics of tile_eco_3 and
this run): setup -28.1 ps at SS on a scan path inside tile 10
(u_window/feed_row[20] to window[36] SI, which functional mode times with
scan_en free), hold +26.7 ps at SS and +7.8 ps at FF; clk_core insertion
513.9 ps, skew 109.0 ps at SS and 83.4 ps at FF (limit 100 ps), every
tile's mean within 11.3 ps of the copy's, halo port window 28.0 ps at SS
and 21.8 ps at FF; pclk skew 108.3 ps at SS and 66.4 ps at FF. The
floorplan figures, the two-copy run (+259.7 ps setup, +167.9 ps hold) and
the scan shift through all nine chains pass, and shift mode meets setup and
hold flat (+7.8 ps at FF). The four-state run on the netlists still sees
scan_out unknown after reset in functional mode.

top_route_6
-----------

Flow of commit 2b4667f with TOP_MAX_WIRE_LENGTH = 70, from global
placement on the synthesis and floorplan of top_route_5, with four changes:

- The tree builder moves each clock gate to the middle of its gated
  registers (u_status/u_rejected's segment-3 gate went from x 204 um to
  382 um in top_route_5), after top_clock.tcl had put it on the register tap
  of the tile under its placed position, so its clock wire ran 170 um.
  top_clock.tcl now moves the 23 gates there first (FLW-0938), and each
  gate goes to the tap over its registers.
- After the tree, clock pins over 35 um from their net's driver get a
  BUFx4 of their own among them (clock_far_sinks.tcl; 5 buffers, on the
  u_config status-clock leaves and one south-tap leaf).
- Each scan_out port takes its chain through an AND2 with scan_en in place
  of a buffer, so that it is low in functional mode, as the RTL ties it.
- After global routing, repair_design ran with a maximum wire length of
  70 um (941 buffers in 636 nets), and once more after the hold fix without
  it (23 buffers in 16 nets). A first try with the length in both passes
  added 501 buffers in the second and read setup -87.9 ps and hold
  -26.3 ps on the global routes; it was stopped in detailed routing.

Detailed routing reached 0 violations. ``signoff run signoff/egid.toml``
(not recorded)::

    setup/func/SS   -70.7 ps, u_config/applied[11] to tile 0's cfg_shape_k[1]; 20 of 7665 endpoints, TNS -466.1 ps
    hold/func/FF    -44.4 ps, u_config/committed[38] QN to u_config/status[108] SI; 37 of 7596 endpoints
    hold/func/TT    -24.4 ps, 21 endpoints; SS -3.3 ps, 1 endpoint
    clocks slew/TT  65.8 ps at u_config/gen_segment[0].segment[15] CLK, 1 of 1766 pins over 60 ps
    slew/func/SS    14 pins over 320 ps, worst u_config/committed[50] SI 472.7 ps
    equiv, rtl      pass, with the tiles' scan_in pins held at 0 beside scan_en

The clock changes did what they were for (7 clock pins over the limit down
to 1, 99.1 ps down to 65.8 ps), and the wire length took the slew misses
from 39 pins to 14. But its repeaters landed on broadcast chains that
placement had already buffered (the settings path to tile 0 now passes 5
placement buffers and 3 wire repeaters), and the hold fix, which ran on the
global routes between the two repairs, left 37 scan paths of u_config short
at FF once routed. The wire length is therefore left unset in the flow.

top_route_7
-----------

Flow of commit 2b4667f, that is top_route_6 without the wire length, from
the tree of top_route_6 (same placement, clock gates, far-pin buffers and
scan_out gates). After global routing repair_design
added 187 buffers in 98 nets, the hold fix 159 buffers on 116 pins, and the
slew repair after it 57 buffers in 35 nets; the estimate then read setup
-39.3 ps and hold +14.3 ps. Detailed routing reached 0 violations.

``signoff run signoff/egid.toml --record`` (SIGNOFF OPEN, every miss on the
pending list; the report quotes the pending rows of top_route_5, which were
updated after the run)::

    setup/func/SS   -26.1 ps, u_rho/group[5] to u_rho/total[16] D; 5 of 7665 endpoints, TNS -86.0 ps
    hold/func/FF    -0.3 ps, u_config/applied[64] QN to u_status/u_crossings/gen_segment[3].value[0] SI; 1 of 7596
    hold SS, TT     pass in both modes
    clocks slew/TT  67.9 ps at u_config/gen_segment[0].segment[15] CLK, 1 of 1766 pins over 60 ps
    slew/func/SS    4 pins over 320 ps, worst u_config/status[8] SI 348.0 ps; TT and FF pass
    port_buffers    125 ports: 116 halo inputs (planned) and the 9 scan_out ports on their AND gates
    equiv, rtl      pass (4,248 macro inputs; 1,770 RTL registers), tile scan_in pins held at 0
    drc             0 markers
    ir              VDD 1.14%, VSS 0.85%

Port skew, crossings, gatesim, lvs, mutants (90%, control 95%), coverage
(100% lines, 99.6% branches), power (53.8 mW), sdc and routing pass.
Against top_route_5 the clock-pin misses fell from 7 pins to 1 (99.1 ps to
67.9 ps) and the slew misses from 39 pins to 4; setup is 2 ps worse and
one hold path misses by 0.3 ps. The buffer after each scan_out gate is
missing: the scan stitch puts the AND gate in the buffer's place.

Own checks on this run:

- Flat timing (sign-off netlists and parasitics of tile_eco_3 and this
  run): setup -33.6 ps at SS (u_rho/rho_value[8] to tile 0's
  u_track_match/rho[8]), hold +26.7 ps at SS and -0.3 ps at FF (the
  sign-off's path); shift mode meets setup at SS and FF and hold at SS, and
  misses hold at FF by the same 0.3 ps.
- Clock figures, flat: clk_core insertion 510.5 ps, skew 108.3 ps at SS
  (limit 100 ps) and 78.6 ps at FF; pclk skew 177.5 ps at SS and 110.5 ps
  at FF, since the u_config status registers behind the far-pin buffers
  now come last; halo port window 44.6 ps at SS and 35.6 ps at FF. Tile 4's
  mean lies 25.1 ps before the copy's at SS (limit 25 ps): the routed trunk
  brings the east tiles' clock pins up to 50 ps after the west ones (242 to
  292 ps at SS, against 244 to 265 ps in top_route_5), mostly on the root's
  east wire (slew 134 ps at clk_trunk_repeat_e, 85 ps before).
- Four-state on the routed netlists passes: scan_out is low in functional
  mode, and every control output is known after reset.
- The scan shift through all nine chains passes, with the chain tracer
  passing each scan_out gate whose B comes from scan_en (it stops at one
  tied to 1, as ``make scan-shift-fail`` shows). Floorplan figures and the
  two-copy run (+258.1 ps setup, +153.1 ps hold) pass.

A clean clone of commit 94b4cd9 built with ``make signoff NUM_CORES=8``
gave the tile bit for bit (LEF, Liberty at SS, TT and FF, and netlist equal
by checksum; strmcmp found no difference between the GDS files), and its
sign-off ended SIGNOFF PASS with every recorded figure matched. The top was
routed to GDS there too; then the target started the top again from
synthesis, because tile-views wrote the tile's views on every call and the
top's flow took the newer views for a change. It was stopped there. The
views are now written only when their layout is newer; ``make signoff``
has not been run end to end since.

top_grt_5 and top_grt_6
-----------------------

Two trials from the floorplan of top_route_7, in a scratch folder, to bring
the rho unit's back end (u_rho/total, crossing_sum, times_*, rho_value, the
sequencing flags, both clock gates and the unit's combinational cells in
their fan-in: 1,069 cells, 139 um2) from x 405 to 501 um, where
top_route_7's placement put it, to the copy's middle (x 322.6 um). In
top_route_7 group 0 (near x 130 um) reached u_rho/total through 240 ps of
buffered wire, and rho_value reached tile 0 from x 405 to 439 um.

- top_grt_5: the back end as a placement group with an exclusive region.
  Held to the north strip (x 285 to 360 um), global placement counted the
  tiles' area into the region's (GPL-0302, target density -0.02) and
  diverged (GPL-0305). Over the whole core height it placed, but pushed
  both strips' other cells aside; the tree step added 32 far-pin buffers
  (5 in top_route_7) and read -13.9 ps setup and +5.9 ps hold after repair
  (top_route_7: +12.3 and +14.7 ps). Global routing was still removing
  overflow after 60 extra iterations (12 in top_route_7) and was stopped.
- top_grt_6: a first, wirelength-driven global placement, then the back end
  moved by one offset to the middle (x 275 to 364 um) and held (FIRM) while
  the flow's placement placed the rest; u_config then lay on both sides of
  it. The tree step added 34 far-pin buffers and read +10.7 ps setup and
  +4.6 ps hold; global routing was still removing overflow after 78 extra
  iterations (20 minutes) on the clock nets of the middle tap
  (clk_north_tap_6), and was stopped.

Neither reached detailed routing, and the flow keeps the placer's choice.
The middle of the north strip holds the trunk's root and the control and
settings logic; moving the rho back end there needs room made for it
first (the strip's height or the control's place), which these trials did
not try.

top_route_8
-----------

Flow of commit a633fe4 (unchanged for the top's flow up to 774fd4b), from
global placement on the floorplan of top_route_7, on the tile views of
tile_eco_3, at NUM_CORES = 8. Two changes:

- Each scan_out port has a BUFx2 after its scan_en gate, as the ports of
  the tile have after their last flop.
- pclk, which has no tile below it, is padded towards its latest register
  as the register taps of clk_core are (clock_balance.tcl, and again on
  the global routes in top_post_grt.tcl). After the tree its registers
  spread from 145.2 to 285.3 ps on the placement estimate; 35 pads took the
  spread to 63.5 ps, and 43 more went in on the global routes.

The tree step read setup +10.6 ps and hold +14.9 ps. After global routing
repair_design added 198 buffers in 105 nets, the hold fix 209 buffers on
165 pins, the slew repair 69 buffers in 44 nets; the estimate then read
setup -42.1 ps and hold +13.0 ps. Detailed routing reached 0 violations.

``signoff run signoff/egid.toml --record`` (SIGNOFF OPEN, every miss on
the pending list)::

    setup/func/SS   -33.6 ps, u_rho/rho_value[11] to tile 0's rho_value[11]; 7 of 7665 endpoints, TNS -83.8 ps
                    also u_reset/core_rst_n to a u_status clock gate's ENA -18.6 ps, u_rho/group[3] to total[16] -9.5 ps
    hold            pass at SS, TT and FF in both modes (FF +9.6 ps, u_tracks/track[13] to tile_data[13])
    clocks slew/TT  72.1 ps at u_config/status[23] CLK, 7 of 1766 pins over 60 ps
    slew/func/SS    5 pins over 320 ps, worst u_config/status[8] SI 372.2 ps
    port_buffers    116 ports: the halo inputs (planned); the scan_out ports now have their buffers
    equiv, rtl      pass
    drc             0 markers
    ir              VDD 1.06%, VSS 0.84%

Port skew, crossings, gatesim, lvs, mutants (90%, control 95%), coverage
(100% lines, 99.6% branches), power (53.8 mW), sdc and routing pass; 11,958
placed cells besides the tiles. Against top_route_7 the hold miss and the
9 scan_out ports are gone, pclk's skew fell, and the clock-pin misses rose
from 1 pin to 7: six are u_config status registers on a pclk pad
(clk_pad_162, 6 loads) that the padding put at its net's driver, so that
the pad drives the whole wire to registers spread along the strip; the
seventh is the clk_core pin of top_route_7 (69.4 ps). Setup moved between
paths: group to total improved from -26.1 to -9.5 ps, the rho broadcast to
tile 0 fell from -9.6 to -33.6 ps.

Own checks on this run:

- Flat timing (sign-off netlists and parasitics of tile_eco_3 and this
  run): setup -56.3 ps at SS on the same rho path into tile 0's
  u_track_match/rho[11]: flat timing reads 22.7 ps more than the tile's
  Liberty view on this path (24 ps in top_route_7); hold +26.4 ps at SS and
  +9.6 ps at FF; shift mode passes at SS and FF.
- Clock figures, flat: clk_core insertion 524.9 ps, skew 107.8 ps at SS
  (limit 100 ps) and 68.8 ps at FF; pclk skew 124.7 ps at SS (177.5 ps in
  top_route_7) and 75.5 ps at FF (passes; 110.5 ps before); every tile's
  mean within 20.5 ps of the copy's (tile 4; 25.1 ps before, limit 25 ps);
  halo port window 34.1 ps at SS.
- Floorplan figures and the two-copy run (+260.3 ps setup, +162.4 ps hold)
  pass.
- The scan shift through all nine chains of the copy and all eight of the
  tile passes; the chain tracer passes each scan_out gate and the buffer
  after it, and still stops at a gate whose B is tied high (``make
  scan-shift-fail`` on this run). The four-state run passes on the RTL
  and on the routed netlists.

Clean build
-----------

``make signoff`` in a new clone of main, with an empty environment
(``env -i``, HOME empty, PATH /usr/local/bin:/usr/bin:/bin), at NUM_CORES = 8:

- ``make signoff-tile`` at commit 02e1f92 built the tile from RTL to the
  closing ECO and its views. Its placement, tree and global routes came out
  as those of tile_eco_3 (equal DEF at every stage up to global routing),
  but its detailed routing did not (the databases differed in content that
  DEF does not show from global placement on; equal guides), and the
  closing ECO then mended hold on other wires.
- The run was stopped there, and ``make signoff`` was started in the same
  clone at commits a633fe4, 774fd4b and 4371fb7, after faults of the
  Makefile that the runs showed: the
  flow's finish merges the GDS again on every call, which made every call
  redo the tile's closing ECO and write new tile views (fixed: the ECO and
  the copy's views follow the routed database); the flow's floorplan rules
  fail under make -j2 (fixed: the flow runs with -j1); and the top's
  sign-off waited for the tile's, so that a failing tile left the top
  unsigned (fixed: make signoff runs the tile's sign-off once and the top's
  after it whatever it says).
- ``make signoff`` at commit 4371fb7 then ran every step to the end in
  56 minutes (the top's layout was already built by the call before, on
  the same commits' flow) and failed, as it must while misses are open.
  The four-state step stopped on an unset FLOW_HOME, which the Makefile
  now passes (commit 44128e5; ``make four-state`` then passed in the same
  clone and environment).

What the clean build gave:

- Tile: SIGNOFF OPEN, hold -7.1 ps at FF on 1 of 8,088 endpoints
  (west_in_sat[18] to u_brem/join_east[1], both modes), listed as pending;
  every other check passes, and the record's 16 figures match.
- Copy (built on that tile's views): SIGNOFF FAIL, on record only: setup
  -87.5 ps at SS (u_rho/group[12] to total[16]; 15 of 7,665 endpoints, TNS
  -462.7 ps) and wire length 221,470 um, outside their tolerances around
  top_route_8's -33.6 ps and 211,860 um. Hold passes at every corner (FF
  +12.2 ps); 13 slew pins at SS (worst 432.4 ps) and 1 at TT and FF;
  clock-pin slew 83.0 ps at TT on 7 pins; 116 halo ports; DRC 0, IR 1.08%
  and 0.83%, 12,082 placed cells; the rest passes.
- Own checks: flat setup -87.5 ps at SS (the same path), flat hold passes;
  clk_core skew 98.1 ps at SS and pclk 79.3 ps (both pass), every tile's
  mean within 25 ps, halo window 33.4 ps; floorplan figures, scan shift on
  both levels and the two-copy run (+262.9 ps, +161.6 ps) pass.

The copy's flow is thus not stable against a small change of the tile's
views: setup moved by 54 ps and wire length by 4.5% between top_route_8
and this build. The recorded figures are those of top_route_8.

top_grt_7
---------

Trial of the flow changes of this round on the RTL of top_route_8, from
synthesis to global routing in a scratch folder at NUM_CORES = 4, on the
tile views of tile_eco_3:

- Rows in the copy's two edge gaps, one at each halo input pin's height,
  with a tap at both ends (top_edge_rows.tcl, after the tap step), and the
  port's buffer moved into its row after global placement
  (halo_buffers.tcl). The first try stopped in detailed placement: global
  placement also filled those rows, with the halo outputs' buffers among
  them (DPL-0036, 15 cells), and the floorplan's blockage over the gaps made
  every cell of the rows fail the row check (DPL-0004, 348 cells). The
  blockage is now cut around the rows, and other cells in the gaps go back
  to the strips.
- pclk's balance pads among their loads; the pclk scan chain ordered west to
  east.
- The tile pins padded again on the global routes. Their spread grew from
  30.0 to 39.1 ps after one pass of 12 pads, since the incremental routes of
  the trunk nets moved the pins that got none, so this step was taken out.

The tree step read setup +9.8 ps and hold +14.9 ps, and global routing
cleared its overflow in 11 extra iterations (0 overflow); after the repairs
setup read -28.5 ps and hold +11.5 ps on the global routes.

top_route_9
-----------

RTL of commit 3a2dd3d (rho along the row, reset copies), flow of afeff71,
from synthesis at NUM_CORES = 6. Timing-driven global placement had put
repeaters behind 38 halo input buffers while they stood in a strip, so the
moved buffers drove them back across 80 um (-134.9 ps on east_in_sat[18]
after the tree, first try); the buffers now drop them. With that, the tree
step read setup +9.0 ps and hold +12.3 ps. Global routing did not clear its
overflow in 30 extra iterations, started again with the clock nets' rules
dropped (GRT-0273), and was stopped after 48 in all (about 70 minutes): the
rho unit's registers beside every tile and the reset copies had added about
4,700 cells, most of them to the 15-row north strip (placed cell area there
about 1,550 um2, against about 900 um2 in top_route_8).

top_route_10
------------

Flow of commit e0f25f0: the north strip takes the four rows that the
outline's limit leaves (copy 645.12 by 168.96 um, 108,999.5 of 109,000
um2). Synthesis to global routing ran in a scratch folder at NUM_CORES = 4,
detailed routing and finish in ``build/egid`` at 8, on the tile views of
tile_eco_3. The tree step read setup +10.9 ps and hold +14.7 ps; global
routing cleared its overflow in 7 extra iterations; after the repairs the
global routes read setup -31.4 ps (u_timing/cfg_load into tile 11's
cfg_load, behind seven repeaters) and hold +13.8 ps. Detailed routing
reached 0 violations.

top_eco_4 (trial on top_route_10)
---------------------------------

The closing ECO in rounds (top_eco.tcl of commit eedcc5c) on a copy of
top_route_10's routed database, in a scratch folder at NUM_CORES = 4. The
first round sized 3 drivers of slow nets and buffered 3 that sizing could
not reach, and setup by sizing alone (13 cells moved to a faster threshold
flavor) took the worst path from -52.2 to +8.1 ps on the round's own
extraction. A first try used the flow's 15 ps hold margin and three hold
passes, and put 607 hold buffers on 269 pins although hold met 9.5 ps, so
the ECO now mends hold only under its target. The second try routed 80 nets
again and read::

    before round 1: setup -52.2 ps, hold 9.5 ps, slew and capacitance 7 pins
    before round 2: setup 8.3 ps, hold 9.4 ps, slew and capacitance 1 pins

Round 2 buffered the last pin and was stopped while routing, since the RTL
had moved on. Sign-off was not run on this layout.

top_trial_12
------------

RTL of commit 8ac0707 (broadcast registers beside each tile pair) with the
flow of that commit, from synthesis in a scratch folder at NUM_CORES = 8 to
global routing and 6 after, on tile_eco_3's views. Global routing cleared
its overflow in 12 extra iterations and read setup +18.4 ps and hold
+15.0 ps after the repairs; the routed and extracted copy read setup
+35.4 ps, hold -6.1 ps (five scan paths into ``u_config/settings_next``) and
6 slew pins. Its ECO showed two faults of the new stage: three hold passes,
each timed on a placement estimate that replaced the extraction, put 356
buffers on 156 pins for those five endpoints, and detailed routing stopped
with DRT-1231 on a flop's SE pin beside a new hold buffer. The hold fix now
takes one pass in the ECO (5 buffers then), and new cells count as changed
ones. Not signed off: the tile views were the old ones.

top_route_12
------------

The RTL of top_trial_12 and the flow of commit 3747800 in ``build/egid`` at
NUM_CORES = 8, on the views of tile_eco_4. At the tree step the tile pins
arrived from 212.8 to 223.3 ps; tiles 7 and 10, 10 ps early, got one pad
each and came out 21 ps late (214.7 to 244.5 ps), and their registers'
taps followed them. On the global routes the pins spread from 239.1 to
274.5 ps and setup read -38.3 ps, on the halo inputs of tiles 0 and 11::

    east_in_sat[19] (in)   input external delay 460.0 from the mean clock 508.3
    input385/Y (BUFx2_ASAP7_75t_SL)         17.7
    gen_tile[11].u_tile/clk_core             clock 219.2, library setup 184.3
    slack (VIOLATED)                        -38.3

The copy's port budgets count from the mean clock arrival at its registers,
and the pads had raised that mean about 30 ps above the end tiles'
registers (design review A8). The new tile's setup time at that pin also
rose by 31 ps (Tile routing and sign-off, section tile_eco_4). The routed and extracted copy read
setup -3.2 ps, hold -2.4 ps and 13 slew pins (nine inputs in tile 5's rho
stage at 380 ps behind one driver). The ECO's first round sized 5 drivers,
buffered 2 nets, reached setup +8.9 ps by sizing and hold +7.0 ps with one
buffer on its own estimate, and routed 28 nets again; detailed routing
stopped with DRT-1231 on a rho flop's SE pin, in a row the edits had not
touched, and the ECO now routes such cells' nets again and retries. The run
was left for top_route_13.

top_route_13
------------

Flow of commit b0a8dd3, which pads a tile clock pin only when it is more
than half a pad (31 ps at SS) early, from synthesis in a scratch folder at
NUM_CORES = 6 on the views of tile_eco_4; the routed database was then
copied to ``build/egid`` for the ECO and sign-off. No tile pin took a pad at
the tree step (212.8 to 223.3 ps), the pins spread from 231.0 to 252.7 ps on
the global routes, and global routing cleared its overflow in 12 extra
iterations with setup -9.8 ps and hold +15.0 ps after the repairs. Detailed
routing reached 0 violations. The extracted copy read::

    before round 1: setup 8.5 ps, hold -1.0 ps, slew and capacitance 26 pins
    before round 2: setup 8.5 ps, hold 5.5 ps, slew and capacitance 1 pins
    before round 3: setup 8.5 ps, hold 5.5 ps, slew and capacitance 0 pins
    margins met

The sign-off command on the routed copy before its ECO (``-D
layout=build/egid/results``) met setup +12.0 ps at SS (``west_in_sat[19]``
into tile 0) and hold +8.6 ps at FF, with port skew 28.5 ps at FF and
clock-pin slew 33.2 ps at TT; it failed electrical on 26 slew pins (nine
inputs of tile 5's rho stage at 393 ps behind one driver), and its LVS and
DRC read a GDS that had been streamed in the scratch folder: the merge
there found no LEF for any standard cell ("Macro not found in LEF file",
the LEF paths count from the DEF's folder), so that GDS was not used.

The ECO ran in ``build/egid`` at NUM_CORES = 8 (commit eaa3304). Round 1
sized 9 drivers up, buffered 3 nets after drivers that sizing could not
reach, left setup alone (+8.5 ps) and put one hold buffer on the one path
under 5 ps. Detailed routing stopped with DRT-1231 on the SE pins of two
flops (``u_status/u_row_errors`` and a broadcast copy's ``applied[13]``),
in rows the edits had not touched; the round ran again from the same
database with those cells' 10 nets routed as well (51 in all) and reached
0 violations. Round 2 buffered the last slow pin (tile 0's
``west_out_tower[6]``, 174.7 ps against the view's 160 ps) and round 3 found
the margins met.

The sign-off command on the mended layout (``build/egid/eco``), run with
``--record`` from a clean worktree of commit 34c8d9d over the same build
folder, ends SIGNOFF PASS::

    slack       setup/func/SS 12.0 ps, west_in_sat[19] to gen_tile[0].u_tile/west_in_sat[19]
                hold/func/FF 8.3 ps; output setup 141.3 ps, output hold 109.2 ps at SS
    electrical  0 pins over; worst slew gen_tile[4].u_tile/tower_out_data[0] 154.6 ps (view limit 160)
    clocks      port skew 26.2 ps at SS (at most 47.15), clock-pin slew 33.2 ps at TT
    ir          1.21% on VDD, 0.89% on VSS (at most 2.2)
    drc, lvs    0 wires or cells differ from the database; 258 rules
    levels      build/signoff/egid_tile/report.json says PASS
    SIGNOFF PASS egid: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in the worktree, which has no locked limits
beside it, and ``record`` because the run wrote ``runs/signoff.csv``.

Own checks on the same layout and sign-off outputs (``make flat-timing``,
``two-copy``):

==================================== ============== ==============
Figure                               top_route_10   top_route_13
==================================== ============== ==============
Sign-off setup at SS                 -52.2 ps       +12.0 ps
Sign-off hold at FF                  +1.6 ps        +8.3 ps
Slew pins over the limit             7              0
Flat setup at SS, func               -52.2 ps       +0.4 ps
Flat hold at FF, func                +8.0 ps        +8.3 ps
Flat clk_core skew at SS             82.5 ps        88.8 ps
Tile means from the copy's mean      14.3 ps        16.3 ps
Two copies, setup SS / hold FF       +191.7/+161.0  +186.2/+131.9
Tile view against flat, worst group  +82.3 ps       +14.9 ps (cfg)
==================================== ============== ==============

Flat setup at SS is +0.4 ps on ``west_in_sat[18]`` into tile 0's
``u_brem/east_send_joined``, where sign-off, timing the tile by its view,
reads +12.0 ps on the halo inputs. The per-group comparison finds the view
2.9 ps optimistic on tile 0's ``west_in`` pins, so most of the 11.6 ps
between the two lies elsewhere; its cause was not traced. The tile's view
agrees with flat timing within 10 ps on every port group at FF, and at SS
on all but the settings inputs (+14.9 ps) and the clock latency (+12.2 ps).

The other own checks on this layout (``make floorplan-figures scan-shift
four-state model-agreement``) pass: tile utilization 62.3%, channels 4 um,
outline 3.82:1, SLVT share 19.7% at both levels and together; the shift
through all nine chains of the copy and all eight of the tile; the
four-state run on RTL and on both routed netlists; and the copy's views of
this layout against its sign-off timing within 0.4 ps at SS, TT and FF in
both modes (worst ``east_out_tower[8]`` at SS).

The tile's closing ECO ran once more in the kept build after this
sign-off, because a change to ``hold_fix.tcl`` (one pass on request, which
the tile does not use) sent make back to it. It gave the same rounds and
margins, views of the same sizes, and the sign-off command on it passed
with the same figures, but its GDS differs from the first in its bytes.
The copy's GDS was then merged again with that tile GDS (the flow's
``do-gds-merged`` in ``build/egid/eco``), and the sign-off command ran on it
once more with ``--record`` from a worktree of commit 269f8de: SIGNOFF PASS
with the same figures (setup +12.0 ps, hold +8.3 ps), and an unchanged
``runs/signoff.csv``. That is the state of the kept build.
