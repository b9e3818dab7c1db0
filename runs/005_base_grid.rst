.. ----------------------------------------------------------------------------
.. 005_base_grid.rst    Base with the channel straps, closed again
.. ----------------------------------------------------------------------------

==================================================
Run 005: channel straps, timing and SLVT closed
==================================================

.. image:: 005_base_grid.png

Run 005 is the layout of commit ``5aa6c35`` (RTL of commit ``d89f0e4``),
built by ``make route gds picture`` at 8 threads. It changes the power grid
where run 004's drop was found, and closes timing and the SLVT share again
on the new grid. Runs 010 to 014 in the table below are the trial layouts
of this work, named by their build folders.

1. Static drop
==============

Run 004 failed the drop limit with 3.08% on VDD and 3.09% on VSS. The
router's own drop analysis was set up with the same bump points and the
sign-off's instance power of run 004 (``make grid-drop``). It read 3.01% and
3.04%, within a tenth of a point of sign-off, and solves a rail in about
ten seconds, so each grid was judged on run 004's placement and currents
before a layout was built. A layer's share of the drop is the fall of the
worst drop when that layer alone is taken as ideal.

.. table:: Drop at the worst VDD point by layer, run 004 placement

   ============================== ============ ============
   Layers taken as ideal          Grid of 004  Grid of 005
   ============================== ============ ============
   None                           21.1 mV      15.2 mV
   M1 and M2 rails                7.7 mV       7.7 mV
   V1 to V6 (stacks to M7)        15.9 mV      11.8 mV
   M7                             20.7 mV      10.6 mV
   M8, M9 and their cuts          18.7 mV      9.2 mV
   M4 to M6 (macro grid)          21.0 mV      not run
   ============================== ============ ============

In run 004 the rails and the stacks held about 90% of the drop. The worst
points were channel rows at the macros' edges: the rows end at the halos,
so they reached only the M7 pair at the channel's centre, 8 um of rail
away, and each stack there carried up to 100 uA (about 5 uA in the spine).
Two more M7 pairs over each channel took the worst drop on the same
placement to 2.18% (VDD) and 1.89% (VSS). The worst point moved to the
spine, at a large clock buffer, where rails, stacks, M7 and mesh now share
the drop. The cells cause 93% to 96% of the drop at the worst points,
which sets the base's budget of 2.80% in the specification, section 9.2.

The drop of run 005 itself is given in section 4.

2. Timing and threshold mix
===========================

The first layout on the new grid (trial 010) ended at -12.7 ps. The
failing paths ran from ``free_ready`` to the free egress, whose queue the
placer had left in the middle of the die: the path to the port's clock
gate was 189 um of wire for 63 um of distance, and the gate is clocked
157 ps ahead of the registers' mean arrival, which the port budget counts
from. The free egress is now fenced in the north band under its pins
(trial 012), and the registers at the end of the command ports' bank
select and of the free port's ready are built 25 ps late, as the credit
registers were in run 004. The paths that start at them kept 73 ps or more
in trial 010.

Trial 012 met 833.3 ps (+14.1 ps) but with 28.9% SLVT, over the 28% limit
and far over the plan's 20%. About 17,000 of its SLVT cells sat on paths
with 100 ps or more of slack. The closing ECO now moves every such cell to
its LVT twin, which has the same footprint, so no wire changes. The
revision's rounds need 33 ps more on a path, so these paths are not theirs.

.. table:: Trials and run 005 (flow timing, slow corner, 833.3 ps)

   ========================= ========= ========= ========= =========
   Figure                    004       010       012       005
   ========================= ========= ========= ========= =========
   WNS (ps)                  +7.2      -12.7     +14.1     +9.5
   TNS (ns)                  0         -0.04     0         0
   Hold (ps)                 +10.6     +9.7      +6.4      +6.3
   Standard cells            145,112   144,523   141,738   141,738
   SLVT share                24.3%     25.7%     28.9%     16.7%
   Router violations         0         0         0         0
   WNS at 800 ps (ps)        -26.1     not run   not run   -23.8
   TNS at 800 ps (ns)        -1.95     not run   not run   -0.99
   ========================= ========= ========= ========= =========

Trial 011 (late registers without the fence) met at +5.3 ps with 31.1%
SLVT and was not taken further.

3. Cells by origin
==================

