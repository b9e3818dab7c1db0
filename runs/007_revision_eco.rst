.. ----------------------------------------------------------------------------
.. 007_revision_eco.rst    The 1.25 GHz revision on run 007
.. ----------------------------------------------------------------------------

==============================================
Run 007 revision: ECO rounds within port skew
==============================================

.. image:: 007_revision_eco.png

The 1.25 GHz revision is run 007 changed by the three ECO rounds of commit
``7a74b64`` (``make eco-rounds`` at 8 threads). The picture is the last
round's layout drawn by ``make picture-eco``: the cells that round 1 swapped
to SLVT are green; the fourteen cells of rounds 2 and 3 are too few to show
at this scale. The rounds are described in *Reference-count tracker:
1.25 GHz timing ECO*, section 5.

1. Change
=========

The rounds of commit ``7a5c979`` met 800 ps, but the sign-off command's
clock check failed them on port skew: round 2 had put a clock buffer of its
own on each ready register and on four credit registers of the command
ingresses, which took the first ready register 54.6 ps after the port
registers' mean clock arrival at the slow corner, where 5% of the period
(40 ps) is allowed. Round 2 now keeps every port register within 4.8% of
the period of its clock's mean, and it wins the setup time back with three
more clock edits that move small groups of registers together: the leaf
buffer of a late register is also tried at the smaller sizes of its
flavour, and the one or two buffers above it at a slower flavour. Its hold
bar leaves ends with over 200 ps of setup slack to round 3's hold repair.

2. Results
==========

The flow's figures of both sets of rounds are compared in the next table
(functional mode at 800 ps, on each round's extracted wires; the port
registers' distance from their mean is the rounds' own measure, on late
arrivals at the slow corner).

.. table:: Rounds on run 007

   ================================== ============== ==============
   Figure                             ``7a5c979``    ``7a74b64``
   ================================== ============== ==============
   Setup, slow (ps)                   +1.87          +3.45
   Hold, fast (ps)                    +4.36          +4.94
   Port registers, furthest from mean 53.5 ps        36.0 ps
   (OCV derate taken off)
   Clock buffers of their own         6              0
   Leaf or upper clock buffers edited 1              4
   Instances touched                  2,454          2,449
   SLVT share                         17.0%          17.0%
   Router violations                  0              0
   ================================== ============== ==============

3. Sign-off
===========

The recording whole sign-off run of commit ``2bb4e38`` (``signoff run
signoff/refcount_tracker_eco.toml --record -j 8`` from a clean checkout, on
the last round's layout, 5 h 07 min) gives SIGNOFF PASS, and its figures are
the ``refcount_tracker_eco`` rows of ``runs/signoff.csv`` (written by that
command). Its last lines:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 4954 s
   PASS  power        4 of 4 items passed, 5399 s
   PASS  ir           2 of 2 items passed, 11354 s
   PASS  clocks       16 of 16 items passed, 17568 s
   PASS  routing      5 of 5 items passed, 18363 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 44 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=217.5 period_ns=0.8 setup_slack_ns=0.006681 hold_slack_ns=0.003516 ... eco_touched_cells=2449
   SIGNOFF PASS refcount_tracker_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Its drop is 2.62% on VDD (18.3 mV) and 2.01% on VSS, 0.10 and 0.08
points above the base's, and its worst VDD point is the base's, at (47.4,
25.1) um at the west end of the spine; the map of its VDD drop uses the
scale of the others (red is 21 mV). At 800 ps its slack check reads
+6.7 ps of setup and +3.5 ps of hold at the slow corner, its clock check
passed all 16 items, port skew among them, and its mutants check caught
27 of 30 (90%) and 17 of 20 control mutants. The power on the workload is
217.5 mW at 1,972 commands per 1,000 cycles.

.. image:: 007_revision_drop_vdd.png

4. Rebuild from a clean checkout
================================

From a clean checkout of commit ``0d01291`` with an empty build folder,
``make gds picture views eco-gds views-eco picture-eco`` rebuilt synthesis,
the base, the three rounds, both sets of hand-off views and both pictures
in 13 minutes, and the project's own checks that ``make signoff`` runs
after the two sign-off runs then passed (``check-floorplan``,
``check-flow``, ``vt-mix``, ``scan-shift``, ``clock-report``,
``reset-xcheck``, ``eco-checks``, ``scan-shift-eco`` and
``eco-equivalence-1`` to ``-3``, 9 minutes). The base's and the last
round's DEF were byte-identical to those that the sign-off run read, and
the revision's picture to the one above. ``make signoff`` itself, which
also runs both whole sign-off runs one after the other (about nine hours),
was not run.

5. What failed or went unchecked
================================

- Setup at the slow corner is +6.7 ps in the sign-off command's slack
  check and +3.45 ps in the flow, and hold +3.5 ps in the sign-off
  command's, under the rounds' own margins of 10 ps and 4 ps; the limits
  (no negative slack) are met, with little room left.
- No run with ``--release``, so release 1.0 has not been made. Each takes
  four to five hours; one whole run held up to 29 GB of the machine's 47 GB
  (with a rebuild beside it), so the base's and the revision's runs were
  made one at a time and not side by side.
- ``make signoff`` was not run as one command from a clean checkout; its
  builds and the project's own checks were (section 4).
- The workload run of the power check writes ``SIGNOFF clock core_clk
  0.800000 0`` in its log, a count of 0 where the base's run writes
  21,503 at 0.8333 ns; the power check passed with 217.5 mW, 1.02 times
  the base's at 1.04 times its clock. The line comes from the sign-off
  command and was not looked into further.
