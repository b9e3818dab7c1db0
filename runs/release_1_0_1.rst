.. ----------------------------------------------------------------------------
.. release_1_0_1.rst    Testbench additions and function checks of release 1.0.1
.. ----------------------------------------------------------------------------

======================================================
Release 1.0.1: testbench additions and function checks
======================================================

Release 1.0.1 changes the testbench, the macro's simulation model, the
interface's statement of three guarantees and the sign-off targets of the
Makefile. The RTL, the constraints, the flow and both layouts are those of
release 1.0 (commit ``238cb9d``): a clean checkout of commit ``a6498b4``
built the base's final DEF byte-identical to the one that the release runs
of 1.0 read (section 3).

1. What changed
===============

The changes close the gaps that the release runs of 1.0 left in the
testbench. They are listed in the next table.

.. table:: Changes of release 1.0.1

   ========================================= ===================================================
   Change                                    Effect
   ========================================= ===================================================
   Memory image of entries near the count    The hazards run reaches a saturated count in every
   limit, loaded by the macro model after    bank and checks every outcome at the limit
   the table clear                           (verification, section 1.6); mutant 5 is caught
   Latency of updates beside a bucket whose  The booked-port rule's guarantee (interface,
   held commands drain (latency run)         section 7) is checked; mutants 24 and 96 are caught
   Lookups and an illegal command while an   The carrier of an armed injection and the latency
   injection is armed (errors run)           of the other commands (interface, section 5)
   State left by an uncorrectable record     Every item of the interface's list (section 4), in
   (errors run)                              every bank
   Targets ``signoff-base`` and              ``make signoff`` in two parts that each build from a
   ``signoff-eco``                           clean checkout
   Proofs of the three survivors             Mutants 18, 103 and 106 are shown to change no
   (``make mutant-proofs``)                  output of the bank (section 3)
   ========================================= ===================================================

The errors run's older double-bit case flipped bits 16 and 17, which lie in
the other way's codeword, so the fingerprint that the case called damaged
was never uncorrectable. It now flips bits 80 and 81. The workload run is
unchanged, so the power and drop figures of release 1.0 stand.

2. Function checks
==================

``signoff run CONFIG --only lock,design,bench,gatesim,coverage,mutants
--record -j 4`` ran on commit ``6d5b111`` for each configuration, with
``--out build/signoff/rec_base`` and ``build/signoff/rec_eco``. Each took
20 minutes at 4 cores. Their lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  bench        16 of 16 items passed, 174 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  gatesim      24 of 24 items passed, 926 s
   PASS  mutants      2 of 2 items passed, 1227 s
   N/A   record       2 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL refcount_tracker (not signed off): 6 passed; ...

   PASS  gatesim      24 of 24 items passed, 965 s
   PASS  mutants      2 of 2 items passed, 1220 s
   SIGNOFF PARTIAL refcount_tracker_eco (not signed off): 6 passed; ...

The results of both configurations are given in the next table. The two
figures that the runs recorded, the workload's rate and the latency
without contention, equal those of release 1.0, so ``runs/signoff.csv`` is
unchanged.

.. table:: Function checks of release 1.0.1 against release 1.0

   ============================= ====================== ========================
   Figure                        Release 1.0            Release 1.0.1, both
                                                        configurations
   ============================= ====================== ========================
   Sustained rate (workload)     1978 / 1,000 cycles    1978
   Latency without contention    8 cycles               8
   Twelve runs on the RTL        9.1 s                  8.7 s (base), 8.2 s (ECO)
   Lines, branches covered       98.9%, 98.8%           100%, 100%
   Mutants caught                27 of 30               29 of 30
   Control mutants caught        17 of 20               18 of 20
   Gate-level runs               24 of 24 items         24 of 24 items
   ============================= ====================== ========================

