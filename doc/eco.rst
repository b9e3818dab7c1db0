.. ----------------------------------------------------------------------------
.. eco.rst    Timing ECO rounds of the 1.25 GHz revision
.. ----------------------------------------------------------------------------

============================================
Reference-count tracker: 1.25 GHz timing ECO
============================================

1. Design
=========

The second stepping of the tracker runs the core clock at 1.25 GHz
(800 ps). Its RTL, outline, pins, macro placement and power grid are those
of the 1.20 GHz base, which stay frozen. The revision is made by three
timing ECO rounds on the routed database of the base, each a script in
``eco/`` that ``make eco`` runs in order. The base is taken from
``ECO_BASE`` (``build/flow`` by default) and the results are written to
``ECO_DIR`` (``build/eco``), one folder for each round.

The setup uncertainty stays at 25 ps, and every port budget scales with the
period, as the functional constraints take the period from
``CORE_CLK_PERIOD_PS``. The rounds keep the margins given in the next
table. The setup margin is twice the base's closing ECO's, because sign-off
read one path of the trial 9 ps worse than the flow (section 4.5).

.. table:: Margins of the rounds

   ======================== ======== ===================================================
   Margin                   Value    Use
   ======================== ======== ===================================================
   Setup margin             10 ps    Ends under it are late and get edits
   Hold margin              4 ps     Ends under it get hold repair
   Hold floor of a swap     15 ps    A cell with less hold slack keeps its flavour
   ======================== ======== ===================================================

The ECO may touch at most 3% of the base's standard cells in all rounds
together. Taps and fillers are not counted, and an instance counts once for
each kind of change (added, removed, resized, moved), as the sign-off
figures do. A threshold swap counts as a resize. The budget follows in the
next table, and section 7.3 of *Reference-count tracker: specification*
shows that it leaves the SLVT share under its limit of 28% even if every
touch adds an SLVT cell.

.. table:: Touch budget

   ============================================ =========
   Item                                         Cells
   ============================================ =========
   Standard cells of the base, run 007          141,612
   Budget, 3%                                   4,248
   ============================================ =========

2. Rounds
=========

Each round reads the database of the base or of the round before,
extracts its parasitics, reads the functional constraints at 800 ps and
chooses its edits by querying the timing of that start. Cells that the
round does not change are locked while the changed ones are legalized, and
only the nets whose pins changed lose their wires and are routed again. The
round then writes its database, DEF, netlist (without taps and fillers) and
SPEF. The GDS of the last round is merged as the base's.

The rounds are listed in the next table.

.. table:: ECO rounds

   ===== ===================== ===================================================================
   Round Script                Edits
   ===== ===================== ===================================================================
   1     ``eco/round1.tcl``    Every cell on a path under the setup margin, and the registers
                               that launch or capture it, goes to its SLVT twin, worst end first.
                               A swap that leaves an end under the hold margin is taken back.
   2     ``eco/round2.tcl``    A clock gate whose enable ends a late path goes to its SLVT twin,
                               alone or with the buffer at the root of its branch one flavour
                               slower. The clock buffer that drives only the registers of a late
                               end goes one flavour slower. A late register that shares its leaf
                               buffer gets a BUFx2 of its own on its clock pin (SLVT, LVT or
                               RVT, the fastest that serves). Then each cell on a late path is
                               tried at the other sizes of its own flavour and of SLVT. Each edit
                               is kept only where it lowers the setup shortfall without lowering
                               the worst setup slack or taking hold under its margin.
   3     ``eco/round3.tcl``    Hold repair at the fast corner of the ends under the hold margin,
                               with the scan enable free so that shift paths are repaired too.
   ===== ===================== ===================================================================

A threshold swap keeps the cell's size, pin shapes and routing
obstructions, which the round checks for each swap, so round 1 moves no
cell and touches no wire. Round 1 may use 2% of the standard cells and
round 2 0.5%. A setup round that leaves hold negative at the fast corner
loses its database and stops ``make``.

The make targets are given in the next table. The checks read the results
and never rebuild them.

.. table:: Make targets

   ========================== ===================================================================
   Target                     Action
   ========================== ===================================================================
   ``eco``                    Builds the base if needed, then every round and the last GDS
   ``eco-roundN``             Builds round N and the rounds before it
   ``eco-equivalence-N``      Proves the netlist of round N equal to the frozen RTL
   ``eco-timing``             Setup, hold and their totals of the base and each round, by mode
                              and corner (``timing.txt``)
   ``eco-touch``              Touched instances of every round against the base, fails over the
                              budget
   ``eco-grid-check``         Every VDD and VSS wire and via, every via definition, and every
                              macro's place and orientation of the last round against the base
   ``eco-vt-mix``             SLVT share of the last round, fails over 28%
   ``eco-checks``             The three checks above
   ========================== ===================================================================

