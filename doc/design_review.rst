Design review
=============

The plan was reviewed twice against the requirements, by reviewers who had
no part in writing it. Each finding below is a concrete case that breaks the
plan as it stood, with the fix now in the specification and the test or
run that covers it. Bench runs are named as in ``designs/egid.json``.

First review
------------

===== ================================================== ======== ==================================================== ================================================
Item  Failing case                                       Severity Fix                                                  Covered by
===== ================================================== ======== ==================================================== ================================================
R1    Crossings at 0, 26, 52: tile 11 merges crossing    high     Two list banks, and each tile copies its six matched  bench ``lists`` and ``workload``: clusters in
      0's list at 65 to 70 while crossing 52 writes its           entries into the chain stage at its own hand-off;     core row 2 of every crossing, tile 11 holding
      first cluster into the same bank at 69                      store lifetimes tabulated in the specification        the top entries, bit-exact; lifetime assertions
R2    Tower sums and rho of crossing N overwritten by    high     Own and received tower sums double-buffered; rho      bench ``rho`` and ``workload``: tower energy
      N+1 before N's isolation has read them                      latched at isolation start; the top publishes rho     and rho change every crossing
                                                                  of N-1 only after N-1 has latched its own
R3    A threshold changed at cycle 26 seeds part of      high     Each unit group loads its settings at its own         bench ``settings`` and ``workload``: commits
      crossing 0 with the new value                               strobe; a set is held 48 cycles                        during back-to-back traffic
R4    Strip registers clocked 200 ps before the tiles'   high     Strip registers balanced to the tiles' registers      flat timing script (first full layout, not run
      registers (skew, hold buffers on every feed bit)            from the tile Liberty's latency                       yet)
R5    Seed loop between tiles leaves 10 ps for wire,     high     Halo outputs from a flop at the pin with 150 ps       tile SDC budgets (placed); top claim paths at
      skew and derate                                             inside; inputs 425 ps; 340 ps between tiles          SS and FF and two-copy run (not run yet)
R6    Seeds at (10, 2) and (11, 5): rows 9 and 10 of     high     A seed claims its whole 5x5; later sums leave taken   bench ``seeds``: pairs one and two rows and
      columns 3 and 4 counted in both clusters                    crystals out; edge claims cross for five rows         three and four columns apart, inside a tile,
                                                                                                                        across tile and copy edges; model assertion
R7    A five-row window cannot feed the masked sums of   high     Seven-row window with claim flags of the same rows    bench ``seeds``: consecutive-row seeds with
      rows c-2 and c-1                                                                                                   overlapping footprints
R8    Toggle synchronizer reset on both sides leaves     high     Four-phase handshake; the core asks for the           bench ``core_reset``, ``apb_reset``,
      the core on defaults while APB reads programmed             committed set when it leaves reset; ``presetn`` ends   ``both_resets``
      values                                                      with a transfer of the defaults
R9    Two copies leave reset a cycle apart and accept    medium   No start accepted before cycle 64 after the release;  bench ``core_reset``: starts at cycles 63
      different first crossings                                   equal reset and clock timing on the die               (rejected) and 64 (accepted)
R10   Tile sized from synthesized area lands near 66%    medium   Tile sized from routed area, 45.92 by 143.64 um       utilization script on the routed tile (not
                                                                  first cut                                             routed yet; placed figure in the run table)
R11   Copies sit at different bump offsets               low      Bump array assumed at the tile pitch in x             top IR run with feed points on that array (not
                                                                                                                        run yet)
R12   TRACK_SLOTS set for size read as logic added to    rejected Each slot matches one more track, within the         none
      reach a size                                                accepted range of 6 to 12
===== ================================================== ======== ==================================================== ================================================

Second review
-------------

===== ================================================== ======== ==================================================== ================================================
Item  Failing case                                       Severity Fix                                                  Covered by
===== ================================================== ======== ==================================================== ================================================
S1    Set B reaches the top at cycle 10 with crossings   high     A set is applied at a crossing start and travels      bench ``settings``: a commit arriving between
      at 0 and 26: crossing 0 seeds with A and matches            with it as a load flag; a group loads only at a       the seed and matching loads of one crossing
      with B; no commit time is safe                              flagged strobe
S2    Clusters at phi 2, 7 and 12 with ET 40, 10, 30:    high     Only a primary (no larger neighbor) absorbs; a        bench ``brem`` with both examples, inside tiles
      the middle one is added twice; with 10, 20, 30             satellite joins the larger primary neighbor or        and across tile and copy edges; three-step
      the first is lost                                           stays; summary, primary and joined flags exchanged    ``sat`` halo group
S3    A commit before traffic waits behind the reset     medium   A newer arrival replaces a pending set that no        bench ``settings``: a commit before traffic and
      defaults, and software that waits for it hangs              crossing has used; only a loading set blocks          two commits in a beam gap
S4    A track at cycle 28 with crossings at 0 and 26     medium   Track window s to s + 25 from the accepted start;     bench ``tracks``: tracks at s, s + 25, s + 26
      belongs to neither crossing clearly                         tracks outside every window dropped and counted       and outside every window
S5    Halo hold between tiles 5 and 6 needs about 85 ps  high     Tile halo and chain inputs carry a -85 ps minimum     tile SDC (placed); flat timing at FF (not run
      and the channels have no rows for buffers                   input delay, so hold delay is placed in the           yet)
                                                                  receiving tile
===== ================================================== ======== ==================================================== ================================================
