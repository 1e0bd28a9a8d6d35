Release 3.1 bench runs
======================

Run 60 is the bench work of release 3.1 on commit ``621ce4a``, whose design
files, RTL and databases are release 3.0's. It holds the seven draws of the
sign-off command's mutant check on revision 3's configuration before and
after the new checks, the timing of one configuration's gate-level and
mutant checks, the bench of every configuration, and a ``--record`` run of
each configuration.

Cause and fix
-------------

The fixed draw passed at 26 of 30, but ``--seed 2`` to ``--seed 7`` caught
19 to 26 of 30 on release 3.0's bench. Their survivors sat in behaviours that
no run drove to the point where the specification fixes an outcome: a sync
group's address against ``pc``, an odd ``SYNC_PERIOD``, flush completion,
record age at a ``CLOSE_CYCLES`` above 1, the restart into an open record,
``STATUS`` and the AXI ports around short resets, a reset with the FIFO clocks
gated, and the write-back rule with a drop on one edge. Sixteen checks were
added to existing runs and the two bench patches were made again, so each
design file keeps its twelve runs.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before, all / control
     - After, all / control
   * - fixed
     - 26 / 20
     - 26 / 20
   * - ``--seed 2``
     - 19 / 17
     - 21 / 19
   * - ``--seed 3``
     - 23 / 15
     - 26 / 18
   * - ``--seed 4``
     - 26 / 19
     - 27 / 19
   * - ``--seed 5``
     - 25 / 15
     - 27 / 18
   * - ``--seed 6``
     - 19 / 16
     - 22 / 19
   * - ``--seed 7``
     - 25 / 18
     - 26 / 19
   * - all seven, of 210 / 140
     - 163 / 120
     - 175 / 132

Lines from the draw of ``--seed 3`` after the change::

    PASS  mutants      2 of 2 items passed
            note: survivor 18 (all): te_assembler.sv:185: 'skid_count == 5'd0' stuck at 1, in the logic of u_slice3.u_asm.skid_records

and from ``--seed 2``, which stays below the bar::

    FAIL  mutants      1 of 2 items passed
            note: survivor 2 (all): te_funnel.sv:252: bit 0 of the value after 'flush_target <= pops_issued;' inverted

Every survivor, before and after, is listed with its reason in the
verification notes (Release 3.1).

Mutant proofs
-------------