Each round also runs the touch count and the grid check as it ends, and a
round that fails either loses its database.

3. Sign-off
===========

``signoff/refcount_tracker_eco.toml`` signs off the revision with the same
locked limits and supply sources as the base. The functional mode is timed
at 800 ps, and the files are those of the last round. Its ``[frozen]``
table compares the last round with the base's final DEF and keeps ports,
logic, pins, pin order and outline, with no exception. A goal holds the
sum of the added, removed, resized and moved cells to the touch budget.

The grid and macros, the touch count and the SLVT share are the project's
own checks. Each is listed as a fault of the configuration that damages the
last round's DEF (``tests/faults/eco_damage_def.py``) and must make it
fail, as the next table shows.

.. table:: Faults of the revision's checks

   ===================== ===================================== =====================
   Fault                 Damage                                Failing check
   ===================== ===================================== =====================
   ``eco_strap_moved``   One VDD stripe on M6 moves one track  ``eco-grid-check``
   ``eco_macro_moved``   One macro moves 1 um                  ``eco-grid-check``
   ``eco_all_slvt``      Every standard cell becomes SLVT      ``eco-vt-mix``
   ``eco_cells_moved``   5,000 cells move one site             ``eco-touch``
   ===================== ===================================== =====================

4. Trial on run 004
===================

The rounds were tried on a copy of the routed database of run 004
(``make eco ECO_BASE=build/flow_004 ECO_DIR=build/eco_trial``) before the
base's power grid was changed. Every figure of this section is a trial on
run 004. The rounds are to be run again on the new base, and their edits
and figures will differ there.

Timing is the flow's, on the round's own extracted wires, with the 5% OCV
derates of the constraints, unless sign-off is named. All three rounds, the
touch count and grid check after each, and the GDS took 3 min 26 s on four
cores, as the next table shows.

.. table:: Run time of the trial

   ============ ========== ========
   Step         Layout     Checks
   ============ ========== ========
   Round 1      37 s       13 s
   Round 2      57 s       16 s
   Round 3      42 s       16 s
   GDS merge    25 s
   ============ ========== ========

4.1 Round 1: threshold swaps
----------------------------

At 800 ps the base misses setup at 211 ends by up to 26.1 ps, all at the
slow corner, and 475 ends lie under the 10 ps margin. Most late paths
already held SLVT cells, but also RVT delay cells from hold repair and RVT
scan flip-flops, so a swap of the rest was the cheapest edit and needs no
new wires. Six passes swapped 1,473 cells to SLVT (1,132 from RVT, 341 from
LVT), among them 490 HB1 delay cells and 472 scan flip-flops. Seventeen
swaps were taken back because they left an end under the hold margin.

The round left one end late, the ready register of the second command
ingress, 2.5 ps short on a path from ``cmd0_fingerprint[126]`` whose 13
gates were all SLVT already. The touch total was 1,473 (1.02%), and the
SLVT share rose from 24.3% to 25.3%.

4.2 Round 2: clock skew and sizing
----------------------------------

The late end starts at a command port, and the router's own repair,
limited to sizing and buffering, kept no change on it. The registers behind
the command ports' credit check are clocked by chains of BUFx4 buffers that
serve only them, which the base built to clock them late. Four leaf buffers
of these chains, with 26 registers among them both ready registers, went
from LVT to RVT. This moved their clocks 7.9 to 10.3 ps later at the slow
corner, and the paths that these registers launch keep over 142 ps. Ten
cells on paths within the margin were then resized, and seven of them moved
in legalization, by up to 3.4 um. Twenty nets were routed again, and the
router left no violation. The touch total was 1,494 (1.03%), and the
worst setup slack +4.9 ps, still under the margin.

4.3 Round 3: hold
-----------------

After round 2 every end met the 4 ps hold margin at the fast corner (worst
+4.9 ps, a scan link), so the round made no edit and routed nothing.

4.4 Results
-----------

The next table gives the timing of the functional mode at 800 ps before and
after each round. The after figures of a round are the before figures of the
next.