The draw of mutants is that of release 1.0. Mutant 5 (saturation compare
stuck at 0, bank 4) is caught by the hazards run, and mutants 24 and 96
(the booked-port rule always true and inverted, bank 4) by the latency run.
Mutants 18, 103 and 106 survive (section 4).

3. Surviving mutants
====================

The equivalence tool gave no answer (exit 2) on the three survivors: on
the conflict queue held to the bank's writes after 412 s, and on the bank
after 481 s and 1,036 s (``make mutant-equivalence``; verification,
section 3.2). Open tools stand in for that step. ``make mutant-proofs``
builds a miter of the frozen and the mutated RTL from a zero start, with
``scan_en`` at 0 and every macro cut out with its pins compared, and proves
it with SymbiYosys (ABC ``pdr``, and ``scorr`` before it on the bank, where
helper invariants of the pipeline registers are asserted with the outputs).
On the files of this release it passed in 9 min 25 s.

.. code-block:: text

   conflict-tag0-combine: PASS 0 276 after 276 s (limit 1200 s, mode prove)
   issue-inject: PASS 0 104 after 98 s (limit 1200 s, mode prove)
   secded-single: PASS 0 150 after 145 s (limit 1200 s, mode prove)
   fault: FAIL 2 4 after 4 s (limit 1200 s, mode prove)
   fault-bank-bmc: FAIL 2 57 after 52 s (limit 1200 s, mode bmc)

Mutants 106, 103 and 18 are therefore proved to change no output of the
bank. The sign-off command still counts them as survivors, because its own
proof does not finish on the whole design, and its bar of 26 of 30 is met
without them.

4. Sign-off in two parts
========================

``make signoff-base`` builds the base from a clean checkout to GDS, views
and picture, runs its whole sign-off run and then the project's own checks
of the base. ``make signoff-eco`` builds the rounds on the routed base, the
revision's views and picture, runs the revision's whole run and then its
checks. Each part fails if any of its steps fails, and runs every step even
after one has failed.

``make signoff-base`` ran once from a clean checkout of commit ``a6498b4``,
which adds the two targets to release 1.0 and holds none of this release's
tests. The checkout had an empty build folder, and the flow ran at 8
threads (``FLOW_THREADS=8``) on CPUs 7 to 14, with the own checks on CPUs
11 to 14. The target exited 0 after 4 h 46 min: the flow to GDS, views and
picture took about 14 minutes, the whole run 4 h 26 min and the own checks
about 7 minutes. Its largest process held 23.6 GB. The base's final DEF
that it built is byte-identical to the one that the release runs of 1.0
read. The whole run's last lines:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 15981 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 8 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS refcount_tracker: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The record check found all 18 figures equal to the recording run's (setup
+12.8 ps, hold +6.2 ps, 213.3 mW, a drop of 2.52%). Every own check of the
base passed: the floorplan and flow checks, the Vt mix (15.2% SLVT), the
scan shift, the clock report and the four-state reset check. The lock
check was N/A, because the clean checkout lay outside the project's usual
folder (section 5). The run did not plant the faults marked for a release,
as ``make signoff`` runs without ``--release``.

On the files of this release, the scan shift of both steppings and the
four-state reset check, which read the changed macro model, passed again.

5. Still open
=============

* Neither part has yet run from a clean checkout of the release commit, so
  release 1.0.1 is not made. Each takes about five hours at 8 cores. Two
  side by side do not fit in the machine's 47 GB, because each whole run
  holds over 20 GB at its peak, so the two parts take two runs of about
  five hours each.
* The first run of ``make signoff-base`` (section 4) was made on commit
  ``a6498b4``, before the tests of this release. It shows that the target
  builds from a clean checkout and fits in its time, and not that the
  release's bench passes in it. The release's bench passes in the function
  checks of section 2.
* The clean checkout of ``a6498b4`` was made outside the project's usual
  folder, where no locked limits lie beside it, so that run's ``lock`` check
  had nothing to compare (N/A). The function checks of section 2 compared
  the lock and passed.
