.. ----------------------------------------------------------------------------
.. 008_repaired_rtl.rst    Base of the repaired RTL
.. ----------------------------------------------------------------------------

===========================================
Run 008: base of the repaired RTL
===========================================

.. image:: 008_repaired_rtl.png

Run 008 is the first layout of the repaired RTL (commit ``eac81e7``) and
the base that the 1.25 GHz revision is now built on. It was made by ``make
gds`` at 8 threads on commit ``b5c426a``, with the floorplan, grid, pins and
macro placement of run 007. The RTL changes are those of four repairs: a
fair turn at a bank's last input-queue credit, bridge synchronizers
cleared by their own domain's reset, four free credits with a 4-entry free
buffer for each bank, and prompt responses sent first by the response
egress (*Reference-count tracker: specification*, sections 3, 4, 5.5 and
6.2).

1. Trials
=========

Eight trials (020 to 027) were laid out in a scratch folder before run 008,
each with ``make gds`` at 8 threads on the full design. The figures below
are the flow's on extracted wires at 833.3 ps.

.. table:: Trials of the repaired RTL

   ===== ============================================= ========= ========== ========= =====================================
   Run   Change                                        WNS (ps)  TNS (ps)   Hold (ps) Worst ends
   ===== ============================================= ========= ========== ========= =====================================
   020   Both ports need two credits left; free        -11.3     -28.6      +6.2      Free egress fill counters, from
         buffers of 4 with a 3-bit fill count                                         ``free_ready``
   021   Turn at the last credit, flipped on the take  -81.7     -1,417     +9.0      The turn registers, then the free
         path                                                                         egress's port clock gate
   022   Turn flipped from a registered offer; free    -14.0     -57.4      +5.4      The registered offer, ready
         pointers with a wrap bit
   023   Offer read from the credit registers          -7.8      -17.0      +4.9      Ready of both ingresses
   024   023, late registers built 35 ps late          -14.0     -44.3      +6.9      Free egress, behind 150 ps of hold
                                                                                      buffers
   025   024, closing ECO takes out needless hold      -4.5      -4.8       -0.7      Free egress read pointers; hold
         buffers                                                                      repair could not restore them
   026   Ingress 35 ps late, free egress 25 ps,        +6.0      0          +5.7      Met; port registers 42.6 ps (5.1%)
         10 ps kept for the setup repair                                              from their mean
   027   Shorter ready check, all late registers       -15.7     -16.7      +8.5      A bank's count path, after
         25 ps late                                                                   threshold recovery
   ===== ============================================= ========= ========== ========= =====================================

Trials 020 to 023 settled the RTL. The first form of the turn at the last
credit put the turn's flip on the path from the command inputs (trial
021), and reading the offer from the credit registers took it off (023).
The free egress's fill counter of three bits lengthened the path from
``free_ready``; pointers with a wrap bit, whose outcomes are formed before
the pop selects them, keep it as short as release 1.0's.

Trials 024 to 026 looked for the last 8 ps of the ready path in the flow.
Built later, the ingress registers met setup (026), but the free egress
registers then needed hold buffers worth 150 ps at the slow corner (024),
since hold at the fast corner costs about three times its size in setup at
the slow one, and the ingress registers stood 42.6 ps from the port
registers' mean, over the 41.7 ps that 5% of the period allows. The
revision's rounds on trial 026 ended at -3.6 ps on the ready register of
port 1, whose clock the port register bound holds.

The ready check was therefore written so that each take is matched against
the room of its own bank (commit ``eac81e7``), which leaves four levels of
logic after the bank select instead of six. Trial 027 then read -1.75 ps
before the closing ECO and -15.7 ps after it: the threshold recovery moved
16,919 SLVT cells whose paths had 100 ps to spare, and a path that held
several of them lost more than that. A setup repair that only sizes cells
and swaps thresholds now follows the recovery, which is run 008.

