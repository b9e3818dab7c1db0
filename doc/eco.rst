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
``ECO_DIR`` (``build/eco``), one folder for each round. The base is run 009,
the layout of the RTL with the bounded prompt pick of the response egress,
and the rounds on it are given in section 7. Sections 4 to 6 keep the rounds
on runs 004, 007 and 008, the earlier bases, made with the same scripts.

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
   Hold repair room         200 ps   In round 2, an end with more setup slack may fall
                                     under the hold margin (not under zero); round 3
                                     repairs it
   Port register bound      38.4 ps  In round 2, no clock edit takes a port register
                                     further than 4.8% of the period from its clock's
                                     mean arrival (the limit is 5%, 40 ps)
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
   Standard cells of the base, run 009          148,792
   Budget, 3%                                   4,463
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
                               end is tried one flavour slower and at the smaller sizes of its
                               flavour, and the one or two buffers above it (nets of at most
                               four clock loads) one flavour slower. A late register that shares
                               its leaf buffer gets a BUFx2 of its own on its clock pin (SLVT,
                               LVT or RVT, the fastest that serves). Then each cell on a late
                               path is tried at the other sizes of its own flavour and of SLVT.
                               Each edit is kept only where it lowers the setup shortfall without
                               lowering the worst setup slack, taking hold under its margin (ends
                               within the hold repair room) or under zero, or taking a port
                               register past its bound.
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

Run 007 is the base of release 1.0. The rounds of commit ``7a74b64`` were run
on it with ``make eco-rounds`` at 8 threads; at 4 threads they gave the
same figures. Timing is the flow's, on the round's own extracted wires;
the sign-off command's figures follow in section 5.2. The rounds of
commit ``7a5c979``, which the port registers' clock limit rejected, are
kept in section 5.6.

.. table:: Functional mode at 800 ps, run 007

   ============ ============ ============ ============ ============
   Layout       Setup, slow  TNS, slow    Hold, slow   Hold, fast
   ============ ============ ============ ============ ============
   Base         -32.15 ps    -2,536.3 ps  +26.28 ps    +8.00 ps
   Round 1      -12.41 ps    -40.6 ps     +6.56 ps     +4.21 ps
   Round 2      +3.37 ps     0            +6.56 ps     +0.18 ps
   Round 3      +3.45 ps     0            +6.56 ps     +4.94 ps
   ============ ============ ============ ============ ============

In scan shift (10 ns) setup kept over 5.2 ns at both corners, and hold
equalled the functional mode's at each corner (``make eco-timing``).

Round 1 swapped 2,434 cells to SLVT, and three swaps were held back for
hold. It left five ends late: the enables of the issue clock gates of banks
3 and 2, the ready registers of both command ingresses and one credit
register. The issue gates are clocked at a leaf of the tree about 210 ps
before the input-queue registers that launch their enables, and nearly
every gate on these paths is SLVT already; the ready registers end the
longest paths from the command ports, whose 13 gates are all SLVT.

Round 2 found 806 port registers (746 of the core clock, 60 of the AHB
clock), at most 3.52% of the period (28.2 ps at 800 ps) from their
clock's mean at the start, and made these edits, each kept by the rule of
section 2:

- Four clock gates went from RVT to SLVT, which sets up in less time: the
  issue gates of banks 3 and 2, the free port's gate and one tag gate of
  bank 2's conflict queue. For three of them the BUFx16f at the root of
  the branch went from LVT to RVT with it, which gave the registers behind
  the gate their capture time back.
- The BUFx8 above the three leaves that clock the command ingresses' ready,
  credit and bank-valid registers went from LVT to RVT, which moved all
  of them about 10 ps later together. The two leaves of the ready
  registers were then sized down, a BUFx8 to a BUFx3 and a BUFx12f to a
  BUFx10, and the leaf of the free port's gated registers a BUFx12f to a
  BUFx4f.
- No register got a clock buffer of its own: a BUFx2 on a ready register's
  clock pin adds about 14 ps, which would take it past the port register
  bound.
- One buffer on a late path was resized (BUFx5 to BUFx10, SLVT).