The 141,738 standard cells of run 005 are broken down by origin in the next
table, from the names that each step gives its cells
(``scripts/cell_origins.py``). A hold buffer counts for the scan shift paths
when the net it drives reaches a scan input, and such nets also reach
functional loads. The second column is a layout built with the router's
default price of speed (trial 014, the same files at 4 threads).

.. table:: Standard cells by origin

   ================================ ========== ========== ==============
   Origin                           Run 005    Trial 014  Step
   ================================ ========== ========== ==============
   Synthesized logic                65,234     66,105     synthesis
   Scan flip-flops                  36,330     36,330     floorplan swap
   Port buffers                     631        631        placement
   Clock tree                       2,713      2,808      clock tree
   Setup and slew repair            29,997     30,653     all stages
   Hold buffers, functional paths   4,970      10,260     all stages
   Hold buffers, scan input nets    1,863      2,325      all stages
   Total                            141,738    149,112
   ================================ ========== ========== ==============

The repair price (``area_per_period`` 10 in the tool options) lets timing
repair spend area while the paths are still being built, rather than at the
end. The comparison in the next table shows what it bought. Power is the
router's estimate at the slow corner with an input activity of 0.1, for
comparison only. The static drop follows the cells' power, which the cells
cause almost all of at the worst points (section 1).

.. table:: Repair price, run 005 against trial 014

   ============================== ========== ==========
   Figure                         Price 10   Default
   ============================== ========== ==========
   WNS, 833.3 ps (ps)             +9.5       -5.8
   Hold (ps)                      +6.3       +7.1
   Standard cells                 141,738    149,112
   Cell and macro area (um2)      75,822     76,224
   SLVT share                     16.7%      15.5%
   Power estimate (mW)            281        302
   Cells' power estimate (mW)     192        208
   ============================== ========== ==========

The higher price gave 15 ps more slack with 7,374 fewer cells and about 7%
less power, so about 7% less drop at the worst points. Most of the
difference is in hold buffers on functional paths (10,260 against 4,970),
whose cause was not traced. Trial 014 ran at 4 threads and run 005 at 8, so
a few picoseconds of the difference may come from the thread count.

4. Sign-off
===========

A whole sign-off run with ``--record`` was started on run 005 from a clean
checkout of commit ``51959a8``. Every check that it finished passed except
the hold at the typical corner, which run 006 mends:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 680 s
   PASS  equiv        6 of 6 items passed, 691 s
   PASS  coverage     3 of 3 items passed, 975 s
   PASS  gatesim      24 of 24 items passed, 1559 s
   PASS  grid         7 of 7 items passed, 1947 s
   PASS  rtl          7 of 7 items passed, 2034 s
   PASS  mutants      2 of 2 items passed, 2690 s
   PASS  crossings    6 of 6 items passed, 3312 s
   PASS  lvs          7 of 7 items passed, 3827 s
   PASS  power        4 of 4 items passed, 4186 s
   PASS  drc          3 of 3 items passed, 4816 s
   PASS  electrical   13 of 13 items passed, 5317 s
   FAIL  slack        46 of 48 items passed, 5332 s
           fail hold/func/TT: -0.000531 ns (at least 0), free_ready to u_free_egress.fill[3][0]$_DFF_P_/D
   PASS  corners      11 of 11 items passed, 5332 s
   PASS  macros       7 of 7 items passed, 5381 s

The run was stopped during the constraint audit, before the drop, the
record and the verdict. With the instance power of its power check, the
router's drop analysis reads 2.28% on VDD (15.97 mV, at a leaf clock buffer
in the spine at (45.3, 24.6) um) and 1.83% on VSS, against 3.08% and 3.04%
of run 004 in the same analysis. The map below shows the VDD drop of run 005
(red is 21 mV), and the next table splits the worst point's drop by layer.

.. image:: 005_drop_vdd.png

.. table:: Drop at run 005's worst VDD point by layer (router's analysis)

   ============================== =========
   Layers taken as ideal          Drop
   ============================== =========
   None                           15.97 mV
   M1 and M2 rails                7.91 mV
   V1 to V6 (stacks to M7)        12.63 mV
   M7                             9.64 mV
   M8, M9 and their cuts          9.50 mV
   ============================== =========

The drop now shares out between rails, M7 and the mesh at a spine point
where large clock buffers sit, and the channels no longer hold the worst
points. The figure is under the 2.80% that the base may have (the
specification, section 9.2) by the router's analysis; sign-off's own drop
on the base is measured on run 006.
