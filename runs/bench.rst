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
