.. ----------------------------------------------------------------------------
.. 009_bounded_prompt_pick.rst    Base with the bounded prompt pick
.. ----------------------------------------------------------------------------

===========================================
Run 009: base with the bounded prompt pick
===========================================

.. image:: 009_bounded_prompt_pick.png

Run 009 is the layout of the RTL of commit ``4d8d260`` and the base that
the 1.25 GHz revision is now built on. It was made by ``make gds`` at 8
threads on that commit, with the floorplan, grid, pins, macro placement and
flow settings of run 008. Only the response egress changed.

1. Cause and fix
================

The response egress of run 008 granted a bank with a prompt response
before any other, with no limit, in both of its picks. While lone commands
kept reaching idle banks and the response ports took responses only now
and then, every take went to a prompt response and the round-robin never
reached a bank whose response had met contention. The round-robin position
also moved past prompt grants, so prompt responses could keep it from
reaching a waiting bank. The new case of the latency run (*Verification*,
section 2.2) shows it on the RTL of commit ``c8de3e9``:

.. code-block:: text

   BENCH ERROR cycle 17276: waiting response case of bank 2 (lookups on command port 0,
     rsp0 ready 1 in 3 at phase 0, rsp1 held): second lookup (tag 5cf) not offered within
     3000 cycles (2790 after its edge 8) while 930 other responses were offered
   latency: 1 of 5 waiting responses offered within the bound beside prompt responses
   BENCH FAIL with 4 errors

The log lines are wrapped here.

A counter now limits the prompt pick. After BANKS / 2 + 1 takes in a row (4
for six banks) that loaded only prompt responses while another response
waited, the next take picks its first response round-robin, and the
round-robin position moves past round-robin grants only. A bank's oldest
response is offered before more than 59 other responses, and while both
ports stay ready the counter cannot reach its limit, so a command without
contention keeps edge 8 (*Reference-count tracker: interface*, section 7,
and *Reference-count tracker: specification*, section 4). On the repaired
RTL the five cases offer the waiting response after 8, 8, 10, 22 and 4
other responses, and the latency run still gives edge 8 for every command
to the idle bank.

2. Results
==========

The flow's figures of run 009 are compared with run 008 in the next table
(slow corner, the flow's check of the routed database on extracted wires).

.. table:: Runs 008 and 009

   ============================== ========== ==========
   Figure                         Run 008    Run 009
   ============================== ========== ==========
   WNS, 833.3 ps (ps)             +8.6       +10.6
   Hold (ps)                      +8.4       +6.5
   WNS at 800 ps (ps)             -23.3      -22.7
   TNS at 800 ps (ns)             -1.55      -1.55
   Synthesized cells              111,518    112,673
   Flip-flops                     36,979     36,982
   Standard cells, routed         148,329    148,792
   SLVT share                     11.9%      13.0%
   Cell and macro area (um2)      76,397     76,608
   Die (um)                       360.45 x   360.34 x
                                  318.87     318.87
   Router violations              0          0
   ============================== ========== ==========

The three new flip-flops are the counter of the prompt pick. Global routing
left 1,387 gcell edges over their adjusted capacity, all with free tracks,
so none over the full capacity. The closing ECO took no hold buffer out of
an end under the setup margin and added 574 hold buffers, the threshold
recovery moved 28,203 SLVT cells to LVT, and the setup repair that follows
it brought the worst end from -9.92 ps back to +10.48 ps with 69 cells
resized, 51 of them by threshold. The outline follows the synthesized cell
area, so the die is 0.11 um narrower. The grid's bump feed points did not
move, and ``signoff/power_sources.toml`` is unchanged.

The project's own checks of run 009: ``make check-flow`` passes (setup
+10.63 ps, hold +6.54 ps, no unrouted net, no router violation, every SDC
query matched), ``make check-floorplan`` passes (utilization 65.8% after
placement, aspect 1.131, 671 pins on their edges, 9 chains of 4,612 or
4,613 and 63 flip-flops, M1 to M7), ``make vt-mix`` gives 13.0% SLVT, and
``make scan-shift`` shifts through all nine chains of the final netlist.

The ECO rounds on run 009 are recorded in *Reference-count tracker:
1.25 GHz timing ECO*, section 7. They touch 2,395 instances (1.61%), and
round 3 finds no end under its hold margin and changes nothing. The picture
of the revision below (``make picture-eco``) marks the cells that the rounds
changed.

.. image:: 009_revision_eco.png

3. Sign-off checks
==================

Both steppings went through the sign-off command's whole run on commit
``ad9133b``, from a clean checkout of it whose build folder held synthesis,
run 009, the three rounds, both GDS files and both sets of views as ``make``
builds them from committed files (``make gds picture views eco-gds views-eco
picture-eco`` found every layout stage up to date just before, and made the
GDS merges, views and pictures again). Each run wrote its figures into
``runs/signoff.csv``:

.. code-block:: text

   signoff run signoff/refcount_tracker.toml --record -j 7 --out build/signoff/full
   signoff run signoff/refcount_tracker_eco.toml --record -j 7 --out build/signoff/eco

