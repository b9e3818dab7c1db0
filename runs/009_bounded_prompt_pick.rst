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
round 3 finds no end under its hold margin and changes nothing.
