eco-bench-4: the load against read-modify-writes
================================================

Commits 4134720 to 11d31d0 add the case ``rmw_win`` and a run of the same
name to the ECO bench. The dump of a BG1 ``Zc`` = 176 block loads while a
BG1 ``Zc`` = 16 block's 6,000-LLR copy wraps about seven times over its 34
words a bank, with 50% gaps in the LLR stream so that four or more buffer
entries stay free. A counter bound into the arbiter
(``tb/rmw_win_probe.sv``) counts the cycles in which a read-modify-write
refuses the load, the longest run of refusals, and the load's wins on a
read-modify-write's write, and of those the ones followed by a read of the
same word. Both dumps check every sum against the reference model. The run
fails if the load never meets a read-modify-write. It sits in an extra
bench, since it reaches inside the design and the listed bench must also
run on netlists, so it counts in the coverage check but not at a release.

The aim was a win on a read-modify-write followed by a read of the same
word. No input reaches one: outside a clear a bank engine is busy for at
most two cycles running (a write, then the next read), and each load step
starts after a cycle without a request, which restarts the refusal count,
so three refusals in a row come only from a clear. The run therefore does
not require that count to be above 0, which would fail every run. The
specification now says so (Meetings on one bank).

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make eco-bench`` at commit 516637a (bench and coverage of the ECO
       revision, 3 jobs)
     - bench 16 of 16 (99 s), coverage 99.8% of lines and 99.2% of
       branches (110 s); BG2 ``Zc`` = 192 iteration 1,494 cycles,
       longest LLR stall 92 cycles
   * - ``rmw_win`` on the ECO RTL
     - refused by a read-modify-write in 140 cycles, at most 2 in a row, 0
       wins on a write, 0 followed by a same-word read; BENCH PASS
   * - ``rmw_win`` on the base RTL with the ECO bench
     - 140 refusals; BENCH PASS
   * - ECO copies with the delayed write dropped, or reordered so that the
       read sees the old word
     - all 13 runs pass, since no delayed read-modify-write write occurs
   * - scratch arbiter in which the load wins every contested write (not
       the ECO rule)
     - 23 wins, 14 followed by a same-word read; BENCH PASS
   * - the same with the delayed write reordered
     - 35 wins, 16 followed by a same-word read; 7 beats of the last dump
       wrong, BENCH FAIL
   * - the same with the delayed write dropped
     - stopped by the held-request assertion at 921 ns; with the assertion
       off, 11 dump beats wrong, BENCH FAIL
   * - the run's own rule, with ``short`` in place of ``rmw_win``
     - 0 refusals, BENCH FAIL
   * - a scratch ECO folder with the run's pass condition inverted
     - coverage check FAIL, SIGNOFF FAIL (exit 1)

Not run: the mutation and gate-level checks with the new run (the extra
bench compiles from unchanged sources, so it catches no mutant). Coverage
leaves the bank engine's refused branches of ``if (granted)`` unreached in
both its read and write state, for the same reason.