.. table:: Functional mode at 800 ps, trial on run 004

   ============ ============ ============ ============ ============
   Layout       Setup, slow  TNS, slow    Hold, slow   Hold, fast
   ============ ============ ============ ============ ============
   Base         -26.11 ps    -1,949.1 ps  +28.25 ps    +10.60 ps
   Round 1      -2.54 ps     -2.5 ps      +14.93 ps    +3.99 ps
   Round 2      +4.93 ps     0            +15.29 ps    +4.89 ps
   Round 3      +4.93 ps     0            +15.29 ps    +4.89 ps
   ============ ============ ============ ============ ============

Setup at the fast corner rose from +139.9 to +144.3 ps. In scan shift
(10 ns) setup kept over 5.2 ns at both corners with no TNS, and hold
equalled the functional mode's at each corner, because the worst hold end
of both modes is the same scan link.

The instance counts against the base are given in the next table.

.. table:: Touched instances, trial on run 004

   ======== ======= ======= ======== ====== ========= ===== =====
   Round    Added   Removed Resized  Moved  Vt swaps  Total SLVT
   ======== ======= ======= ======== ====== ========= ===== =====
   Round 1  0       0       1,473    0      1,473     1,473 25.3%
   Round 2  0       0       1,487    7      1,477     1,494 25.3%
   Round 3  0       0       1,487    7      1,477     1,494 25.3%
   ======== ======= ======= ======== ====== ========= ===== =====

The netlist of each round was proved equal to the RTL by the equivalence
tool, and the grid check passed after each round.

The sign-off command's ``slack`` check passed on the last round, with every
mode and corner met, as the next table shows. Its ``frozen`` check passed
all five kept items and counted 1,487 resized and 7 moved cells, as the
touch count does, and 22 nets routed again.

.. table:: Sign-off slack of the last round, trial on run 004

   ============ ============ ============ ============
   Mode         Corner       Setup        Hold
   ============ ============ ============ ============
   func         SS           +4.1 ps      +14.9 ps
   func         TT           +95.8 ps     +9.8 ps
   func         FF           +141.3 ps    +4.8 ps
   scan_shift   SS           +5.25 ns     +14.9 ps
   scan_shift   TT           +5.37 ns     +9.8 ps
   scan_shift   FF           +5.43 ns     +4.8 ps
   ============ ============ ============ ============

The worst setup end at sign-off is the enable of the free port's clock gate,
from ``free_ready``, and the worst hold end a scan link between two credit
registers of the command ingress.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 439 s
   PASS  slack        48 of 48 items passed, 3337 s
   figures: period_ns=0.8 setup_slack_ns=0.004116 hold_slack_ns=0.004756

4.5 First trial at a 5 ps margin
--------------------------------

The rounds were first tried with the closing ECO's setup margin of 5 ps.
They swapped 1,074 cells, slowed two clock buffers, resized three cells and
added one delay cell (1,081 touches), and the flow read setup +2.15 ps and
hold +4.19 ps. The sign-off command's slack check then failed at the slow
corner, with hold +3.6 ps at the fast corner.

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 3161 s
           fail setup/func/SS: -0.002179 ns (at least 0), gen_bank[0].u_bank.u_decode.read_stage[137]$_DFF_P_/QN
           to gen_bank[0].u_bank.u_decode.decode_view[52]$_DFF_P_/D; 10 of 78058 endpoints miss, by 0.007371 ns in all

The flow read the same path at +7.1 ps, so it was not late in any round. On
it an LVT INVx2 drives a long net into an RVT XNOR2. Sign-off extracted
27.3 fF on that net against the flow's 25.9 fF, and the larger slew cost
the two cells 9 ps together. The setup margin of the rounds was therefore
raised to 10 ps, which takes these paths into round 1.

4.6 What failed or went unchecked
---------------------------------

No whole sign-off run was made on the revision. Of the sign-off command,
only ``frozen`` and ``slack`` were run on the trial. Round 2 left the worst
setup slack at +4.9 ps in the flow and +4.1 ps at sign-off, under the
rounds' own margin of 10 ps, so the new base may need more of round 2.
The four slower clock buffers move 26 port registers up to 10.3 ps later,
which the sign-off command's clock check on port registers (``clocks``) has
not judged. The
static drop of the base (3.08% on VDD in run 004) is the subject of the
grid change and was not measured on the revision. Each of the four faults
was seen to fail its check on a damaged copy of the first trial's DEFs, and
none was run through the sign-off command. The trial's round 2 tried each
cell at the sizes of its own flavour alone, and the SLVT sizes were added to
the rule after it.

5. Rounds on run 007
====================

