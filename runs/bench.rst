Testbench runs
==============

bench_1
-------

The first run of the whole copy against the model's twelve cases passed the
first crossing of most runs and missed from the second on::

    BENCH FAIL workload: cycle 242: crossing 1 (start 176) word 1 is
    1880004c9235, expected 1a800140d2c3

Probes showed that the tile's clusters were right and that tile 8's chain
stage never took its own list at the hand-off, so its entry was missing from
the merged words. Replacing the chain stage's clock gates with enables moved
the first miss to crossing 2, in the track store, which pointed at the
simulation rather than the logic. The bench ran at 1 ps precision with a
clock of 0.943 ns, so every half period ended on half a picosecond. One of
its waits then rounded to zero, and Verilator ran the processes of the gated
clocks after the main clock's registers had already updated.

bench_2
-------

With the bench at 1 fs precision, ten runs passed bit-exact. The two reset
runs failed because the bench expected ``apb_pready`` low at the third
``pclk`` edge that samples ``presetn`` low, while the design drops it at that
edge, after the synchronizer and its reset register. The specification now
states that timing, and the bench checks from the fourth edge.

==================== =========== ===========
Figure               bench_1     bench_2
==================== =========== ===========
Runs passing         0 of 12     12 of 12
Latency (cycles)     not printed 65
Crossing interval    not printed 26
Mutants caught       not run     20 of 30, control 80%
==================== =========== ===========

Not run yet: coverage, gate-level simulation, mutants drawn at the tile's
level, and the bench under Icarus.

bench_3
-------

The copy's bench, coverage and mutants on commit 8ac0707, whose RTL moves
the registers that drive the crossing strobes, the track broadcast and the
applied settings into a copy beside each tile pair (``egid_broadcast``).
The sign-off command ran ``bench`` and ``coverage`` in one run and
``mutants`` in another:

* bench: 16 of 16 runs pass, latency 66 cycles, crossing interval 26;
* coverage: 100% of lines and 99.6% of branches (267 of 268; not
  ``rtl/egid_track_match.sv:350``);