``make mutant-proofs`` on commit ``a614ab6``, four tasks at a time, one
thread each, took about 160 s. A proof is expected to pass and a control,
probe or bad input to fail at the step shown::

    skid_admission/skid_always            none, the skid rule itself                    expected PASS  got PASS          7 s
    skid_admission/fixed_16               fixed draw number 16                          expected PASS  got PASS         18 s
    skid_admission/fixed_24               fixed draw number 24                          expected PASS  got PASS         21 s
    skid_admission/fixed_28               fixed draw number 28                          expected PASS  got PASS         19 s
    skid_admission/seed2_0                seed 2 number 0                               expected PASS  got PASS         20 s
    skid_admission/seed2_19               seed 2 number 19                              expected PASS  got PASS         17 s
    skid_admission/seed3_25               seed 3 number 25                              expected PASS  got PASS         18 s
    skid_admission/seed6_31               seed 6 number 31                              expected PASS  got PASS         18 s
    skid_admission/seed7_0                seed 7 number 0                               expected PASS  got PASS         18 s
    skid_admission/free_read              none, skid rule with the reader free          expected PASS  got PASS          6 s
    skid_admission/free_ts_valid          none, skid rule with ts_valid free            expected PASS  got PASS          6 s
    skid_admission/probe_excess_10        none, probe                                   expected PASS  got PASS          3 s
    skid_admission/sanity_base_15         none, sanity check of the compare             expected FAIL  got FAIL          1 s  step 3, te_assembler_proof.sv:829
    skid_admission/fixed_28_free_read     fixed draw number 28, control                 expected FAIL  got FAIL          2 s  step 8, te_assembler_proof.sv:829
    skid_admission/probe_no_admit         none, probe                                   expected FAIL  got FAIL          1 s  step 2, te_assembler_proof.sv:834
    skid_admission/probe_excess_6         none, probe                                   expected FAIL  got FAIL          1 s  step 4, te_assembler_proof.sv:837
    skid_admission/probe_skid_14          none, probe                                   expected FAIL  got FAIL          1 s  step 6, te_assembler_proof.sv:840
    skid_admission/original_8             none, bounded search on the design            expected PASS  got PASS         26 s
    skid_admission/seed3_18_8             seed 3 number 18, bounded search              expected PASS  got PASS         26 s
    skid_admission/deep_seed3_18_8        seed 3 number 18, bounded search              expected PASS  got PASS         63 s
    skid_admission/probe_full_7_original  none, probe                                   expected PASS  got PASS         68 s
    skid_admission/probe_full_8           seed 3 number 18, probe                       expected PASS  got PASS         51 s
    skid_admission/probe_full_6           seed 3 number 18, probe                       expected FAIL  got FAIL          2 s  step 10, te_assembler_proof.sv:847
    skid_admission/probe_full_7           seed 3 number 18, probe                       expected FAIL  got FAIL          4 s  step 13, te_assembler_proof.sv:847
    address_bytes/prove                   seed 2 number 14                              expected PASS  got PASS        107 s
    address_bytes/control                 seed 2 number 14, control                     expected FAIL  got FAIL         10 s  step 5, miter.sv:157
    clock_enables/sram_wen                seed 6 numbers 2 and 25                       expected PASS  got PASS          1 s
    clock_enables/sram_wgate              seed 6 number 9                               expected PASS  got PASS          1 s
    clock_enables/fifo_read_on            seed 5 number 11                              expected PASS  got PASS          3 s
    clock_enables/fifo_upper_read         seed 6 number 20                              expected PASS  got PASS          3 s
    clock_enables/clocks_write1           seed 2 number 13                              expected PASS  got PASS          4 s
    clock_enables/sram_wclkinv            seed 7 number 9, changes the write edge       expected FAIL  got FAIL          0 s  step 2, sram_miter.sv:79
    clock_enables/fifo_wrong_half_bare    none, bad input                               expected FAIL  got FAIL          2 s  step 6, fifo_miter_wrong_half_bare.sv:420
    clock_enables/clocks_write1_comb      none, bad input                               expected FAIL  got FAIL          1 s  step 7, clocks_miter.sv:166
    MUTANT PROOFS PASS: all 34 outcomes as expected

Bounded searches (``original_8``, ``seed3_18_8`` and the probes) are not
proofs; they give the figures quoted for seed 3, 18 in the verification
notes. The target was seen to fail on a mutated copy with one more change,
on a substitution that no longer finds its text, and on a time-out.

Checks of the new bench
-----------------------

- ``--only design,bench`` on release 1.3, revision 2 and revision 3: design
  14 of 14 and bench 16 of 16 each, with ``bench_load_start_ns`` 429,
  ``bench_load_end_ns`` 1433, ``bench_idle_start_ns`` 210,
  ``bench_idle_end_ns`` 2210 and 4 GB/s, as in release 3.0.
- Simulated time of the twelve runs on revision 3: 117 us before, 133 us
  after. The twelve runs took 3.8 s of wall time together.
- ``--only gatesim,mutants`` on release 1.3 at four cores, before and after:
  gate-level simulation 170 and 178 s (24 of 24 items), the fixed draw 274
  and 287 s, both passing with the same five survivors.
- ``--record --only lock,design,bench,coverage,mutants`` on each of the four
  configurations at eight cores, one after the other: every check passed,
  140 to 159 s each, and ``runs/signoff.csv`` came out unchanged.
- ``make known-faults``: the one-cycle ``clk_core`` reset misses on release
  1.3 and revision 3, and passes on a patch that keeps the reset at two
  cycles.

Not run here: the layouts' sign-off, which the release run (run 61) makes
from a clean clone on the new bench. The bench ran on the gate-level
netlists in run 60 for release 1.3 only.
