.. ----------------------------------------------------------------------------
.. 007_base_free_port_hold.rst    Base with the free port's extra hold
.. ----------------------------------------------------------------------------

==============================================
Run 007: extra hold on the free port only
==============================================

.. image:: 007_base_free_port_hold.png

Run 007 is the layout of commit ``a8bee92`` (RTL of commit ``d89f0e4``),
built by ``make route gds`` at 8 threads, and it is the base that ships and
that the 1.25 GHz revision is built on. It is run 005 with two changes to
the flow's settings.

1. Changes
==========

* Only the free port's inputs keep the flow's extra 10 ps of hold. Their
  registers are built 25 ps late on the tree, and run 005 missed hold at
  the typical corner on one of their paths by 0.5 ps (record of run 006).
  Given to every input of the core clock, the same margin raised the drop
  beside the command ingress to 3.8% (run 006).
* The closing ECO keeps 10 ps of setup in hand instead of 5 ps, because
  sign-off read one path of the revision's first trial 9 ps worse than the
  flow did. It changed the result by 0.02 ps against the same layout with
  5 ps (trial 017), since the repair stops at the same end.

2. Results
==========

The flow's figures are compared with runs 005 and 006 in the next table
(slow corner, 833.3 ps, the flow's check of the routed database).

.. table:: Runs 005, 006 and 007

   ============================== ========== ========== ==========
   Figure                         Run 005    Run 006    Run 007
   ============================== ========== ========== ==========
   WNS, 833.3 ps (ps)             +9.5       -0.3       +1.2
   Hold (ps)                      +6.3       +6.0       +8.1
   WNS at 800 ps (ps)             -23.8      -24.8      -32.2
   TNS at 800 ps (ns)             -0.99      -1.76      -2.54
   Standard cells                 141,738    142,219    141,612
   Hold buffers                   6,833      8,871      8,611
   SLVT share                     16.7%      17.0%      15.2%
   Cell and macro area (um2)      75,822     75,738     75,637
   Router violations              0          0          0
   Drop VDD / VSS (router) (a)    2.28/1.83% 3.80/3.32% 3.62/3.12%
   ============================== ========== ========== ==========

(a) With the power of each run's own sign-off power check. The figures of
runs 006 and 007 come from a bench whose workload run carried the output
probe; section 3 gives run 007's with the traffic's own activity.

The worst setup end of run 007 is inside bank 4 (``u_update.event_corrected``),
which the closing ECO could not raise further. The slack at 800 ps is
measured by the revision's first round on its own extracted wires.

.. table:: Standard cells of run 007 by origin

   ================================ ==========
   Origin                           Cells
   ================================ ==========
   Synthesized logic                65,092
   Scan flip-flops                  36,330
   Port buffers                     621
   Clock tree                       2,713
   Setup and slew repair            28,245
   Hold buffers, functional paths   6,533
   Hold buffers, scan input nets    2,078
   Total                            141,612
   ================================ ==========

3. Static drop
==============

The router's drop analysis with the sign-off command's instance power of
run 007 reads 2.32% on VDD and 1.83% on VSS (213.3 mW in the power check,
``signoff run ... --only power`` on commit ``931c8b4``), under the 2.80%
that the base may have. The worst VDD point lies at a clock buffer in the
spine's west end, at (45.4, 24.6) um, as in run 005. The map below uses the
same scale as the other runs' maps (red is 21 mV).

.. image:: 007_drop_vdd_workload.png

The first figures read on this layout were 3.62% and 3.12% (216.5 mW),
with the worst point at the command ingress, (37.7, 24.6) um, and the
drop split by layer as in the next table. They were made with an activity
that the bench's output probe had inflated: in the workload run, from which
the sign-off command takes the activity, the probe turned every command
input over twice a cycle, so that each toggled 2.5 times a cycle instead of
0.5. The 1,583 cells within 15 x 10 um of the point drew 1.45 mW with it
and 0.59 mW without, most of it in the command ports' input buffers
(0.55 mW) and hold buffers (0.34 mW). Since commit ``931c8b4`` the workload
run carries no probe.

.. image:: 007_drop_vdd.png

.. table:: Drop at the worst VDD point by layer, inflated activity (router's analysis)

   ============================== =========
   Layers taken as ideal          Drop
   ============================== =========
   None                           25.33 mV
   M1 and M2 rails                8.85 mV
   V1 to V6 (stacks to M7)        19.88 mV
   M7                             14.60 mV
   M8, M9 and their cuts          16.41 mV
   ============================== =========

Against the inflated figure, M7 pairs at half the pitch from the core's
west edge to the first channel took the drop on this placement to 2.51% and
2.05%. Built into a layout (trial 019) they changed placement and routing
in the command ingress, which then missed setup by 15.7 ps and hold by
5.1 ps in the flow, so they were not kept, and with the traffic's own
activity they are not needed.

4. Sign-off
===========

The recording whole sign-off run of commit ``1b21405`` (``signoff run
signoff/refcount_tracker.toml --record -j 8`` from a clean checkout, on
this layout, 4 h 00 min) gives SIGNOFF PASS, and its figures are the rows
of ``runs/signoff.csv`` (written by that command). Its last lines:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 5058 s
   PASS  ir           2 of 2 items passed, 5198 s
   PASS  clocks       16 of 16 items passed, 13369 s
   PASS  faults       1 of 1 items passed, 7 s
           note: 5 faults are planted only at a release
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=213.34 period_ns=0.8333 setup_slack_ns=0.012784 hold_slack_ns=0.006239 ...
   SIGNOFF PASS refcount_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its drop is 2.52% on VDD (17.6 mV) and 1.93% on VSS, 0.2 and 0.1 points
above the router's analysis, with the worst VDD point at (47.4, 25.1) um
in the spine's west end; the map of its VDD drop uses the scale of the
others (red is 21 mV). Line and branch coverage are 98.9% and 98.8%, and
the mutants check caught 27 of 30 (90%) and 17 of 20 control mutants.

.. image:: 007_signoff_drop_vdd.png

5. What failed or went unchecked
================================

Nothing failed in the whole run. Five of the project's own checks are
planted as faults only in a release run (``--release``), which has not been
made, so in this run the faults check planted one fault. ``make signoff``
from a clean checkout was not run. The setup slack of +1.2 ps in the flow
is thin; sign-off read +12.8 ps.