Run 007 is the base that ships. The rounds of commit ``7a5c979`` were run
on it with ``make eco-rounds`` at 8 threads; at 4 threads rounds 2 and 3
gave the same DEF and netlist. Timing is the flow's, on the round's own extracted
wires; the sign-off command's figures follow in section 5.2.

.. table:: Functional mode at 800 ps, run 007

   ============ ============ ============ ============ ============
   Layout       Setup, slow  TNS, slow    Hold, slow   Hold, fast
   ============ ============ ============ ============ ============
   Base         -32.15 ps    -2,536.3 ps  +26.28 ps    +8.00 ps
   Round 1      -12.41 ps    -40.6 ps     +6.56 ps     +4.21 ps
   Round 2      +1.80 ps     0            +6.56 ps     +3.97 ps
   Round 3      +1.87 ps     0            +6.56 ps     +4.36 ps
   ============ ============ ============ ============ ============

In scan shift (10 ns) setup kept over 5.2 ns at both corners, and hold
equalled the functional mode's at each corner.

Round 1 swapped 2,434 cells to SLVT, and three swaps were held back for
hold. It left five ends late: the enables of the issue clock gates of banks
3 and 2, the ready registers of both command ingresses and one credit
register. The issue gates are clocked at a leaf of the tree about 210 ps
before the input-queue registers that launch their enables, and nearly
every gate on these paths is SLVT already; the ready registers end the
longest paths from the command ports, whose 13 gates are all SLVT.

Round 2 made these edits, each kept by the rule of the table above:

- Four clock gates went from RVT to SLVT, which sets up in less time: the
  issue gates of banks 3 and 2, the free port's gate and one tag gate of
  bank 2's conflict queue. At the slow corner the bank 3 gate alone moved
  from -12.4 to +8.8 ps, but its branch then clocked its registers sooner,
  and more of their ends fell under the margin. For three of the gates the
  BUFx16f at the root of the branch therefore went from LVT to RVT with
  it, which gave those registers their capture time back.
- One leaf clock buffer that serves only late registers went from LVT to
  RVT.
- Six registers of the command ingresses, both ready registers and four
  credit registers, got a BUFx2 of their own on the clock pin, placed on
  the register: RVT for the ready registers, SLVT for the credit
  registers. The paths that they launch kept over 140 ps.
- Four cells on late paths were resized; one of them moved in
  legalization.

Fifteen nets were routed again, and the router left no violation. Round 3
added one HB1 delay cell for hold at the fast corner. The instance counts
against the base are given in the next table.

.. table:: Touched instances, run 007

   ======== ======= ======= ======== ====== ========= ===== =====
   Round    Added   Removed Resized  Moved  Vt swaps  Total SLVT
   ======== ======= ======= ======== ====== ========= ===== =====
   Round 1  0       0       2,434    0      2,434     2,434
   Round 2  6       0       2,446    1      2,443     2,453
   Round 3  7       0       2,446    1      2,443     2,454 17.0%
   ======== ======= ======= ======== ====== ========= ===== =====

The budget is 4,248 instances (3% of the base's 141,612 standard cells), so
1.73% was used. The netlist of each round was proved equal to the RTL by
the equivalence tool (``make eco-equivalence-N``, equivalent in each), and
the grid and macro check passed after each round.

The setup slack of +1.9 ps is under the rounds' own margin of 10 ps. On
run 007 the sign-off command read setup 11.7 ps better than the flow, and
its figures for the revision are those of section 5.2.

5.2 Sign-off figures of the revision
------------------------------------

No whole sign-off run of the revision has been made; section 5.4 says
why. The figures below come from single checks of the sign-off command on
the last round (``signoff run signoff/refcount_tracker_eco.toml --only
CHECK``).

The timing reports that the sign-off command wrote for its clock check
(``--only clocks``, commit ``1b21405``) give the worst slack of the core
clock in each corner of the functional mode at 800 ps, as the next table
shows. They are the reports of the same timing sessions that its
``slack`` check reads, but that check itself has not run on the
revision.

.. table:: Core clock at 800 ps in the sign-off command's timing reports

   ========== ============ ============ ===========================================
   Corner     Setup        Hold         Worst end
   ========== ============ ============ ===========================================
   SS         +6.7 ps      +3.5 ps      setup: bank 5 tag macro to a decode
                                        register; hold: a scrub register of bank 3
                                        to a decode register
   TT         +104.9 ps    +5.0 ps
   FF         +146.4 ps    +3.6 ps
   ========== ============ ============ ===========================================

In scan shift (10 ns) setup kept over 5.2 ns at every corner, and hold
was +3.6 ps at the fast corner.

The power check (``--only power``, commit ``3f622b9``) passed at 800 ps
with 217.5 mW on the workload, which ran at 1,972 commands per 1,000
cycles, against 213.3 mW for the base at 833.3 ps. The router's drop
analysis with that instance power reads 2.42% on VDD and 1.81% on VSS on
the last round, against 2.32% and 1.83% for the base with its own power.
On the base the sign-off command's ``ir`` check read 2.52% and 1.93%, 0.2
points above the router's analysis on VDD, so the revision is expected
at about 2.6% on VDD, within 3%. The first power check of the revision
failed because the workload ran the core clock at the base's period; the
configuration now passes the bench the revision's period.

The frozen check (``--only frozen,goals``, commit ``2a55389``) passed all
five kept items (ports, logic, pins, pin order, outline) against run 007's
DEF, and the touch goal read 2,454 instances against its bound of 4,248;
the other goals of the locked limits need figures of checks that this run
left out, so it reported them as not measured.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 284 s
   figures: eco_touched_cells=2454

5.3 Port skew
-------------

The sign-off command's clock check (``--only clocks``, commit ``1b21405``,
3 h 22 min) failed on the revision in two of its 16 items:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 12111 s
           fail port_skew/func/SS/core_clk: 0.054617 ns (at most 0.04), u_command_ingress0.ready_q$_DFF_PN0_/CLK at 0.6384, mean 0.5838; 5 of 740 port registers over
           fail port_skew/func/TT/core_clk: 0.041692 ns (at most 0.04), u_command_ingress0.ready_q$_DFF_PN0_/CLK at 0.476, mean 0.4343; 1 of 740 port registers over

