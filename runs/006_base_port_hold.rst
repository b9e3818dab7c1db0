.. ----------------------------------------------------------------------------
.. 006_base_port_hold.rst    Base with the ports' extra hold in the flow
.. ----------------------------------------------------------------------------

===================================================
Run 006: port hold at the typical corner (not kept)
===================================================

.. image:: 006_base_port_hold.png

Run 006 is the layout of commit ``8eba030`` (RTL of commit ``d89f0e4``),
built by ``make route gds`` at 8 threads. It is run 005 with one change to
the flow's constraints. It mended the hold that run 005 missed, raised the
drop, and was replaced by run 007.

1. Cause
========

The whole sign-off run of run 005 failed only on hold at the typical
corner, by half a picosecond on one path from the free port's ready.

.. code-block:: text

   FAIL  slack        46 of 48 items passed, 5332 s
           fail hold/func/TT: -0.000531 ns (at least 0), free_ready to u_free_egress.fill[3][0]$_DFF_P_/D; 1 of 78056 endpoints miss, by 0.000531 ns in all
           fail hold/scan_shift/TT: -0.000531 ns (at least 0), free_ready to u_free_egress.fill[3][0]$_DFF_P_/D; 1 of 78056 endpoints miss, by 0.000531 ns in all

The flow loads the slow and fast corners only and read this path at +7.0 ps.
The port budgets count from the register at the mean clock arrival, which
the constraints find in each corner: sign-off took a conflict-queue register
at 402 ps as the reference at the typical corner and a scrub register at
327 ps at the fast one. The capturing register is one of the free port's
registers that the tree builds 25 ps late, so its hold against an input
with no minimum delay is small at every corner. Sign-off read it at +2.8 ps
at the fast corner and -0.5 ps at the typical one.

2. Fix tried
============

In the flow's repair view (the stages that leave the scan enable free) the
command and free ports' inputs got a minimum delay of -10 ps, so hold repair
kept 10 ps more on every input path of the core clock. Reports and checks
read the constraints as sign-off does. A first try had raised the hold
margin of the closing ECO to 12 ps for all ends instead (trial 015): it
added 1,504 hold buffers and took 6 ps of setup from the free port's clock
gate, so it was not kept.

.. table:: Run 005 against run 006 (flow timing, slow corner)

   ============================== ========== ==========
   Figure                         Run 005    Run 006
   ============================== ========== ==========
   WNS, 833.3 ps (ps)             +9.5       -0.3
   Hold (ps)                      +6.3       +6.0
   Worst hold from a port (ps)    +7.0       +11.5
   Standard cells                 141,738    142,219
   SLVT share                     16.7%      17.0%
   Router violations              0          0
   Drop VDD / VSS (router)        2.28/1.83% 3.80/3.32%
   ============================== ========== ==========

The WNS is the flow's check of the routed database (``make check-flow``),
which CI also read on this layout; the closing ECO's own report, in the
repair view, had read +7.3 ps.

3. Result
=========

Run 006 was not kept. The sign-off command's power check of run 006 gave
the router's drop analysis 3.80% on VDD and 3.32% on VSS, with the worst
point beside the command ingress at (37.8, 24.6) um. There the cells drew
1.82 mW in the window from (30, 20) to (45, 30) um against 0.85 mW in run
005: the extra hold had put delay cells on the fingerprint bits of both
command ports (363 hold buffers in the window against 218), and those bits
toggle on almost every cycle. Run 007 keeps the extra hold on the free
port's inputs alone, whose registers the tree builds late.

.. image:: 006_drop_vdd.png

The stages up to the clock tree gave the same database as run 005 (the
DEF after the tree is equal byte for byte), since only the later repairs
read the ports' extra hold. The hold at the typical corner was not signed
off on run 006: its sign-off slack run was stopped once the drop was seen.