* mutants: 28 of 30 caught (93.3%), control 19 of 20 (95%); one mutant of
  each draw was proved equivalent (a broadcast copy's ``trk_slot[3]``, which
  no slot below six sets, and a tile's ``u_partner_gate`` enable stuck at 1).

Three mutants survived. The draw follows the text of each expression, and a
second mutants run on the same tree drew the same 50 mutants with the same
verdicts, so every rerun meets these three again.

Snapshot handshake
~~~~~~~~~~~~~~~~~~

``rtl/egid_config.sv:137`` (control draw): with ``snapshot_copy`` stuck at 1,
the ``pclk`` side drops ``snapshot_request`` one cycle after raising it
instead of waiting for the acknowledge. At 943 ps the core still copies all
four segments inside that ``pclk`` cycle and holds ``snapshot_ack`` while it
sees the request, so the handshake only gets faster (a snapshot every two
``pclk`` cycles instead of every six). Each snapshot is still whole, and
every run read the counters after its traffic, when both give the same
count.

With a slower core clock the copy outlasts the request. The acknowledge is
then a pulse of one core cycle that comes after the request has dropped,
the ``pclk`` synchronizer does not see it, and no snapshot is ever taken.
We swept the core period on a case that counts in every cycle and reads
the counters back to back. With the mutant, the counters read 0 for the
whole run at 2.0, 2.5, 2.829, 3.0, 3.772 and 4.0 ns. At 3.3, 4.5 and
9.43 ns snapshots arrive, but a few reads return less than the read before
them, because the ``pclk`` side took the snapshot while the core was still
copying it. At 1.886 ns and at the other periods up to 28.29 ns the mutant
gave whole snapshots, and the original gave whole snapshots at every
period.

The ``protocol`` run now has its core clock at a third of its rate
(2.829 ns, ``+period_ns=2.829`` in its plusargs), and its case is generated
for that period, so the counter reads at its end meet this ratio of the two
clocks. Each case's ``params.hex`` now holds a sixth word, the ``clk_core``
period in ps that the case was timed for, and the testbench fails when the
applied period differs. The sign-off command appends ``+period_ns=0.943``
after the run's own, and the first one counts. The mutant now fails::

    BENCH FAIL protocol: pclk edge 675: read of 0x020 (event at cycle 2340)
    returned 00000000, expected 0000001a

The new check was seen to fail on bad input::

    BENCH FAIL protocol: +period_ns=0.943, but the case was made for a clk_core period of 2829 ps
    BENCH FAIL workload: +period_ns=2.829, but the case was made for a clk_core period of 943 ps
    BENCH FAIL protocol: params.hex does not hold six words
    BENCH FAIL protocol: params.hex: clk_core period of 100 ps, the bench runs 500 to 20000 ps

Chain compare
~~~~~~~~~~~~~

``rtl/egid_chain.sv:43``: tile 4's ``in_word[39]`` stuck at 1 in the compare
of ``ahead`` changes it only when the input word is empty. An empty word is
all zeros, and its key (the inverted ET field all ones) loses to every valid
entry unless that entry has an ET of 0 and a nonzero eta or phi. A
candidate's ET includes its seed crystal, which lies above ``SEED_THR``, so
it is at least 1. What changes is which invalid word the held list keeps in
a slot that is already invalid, and the output register clears every
invalid winner, so no output can differ.

A SymbiYosys miter of ``egid_chain`` against the mutant (all six compares
stuck) found a difference within two cycles of reset when a list entry may be
valid with an ET of 0. Under the two rules of the specification (an empty
word is all zeros, a valid word or list entry has an ET of at least 1), a
bounded check found none in the first nine cycles, which hold one hand-off
and its six words. That check is not a proof, and the unbounded run did not
finish within 7 minutes. A monitor in the twelve runs counted 2,521 empty
words at tile 4's input, 302 of them against a valid held entry, no empty
word other than zeros and no valid word with an ET of 0. The mutant is
reached but cannot show, so no test can catch it, and it stays listed as a
miss.

Column gate clock
~~~~~~~~~~~~~~~~~

``rtl/egid_clock_gate.sv:9``: with its clock inverted, the gate of tile 0's
lane 1 column registers (columns 3 and 4 in ``egid_sums``) loads them at
the falling edge, half a cycle early, with the same data. The sum registers
read them one cycle after the load either way. Only a second load in the
next cycle, from a lane 1 seed in the following row, would replace them
before they are read. Seeds of neighboring rows lie at least three columns
apart, so a two-column lane never has seeds in two consecutive rows.

The same monitor counted 3,883 lane loads in all tiles over the twelve
runs (138 in tile 0's lane 1) and no two in consecutive cycles. A miter of
``egid_sums`` against the mutant did not reach a result within 5 minutes,
so this rests on the seed rule and the monitor. In zero-delay RTL
simulation the mutant is a change of timing only, which static timing
covers, so no bench can catch it, and it stays listed as a miss.

Figures
~~~~~~~

Both columns come from the sign-off command run with ``--only bench``,
``--only coverage`` and ``--only mutants``.

======================== ========================= =========================
Figure                   before (commit 8ac0707)   after (slow protocol run)
======================== ========================= =========================
Runs passing             16 of 16                  16 of 16
Latency (cycles)         66                        66
Crossing interval        26                        26
Lines covered            100% (763 of 763)         100% (763 of 763)
Branches covered         99.6% (267 of 268)        99.6% (267 of 268)
Mutants caught, all      28 of 30 (93.3%)          28 of 30 (93.3%)
Mutants caught, control  19 of 20 (95%)            20 of 20 (100%)
======================== ========================= =========================

The monitor and the formal checks ran outside the testbench, because a bench
run may not reach inside ``dut``, and they are not kept in the repository.
The model's own agreement check still runs every case at 943 ps and does
not read the sixth word of ``params.hex``. The ``protocol`` case holds no
settings transfer, so its crossings and counts agree either way. Not run:
gate-level simulation, mutants drawn at the tile's level, and the bench
under Icarus.

bench_4
-------

The tile's own mutant draw (``signoff run signoff/egid_tile.toml --only
design,bench,mutants``) runs the copy's bench with the mutated tile in all
twelve places. On closure_2's tree it caught 27 of 30 and 18 of 20 in
control logic. Two survivors now meet new crossings, and three cannot show
at any port while starts are at least 26 cycles apart.

Compare tree
~~~~~~~~~~~~

``rtl/egid_brem.sv:181``: in one node of the prefix tree behind
``b_over_east`` the upper half's equal flag is stuck at 1, so the node says
greater when its lower half is greater even if its upper half is smaller.
Lane 1 then stays a primary beside a larger eastern neighbor instead of
joining it. The brem energies were round numbers or showers, and no pair
was equal above such a node and split the other way inside it. The
``brem`` case now ends with five crossings of exact pairs, five columns
apart across a tile edge, one pair for each of the 13 nodes whose upper
half can differ. The two energies differ only at the node's upper bit (set
in the larger) and its lower bit (set in the smaller), and each 5x5 is
built to that exact sum. The mutant now fails::

    BENCH FAIL brem: cycle 894: crossing 26 (start 826) word 2 is 1880009a5f85, expected 1a80009a7e92