The port registers ended at most 4.72% of the period (37.8 ps) from their
mean, the command ingresses' credit registers the furthest; with the late
derate of 5% taken off their arrivals, 36.0 ps. Seven nets were routed
again, and the router left no violation. Round 2 left hold at +0.18 ps at
the fast corner on the scan inputs of two credit registers, whose setup
slack is over 700 ps; round 3 added one HB1 delay cell to each. The
instance counts against the base are given in the next table.

.. table:: Touched instances, run 007

   ======== ======= ======= ======== ====== ========= ===== =====
   Round    Added   Removed Resized  Moved  Vt swaps  Total SLVT
   ======== ======= ======= ======== ====== ========= ===== =====
   Round 1  0       0       2,434    0      2,434     2,434
   Round 2  0       0       2,446    1      2,442     2,447
   Round 3  2       0       2,446    1      2,442     2,449 17.0%
   ======== ======= ======= ======== ====== ========= ===== =====

The budget is 4,248 instances (3% of the base's 141,612 standard cells), so
1.73% was used. The netlist of each round was proved equal to the RTL by
the equivalence tool (``make eco-equivalence-N``, equivalent in each), the
grid and macro check passed after each round, and the scan shift
simulation of the last round's netlist passed on all nine chains against
the revision's own scan order (``make scan-shift-eco``).

The setup slack of +3.45 ps is under the rounds' own margin of 10 ps. The
rounds give no more within the port register bound: the ready registers'
paths start at the command ports, and every cell on them is SLVT.

5.2 Sign-off figures of the revision
------------------------------------

The recording whole sign-off run of commit ``2bb4e38`` (``signoff run
signoff/refcount_tracker_eco.toml --record -j 8``, from a clean checkout,
on the last round's layout that ``make eco-gds`` built from that commit,
5 h 07 min) gives SIGNOFF PASS, and its figures are the
``refcount_tracker_eco`` rows of ``runs/signoff.csv``, which that command
wrote. The worst slacks of the core clock in its ``slack`` check are given
in the next table.

.. table:: Core clock at 800 ps in the sign-off command's slack check

   ========== ============ ============ ===========================================
   Corner     Setup        Hold         Worst end
   ========== ============ ============ ===========================================
   SS         +6.7 ps      +3.5 ps      setup: a decode register of bank 5, from
                                        its tag macro; hold: a decode register of
                                        bank 3
   TT         +102.7 ps    +5.0 ps      setup: the free port's read pointer
   FF         +146.8 ps    +3.6 ps      setup: the free port's read pointer
   ========== ============ ============ ===========================================

In scan shift (10 ns) setup kept 5.25 ns at the slow corner and 5.44 ns at
the fast one, at the command ingresses' ready registers, and hold was
+3.5 ps at the slow corner, on the same end as in the functional mode.

The power check passed with 217.5 mW on the workload at 800 ps, which ran
at 1,972 commands per 1,000 cycles, against 213.3 mW for the base at
833.3 ps (each macro taken at 3 mW above its Liberty power). The
``ir`` check passed with a drop of 2.62% on VDD (18.3 mV) and 2.01% on VSS
(14.1 mV), against 2.52% and 1.93% for the base on the same grid; the
worst VDD point is the base's, at (47.4, 25.1) um at the west end of the
spine. The drop on VDD rose by 4%, within the 7% that the specification
budgets for the revision (section 9.2).

Its last lines:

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

5.3 Port skew
-------------

The sign-off command's clock check passed all 16 of its items on the
revision, port skew among them: in each mode and corner every register on
a port path lies within 5% of the period (40 ps at 800 ps) of the port
registers' mean clock arrival; its summary gives no figure when it passes.
The rounds' own measure, on late arrivals at the slow corner with the OCV
derate taken off, puts the command ingresses' credit registers furthest,
36.0 ps after the mean; on the first rounds (section 5.6) the clock check
read 54.6 ps where that measure read 53.5 ps, so about 37 ps is expected
here. The first rounds failed this item; the port register bound of
round 2 (section 2) is what keeps it.

5.4 What failed or went unchecked
---------------------------------

- Setup at the slow corner is +6.7 ps in the sign-off command's slack
  check and +3.45 ps in the flow, and hold +3.5 ps in the sign-off
  command's, under the rounds' own margins of 10 ps and 4 ps; the limits
  (no negative slack) are met, with little room left.
- The revision's release run (``--release``, on commit ``238cb9d``,
  4 h 30 min) gives SIGNOFF PASS with the recording run's figures, and the
  base's, on commit ``290ce28``, too; release 1.0 is made (*Release 1.0:
  release runs of the sign-off command*). One whole run held up to 29 GB of
  the machine's 47 GB (with a rebuild beside it), so the runs were made one
  at a time and not side by side.
