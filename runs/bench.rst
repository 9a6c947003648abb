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
* coverage: 100% and 99.6% of lines (267 of 268; not
  ``rtl/egid_track_match.sv:350``);
* mutants: 28 of 30 caught (93.3%), control 19 of 20 (95%); one mutant of
  each draw was proved equivalent (a broadcast copy's ``trk_slot[3]``, which
  no slot below six sets, and a tile's ``u_partner_gate`` enable stuck at 1).

Three mutants survived, and none has a better test yet; they stay listed here
as misses:

* ``rtl/egid_chain.sv:43``, tile 4's ``in_word[39]`` (the valid bit of the
  chain's input word) stuck at 1 in the compare that orders two words. The
  likely cause, not checked: no bench case has tile 4's input word invalid
  while its own word is valid at the same hand-off.
* ``rtl/egid_clock_gate.sv:9``, a clock gate's clock inverted at the cell
  of one of tile 0's ``u_sums`` column gates. Why no output word changes
  was not found.
* ``rtl/egid_config.sv:137``, ``u_config.snapshot_copy`` stuck at 1 as the
  condition that clears ``snapshot_request`` (control draw). The likely
  cause, not checked: the status runs read the counters after the traffic
  has stopped, when a repeated snapshot gives the same values.