The closing ECO's hold step, first used in trial 025, takes hold buffers out
of the chain at the data pin of an end under the setup margin while the end
keeps its hold margin, the free port's extra 10 ps and 10 ps for the setup
repair. In trial 024 one free egress end kept 40 ps of hold slack behind
three hold buffers while it missed setup by 24 ps.

2. Results
==========

The flow's figures of run 008 are compared with run 007, the base of
release 1.0, in the next table (slow corner, the flow's check of the
routed database on extracted wires).

.. table:: Runs 007 and 008

   ============================== ========== ==========
   Figure                         Run 007    Run 008
   ============================== ========== ==========
   WNS, 833.3 ps (ps)             +1.2       +8.6
   Hold (ps)                      +8.1       +8.4
   WNS at 800 ps (ps)             -32.2      -23.3
   TNS at 800 ps (ns)             -2.54      -1.55
   Synthesized cells              106,239    111,518
   Flip-flops                     36,347     36,979
   Standard cells, routed         141,612    148,329
   SLVT share                     15.2%      11.9%
   Cell and macro area (um2)      75,637     76,397
   Die (um)                       358.94 x   360.45 x
                                  317.52     318.87
   Router violations              0          0
   ============================== ========== ==========

Global routing left 1,362 gcell edges over their adjusted capacity, all with
free tracks, so none over the full capacity. The closing ECO took 13 hold
buffers out of ends under the setup margin, and its hold repair then added
543 hold buffers where the margin was short; the threshold recovery moved
16,919 SLVT cells to LVT, and the setup repair that follows it brought the
worst end from -17.2 ps back to +9.5 ps.

The outline follows the synthesized cell area, so the die grew by 1.5 by
1.35 um. The bump feed points on the M9 straps moved with the grid, and
``signoff/power_sources.toml`` holds those of run 008.

The project's own checks of run 008: ``make check-flow`` passes (setup
+8.61 ps, hold +8.39 ps, no unrouted net, no router violation, every SDC
query matched), ``make check-floorplan`` passes (utilization 65.9% after
placement, aspect 1.131, 671 pins on their edges, 9 chains of 4,612 or
4,613 and 63 flip-flops, M1 to M7), ``make vt-mix`` gives 11.9% SLVT, and
``make scan-shift`` shifts through all nine chains of the final netlist.
The ports' registers lie at most 33.1 ps (4.0% of the period) from their
mean clock arrival at the slow corner, the command ingresses' bank-valid
registers the furthest.

``make clock-report`` passes: at the slow corner the core clock reaches its
36,910 registers from 441.4 to 499.3 ps (skew 57.9 ps) and its 36 macros
from 403.1 to 436.2 ps, with the largest slew on the tree 100.5 ps; the
constraints set no clock-path slew limit. The four-state reset check, the
reset crossing bench and the equivalence proof of the final netlist against
the RTL (``make equivalence NETLIST=build/flow/6_final.v``) pass.

The ECO rounds on run 008 are recorded in *Reference-count tracker: 1.25 GHz
timing ECO*, section 6. Their touch count, grid and macro checks and Vt mix
pass (1,962 instances, 1.32%, and 13.2% SLVT after round 3).

3. Sign-off checks
==================

Both steppings went through the sign-off command's whole run on commit
``534b77f``, with the work tree clean. The build folder held synthesis,
run 008, the three rounds, both GDS files and both sets of views as
``make`` builds them from committed files (``make gds picture views eco-gds
views-eco picture-eco`` found every stage up to date just before). Each run
wrote its figures into ``runs/signoff.csv``:

.. code-block:: text

   signoff run signoff/refcount_tracker.toml --record -j 7 --out build/signoff/full
   signoff run signoff/refcount_tracker_eco.toml --record -j 7 --out build/signoff/eco

The two runs went side by side, on CPUs 0 to 6 and 7 to 13, and took 4 h
42 min (base) and 4 h 49 min (revision). The main process of one run held up
to 25.9 GB, the machine's free memory fell to 0.8 GB in the first hour,
and a swap file of 24 GB was added to the machine for these runs, of which
up to 6 GB was used. The revision's processes were marked to be stopped
first if memory ran out, and none was. The base's last lines:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 16162 s
   PASS  crossings    6 of 6 items passed, 16280 s
   PASS  routing      5 of 5 items passed, 16888 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 18 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS refcount_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The revision's:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 16867 s
   PASS  routing      5 of 5 items passed, 17300 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 50 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS refcount_tracker_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The main figures of both runs are compared with release 1.0's in the next