- ``make signoff`` was not run as one command from a clean checkout; its
  builds and the project's own checks were (*Run 007 revision: ECO rounds
  within port skew*, section 4).
- The workload run of the power check writes ``SIGNOFF clock core_clk
  0.800000 0`` in its log, a count of 0 where the base's run writes
  21,503 at 0.8333 ns; the power check passed with 217.5 mW, 1.02 times
  the base's at 1.04 times its clock. The line comes from the sign-off
  command and was not looked into further.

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

5.6 First rounds on run 007
---------------------------

The first rounds on run 007, of commit ``7a5c979``, met 800 ps in the
flow's timing (setup +1.87 ps at the slow corner, hold +4.36 ps at the
fast corner) and touched 2,454 instances: round 1's 2,434 swaps, and in
round 2 four clock gates to SLVT with three branch roots one flavour
slower, one slower leaf buffer, four resizes (one cell moved in
legalization), and a BUFx2 of their own on the clock pins of six port
registers of the command ingresses (both ready registers, RVT, and four
credit registers, SLVT); round 3 added one hold delay cell.

The sign-off command's clock check (``--only clocks``, commit
``1b21405``) failed them on port skew in two of its 16 items:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 12111 s
           fail port_skew/func/SS/core_clk: 0.054617 ns (at most 0.04), u_command_ingress0.ready_q$_DFF_PN0_/CLK at 0.6384, mean 0.5838; 5 of 740 port registers over
           fail port_skew/func/TT/core_clk: 0.041692 ns (at most 0.04), u_command_ingress0.ready_q$_DFF_PN0_/CLK at 0.476, mean 0.4343; 1 of 740 port registers over

The base builds the command ports' ready and credit registers 25 ps late
on the tree, and the RVT buffer on each ready register's clock pin added
about 25 ps more, so the first ingress's ready register arrived 54.6 ps
after the port registers' mean at the slow corner, where 5% of the
period (40 ps) is allowed. Round 2's rule then bounded a clock edit by the
setup and hold slack of the register's paths only. A trial that left the
clock of every port register alone kept setup at -12.1 ps (TNS -23.9 ps,
three ends, both ready registers among them) and was not kept either.
The rounds of commit ``7a74b64`` (section 5) bound each clock edit by the
port registers' distance from their mean instead, and win the time back
by moving the ready registers' whole leaves and the branch above them.

6. Rounds on run 008
====================

Run 008 is the base of the repaired RTL (commit ``eac81e7``). The scripts
of the rounds are those of commit ``7a74b64``, unchanged, and ``make
eco-gds`` ran them on it at 8 threads. Timing is the flow's, on each
round's own extracted wires.

.. table:: Functional mode at 800 ps, run 008

   ============ ============ ============ ============ ============
   Layout       Setup, slow  TNS, slow    Hold, slow   Hold, fast
   ============ ============ ============ ============ ============
   Base         -23.27 ps    -1,546.7 ps  +26.73 ps    +8.39 ps
   Round 1      -2.32 ps     -2.3 ps      +12.54 ps    +8.39 ps
   Round 2      +8.82 ps     0            +12.54 ps    +8.39 ps
   Round 3      +8.82 ps     0            +12.54 ps    +8.39 ps
   ============ ============ ============ ============ ============

In scan shift (10 ns) setup kept over 5.2 ns at both corners, and hold
equalled the functional mode's at each corner (``make eco-timing``).

Round 1 swapped 1,958 cells to SLVT, none held back for hold, and left one
end 2.32 ps late. Round 2 found 812 port registers at most 4.13% of the
period (33.0 ps) from their clock's mean, made three clock buffers one
flavour slower and resized one cell, which put the port registers at most
4.35% (34.8 ps) from the mean. Four cells were placed and nine nets routed
again. Round 3 found no end under the hold margin and changed nothing.