Cone edge
~~~~~~~~~

``rtl/egid_track_match.sv:59``: bit 1 of ``~delta`` stuck at 1 in the phi
cone test of entry 2 and slot 5 lowers a negative offset's magnitude by 2
whenever that bit is set, so a track up to two columns past the western
edge counts in the cone. No case had a track there with a cone sum at the
limit. A new group at the end of ``tracks`` closes the match window, opens
the cone to 15, stacks seven clusters in one column, and fills five slots
with cone tracks whose pT adds up to exactly ``trk_iso`` (9000). The sixth
track, in a different slot in each of six crossings, lies 16 columns west,
where every bit of the magnitude keeps it out, so any entry that counts it
fails isolation::

    BENCH FAIL tracks: cycle 6476: crossing 171 (start 6408) word 2 is 0183e3b8c207, expected 0983e3b8c207

Strobes of the crossing
~~~~~~~~~~~~~~~~~~~~~~~

Three survivors move a load or a clear of a per-crossing store, and the
move is harmless at the 26-cycle spacing that the top enforces (it rejects
earlier starts, and the window asserts the rule).

``rtl/egid_brem.sv:405``, ``list_load`` inverted: the flop's hold path reads
the inverted output too, so the flop toggles in every cycle after its load
at ``row_count`` 13. ``list_end``, the only reader, comes an even number of
cycles (22) after that load, when the inverted value equals the loaded one.
Only a start that restarts the count a few cycles before ``list_end`` could
change it.

``rtl/egid_list.sv:81``, ``list_end`` inverted in ``open_list``: an armed
list opens its next bank in the cycle after ``list_end`` (cycle 38) instead
of at the next crossing's first cluster (cycle 44 or later) or its own
``list_end``. Banks are taken in the same order. The bank cleared early
holds the crossing before, whose last hand-off (tile 11, cycle 63) is cycle
37 of this crossing at the closest spacing.

