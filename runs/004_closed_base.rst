.. ----------------------------------------------------------------------------
.. 004_closed_base.rst    Base closed at 1.20 GHz, whole sign-off run
.. ----------------------------------------------------------------------------

=============================================
Run 004: base timing closed, whole sign-off
=============================================

.. image:: 004_closed_base.png

Run 004 is the layout of commit ``a31d0c7`` (RTL of commit ``d89f0e4``),
built from a clean folder by ``make final gds``. It meets setup and hold in
both modes at every corner in the sign-off command's timing, and it is the
first layout on which the whole sign-off run reached timing, power and IR
drop.

1. Cause and fix
================

In run 003 every failing path started at a command input and ended at the
ready or credit registers of ``command_ingress``. Two causes were found in
the reports, and neither needed the RTL change that run 003 proposed.

* The port budgets count from the mean clock arrival at the registers, which
  the SDC takes when it is read. The stages after the tree read the SDC
  before their wires were estimated, so the flow kept the arrival of an
  earlier stage and read the port paths 40 ps worse than sign-off did
  (-46.5 ps against -6.6 ps on the same path). Each stage now reads the SDC
  again once its wires are estimated or extracted.
* The ready and credit registers were clocked 37 ps ahead of the mean, which
  the 5% derate on a 500 ps tree made a loss of about 90 ps on these paths.
  The tree now builds them 25 ps late, by a latency on their clock pins
  before the tree is built. The paths that start at them keep over 150 ps.

Timing repair was also allowed more area for each 1% of the period, since
it stopped with a fifth of the core free. Without that, the same run ended
at -12.0 ps. The last repair on extracted wires is a stage of its own
(``flow/eco.tcl``), which found nothing to do in this run.

2. Results
==========

The flow's figures at each stage are compared with run 003 in the next
table (slow corner, 833.3 ps).

.. table:: Run 003 against run 004

   ======================== =========== ===========
   Figure                   Run 003     Run 004
   ======================== =========== ===========
   WNS, clock tree (ps)     -20.2       -7.7
   WNS, global route (ps)   -42.6       -2.8
   WNS, routed (ps)         -46.5       +7.2
   TNS, routed (ns)         -2.01       0
   Hold, routed (ps)        +6.0        +10.6
   Router violations        0           0
   Utilization, placed      66.0%       65.9%
   SLVT share               19.8%       24.3%
   ======================== =========== ===========

Global routing left no overflow against the full track capacity. Against
the reduced capacity of the layer adjustments, 1,088 gcell edges were over
by 1,116 tracks in all, each with free tracks left. The routed database has
145,112 standard cells, 15,781 taps and 36 macros, and 75,826 um2 of cells
and macros (67.4% of the 356.78 x 315.36 um core). The macro clock pins lead
their bank's registers by 41.5 to 63.5 ps.

The whole sign-off run (``signoff run signoff/refcount_tracker.toml -j 4``,
started on commit ``a31d0c7``) gave the results below.

.. table:: Sign-off checks of run 004

   ============ ====== =======================================================
   Check        Result Figures and notes
   ============ ====== =======================================================
   lock         pass
   size         pass   106,239 synthesized cells
   design       pass
   structure    pass   20 unread AHB inputs, listed with their reason
   bench        pass   12 runs
   coverage     pass   lines 98.9%, branches 98.8%
   mutants      pass   27 of 30 over all modules, 16 of 20 in control logic
   gatesim      pass   synthesized and final netlist, four starts each
   equiv, rtl   pass   396 of 114,312 compare points rest on random cycles
   crossings    pass
   placement    pass
   macros, grid pass
   lvs          pass   metal and vias traced to cell pins (no device deck)
   drc          pass   231 of 1,152 windows; 127,028 markers in 15 rules that
                       stock blocks break too, not judged
   power        pass   214.9 mW, workload activity, macros at 3 mW each
   ir           fail   VDD 3.08% (21.5 mV), VSS 3.09% (21.6 mV), against 3%
   electrical   pass
   parasitics   pass
   corners      pass
   sdc          pass   constraints no easier than the specification's
   constrained  pass
   exceptions   pass
   clocks       pass   tree built, clock-pin slew and port registers near
                       the mean arrival
   slack        fail   setup +8.1 ps (func, SS), hold +10.4 ps (FF), TNS 0;
                       the one failing item was the pending row of run 003,
                       under which nothing failed, and it is now removed
   routing      pass   no open, short or rule marker
   goals        pass   rate 1978, latency 8 cycles, macro area
   record       error  runs/signoff.csv has no row, since the run was made
                       without --record
   ============ ====== =======================================================

These lines are taken from the run's report::

   PASS  mutants      2 of 2 items passed, 3769 s
   PASS  drc          3 of 3 items passed, 4098 s
   FAIL  slack        48 of 49 items passed, 5457 s
           fail pending/*: nothing fails under the pending row refcount_tracker:slack: remove the row
   FAIL  ir           0 of 2 items passed, 10090 s
           fail drop/VDD: 3.078 % (at most 3), 21.5 mV at rebuffer32932 (109.539, 48.33)
           fail drop/VSS: 3.0929 % (at most 3), 21.6 mV at clkbuf_9_21_0_core_clk (323.73, 280.8)

3. What failed or went unchecked
================================

The static drop is 3.08% on VDD and 3.09% on VSS against the limit of 3%.
The worst VDD point is at (109.5, 48.3) um, where the spine meets the bottom
macro row, and the worst VSS point near the north-east corner. A trial with
the M8 straps over the spine made as dense as over the tiles gave 3.15% on
VDD and 3.18% on VSS (216 mW in its power check), with the worst points
again at the bottom edge of the macro rows (x of 178 um). The M8 density is therefore not
what limits the drop, and the trial was not kept. The drop stands in
``signoff/pending``.

The verdict was SIGNOFF FAIL: 26 checks passed, and ir, slack (the stale
row) and record failed. The run took 4 hours 3 minutes at four cores,
mostly in the constraint audit of each mode at the slow corner, which ran
single-threaded for over an hour each on the extracted design. The
project's clock report (``make clock-report``) gives a register skew of
56.7 ps at the slow corner and a worst clock-tree slew of 97.3 ps, at the
input of a buffer two levels below a response-egress clock gate.

The scan shift simulation, the four-state reset check, the Vt mix and the
floorplan check passed on this layout. At 800 ps the routed database misses
setup by 26.1 ps with a TNS of 1.95 ns in the flow's timing, which is the
work of the ECO.
