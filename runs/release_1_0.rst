.. ----------------------------------------------------------------------------
.. release_1_0.rst    Release runs of the sign-off command for release 1.0
.. ----------------------------------------------------------------------------

=================================================
Release 1.0: release runs of the sign-off command
=================================================

Release 1.0 is made when the sign-off command, run with ``--release`` on
each configuration, gives SIGNOFF PASS with nothing open. A release run is
a whole run that also plants the faults marked ``release = true`` (those
that need the layout) and in which nothing may be open; it cannot be
limited to some checks. ``signoff/pending`` lists nothing.

.. table:: Release runs

   ======================== =============================== =========== ============== ============
   Configuration            Stepping                        Commit      Verdict        Run time
   ======================== =============================== =========== ============== ============
   ``refcount_tracker``     base, 1.20 GHz, run 007         ``290ce28`` SIGNOFF PASS   4 h 37 min
   ``refcount_tracker_eco`` revision, 1.25 GHz, run 007     ``238cb9d`` SIGNOFF PASS   4 h 30 min
                            and the rounds of ``7a74b64``
   ======================== =============================== =========== ============== ============

1. Base
=======

``signoff run signoff/refcount_tracker.toml --release -j 8 --out
build/signoff/release_base`` on commit ``290ce28``, with the work tree
clean. The build folder held synthesis and run 007 as make builds them from
committed files (the base's final DEF is byte-identical to the one that a
clean checkout of the same commit built, section 3), and the GDS and views
that ``make gds views`` wrote just before the run. The run took 4 h 37 min
at 8 cores; the single-threaded constraint audits of the slow corner took
2 h 40 min of it, one after the other, and the drop check waited for them.
Its last lines:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 5309 s
   PASS  placement    4 of 4 items passed, 9970 s
   PASS  clocks       16 of 16 items passed, 15074 s
   PASS  sdc          21 of 21 items passed, 15075 s
   PASS  ir           2 of 2 items passed, 15534 s
   PASS  routing      5 of 5 items passed, 15957 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       6 of 6 items passed, 670 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=213.34 period_ns=0.8333 setup_slack_ns=0.012784 hold_slack_ns=0.006239 ... die_aspect=1.1304
   SIGNOFF PASS refcount_tracker: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared all 18 figures with the ``refcount_tracker``
rows of ``runs/signoff.csv``, which the recording run of commit
``1b21405`` wrote, and found each within its tolerance: setup +12.8 ps and
hold +6.2 ps in both modes at every corner, 213.3 mW on the workload, a
die of 113,970 um2 at an aspect of 1.13. Its drop check read 2.52% on VDD
(17.6 mV at (47.4, 25.1) um) and 1.93% on VSS, the recording run's figures,
under the 2.80% that the specification allows the base (section 9.2). The
mutants check caught 27 of 30 mutants and 17 of 20 control mutants.

The faults check planted all six faults of the project's own checks in
copies of the build, the five marked for release runs among them (the
recording run had planted only the reset fault), and each check failed
with its message:

.. code-block:: text

   credit_reset_lost   the command exited with 2 and printed 'cmd0_ready is unknown'
   slvt_swap           the command exited with 2 and printed 'FAIL slvt share'
   macro_turned        the command exited with 2 and printed 'FAIL macro-orientation'
   sdc_unmatched_port  the command exited with 2 and printed '1 SDC queries match nothing'
   scan_flops_swapped  the command exited with 2 and printed 'positions differ from the scan order'
   clock_slew_limit    the command exited with 2 and printed 'pin slews over their limit'

2. Revision
===========

``signoff run signoff/refcount_tracker_eco.toml --release -j 8 --out
build/signoff/release_eco`` on commit ``238cb9d``, with the work tree
clean. Commit ``238cb9d`` differs from ``290ce28`` only in documents (the
README, the run records and the ECO and verification notes); the build folder held synthesis, run 007, the
three rounds and the views as make builds them from committed files, the
same build that the base's release run read (the rounds' DEFs
byte-identical to the clean checkout's, section 3). The run took
4 h 30 min at 8 cores, one whole run at a time; the machine's memory in
use stayed under 23 GB. This time the drop check ran after 1 h 23 min,
before the constraint audits of the slow corner, which took most of the
rest. Its last lines:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 4829 s
   PASS  ir           2 of 2 items passed, 5001 s
   PASS  clocks       16 of 16 items passed, 15276 s
   PASS  sdc          21 of 21 items passed, 15276 s
   PASS  routing      5 of 5 items passed, 16116 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 36 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=217.5 period_ns=0.8 setup_slack_ns=0.006681 hold_slack_ns=0.003516 ... eco_touched_cells=2449
   SIGNOFF PASS refcount_tracker_eco: 31 passed; not applicable: antenna, rebuilt, levels

