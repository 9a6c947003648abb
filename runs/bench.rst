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