The check holds every register on a port path within 5% of the period of
the port registers' mean clock arrival, 40 ps at 800 ps. The base builds
the command ports' ready and credit registers 25 ps late, and the RVT
buffer that round 2 put on each ready register's clock pin added about
25 ps more, so the first ingress's ready register arrives 54.6 ps after
the mean at the slow corner. Round 2's rule bounds a clock edit by the
setup and hold slack of the register's paths only, not by this limit.

A trial of round 2 that leaves alone the clock of any register on a path
from an input port or to an output port (its own clock buffer and the
slower leaf buffer), and buffers the other loads of the nets on late
paths, was run on round 1 of the same base. It kept the four clock gates
and their branch roots, resized five cells, found no load buffer that
helped and left setup at -12.1 ps (TNS -23.9 ps, 3 ends, both ready
registers among them) after round 3. The ready registers' paths start at
the command ports, whose budget counts from the mean arrival, and their
13 gates are all SLVT, so within 40 ps of the mean they cannot gain the
12 ps by their clock. That trial was not kept: the revision keeps the
rounds of commit ``7a5c979``, which meet setup and hold at 800 ps in both
the flow's and the sign-off command's timing, and ``signoff/pending``
lists the port skew with these figures.

5.4 What failed or went unchecked
---------------------------------

- The clock check fails on port skew (section 5.3).
- No whole sign-off run of the revision, so no record row and no verdict.
  Run side by side with the base's, each sign-off process held over 20 GB
  and the kernel stopped the base's run at the machine's 47 GB; one after
  the other, the two take about eight hours, longer than a session.
- The sign-off command's ``slack`` and ``ir`` checks have not run on the
  revision, nor its ``goals`` check in a whole run. The touch count and the
  grid and macro check are the project's own and passed.
- Setup of +1.9 ps in the flow and +6.7 ps in the sign-off timing reports
  is under the rounds' margin of 10 ps, and the sign-off timing reports'
  hold of +3.5 ps is under the rounds' hold margin of 4 ps, which the flow
  read as met (+4.4 ps at the fast corner).
- The rounds were rebuilt at 8 threads from round 1 and gave the same
  DEF and netlist of rounds 2 and 3 as at 4 threads.

5.5 Rounds on run 006
---------------------

The rounds were first run on run 006, which was not kept. They touched
2,345 instances (2,316 swaps in round 1, six slower clock buffers and twelve
resizes in round 2, three resizes in round 3) and left -11.03 ps at the
enable of bank 2's issue clock gate. On that layout the paths that the
gated issue registers launch kept 34 ps or more at 800 ps, so a delay of
about 15 ps on the gate's own clock pin would close the end. A trial in
round 3 put a BUFx2 on that pin where the router chose, and the worst setup
fell to -23.5 ps, because the buffer's delay with the new wire exceeded
what the launched paths could give. The delay must be sized to the gate's
place with the round's extracted wires, which is not done yet, so the trial
was not kept.