table.

.. table:: Sign-off figures of the repaired RTL and of release 1.0

   ============================== ============ ============ ============ ============
   Figure                         Base,        Base, run    Revision,    Revision,
                                  run 007      008          run 007      run 008
   ============================== ============ ============ ============ ============
   Setup, core clock (ps)         +12.8        +11.7        +6.7         +8.7
   Hold, core clock (ps)          +6.2         +10.2        +3.5         +8.2
   Power on the workload (mW)     213.3        214.8        217.5        219.4
   Static drop, VDD               2.52%        1.77%        2.62%        1.84%
   Static drop, VSS               1.93%        2.06%        2.01%        2.14%
   Mutants caught, all / control  29 / 18      29 / 18      29 / 18      29 / 18
   Lines and branches covered     100%, 100%   100%, 100%   100%, 100%   100%, 100%
   ECO touches                    n/a          n/a          2,449        1,962
   ============================== ============ ============ ============ ============

The worst drop of the base lies on both rails at the clock buffer of the
spine at (82.2, 24.6) um, 12.4 mV on VDD and 14.4 mV on VSS, under the
2.80% that the base may have (*Reference-count tracker: specification*,
section 9.2). Before the whole runs, the router's drop analysis (``make
grid-drop``) with the instance power of the sign-off power check alone
(``--only power``, commit ``f3e78a2``, 214.8 mW) had read 1.85% on VDD and
1.97% on VSS at the same buffer, so the sign-off check reads 0.08 points
under it on VDD and 0.09 over it on VSS. The router's map below uses the
scale of the other runs' maps.

.. image:: 008_drop_vdd.png

The revision's worst points lie at the same buffer, 12.9 mV on VDD and
15.0 mV on VSS. Its drop grew by 1.04 on both rails, within the 1.07 that
the specification allows for the faster clock and the upsized cells.

In both runs the bench covers 694 of 694 lines and 276 of 276 branches,
and the mutant check leaves the three survivors 18, 104 and 107, which
``make mutant-proofs`` proves to change no output. Each fault that an
ordinary run plants is caught: in the base a credit counter that loses its
reset (the bench stops with ``cmd0_ready is unknown``), and in the revision
a layout with every cell at SLVT, a moved strap, a moved macro and moved
cells, which the ECO checks fail.

``make signoff-base`` and ``make signoff-eco`` were not run as targets,
because they run without ``--record`` and the record check would then have
compared with release 1.0's figures. Their own checks were run by ``make``
one at a time on the same build while the two runs went on, on CPUs 11 to
14, and all pass: ``check-floorplan``, ``check-flow`` (setup +8.61 ps,
hold +8.39 ps), ``vt-mix`` (11.9%), ``scan-shift``, ``clock-report``,
``reset-xcheck``, ``reset-crossing`` and ``mutant-proofs`` (the three
survivors proved in 657 s) of the base, and ``eco-checks`` (1,962
instances, 1.32%, 13.2% SLVT), ``scan-shift-eco`` and
``eco-equivalence-1`` to ``-3`` of the revision.

4. What failed or went unchecked
================================

Nothing failed. The sign-off command's notes say what its checks leave out,
and they are those of release 1.0 (*Release 1.0: release runs of the
sign-off command*, section 5): its ``rtl`` check rests 388 of 116,208
compare points on 20,000 random cycles instead of a proof, the kit has no
LVS deck and no antenna rules, the DRC deck ran on 237 of the die's 1,184
windows, one set of RC rules serves the slow and the fast corner, the SRAM
macro's timing and power are typical-only estimates, and the power leaves
out glitches. The faults marked for a release were not planted, as the runs
were made without ``--release``. The trials' routed databases were not
kept.