``rtl/egid_track_match.sv:112``, ``stage1_go`` stuck at 1: the three
matching stages run in every cycle. Their inputs (the matching copy of
tracks, towers and rho, the settings and the match bank's entries) load
only at ``list_end`` and hold until the next one, which comes after the
last hand-off, so each extra pass writes the same results.

A monitor bound into every tile of a scratch build of the unchanged RTL ran
the twelve cases. It counted 8,148 list ends, every one 22 cycles after
``row_count`` 13, no two starts closer than 26 cycles, no cycle after a
list end whose next bank was still held for hand-off, and, at 7,900
hand-offs, no input of the matching stages that had changed since
``stage1_go``. The command's proof left all three undecided, and at the
tile's own ports, which allow closer starts, they are not equivalent. The
three stay listed as misses.

The table gives the sign-off command's figures with ``--only
design,bench,mutants``. The copy's figures before are those of closure_2's report.

======================== ========================== ==========================
Figure                   before (closure_2)         after (new crossings)
======================== ========================== ==========================
Tile runs passing        15 of 15                   15 of 15
Tile mutants, all        27 of 30 (90%)             29 of 30 (96.7%)
Tile mutants, control    18 of 20 (90%)             18 of 20 (90%)
Copy runs passing        16 of 16                   16 of 16
Copy mutants, all        28 of 30 (93.3%)           28 of 30 (93.3%)
Copy mutants, control    20 of 20 (100%)            20 of 20 (100%)
======================== ========================== ==========================

Both levels drew the same mutants as before, and every copy mutant kept its
verdict. The model's tests and its agreement check pass on the new cases.
The monitor ran outside the testbench and is not kept. Not run: coverage,
gate-level simulation and the bench under Icarus.

bench_5
-------

A status read after a core reset of the minimum length could return bytes
of two snapshots. The core reset cleared the core side of the snapshot
handshake. When the ``pclk`` side had already seen the acknowledge, it
still loaded ``status`` two edges later, while the core, out of reset and
answering the request that was still up, copied new segments into it.

The ``core_reset`` run now ends with a snapshot sweep. Each of its 200
trials counts 0x101 to 0x17F rows and tracks outside every crossing, then
a ``presetn`` pulse restarts the snapshot handshake at a known ``pclk``
edge. A core reset of 8 cycles follows that edge by 34.0 to 97.7 ns, in
steps of 320 ps, which covers one whole handshake (its request rises about
40 ns after the edge, and the next one 60 ns later). ``TRACKS_DROPPED`` and
``ROW_ERRORS`` are read back to back from the end of ``presetn`` until 70
cycles after the reset, and each read must return the count before the
reset or 0. On the RTL before the change::

    BENCH FAIL core_reset: pclk edge 3482: read of 0x024 (event at cycle 36805) returned 00000100, expected 00000143 or 00000000

A scratch copy of the bench that reported every miss instead of stopping
found 7 torn reads in 3 of the 200 trials, all 0x100. With the core reset
leaving the handshake's request synchronizer and acknowledge alone, the
run passes. The table gives the sign-off command's figures with ``--only
design,bench,coverage,mutants``.

======================== ========================== ==========================
Figure                   before (bench_4)           after (snapshot sweep)
======================== ========================== ==========================
``core_reset`` run       6 us simulated, passes     96 us simulated, passes
Copy runs passing        16 of 16                   16 of 16
Copy coverage            100% / 99.6%               100% / 99.6%
Copy mutants, all        28 of 30 (93.3%)           28 of 30 (93.3%)
Copy mutants, control    20 of 20 (100%)            20 of 20 (100%)
======================== ========================== ==========================

The two copy survivors are those of bench_4. The RTL of the tile did not
change and its bench was not run again. Gate-level simulation runs in the
next ``make signoff``.

bench_6
-------

No run put a core reset into the one cycle in which a status counter
carries out of a segment. Each carry is a register of its own
(``carry_out`` in ``egid_counter``), up for the one cycle after its segment
wraps. With its reset lost (``rtl/egid_counter.sv`` line 68,
``carry_out <= 1'b0;`` taken out) a carry that is up when the reset comes
stays up through it, and the next segment counts once when the core leaves
reset, so the counter reads 0x100 instead of 0. Every run passed with that
fault in.

The ``core_reset`` run now ends with a carry sweep of 34 trials. In each,
stray rows and tracks count one a cycle in ``TRACKS_DROPPED`` and
``ROW_ERRORS`` from 0, ``rst_core_n`` falls a given number of cycles after
the first of them and stays low for 8 cycles, the inputs stop 4 cycles
after it falls (before the release, as the specification asks), and both
counters are read 160 cycles after the release and must read 0. The first
33 trials fall at offsets 238 to 270. At offset 254 the reset reaches both
counters in the cycle in which the carry out of segment 0 is up (after
the 256th input). An early draft of the sweep, with offsets 230 to 289,
found that cycle: with line 68 taken out, the read of ``TRACKS_DROPPED``
failed first at offset 254, and a scratch copy that read only
``ROW_ERRORS`` failed at offset 254 too. The last trial counts 65,539
inputs and resets at offset 65535, in the cycle of the carry out of
segment 1 (after the 65536th input).

Each fault below was put into a scratch copy of the RTL, outside the
repository, and the copy's bench run with ``signoff run signoff/egid.toml
--only design,bench``:

=============================================== ==============================================================================================
RTL                                             ``core_reset`` run
=============================================== ==============================================================================================
as committed                                    passes (16 of 16 runs pass)
line 68 taken out (the carries of segments 0-2) ``BENCH FAIL core_reset: pclk edge 10332: read of 0x024 (event at cycle 109508) returned 00000100, expected 00000000``
reset lost on the carry out of segment 0 only   the same failure
reset lost on the carry out of segment 1 only   ``BENCH FAIL core_reset: pclk edge 17273: read of 0x024 (event at cycle 183113) returned 00010000, expected 00000000``
reset lost on the carry out of segment 2 only   passes: a miss
=============================================== ==============================================================================================

The miss stays listed. The carry out of segment 2 comes after 2^24
(16,777,216) counted inputs, 15.8 ms at 0.943 ns. The bench simulates the
copy at about 21 us a second, so one trial would take about 13 minutes,
against 40 seconds for all runs together. No input of the copy sets a
counter other than by counting, so no shorter run reaches that cycle.

The table gives the sign-off command's figures with ``--only
lock,design,bench,mutants,coverage`` (``make ci-bench``), before the sweep
(commit aa7aaac) and with it; run times are Verilator's wall times, summed
over the runs. The mutants drawn are the same, and so are
the copy's two survivors of bench_4. The tile's bench runs the same cases
and passes (15 of 15 runs).

======================== ========================== ==========================
Figure                   before (bench_5)           after (carry sweep)
======================== ========================== ==========================
``core_reset`` run       96 us simulated, 4.5 s     173 us simulated, 8.3 s
All copy runs            16 of 16, 6.9 s            16 of 16, 10.2 s
Copy coverage            100% / 99.6%               100% / 99.6%
Copy mutants, all        28 of 30 (93.3%)           28 of 30 (93.3%)
Copy mutants, control    20 of 20 (100%)            20 of 20 (100%)
======================== ========================== ==========================

The layout of closure_8 was signed off with the cases from before the
sweep; the RTL did not change, and the next ``make signoff`` runs the bench
with the sweep at both levels.