.. table:: Touched instances, run 008

   ======== ======= ======= ======== ====== ========= =====
   Round    Added   Removed Resized  Moved  Vt swaps  Total
   ======== ======= ======= ======== ====== ========= =====
   Round 1  0       0       1,958    0      1,958     1,958
   Round 2  0       0       1,962    0      1,958     1,962
   Round 3  0       0       1,962    0      1,958     1,962
   ======== ======= ======= ======== ====== ========= =====

The budget is 4,449 instances (3% of the base's 148,329 standard cells),
so 1.32% was used, and the revision has 13.2% SLVT cells. The netlist of
each round was proved equal to the RTL by the equivalence tool (``make
eco-equivalence-N``), and the grid and macro check passed after each
round.

The sign-off command's slack and electrical checks alone (``signoff run
signoff/refcount_tracker_eco.toml --only slack,electrical -j 4``, commit
``41ba3b9``, 71 min) pass on the last round, with setup +8.7 ps and hold
+8.2 ps of the core clock at 800 ps:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 4241 s
   PASS  slack        48 of 48 items passed, 4249 s
   figures: period_ns=0.8 setup_slack_ns=0.008677 hold_slack_ns=0.008184

The revision's whole sign-off run on commit ``534b77f`` (``signoff run
signoff/refcount_tracker_eco.toml --record -j 7``) gives SIGNOFF PASS,
with setup +8.7 ps and hold +8.2 ps of the core clock at 800 ps,
219.4 mW on the workload and a static drop of 1.84% on VDD and 2.14% on
VSS (*Run 008: base of the repaired RTL*, section 3).

7. Rounds on run 009
====================

Run 009 is the base of the RTL of commit ``4d8d260``, whose response egress
bounds the prompt pick. The scripts of the rounds are those of commit
``7a74b64``, unchanged, and ``make eco-gds`` ran them on it at 8 threads on
commit ``4d8d260``. Timing is the flow's, on each round's own extracted
wires.

.. table:: Functional mode at 800 ps, run 009

   ============ ============ ============ ============ ============
   Layout       Setup, slow  TNS, slow    Hold, slow   Hold, fast
   ============ ============ ============ ============ ============
   Base         -22.67 ps    -1,550.2 ps  +30.51 ps    +6.54 ps
   Round 1      +3.35 ps     0            +13.05 ps    +4.31 ps
   Round 2      +9.96 ps     0            +13.05 ps    +4.31 ps
   Round 3      +9.96 ps     0            +13.05 ps    +4.31 ps
   ============ ============ ============ ============ ============

In scan shift (10 ns) setup kept over 5.2 ns at both corners, and hold
equalled the functional mode's at each corner (``make eco-timing``).

Round 1 swapped 2,394 cells to SLVT, took 2 swaps back for hold and left
no end late, with 3.35 ps of setup slack. Round 2 found 815 port registers
at most 3.32% of the period (26.6 ps) from their clock's mean, made one
clock buffer one flavour slower, which brought the worst end to +9.96 ps,
and left the port registers at most 3.31% from the mean. One cell was
placed and two nets routed again. Round 3 found no end under the hold
margin of 4 ps (the worst, at the fast corner, has 4.31 ps) and changed
nothing.

.. table:: Touched instances, run 009

   ======== ======= ======= ======== ====== ========= =====
   Round    Added   Removed Resized  Moved  Vt swaps  Total
   ======== ======= ======= ======== ====== ========= =====
   Round 1  0       0       2,394    0      2,394     2,394
   Round 2  0       0       2,395    0      2,394     2,395
   Round 3  0       0       2,395    0      2,394     2,395
   ======== ======= ======= ======== ====== ========= =====

The budget is 4,463 instances (3% of the base's 148,792 standard cells),
so 1.61% was used, and the revision has 14.6% SLVT cells. The netlist of
each round was proved equal to the RTL by the equivalence tool (``make
eco-equivalence-N``), and the grid and macro check passed after each
round.

The revision's whole sign-off run on commit ``ad9133b`` (``signoff run
signoff/refcount_tracker_eco.toml --record -j 7``) gives SIGNOFF PASS,
with setup +9.6 ps and hold +3.7 ps of the core clock at 800 ps,
220.5 mW on the workload and a static drop of 1.63% on VDD and 2.21% on
VSS (*Run 009: base with the bounded prompt pick*, section 3).