The record check compared all 17 figures (19 items with its own two) with
the ``refcount_tracker_eco`` rows of ``runs/signoff.csv``, which the
recording run of commit
``2bb4e38`` wrote, and found each within its tolerance: setup +6.7 ps and
hold +3.5 ps at 800 ps, 217.5 mW on the workload, 2,449 instances touched.
Its drop check read 2.62% on VDD (18.3 mV) and 2.01% on VSS (14.1 mV), the
recording run's figures, under the 3% of the specification (section 9.2).
The frozen check passed all 5 items against the base's final database, the
mutants check caught 27 of 30 and 17 of 20 control mutants, and its DRC
check left 143,366 markers unjudged, in rules that stock blocks break too
(143,361 in the base's run).

The faults check planted the four faults of the revision's own checks in
copies of the build and each check failed with its message:

.. code-block:: text

   eco_all_slvt      the command exited with 2 and printed 'FAIL slvt share'
   eco_strap_moved   the command exited with 2 and printed 'FAIL grid VDD'
   eco_cells_moved   the command exited with 2 and printed 'FAIL touch'
   eco_macro_moved   the command exited with 2 and printed 'FAIL macros'

3. Clean checkout
=================

A clean checkout of commit ``290ce28`` with an empty build folder ran
``make gds picture views eco-gds views-eco picture-eco`` in 21 minutes, at
the make file's thread counts, beside the base's release run. Its final
DEF of the base and of each of the three rounds, and its final netlists of
the base and of round 3, are byte-identical to those of the build folder
that the release run read, and both pictures are identical to the ones
committed in ``runs/`` (*Run 007: extra hold on the free port only* and
*Run 007 revision: ECO rounds within port skew*). The project's own checks
that ``make signoff`` runs after the two sign-off runs then passed in that
checkout, in 9 minutes:

.. code-block:: text

   check-floorplan rc=0 12 s
   check-flow rc=0 20 s
   vt-mix rc=0 2 s
   scan-shift rc=0 20 s
   clock-report rc=0 337 s
   reset-xcheck rc=0 1 s
   eco-checks rc=0 19 s
   scan-shift-eco rc=0 19 s
   eco-equivalence-1 rc=0 29 s
   eco-equivalence-2 rc=0 30 s
   eco-equivalence-3 rc=0 28 s

``make signoff`` itself, which runs both whole sign-off runs one after the
other (about ten hours with the times above), was not run as one command.

4. Against the README
=====================

Every base figure of the README's targets table that the base's release
run measures (setup and hold slack, power, drop on both rails, mutants, die
area and aspect) equals that run's, and every revision figure that the
revision's release run measures (setup and hold slack at 800 ps, power,
drop on both rails, mutants, touched instances) equals that run's. The
README's revision figures still name the recording run of commit
``2bb4e38``, whose figures the release run repeated.

5. What the release runs leave unchecked
========================================

A check of the sign-off command can pass on less than the whole design; it
then prints a note. The notes below are those of the base's release run,
and the revision's release run printed the same ones but for two counts
(143,366 DRC markers not judged, 103 files left out of the faults check's
copies). None of them is a failure, and what they leave out is not covered
by the release verdict; what the project runs beside each is named with
it.

.. table:: Notes of the release runs

   ============== ===================================================== ==========================================
   Check          Note of the sign-off command                          What stands beside it
   ============== ===================================================== ==========================================
   equiv, rtl     compared only with ``scan_en`` at 0, and the nine     The shift simulation through every chain
                  ``scan_out`` outputs not compared                     of the final netlist of both steppings
                                                                        (``make scan-shift``, ``make
                                                                        scan-shift-eco``), against the full scan
                                                                        order of the views
   rtl            not a full proof: 404 of 114,312 compare points       The equivalence tool's proofs of the
                  (the write-data inputs of bank 5's record macros      routed netlist (``make equivalence`` in
                  among them) rest on 20,000 random cycles              CI) and of each round
                                                                        (``make eco-equivalence-N``) are whole
                                                                        proofs, with ``scan_en`` held at 0 and
                                                                        the 36 macros compared at their pins
   mutants        27 of 30 caught, 17 of 20 in control logic; 28        Survivors 5, 18, 24 and control 96, 103,
                  mutants set aside by rule, without proof, and         106 are listed in *Verification*; no
                  redrawn                                               test catches them yet
   crossings      ``hresetn`` listed with a reason and not verified;    The four-state reset check (``make
                  structure only; the shift mode not searched           reset-xcheck``)
   drc            231 of the die's 1,152 windows; 143,361 markers in    The router's own check: 0 violations
                  14 rules that stock blocks break too, not judged;
                  the macros taken as their LEF pins
   lvs            the kit has no LVS deck: metal and vias traced to     None; no device was extracted
                  the cells' pins
   antenna        the kit has no antenna rules                          None
   corners        one set of RC rules for the slow and fast corners     None
   slack          paths through the macros are estimates (typical       None
                  timing views only)
   power, ir      activity from a run without cell delays (no glitch    None; the drop has 0.38 to 0.48 points
                  power); the macros' power is what Liberty and the     of margin to the 3% limit
                  3 mW per macro of the limits state; ideal supplies
                  at the listed points
   faults         the copies lack the built files of over 1 MB (99 in   Each fault names the files it needs
                  the base's run, 103 in the revision's)
   ============== ===================================================== ==========================================
