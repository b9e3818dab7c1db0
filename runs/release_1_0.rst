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
   ``refcount_tracker_eco`` revision, 1.25 GHz, run 007     not run     none           none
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

The revision's release run (``signoff run signoff/refcount_tracker_eco.toml
--release``) has not been made. Its recording whole run took 5 h 07 min,
and one whole run holds 19 to 29 GB of the machine's 47 GB, so the two
release runs were not run side by side. Until it gives SIGNOFF PASS,
release 1.0 is not made.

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

Every base figure of the README's targets table that the release run
measures (setup and hold slack, power, drop on both rails, mutants, die
area and aspect) equals the release run's. The revision's figures there
still come from its recording run of commit ``2bb4e38``.