The two runs went side by side, on CPUs 0 to 6 and 7 to 13, and took
4 h 18 min (base) and 4 h 21 min (revision). A swap file of 24 GB was added
to the machine for them, of which up to 10.4 GB was used while the
function checks below ran beside them. The base's last lines:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 14957 s
   PASS  routing      5 of 5 items passed, 15459 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 12 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS refcount_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The revision's:

.. code-block:: text

   PASS  sdc          21 of 21 items passed, 15086 s
   PASS  routing      5 of 5 items passed, 15673 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 34 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS refcount_tracker_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The main figures of both runs are compared with those of run 008 in the
next table.

.. table:: Sign-off figures of runs 008 and 009

   ============================== ============ ============ ============ ============
   Figure                         Base,        Base, run    Revision,    Revision,
                                  run 008      009          run 008      run 009
   ============================== ============ ============ ============ ============
   Setup, core clock (ps)         +11.7        +15.9        +8.7         +9.6
   Hold, core clock (ps)          +10.2        +7.7         +8.2         +3.7
   Power on the workload (mW)     214.8        215.8        219.4        220.5
   Static drop, VDD               1.77%        1.57%        1.84%        1.63%
   Static drop, VSS               2.06%        2.18%        2.14%        2.21%
   Mutants caught, all / control  29 / 18      29 / 17      29 / 18      29 / 17
   Lines and branches covered     100%, 100%   100%, 100%   100%, 100%   100%, 100%
   ECO touches                    n/a          n/a          1,962        2,395
   ============================== ============ ============ ============ ============

The worst VDD point of the base lies at a clock buffer of the spine's west
end at (45.4, 26.2) um, 11.0 mV, and the worst VSS point at a clock buffer
near the east edge at (325.2, 69.1) um, 15.3 mV, both under the 2.80% that
the base may have (*Reference-count tracker: specification*, section 9.2).
Run 008's worst points had lain at one clock buffer of the spine at (82.2,
24.6) um on both rails. The revision's worst points are the base's, 11.4 mV
on VDD and 15.5 mV on VSS, so its drop grew by 1.04 and 1.01, within the
1.07 that the specification allows for the faster clock and the upsized
cells.

The mutant check of both runs catches 29 of 30 mutants and 17 of 20 in
control logic. It leaves 18 (the single-error select of the SEC-DED
correction), 105 and 108, which are the earlier 104 and 107 and which ``make
mutant-proofs`` proves to change no output, and one new survivor, 95, which
inverts bit 1 of the prompt pick's counter, so that the round-robin turn
comes after 6 takes instead of 4. The five cases of a waiting response pass
with it, because a turn may go to another bank's prompt response. The case
of the round-robin turn from a known position (commit ``d7538ee``,
*Verification*, section 2.2) fails on a copy of the RTL with the mutant. The
``rtl`` check rests 396 of 116,217 compare points on random cycles.

The project's own checks of both steppings were run by ``make``, one at a
time on CPU 14, from the same checkout and build while the two runs went
on, and all pass: ``check-floorplan``, ``check-flow`` (setup +10.63 ps, hold
+6.54 ps), ``vt-mix`` (13.0%), ``scan-shift``, ``clock-report``,
``equivalence`` of the final netlist, ``reset-xcheck``, ``reset-crossing``
and ``mutant-proofs`` (647 s) of the base, and ``eco-checks`` (2,395
instances, 1.61%, 14.6% SLVT), ``scan-shift-eco`` and ``eco-equivalence-1``
to ``-3`` of the revision. At the slow corner the core clock reaches its
36,913 registers from 451.0 to 506.5 ps (skew 55.5 ps) and its 36 macros
from 411.6 to 437.7 ps, with the largest slew on the tree 93.9 ps.

4. What failed or went unchecked
================================

Nothing failed. The whole runs ran on commit ``ad9133b``, before the
testbench gained the five cases of a waiting response (commit ``8754995``)
and the case of mutant 95, so their bench, gate-level, coverage and mutant
checks ran without them, and still covered 703 of 703 lines and 283 of 283
branches. A first run of the sign-off command's function checks on commit
``8754995`` beside the whole runs was stopped after 30 minutes, when the
machine's free memory fell to 3 GB. The function checks alone on commit
``d7538ee`` (``signoff run signoff/refcount_tracker.toml --only
lock,design,bench,coverage,mutants -j 1``, one core, 32 min) then passed
with the new cases: 703 of 703 lines, 283 of 283 branches, 29 of 30 mutants
and 18 of 20 in control logic, with 95 caught by the latency run. Their
gate-level runs were not made with the new cases. ``bash .ci/run`` from a
clean clone of commit ``bd15a86`` passed all 16 steps in 79 minutes on one
core at low priority beside the whole runs. The revision's worst hold slack in
the sign-off, +3.7 ps, is 0.6 ps under the flow's +4.31 ps
and so under the 4 ps margin of round 3, which judges hold by the flow's
timing and therefore changed nothing. The sign-off command's notes of what
its checks leave out are those of release 1.0 (*Release 1.0: release runs of
the sign-off command*, section 5). The faults marked for a release were not
planted, as the runs were made without ``--release``.
