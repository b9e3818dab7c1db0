.. ----------------------------------------------------------------------------
.. verification.rst    Testbench, reference model and runs of the tracker
.. ----------------------------------------------------------------------------

=======================================
Reference-count tracker: verification
=======================================

1. Testbench
============

The testbench ``refcount_tracker_tb`` checks the tracker at its ports and
registers against a transaction-level reference model. It is written from
*Reference-count tracker: interface* alone and never looks inside the
design, which stands once, as ``dut``, with ``BANKS`` at its default. The
build of section 2.13 compiles a copy of the top level whose default is 3.
The bank count is read from the ID register at the start of every run, so
the model follows the design.

The bench is built from the files in the table below.

.. table:: Testbench files

   ====================================== ================================================
   File                                   Contents
   ====================================== ================================================
   ``tb/refcount_model.sv``               Reference model (package ``refcount_model_pkg``)
   ``tb/refcount_scoreboard.sv``          Scoreboard and tag pool (package
                                          ``refcount_scoreboard_pkg``)
   ``tb/ahb_master.sv``                   AHB-Lite master with pipelined transfers
   ``tb/refcount_tracker_tb.sv``          Clocks, resets, port drivers, monitors,
                                          handshake assertions, runs
   ``tb/bank_stall_monitor.sv``           Per-bank stall counters of the rate runs
   ``tb/run.sh``                          Build with Verilator and run every run
   ``tb/reset_crossing_tb.sv``            Separate bench of resets against the register
                                          bridge (section 8)
   ``tests/cases/saturated_entries.txt``  Memory image of entries near the count limit
                                          (section 1.6), generated
   ``tests/cases/saturated_entries.py``   Generator of the memory image
   ====================================== ================================================

The stall counters are the one part that reads the design's inside, through
hierarchical names. They count and check nothing, and only ``tb/run.sh``
compiles them and binds them into the bench, because the sign-off command's
build of the bench may not reach inside the design (section 2.4).

``make bench`` runs every run in the simulator twice, once from X and once
from random flip-flop and memory contents, and passes only if each ends
with ``BENCH PASS``. This includes the runs of the three-bank build.
``make bench-verilator`` runs ``tb/run.sh``, the build that the sign-off
command's bench check also uses. Both take the RTL from ``RTL_DIR`` when it
is set (``rtl`` by default).

1.1 Reference model
-------------------

The model executes one command at a time, in acceptance order, with port 0
ahead of port 1 on a shared edge. It holds every bank as 256 buckets of four
ways. Each way keeps its tag word as stored (120-bit tag, valid bit and
parity bit) and its record (extent, count, saturate bit), so the full bucket,
the first invalid way and the silent effect of a double tag flip follow
exactly.

A record also keeps the mask of codeword bits that an injection has
inverted. A read of the hit way sees no error, a correctable one or an
uncorrectable one from the number of bits in the mask. A write of a record
word gives the written way a fresh codeword and leaves the other way of the
word as it was, errors included. An armed injection is applied to the next
write of its kind in its bank, with the bit numbering of the interface,
section 5.

The model writes the macros as the interface, section 5, lists them. An
insert writes its tag word and record word, an update that hits a readable
record writes its record word corrected (also when it answers PINNED), a
freeing decrement writes its tag word and codeword as zero, and a lookup
that corrects an error writes its record word back while the scrub enable
is set. A command answered MISS, FULL, DATA_ERROR or ILLEGAL writes
nothing. The three error counters
are counted as the commands execute, and they saturate at 2^32 - 1.

1.2 Scoreboard
--------------

The scoreboard executes each command in the model at the edge that accepts
it and keeps the expected response under the command's tag. A response is
matched by its tag and must agree in status, extent and count. A response
whose tag is not outstanding is an error. Every FREED outcome owes one free
command with the stored extent and the decrement's tag, which must leave
exactly once. At the end of a run nothing may be outstanding, and the bench
then waits 64 more cycles for any extra response or free command.

Tags are drawn from one pool for both ports. A tag is reused only after its
response and any free command it owes have been taken, which is stricter
than the interface needs. The random run with seed 1 uses a pool of 24 tags,
so that tags return quickly. A case can also give a command a chosen tag,
which is then taken out of the pool, and the command waits while that tag
is in use.

1.3 Drivers and monitors
------------------------

Inputs of the core domain are driven at the falling edge of ``core_clk``,
and outputs are sampled 50 ps later. A transfer is counted at the following
rising edge when valid and ready were both high. Idle command ports carry
random data with valid low. A command port keeps its command until it is
accepted, except in the random runs, which withdraw an offered command in
10% of the cycles and return its tag to the pool.

A core reset that is asserted between the sample and the rising edge
cancels the transfers of that edge. Every reset assertion is followed by a
check, 50 ps later, that ``cmdN_ready``, ``rspN_valid`` and ``free_valid``
are low, and the monitor checks them again at every cycle of the reset.

Registers are read and written through an AHB-Lite master on ``hclk``, which
overlaps an address phase with the previous data phase. It checks the
two-cycle ERROR response, reports an access held for more than 400 cycles,
and abandons its transfer when ``hresetn`` is asserted. The slave must show
``ahb_hreadyout`` high and ``ahb_hresp`` low while ``hresetn`` is asserted.
Every read is compared with the register value that the bench expects. The
error counters are compared only when no command is in flight, because they
change as commands execute.

1.4 Handshake checks
--------------------

The handshake rules of the interface (section 1.1) are checked at every port
in every run by the checks in the table below. All of them report through
``BENCH ERROR`` lines, so the run ends with ``BENCH FAIL`` in both
simulators.

.. table:: Handshake checks

   ====================== ================ ==========================================================
   Check                  Ports            Fails when
   ====================== ================ ==========================================================
   ``*_held`` property    rsp0, rsp1, free Valid is high and ready low at a rising edge, and valid is
                                           low at the next edge
   ``*_stable`` property  rsp0, rsp1, free Valid is high and ready low at a rising edge, and the data
                                           differ at the next edge
   ``*_probe`` assertion  rsp0, rsp1,      An output of the port changes while the bench holds the
                          free, cmd0, cmd1 port's ready (for cmdN, ``cmdN_valid`` and the command)
                                           inverted
   Free command due       free             ``free_valid`` is low while a free command is owed whose
                                           FREED response has already been offered
   Offer latency          rsp0, rsp1, free In the latency run, a response or free command is offered
                                           more than 9 cycles after acceptance while every ready
                                           input is held low
   ====================== ================ ==========================================================

The two properties are sampled at the rising edge of ``core_clk``. They are
disabled before the first reset and while ``core_rst_n`` is low, because a
core reset drops every valid (interface, section 6).

Independence from ready is checked by a probe in every cycle of every run
but the workload run. After the
outputs are sampled 50 ps past the falling edge, the bench inverts
``rspN_ready``, ``free_ready``, ``cmdN_valid`` and every command bit, waits
50 ps, compares every output of the five ports with the sample, and drives
the inputs back before the rising edge. The simulation has no delays, so an
output with a combinational path from an inverted input changes within the
50 ps, while an output launched from a register cannot change between edges.
Every cycle therefore tests each output under both values of its ready,
whatever value the run drives, and no transfer changes because the inputs
are back at their values at the edge. A dependence that appears only in a
state that no run reaches is missed, as with any other check.

The workload run carries no probe, because the sign-off command takes the
activity for its power figure from that run. With the probe, every command
input toggled 2.5 times a cycle there instead of the 0.5 that random
traffic gives, and the power of the command ingress's input and hold
buffers rose fivefold (1.45 mW against 0.59 mW in 15 x 10 um at the west
end of the spine), which raised the static drop of runs 006 and 007 from
about 2.3% to 3.6% (router's analysis). The other ten runs of the
sign-off list keep the probe, so a port that fails it there still fails.

The free command due check holds the free port to its rule of offering no
later than the FREED response. A free port that waits for ``free_ready``
before raising ``free_valid`` fails it in every run that holds
``free_ready`` low after a decrement to zero. A response port that waits
for its ready is found by the latency run (section 2.2).

The properties prove nothing while a port is always ready. The bench counts
the edges at which each output port is valid and not ready and prints them
in the run's summary. The backpressure and random runs drive every ready
input at random rates and fail if a port has no such edge. In the runs of
section 3 the random run with seed 1 held 3,946, 3,590 and 1,016 offers on
``rsp0``, ``rsp1`` and ``free``.

Each check was seen to fail on a copy of the RTL with one fault, built in
the build folder and not kept. The faults, the check that reported them and
the number of the twelve runs of the sign-off list that failed are given in
the next table. The counts were taken while the workload run still carried
the probe, so a probe row may count one run fewer now; none of them
depends on that run alone.

.. table:: Handshake checks against faulty copies of the RTL

   ================================================ ======================= ====
   Fault in the copy                                Check that failed       Runs
   ================================================ ======================= ====
   Free port register cleared when not taken        ``free_held``           6
   Free data register loaded while an offer waits   ``free_stable``         5
   Response port 0 valid cleared when not taken     ``rsp0_held``           4
   Response port 1 valid cleared when not taken     ``rsp1_held``           5
   Response port 0 data loaded in every cycle       ``rsp0_stable``         4
   Response port 1 data loaded in every cycle       ``rsp1_stable``         5
   ``rsp0_valid`` also high while ``rsp0_ready``    ``rsp0_valid_probe``    11
   and a response waits
   ``rsp1_valid`` also high while ``rsp1_ready``    ``rsp1_valid_probe``    10
   and a response waits
   ``free_valid`` also high while ``free_ready``    ``free_valid_probe``    10
   and a free command waits
   ``cmd0_ready`` high only with ``cmd0_valid``     ``cmd0_ready_probe``    12
   ``cmd1_ready`` high only with ``cmd1_valid``     ``cmd1_ready_probe``    12
   Free port register loaded only while             Free command due        5
   ``free_ready`` is high (mutant 102)
   Response port 0 loaded only while                Offer latency (41       1
   ``rsp0_ready`` is high                           cycles)
   ================================================ ======================= ====

Two of the copies were also run in the simulator (``make bench``). The one
that reloads the data of response port 0 failed 12 of the 26 runs on
``rsp0_stable``, and the one with ``free_valid`` following ``free_ready``
failed 22 on ``free_valid_probe``.

1.5 Clocks and verdict
----------------------

``core_clk`` runs at the period given by ``+period_ns`` (0.8333 ns in every
run) and ``hclk`` at 2.5 ns, with a phase offset of 0.31 ns. A run can set
``+core_period_ns`` instead, which takes precedence, because the sign-off
command appends ``+period_ns`` to every run. Both resets are
asserted 1 ns into the run for 20 ns, so no output is judged before a reset
has acted.

A run ends with ``BENCH PASS`` only when the scoreboard, the register
checks and the AHB master have found no error. Otherwise it prints each
error as a ``BENCH ERROR`` line and ends with ``BENCH FAIL``. A watchdog
stops a run that passes its cycle limit, in which a command or free command
has waited more than 4,000 cycles (6,000 in the backpressure run), or that
has found 25 errors. A run also ends at once when the command ports are not
ready 3,000 cycles after a core reset. Before that rule, two control mutants
that keep ready low after reset (94 and 95) ran the latency run into the
sign-off command's time limit and were counted as hung.

1.6 Memory image
----------------

A count reaches 2^20 - 1 only after about a million increments, which no
run of the sign-off list can afford. The hazards run therefore starts from
a memory image that holds entries a few increments below the limit. The
macro model ``sim/fakeram_256x128.sv``, which the sign-off command also
uses for the netlists and the mutants, loads ``tests/cases/NAME.txt`` when a
run gives ``+memory_image=NAME``, and the testbench reads the same file to
enter the entries in the reference model. The plusarg names no folder, so
that ``tb/run.sh`` and ``make bench`` can name their logs after the run.

The file gives a load time and a list of words, each with the path of its
macro instance below the design, the address and the 128-bit word. A model
takes the words whose path ends its own. The RTL names a macro
``gen_bank[4].u_bank.u_record0.u_macro``, and the flattened netlists of the
gate-level runs name it ``\u_gen_bank[4].u_bank.u_record0.u_macro``, which
Verilator and the simulator print without the escape character, so the end
of the path matches in both.

The table clear that follows every core reset writes zero into every word,
and the gate-level runs fill the memories at random before reset, so the
words are loaded at 400 ns. The clear ends at about 250 ns with the core
clock at 0.8333 ns. The testbench fails if the command ports were not ready
by the load time, and sends no command before it.

The image holds the four entries of bucket 222 that the next table lists,
in every bank, because the sign-off mutants are drawn per bank instance.

.. table:: Entries of the memory image in every bank

   ===== =========== ========= ==============================================
   Way   Role        Count     Use in the hazards run
   ===== =========== ========= ==============================================
   0     single      1,048,571 Taken to the limit one command at a time
   1     neighbour   5         Shares the record word of way 0, never updated
   2     group       1,048,572 Taken past the limit by one combined group
   3     blocker     2         Update ahead of each group, so that the group
                               waits in the conflict queue
   ===== =========== ========= ==============================================

``tests/cases/saturated_entries.py`` writes the image. It encodes the tag
words and record codewords from the tag word and record codeword tables of
the specification (section 5.1), apart from the RTL's encoder, so a wrong
check bit shows as a corrected or uncorrectable error in the counters.

2. Runs
=======

The runs are selected with ``+test=NAME`` and ``+seed=N``. Every run starts
with both resets and the table clear that follows them. The hazards run also
takes ``+memory_image=saturated_entries`` (section 1.6), and fails without
it. The runs and what they cover are listed in the table below.

.. table:: Runs

   ======================== ================================================= ==============
   Run                      Drives and checks                                 Covers
   ======================== ================================================= ==============
   ``+test=workload``       Both ports valid in every cycle for 21,000 cycles Rate, power
                            with updates to 3,072 fingerprints spread over    activity
                            all banks; rate over the last 20,000
   ``+test=latency``        Single commands of every opcode on each port and  R9
                            bank, pairs to different banks on one edge,
                            updates beside a bucket whose held commands
                            drain, commands to an idle bank beside traffic
                            in all the others, lone commands beside held
                            response ports, a waiting response beside
                            prompt responses, and the round-robin turn
                            after a run of prompt responses
   ``+test=hazards``        Entries of the memory image taken to the count    Saturation,
                            limit, pairs on one fingerprint and on one bucket R5, R6,
                            at distances 0 to 5, combining groups, free       model cases
                            credit stalls, a hot fingerprint beside a
                            neighbour
   ``+test=hotspot``        30% of commands increment one fingerprint, then   R6
                            lookups and one hot fingerprint in each bank,
                            then one port kept waiting beside the other
   ``+test=errors``         Tag and record injections followed by every       R3, R7
                            opcode on the damaged and nearby fingerprints,
                            lookups while an injection is armed, the state
                            that an uncorrectable record leaves
   ``+test=backpressure``   Response and free ports held low under bursts,    R4, R13
                            a decrement storm to zero on both ports, and a
                            freeing burst over three banks at a time
   ``+test=clear``          Table clear written in mid-traffic, then a        R8
                            lookup of every fingerprint sent
   ``+test=registers``      Every register, illegal accesses, enables,        Register map
                            clear-on-write counters, pipelined transfers
   ``+test=resets``         Each reset alone and both, in mid-traffic and in  R1, R2
                            every cycle of a register transfer, at 10 ns
   ``+test=random +seed=1`` Random traffic of all opcodes, illegal ones       All
   ``+test=random +seed=2`` included, random backpressure and register
                            accesses, one table clear
   ``+test=registers``      The registers run with ``core_clk`` at 1.6 ns     Register
   ``+core_period_ns=1.6``                                                    crossing
   ``+test=saturation``     About 2^20 increments of one fingerprint, then    Saturation
                            PINNED on every opcode (not in the sign-off list)
   ======================== ================================================= ==============

2.1 Workload
------------

Both command ports are valid in every cycle with insert-or-increments (45%),
increments (30%) and decrements (25%) of uniformly chosen fingerprints from a
set of 3,072. The set holds at most three fingerprints in any bucket of any
bank, so a bucket never fills. Response and free ports are always ready.
The run measures the commands accepted over the last 20,000 of 21,000
cycles and prints ``FIGURE commands_per_kcycle N``. The specification's
limit is at least 1,950, and the run fails below it. It also checks that
fewer than one count reached zero per cycle. The run's activity is used for the power figures.

2.2 Latency
-----------

Commands are sent alone, 24 cycles apart, so that none meets another in its
bank. Every opcode and outcome is sent on each port to each bank: insert,
lookup, increment, decrement to HIT, FREED and MISS, and an illegal opcode.
Then two inserts to different banks are sent on one edge for every ordered
pair of banks. The latency of a command counts from the edge that accepts it
to the first edge at which its response is valid, with the response ports
always ready. Only this run prints ``FIGURE idle_latency_cycles N``, the
longest latency seen. The interface gives 8 cycles and the limit is 9.

Then, from each port and in each bank, an entry with count 1 is decremented
to zero, and a lookup in the next bank is sent on the other port on the same
edge, while both response ports and the free port are held not ready for 40
cycles. Both responses and the free command must be offered within 9 cycles
of acceptance (interface, section 1.1). The run prints the longest offer
latency of responses and of free commands, which is 8 for both.

Next, the booked-port rule of the interface (section 7) is checked while
the held commands of one bucket drain. Seven inserts of different
fingerprints go to one empty bucket on consecutive cycles, so the first
issues, the other six are held in the conflict queue and drain about one in
four cycles, and three of them answer FULL. Four updates of other, idle
buckets of the bank follow on the same port: an insert of a new
fingerprint, an increment, a decrement and an insert-or-increment of
entries set up before. The first is accepted 8 to 15 cycles after the last
insert, and each of the others 8 cycles after the one before, so the bank
has accepted no other command in the 7 cycles before each update and the
eight offsets meet every phase of the drain twice. This is done in every
bank from alternating ports, and each update must be answered within 10
cycles. The run fails if the ports did not accept on the planned edges. It
prints the longest latency for each offset, as the next table gives for
the RTL and for two copies of ``rtl/bank_issue.sv`` with the booked-port
rule changed (section 3).

.. table:: Longest latency of the updates beside a draining bucket, in cycles

   ============================================== == == == == == == == ==
   First update after the last insert (cycles)    8  9  10 11 12 13 14 15
   ============================================== == == == == == == == ==
   RTL                                            8  10 10 9  8  10 9  8
   ``queue_same_1`` taken as 1 in the rule        8  18 10 9  8  14 9  8
   ``(queue_same_1 || queue_same_2)`` inverted    8  18 10 9  8  14 9  8
   ============================================== == == == == == == == ==

The RTL meets the bound of 10 cycles with no cycle to spare. Both copies
put an update of an idle bucket that meets a booked edge into the conflict
queue behind the held inserts, where it waits for them to drain.

Then commands to an idle bank are timed beside traffic in every other
bank. Each other bank holds two entries at a count of about 30, and both
ports offer increments and decrements of these entries in every cycle,
chosen at random. An entry below 24 is only incremented and one above 36
only decremented, so none is freed. Every 3 to 15 cycles, while bank P
holds no command that is queued, offered or unanswered, port 0 offers a
lookup or an increment of one of four entries of bank P instead. Nothing
else reaches bank P and every ready input is high, so each command to P
meets no contention (interface, section 7), and its response must be
offered at edge 8, counted from the edge that accepts it. Bank 0 and then
the last bank take the part of P, for 2,000 cycles each. The run prints the
number of commands to P offered at each edge, and fails if one came after
edge 8.

The RTL of commit ``d89f0e4`` fails this case. Of 175 commands to bank 0 it
offered 104 at edge 8, 63 at edge 9 and 8 at edge 10, and of 174 to bank 5,
104, 58 and 12.

Then a command that meets no contention in its bank is sent while both
response ports are held, to check that its response keeps its place, as it
does unless the run of takes that loaded prompt responses alone has reached
its limit (interface, section 7). Each case first inserts an entry into a
fresh bucket of bank P and waits until every command is answered. With
``rsp0_ready`` and ``rsp1_ready`` low, lookups then go to two to five other
banks, two to one bank on each edge, so that each of them meets contention
in its own bank. Their responses fill both port registers and wait behind
them. A lookup or an increment of the entry is sent to bank P alone on its
edge, and at edge 9 to 12 of it one response port is made ready for one
cycle. The response that this port offers next must be P's. The ports are
then released, and every response is checked against the model. The run
also fails if the other commands were not accepted in pairs, or if a port
register was empty or fewer than three responses were waiting before the
take.

The eight cases are listed in the next table. The last column gives the
response offered next on a copy of the RTL in which the mark of a prompt
response is cleared in every cycle after it arrives, instead of when it
leaves the buffer (mutant 96, section 3). The mark is then lost one cycle
after the response arrives, and the round-robin pick among the banks
decides. The RTL offered P's response next in every case.

.. table:: Lone command beside held response ports

   ====== ========= ========== ================= =============================
   Bank P Command   Port that  Responses waiting Offered next with mutant 96
                    takes one
   ====== ========= ========== ================= =============================
   0      lookup    0          4                 P's response
   5      increment 0          6                 Response of bank 2
   4      lookup    1          16                Response of bank 0
   3      increment 1          20                Response of bank 5
   2      lookup    0          12                Response of bank 4
   1      increment 0          18                Response of bank 3
   0      lookup    1          8                 Response of bank 3
   5      increment 1          10                Response of bank 2
   ====== ========= ========== ================= =============================

On the copy the run prints ``latency: 1 of 8 lone commands offered next on
the port that took a response while both were held`` and ends with
``BENCH FAIL with 7 errors``. The case adds about 400 cycles to the run.

Last, a response that waits in its bank's buffer is timed beside a stream of
prompt responses (interface, section 7). The free port is always ready.
Port 0 offers a lookup of an absent fingerprint whenever it has nothing
offered. The lookup goes to the bank other than bank V that holds no command
and was chosen least recently. A bank holds a command from the cycle in
which the bench queues it until its response is first offered, when the
response has left the bank's buffer. Each such lookup therefore enters an
idle bank alone, and its response is prompt. At cycle 200 of the case,
port 1 offers two lookups of bank V on consecutive edges. The second meets
the first in its bank, so its response is not prompt. From edge 8 of the
second lookup, the bench counts the responses newly offered on either port
until that lookup's own response is offered. The case fails if more than 59
other responses are offered before it, if it is not offered by cycle 3,000
of the case, or if the two lookups of bank V were not accepted on
consecutive edges. In the last case port 1 also offers lone lookups, to a
bank other than the one that port 0 is using, so that two prompt responses
can be taken at one edge and the second pick of the egress is exercised.

The five cases are listed in the next table, with the number of other
responses offered before the response of the second lookup and the cycles
from its edge 8 to its offer. A response port that is ready one cycle in N
is ready at cycles 0, N, 2N and so on of the case, or from cycle N / 2 when
it is out of phase. The run prints these figures for each case.

.. table:: Waiting response beside prompt responses

   ==== ====== ======================= ======= ======================= ==============
   Case Bank V Response ports ready    Lookups RTL of c8de3e9          RTL of 4d8d260
                                       on port
   ==== ====== ======================= ======= ======================= ==============
   a    2      ``rsp0`` 1 cycle in 3,  0       Not offered, 930 others 8 others, 25
               ``rsp1`` held                   in 2,790 cycles         cycles
   b    5      Both 1 cycle in 6, out  0       Not offered, 930 others 8 others, 25
               of phase                        in 2,790 cycles         cycles
   c    0      Both 1 cycle in 10, out 0       Not offered, 558 others 10 others, 51
               of phase                        in 2,790 cycles         cycles
   d    3      ``rsp0`` 1 cycle in 12, 0       Not offered, 232 others 22 others, 271
               ``rsp1`` held                   in 2,790 cycles         cycles
   e    1      Both 1 cycle in 4, in   0 and 1 4 others, 11 cycles     4 others, 11
               the same cycle                                          cycles
   ==== ====== ======================= ======= ======================= ==============

On the RTL of commit ``c8de3e9`` the run ends with ``BENCH FAIL with 4
errors``, one for each of the first four cases. The last case passes there
too. A bank gets its next lone lookup only once its response has been
offered, and the new response reaches a port register 8 edges after that
offer at the earliest. With takes every 4 cycles, each bank therefore gives
a prompt response at every third take, and five banks give fewer than the
two a take that would hold the waiting response back. A copy of the repaired
RTL, built in the build folder and not kept, whose round-robin position also
moves past prompt grants fails cases a, c and d in the same way. The five
cases add about 1,600 cycles to the run on the repaired RTL of commit
``4d8d260``.

In those cases the round-robin position at the turn is not controlled, so a
turn can go to another bank's prompt response, and a turn that comes late
still meets the bound of 59. The round-robin turn is therefore also checked
from a known position, once with each bank as bank V. With the response
ports ready and nothing else in flight, two lookups of bank V - 1 (bank 5
for bank 0) are sent on consecutive edges. The second finds no prompt
response waiting and leaves by a round-robin grant, which sets the position
just past bank V - 1 (specification, section 4). Once both are answered,
``rsp1_ready`` is held low and port 1 sends two lookups of bank V on
consecutive edges. Port 0 sends a lone lookup of another idle bank on the
edge of the first and then one whenever it has nothing offered, chosen as in
the cases above. ``rsp0_ready`` is high at edges 9, 12, 15 and so on of the
second lookup of bank V.

Both port registers stay empty until edge 6 of the second lookup. The take
at that edge loads both ports with the prompt responses of the first lookup
of bank V and of the first lone lookup, and leaves no response waiting. No
earlier take therefore counts towards the turn. The second lookup's response
is in its bank's buffer from edge 6, and the ports take nothing at edges 7
and 8.
After at most BANKS / 2 + 1 more takes (4 for six banks) that load prompt
responses alone, the next take picks round-robin. Prompt grants do not move
the position, so that pick goes to bank V. Takes counted before edge 6 could
only bring the turn sooner, so the bound holds whatever the count at that
edge. The case fails if more than BANKS / 2 + 1 takes after edge 6 load
other responses before the second lookup's response, if that response is not
offered within 300 cycles, or if the lookups or the first take did not come
on the planned edges. A take counts once whether it loads one port or two.

The take every third cycle is chosen for the faulty copy of mutant 95
(section 3). That mutant inverts bit 1 at the output of the register
``prompt_run``, and the register's hold path reads the inverted bit too, so
bit 1 flips in every cycle without a take. With two such cycles between
takes the flips cancel. From a stored zero the mutant then reads 2, 1, 0,
3, 6, 5 and 4, and the turn comes after 6 takes instead of 4. The next table
gives the takes counted before the waiting response, which were the same for
every bank.

.. table:: Round-robin turn from a known position

   ================================================== =========== ==========================
   RTL                                                Other takes Run ends with
   ================================================== =========== ==========================
   RTL of commit ``4d8d260``                          4           ``BENCH PASS``
   Mutant 95, bit 1 inverted at every read of the     6           ``BENCH FAIL with 6 errors``
   register, its hold path included
   Mutant 95 with the hold path keeping the stored    6           ``BENCH FAIL with 6 errors``
   value
   Turn one take late (``RUN_LIMIT + 1`` in the       5           ``BENCH FAIL with 6 errors``
   compare)
   ================================================== =========== ==========================

The RTL meets the bound with no take to spare, as the interface allows
exactly BANKS / 2 + 1 such takes. The copies were built outside the
repository, and on each of them the five cases of a waiting response still
pass. The run prints ``latency: 6 of 6 round-robin turns went to the waiting
bank`` on the RTL, and the six cases add about 250 cycles to the run.

2.3 Hazards
-----------

The run starts with the entries of the memory image (section 1.6), before
any other command. Every entry is looked up first, which shows that the
image was loaded. In every bank the single entry is then taken to the limit
one command at a time (increments in even banks, insert-or-increments in
odd ones), and the command that reaches 1,048,575 must answer HIT with it.
An increment, an insert-or-increment and a decrement follow, each alone,
then two pairs of decrements on both ports and a group of four decrements
behind an increment of the blocker. Each must answer PINNED with 1,048,575
and the stored extent, and a lookup HIT with 1,048,575. The group entry is
taken past the limit by six updates on consecutive cycles behind an
increment of the blocker, on both ports in even banks and on port 0 in odd
ones. These join the conflict queue and are combined, and the members must
answer HIT up to 1,048,575 and PINNED after it (specification, section
5.4). Last, both pinned entries must look up at 1,048,575, and the
neighbour with the count and extent of the image. The case fails if a free
command leaves, if the counts of HIT and PINNED answers differ from the 108
and 84 that it plans, or if an error counter moves.

Each pair case sets up a bucket with spaced commands, waits until it is
quiet, and then sends two commands at a distance of 0 to 5 cycles, either
on one port or on port 0 and then port 1 (distance 0 means one edge). The
twelve opcode pairs are increment, decrement, insert and lookup mixed, on
one fingerprint and on two fingerprints of one bucket, from counts that
make the second command free, re-insert or meet a full bucket. This gives
264 cases.

Further cases cover:

* The two cases of review finding R5. A decrement of F (count 1) waits for
  free credit behind eight decrements to zero while ``free_ready`` is low,
  and an increment of F follows on port 1 on the same edge and 1 and 2
  cycles later. The increment must answer MISS.
* A fingerprint incremented on both ports in every cycle for 160 cycles,
  while a neighbour in its bucket is incremented and later decremented. The
  neighbour must be answered within 100 cycles.
* Groups of 2 to 6 increments, insert-or-increments and decrements of F
  sent behind an increment of G in the same bucket, which the design
  combines. Decrement groups start at counts of 2 to 5, so the entry is
  freed at every member position and the members after it answer MISS. A
  mixed sequence of increment, lookup, decrement, increment and insert of F
  follows each group.
* Groups of four behind G while both response ports are held low, so that
  the group must collect its egress credits.
* Groups of four increments of F with chosen tags, in every bank, behind
  one increment each of G, H and K of the same bucket. G issues, and H and K
  hold the two conflict queue entries ahead of the group, so the group
  never stands alone at the head while it collects its members. A round
  takes three entries, and three is prime to the eight entries of the
  queue, so eight rounds place a group of four in every entry. The member
  tags have bits 9:0 all zero in the first eight rounds and all one in the
  next eight, with bits 11:10 giving the member's position. Each response
  must carry its own member's tag (interface, section 2, and "One bank's
  queues" in its table of outcomes).
* Insert-or-increments of F into a full bucket behind an update of another
  fingerprint.
* Twenty-eight updates of four fingerprints of one bucket, in an order that
  never combines, which fill the conflict queue of each bank in turn,
  twice.
* A decrement that frees F, followed at distances 0 to 5 by an insert of G
  into the freed way and then a re-insert of F.
* The all-zero and all-ones fingerprints.

The protocol and pipeline models (*Reference-count tracker: protocol
models*) each have wrong variants that the model checker refutes, and each
refutation is a case of this run. Groups of decrements must book one free
credit, not one a member, and a group of four must still issue when its
egress credits come back one at a time, so both are sent while the ports
are held. The bypass takes the younger of two in-flight results, so runs
of four commands of one fingerprint are sent one cycle apart on one port,
on alternating ports and two to an edge, in six opcode mixes. The
reservation must book an update's write edge, so a lookup or update of
another bucket of the bank follows an update at distances 0 to 5. The rule
that puts a command behind a conflict queue entry of its bucket comes
before the bypass, which the neighbour case above checks.

2.4 Hotspot
-----------

A fingerprint is inserted, and then 30% of both ports' commands increment
it while the rest are updates of 2,048 other fingerprints, with both ports
valid in every cycle. The run prints the sustained rate over 8,000 cycles
as a plain line. It has no locked limit. The specification expects the hot
bank to be offered 0.83 commands a cycle, below its limit of about one.
Then 600 lookups are aimed at each bank in turn on both ports. A bank
retires one lookup a cycle, and the run fails if one is accepted at fewer
than 900 per 1,000 cycles. Next, 600 increments of one fingerprint are sent
to each bank in turn on both ports. The interface (section 7) combines
updates of one fingerprint so that they are accepted at about one a cycle
like other commands aimed at one bank, and the run fails below 900 per
1,000 cycles.

Last, after a table clear, one port is kept busy on one bank while the other
port waits. The flooding port offers a command to bank A in every cycle. After
100 cycles the other port offers 40 lookups, each 0 to 3 cycles after the one
before was accepted, or back to back when they go to bank A as well. Each
lookup must be accepted within 4 cycles of the cycle in which the bench first
drives it, so every command offered is served (interface, section 7). The
flood stops when a lookup has waited 600 cycles, so that a failing case ends.
The cases are given in the next table, with six banks. The longest wait on the
RTL of commit ``d89f0e4`` is given in the last column.

.. table:: Waiting port beside a flooded bank

   ======== ========================================= ============== ====================
   Flooding Commands of the flooding port             Lookups of the Longest wait on the
                                                      other port     RTL of d89f0e4
   ======== ========================================= ============== ====================
   Port 0   Increments of eight entries of bank 1, in Bank 4         610 cycles, none of
            different buckets, in turn                               40 accepted
   Port 1   The same                                  Bank 4         1 cycle
   Port 0   Lookups of bank 2                         Bank 2, back   605 cycles, 3 of 40
                                                      to back        accepted
   Port 0   Decrements that free entries of bank 0    Bank 3         621 cycles, none of
            (250 entries at count 1)                                 40 accepted
   ======== ========================================= ============== ====================

Increments of a single entry would not fill bank A's input queue, because the
bypass and combining retire them at one a cycle, and the waiting port was then
served within a cycle on the RTL of ``d89f0e4`` too. The increments therefore
go to entries in different buckets, which the bank retires at one per two
cycles.

In the build of ``tb/run.sh`` the stall counters of
``tb/bank_stall_monitor.sv`` count, for every bank over the 8,000 cycles of
the first part, the cycles in which its input queue is short of room and
holds ``cmd0_ready`` or ``cmd1_ready`` low, what the input queue head does
in each cycle (issue, join or combine in the conflict queue, or wait for the
record port, the conflict queue head, a full conflict queue, credits or a
clear), the updates issued, the size of every group that the conflict queue
issues, and why its head waits. The counters are printed as ``stall:``
lines when the window closes, and the workload run prints them as well. The
specification (section 2.3) gives the result.

2.5 Errors
----------

Each case uses a fresh bucket. An injection is armed through INJECT while
the design is quiet, its arm bit is read back, the command that writes the
macro is sent, and INJECT is read again to see the arm bit cleared. The
error counters are read after every case.

* Tag word, single flips at bits 0, 37, 119 (tag), 120 (valid), 121
  (parity), 125 (unused) and 127, and double flips starting at each of
  those and at 50. The damaged fingerprint F is then looked up,
  inserted, incremented and decremented twice each, a neighbour G that sits
  in another way is looked up and incremented, an absent fingerprint of the
  bucket gets every opcode, and F is sent back to back on both ports.
  Finally G is decremented to zero by a group, whose members after the
  freeing one meet the damaged way. A single flip must give DATA_ERROR for F and the absent fingerprint and
  leave G served. A double flip inside the tag or over the valid and parity
  bits is invisible to parity and is checked as the model plays it out.
* Record word, single and double flips at bits 5, 40, 63, 70, 100 and 127,
  in the half of F's way and in its partner's, with the partner way valid
  or invalid. Only errors in the hit way may be corrected or counted.
* Single-bit errors (even banks) and double-bit errors (odd banks) in ways
  2 and 3 of every bank, looked up twice and then incremented.
* One single-bit error looked up eight times, 30 cycles apart, counts once
  because the scrub writes it back (R7). A second one is followed by twelve
  increments on both ports in six cycles, which count it once.
* With the scrub enable cleared, every lookup counts the error again until
  an increment writes the record back.
* In every bank, a single-bit error in F is looked up, and an increment of G
  in another bucket of the bank follows at distances 0 to 4 cycles, on the
  other port or the same one. The update's booked edges hold the scrub back
  for a cycle or more, but it must still be made (interface, section 4), so
  a lookup of F 30 cycles later must not count the error again.
* A double-bit error in F, which sits in way 1 beside G in way 0, answered
  DATA_ERROR by eight back-to-back increments on both ports, by a group of
  three increments behind G, and by every opcode, each counted as
  uncorrectable. The flip is made at bits 80 and 81 of the record word,
  which is F's half.
* In every bank, a record injection is armed, and lookups of three entries,
  a lookup that misses and an illegal command of the bank follow, each
  alone in the bank and 16 cycles after the one before. Each must answer
  within 8 cycles (interface, sections 5 and 7), and INJECT must
  still read armed after them. An increment of a fourth entry then takes
  the flip, which a lookup of its fingerprint shows as a corrected error
  (even banks) or DATA_ERROR (odd banks), and the three entries looked up
  before must read without error.
* In every bank, the state that an uncorrectable record leaves (interface,
  section 4). F has a count of 1 and shares its record word with G, and a
  write of G puts a double flip into F's codeword, in way 0 in even banks
  and in way 1 in odd ones. Every opcode on F must answer DATA_ERROR with
  extent 0 and count 0, three times: before and after G is looked up,
  incremented and decremented, and after G is freed by a decrement group
  and H is inserted into its way. Groups of four increments,
  insert-or-increments and decrements of F are sent behind an increment of
  G, and every member must answer DATA_ERROR. The counters are cleared at
  the start, and UNCORRECTABLE must then read 24, the number of DATA_ERROR
  answers, and CORRECTED 0. Only G's free command may leave.
* A table clear, after which the counters are unchanged and every damaged
  fingerprint of the two cases above misses.

2.6 Backpressure
----------------

Ninety-six entries with count 1 are decremented with ``free_ready`` low for
600 cycles. Lookups are sent with both ``rspN_ready`` low for 600 cycles,
and then with one response port held. Six rounds of decrements to zero mixed
with lookups run under random ready on all three output ports, at 20% to
95%. Every response and free command must arrive once the ports are
released (R4). In every bank in turn, eight decrements to zero take the free
credits while ``free_ready`` is low, and a decrement to zero of F then
enters the conflict queue behind an update of G in its bucket. It must wait
for a free credit and free F exactly once.

The decrement storm inserts 1,600 entries with count 1 and decrements all of
them on both ports, with every output ready. The free port takes one free
command a cycle, so the rate is bounded by one command a cycle (R13). The
run prints the storm's rate and checks that exactly 1,600 free commands
left. The run fails if one of the three output ports was never valid while
not ready (section 1.4).

The freeing burst follows a table clear. Two hundred entries with count 1
are inserted into distinct buckets of every bank. Both ports then offer a
decrement of the next entry in every cycle, with every output ready. Three
banks share the burst at a time. Port 0 takes them in the order 0, 2, 1 and
port 1 in the order 1, 0, 2, so the two ports never aim at one bank on the
same turn. With six banks the burst moves to banks 3 to 5 every 60 turns
and back. A bank is then asked for about one freeing decrement in three
cycles, within its rate of one update per two cycles, and the free port
holds the block to one command a cycle (interface, section 7). Spread
evenly over six banks, the burst would ask a bank for one freeing
decrement in six cycles, which a bank that retires one in four also meets.
After 20 cycles, the commands accepted and the free commands taken are
counted over 300 cycles, and each must reach 950 per 1,000 cycles. The run
prints both rates and the commands of each port.

The RTL of commit ``d89f0e4`` fails the burst. With six banks it accepted 903
commands and passed 906 free commands per 1,000 cycles, with 50 of the 271
commands on port 1. With three banks (section 2.13) it gave 750 and 750, with
none on port 1.

2.7 Clear
---------

Update traffic to 1,500 fingerprints runs for 1,200 cycles, and CLEAR is
then written while it goes on. CLEAR must read 1 right after the write and
0 within 4,000 cycles. The model applies the clear before the first command
accepted after the write has completed, and that command must come at least
240 cycles after it, the length of the sweep. Commands accepted before
ready fell are checked against the table before the clear. Every
fingerprint of the set is then looked up, and all must answer MISS except
those inserted again after the clear (R8). The run does this twice.

2.8 Registers
-------------

Every register is read at its reset value. Writes of all ones and of
patterns to ID, ENABLE, INJECT and CLEAR check the read-only and unused
bits, which must read 0. For each setting of the two port enables, 80
commands are queued, the enables are written, and no command may be
accepted by a disabled port from two cycles after the write has completed.
Commands accepted before still complete. A tag error, a corrected error and
an uncorrectable error are made, the counters are read twice, and each is
cleared by a write of any value. INJECT armed and then written with its arm
bit cleared must not inject. INJECT armed with a bank number equal to the
bank count stays armed through writes in every bank, a second armed write
replaces the fields of the first, and a table clear leaves the injection
armed for the insert that follows. Sizes other than a word, byte addresses
1 to 3 of a word, and unmapped addresses (0x01C, 0x020, 0x104, 0x800, 0xFFC)
must answer ERROR and change nothing. A pipelined sequence writes and reads
ENABLE back to back, reads an unmapped address between good accesses, and
writes ENABLE with a halfword size.

INJECT is also rewritten while an increment of F in the armed bank may be
taking the old arm. The increment is sent 0 to 35 core cycles after the
rewrite starts, so that the old arm's write falls before, on and after
every edge around the rewrite's arrival in the core domain. The old arm
flips a bit of the blank way beside F, which nothing reads, and the new one
asks for a tag flip, which an increment cannot take. The rewrite replaces
the armed fields (interface, section 5), so the new arm must read back
armed whichever write took the old one. The insert of G that follows must
take it, and a lookup of G must answer DATA_ERROR.

2.9 Resets
----------

Every reset pulse is 10 ns, the interface's minimum, unless stated.

* Core reset alone at four phases of a cycle in mid-traffic, with the
  response and free ports ready or not. Commands stay valid from the first
  cycle after release, and ready must rise after the 256 cycles of the
  sweep and not more than 300 cycles after release. Lookups then find only what was inserted after the reset, and
  ENABLE and the counters read their reset values.
* Core reset held for 8 cycles while ID is read, which must answer ERROR.
  CLEAR must then read 1 during the clear that follows the release.
* ``hresetn`` alone in mid-traffic, three times, while a read is under way.
  Command traffic must go on, ENABLE and INJECT keep the values written
  before, and a read in the first ``hclk`` cycle after release must complete
  without ERROR.
* Each reset alone and both together, started at every ``hclk`` cycle of a
  write of INJECT (every core cycle for the core reset) (R1). No write may
  complete more than one ``hclk`` period after ``hresetn`` was asserted in its
  transfer, or more than four after ``core_rst_n`` alone. A read in the first
  cycle after release is repeated until it completes. INJECT must then read 0
  after a core reset, the old or the new value after ``hresetn`` alone, and a
  following write must read back exactly, also 20 ``hclk`` cycles later. *
  Both resets together in mid-traffic, with a read of ENABLE at once. It may
  answer ERROR while the core domain is in reset, and must read 7 otherwise. *
  Staggered resets, the core first and ``hclk`` released first, and the
  reverse.

The ports of a zero-delay simulation cannot show a bridge synchronizer that
one domain's reset clears off the other domain's clock. The separate bench
of section 8 checks for that.

A random start state comes from the simulator. The netlist runs of sign-off
start from random and all-ones memories and flip-flops. A Verilator run of
the RTL starts from zeros unless it is built with ``--x-initial unique``.

2.10 Random
-----------

Eight phases of 900 cycles each set a new valid rate (40% to 100%), new
ready rates on both response ports (30% to 100%, or held low) and on the
free port (20% to 100%, or held low). Commands are lookups (25%),
insert-or-increments (30%), increments (15%), decrements (25%) and illegal
opcodes (5%, from 0 and 5 to 15), on 60 fingerprints crowded into ten
buckets, 200 spread fingerprints, and the all-zero and all-ones
fingerprints. Register accesses run alongside: port and scrub enables,
INJECT without its arm bit, illegal accesses and reads of every register.
A table clear is written after the fifth phase. Every fingerprint is looked
up at the end, and the run fails if one of the three output ports was never
valid while not ready (section 1.4).

2.11 Registers with a slow core clock
-------------------------------------

The registers run is repeated with ``+core_period_ns=1.6``. The interface
(section 1) makes ``hclk`` asynchronous to ``core_clk``, so every register
rule of section 2.8 must hold at any ratio of the two clocks, and the
register bridge must hold the access word stable while its request crosses
(specification, section 6.1). The core domain takes an access two to three
core periods after the ``hclk`` edge that raised the request. At 0.8333 ns
that falls before the next ``hclk`` edge, and at 1.6 ns always after it, so
only this run checks that the address and data are held past that edge.

2.12 Saturation
---------------

This run is made by ``tb/run.sh`` and ``make bench`` only, because it takes
about two minutes. The hazards run of the sign-off list reaches the limit from
the memory image (section 2.3). A fingerprint is incremented on both ports
in every cycle until its count reaches 2^20 - 1, and 100 cycles more, so
that combined groups cross the limit. Every opcode must then answer PINNED (a lookup answers HIT) with count
1,048,575, and a neighbour in the bucket is decremented and freed. Finally a
single-bit error is injected into the pinned record through a write of its
partner way. A PINNED increment counts it and writes the record back
corrected, so the lookups that follow count nothing more.

2.13 Three banks
----------------

After the runs of the sign-off list, ``tb/run.sh`` builds the bench again on a
copy of ``rtl/refcount_tracker.sv`` in the build folder whose default
``BANKS`` is 3, the smallest bank count of the specification (specification,
section 1), and makes the hotspot and backpressure runs on it. These hold the
waiting-port cases and the freeing burst, whose limits do not depend on the
bank count. ``make bench`` makes the same two runs on a three-bank build of
its own. The sign-off list and its build stay at six banks.

The stall counters are sized for six banks and are left out of this build.
Three banks hold only 2,304 fingerprints at three a bucket, so the
backpressure run then builds its set of 2,400 with up to four a bucket.
The other runs are not made with three banks. The workload run's limit of
1,950 commands per 1,000 cycles, for one, needs more than three banks,
because a bank retires one update per two cycles.

3. Results
==========

The results on the RTL of commit ``8754995``, whose response egress was
changed at commit ``4d8d260``, with the Verilator build of ``tb/run.sh`` and
every run started from random flip-flop and memory contents, are given in the
table below. All 15 runs pass, the two runs of the three-bank build (section
2.13) included. The seconds are the wall time of each run, one run at a time
on one core, while the other 14 cores of the machine were loaded. In the
simulator (``make bench``, four threads on the same core) all 30 runs pass in
59 seconds, or 67 seconds with the builds. There the workload run gives 1,979
commands per 1,000 cycles and the hotspot run 1,412 (1,041 with three banks),
as on commit ``534b77f``. The case of the round-robin turn (section 2.2) was
added after these runs. With it, the latency run takes 16,239 cycles and
turns to the waiting bank after 4 other takes in all 6 cases, and all 15
runs of ``tb/run.sh`` pass again, the twelve of the sign-off list in 10.8
seconds together on a less loaded machine.

.. table:: Results on the RTL

   ======================== ====== ======= ========= ===================================================
   Run                      Result Seconds Cycles    Figures and notes
   ======================== ====== ======= ========= ===================================================
   ``+test=workload``       pass   2.2     21,503    ``commands_per_kcycle 1977``, 1,353 frees in the
                                                     window
   ``+test=latency``        pass   1.6     15,987    ``idle_latency_cycles 8``, offers after 8 cycles
                                                     with every ready low; updates beside a draining
                                                     bucket answered after 10 cycles at most; 181 and
                                                     179 commands to idle banks 0 and 5, all offered
                                                     at edge 8; 8 of 8 lone commands answered next;
                                                     5 of 5 waiting responses offered within the
                                                     bound, after 4 to 22 other responses (limit 59)
                                                     and 271 cycles at most
   ``+test=hazards``        pass   2.3     23,433    108 HIT and 84 PINNED answers from the memory
   ``+memory_image=``                                image; neighbour of a hot fingerprint waited at
   ``saturated_entries``                             most 21 cycles
   ``+test=hotspot``        pass   1.5     18,193    1,410 commands per 1,000 cycles with 30% on one
                                                     fingerprint; lookups to one bank 1,001,
                                                     increments of one fingerprint 1,001; 40 of 40
                                                     lookups of the waiting port accepted in each
                                                     case, longest wait 4 cycles
   ``+test=errors``         pass   2.8     45,504    362 DATA_ERROR answers, counters exact
   ``+test=backpressure``   pass   1.2     11,853    decrement storm 990 commands and 990 frees per
                                                     1,000 cycles; freeing burst 1,000 and 1,000, with
                                                     153 and 147 commands on ports 0 and 1; offers
                                                     held 1,378, 929 and 3,271
   ``+test=clear``          pass   0.6     5,136     two clears
   ``+test=registers``      pass   1.1     11,287    longest wait 5 ``hclk`` cycles
   ``+test=resets``         pass   1.0     14,566    a register write takes 7 ``hclk`` cycles
   ``+test=random +seed=1`` pass   0.9     8,154     5,983 commands, one clear; offers held 3,946,
                                                     3,590 and 1,016
   ``+test=random +seed=2`` pass   0.6     8,220     3,758 commands, one clear; offers held 3,171,
                                                     3,240 and 2,597
   ``+test=registers``      pass   0.7     9,592     longest wait 7 ``hclk`` cycles, core clock at
   ``+core_period_ns=1.6``                           1.6 ns
   ``+test=saturation``     pass   109.6   1,323,058 count 1,048,546 after 1,321,984 cycles, 0.79
                                                     increments a cycle; pinned after 1,322,117
                                                     cycles
   ``+test=hotspot``        pass   0.7     14,476    1,054 commands per 1,000 cycles with 30% on one
   with three banks                                  fingerprint; lookups to one bank 1,001,
                                                     increments of one fingerprint 1,001; 40 of 40
                                                     lookups of the waiting port accepted in each
                                                     case, longest wait 4 cycles
   ``+test=backpressure``   pass   0.5     10,085    decrement storm 976 commands and 976 frees per
   with three banks                                  1,000 cycles; freeing burst 1,003 and 1,000, with
                                                     151 and 150 commands on ports 0 and 1; offers
                                                     held 1,369, 949 and 2,301
   ======================== ====== ======= ========= ===================================================

The offers held are those of ``rsp0``, ``rsp1`` and ``free`` in that order.
The freeing burst gives the commands accepted and the free commands taken per
1,000 cycles, and the commands of each port over its 300 cycles. The twelve
runs of the sign-off list take 16.5 seconds together, against the sign-off
command's budget of 40 seconds, and took 16.6 seconds on commit ``534b77f``.
Before the repair they took 11.6 seconds, measured on four cores. Single runs
differ from commit ``534b77f`` by up to a second either way at the same
cycles (the errors run takes 2.8 seconds against 3.8, the hazards run 2.3
against 1.8), so these differences come from the load on the machine. The
handshake probe of every cycle took about a third of the time before the
repair and was not timed again. The latency run is 1,589 cycles longer than
on commit ``534b77f`` because of the five cases of a waiting response beside
prompt responses (section 2.2). The bench is otherwise unchanged, so the
other runs whose cycles changed, by 249 cycles at most, changed through the
response egress alone. The hotspot rate is set by the record port of the hot
bank, as the specification (section 2.3) derives from the stall counters.
The rate has no locked limit, with six banks or with three, so the run
passes.

Some figures are worse than on commit ``534b77f`` or before the repair. The
hotspot run accepts 1,410 commands per 1,000 cycles against 1,438 on commit
``534b77f``, whose hotspot run was built again in the build folder for its
stall counters and not kept. Over the window the conflict queue head of the
hot bank waited 1,230 cycles against 1,653, so the hot increments were
combined 1.30 to an update against 1.38 (11 groups of four against 35), and
the record port, full in both (3,969 and 3,935 updates of 4,000), retired
fewer commands. The saturation run accepts 0.79 increments a cycle, where
the RTL before the repair took one a cycle, and it takes 109.6 seconds
against 57.4. Port 1 is no longer held off, so its commands reach the hot
bank as well, and half of them are insert-or-increments, which are not
combined with the increments of port 0 (specification, section 5.4).
Increments alone of one fingerprint are still accepted at 1,001 per 1,000
cycles in the hotspot run. The random run with seed 2 accepted 3,758
commands against 4,812 before the repair (3,725 on commit ``534b77f``), and
the cause was not traced. The random run with seed 1 held 1,016 offers on
``free``, against 164 on commit ``534b77f`` and 1,020 before the repair.
Both runs pass, and each held offers on all three output ports, as section
1.4 requires.

The sign-off command's gate-level check passed all twelve runs on the
synthesized and the final netlist, each from three random starts and from
all ones, in both configurations of the repaired RTL: the base (24 of 24
items) and the revision (24 of 24), in the whole recording runs of commit
``534b77f`` (*Run 008: base of the repaired RTL*, section 3). In every netlist run the hazards run loaded the image into the
macros of the flattened netlist and gave the 108 HIT and 84 PINNED answers
of the RTL, and the latency run the same longest latencies beside a
draining bucket.

Each check added for saturation, the booked-port rule, the injection
carrier and the state after an uncorrectable record was seen to fail on a
faulty copy of the RTL or of the memory image, built outside the
repository and not kept. The faults and the first error that each run
reported are given in the next table.

.. table:: Added checks against faulty copies

   ============================================ ============= ================================================
   Fault in the copy                            Run           First error
   ============================================ ============= ================================================
   Saturation compare of the modify stage       hazards       Insert-or-increment of a pinned entry answered
   stuck at 0                                                 HIT with count 1 instead of PINNED, then a
                                                              free command that was not owed
   Memory image loaded at 100 ns                hazards       ``the table clear after reset ended at 250.6
                                                              ns, after the memory image was loaded at 100.0
                                                              ns``, then MISS on the first lookups
   Hamming check bit 2 of a record codeword     hazards       CORRECTED reads 1, expected 0
   inverted in the image
   ``queue_same_1`` taken as 1 in the           latency       An insert of a new entry beside a draining
   booked-port rule                                           bucket answered after 18 cycles, beyond 10
   ``(queue_same_1 || queue_same_2)`` inverted  latency       The same, 18 cycles
   in the booked-port rule
   Lookups flagged as carriers, and an          errors        INJECT reads disarmed after the lookups, and
   injection taken without a write                            the carrier then reads clean
   A decrement of an uncorrectable record       errors        The decrement of F (count 1) in the state case
   shrinks its count                                          sent a free command that was not owed, and F
                                                              then missed
   ============================================ ============= ================================================

The sign-off command's coverage check in the whole runs of commit
``534b77f`` passed with 100% of lines (694 of 694) and 100% of branches
(276 of 276) in both configurations. On the RTL before the repair (commit
``6d5b111``) it had passed with 666 of 666 lines and 260 of 260 branches,
and the check of 2026-12-24 had left the saturation branches of the modify
stage, which no run of the sign-off list reached then.

The mutant checks of the whole runs of commit ``534b77f`` each caught 29 of
the 30 mutants drawn over all modules, against a bar of 26, and 18 of the
20 drawn in control logic, against 14, and left survivors 18, 104 and 107.
On the RTL before the repair (runs ``rec_base`` and ``rec_eco``, ``--only
lock,design,bench,gatesim,coverage,mutants --record`` of each configuration
on commit ``6d5b111``) they had caught the same counts. One mutant
of the first draw changed only a clock gate's test pin and was set aside
and redrawn. The draw is the same as that of the earlier runs
``signoff_mut_v`` and ``mut_tb``, which caught 27 and 17, and 27 and 16,
and of the first check, which caught 24 and 15. The cases added since the
first check caught eight more, as the next table shows.

.. table:: Mutants caught by the added cases

   ============================================== =================================================
   Mutant                                         Caught by
   ============================================== =================================================
   Register index bit 1 inverted while the bridge Registers run with the core clock at 1.6 ns,
   holds it                                       where the access is taken after the next ``hclk``
                                                  edge and reads the wrong register
   Stale-done filter of INJECT never set          Rewrites of INJECT around the old arm's write,
                                                  after which the new arm is lost
   Bit 0 of the fourth member's tag in conflict   Groups of four with chosen tags in every entry
   queue entry 6 stuck at 1 (bank 4)              (here the hotspot run's hot increments failed
                                                  first)
   Scrub dropped when it cannot issue at once     Scrubs held back by an update of another bucket,
   (bank 3, control draw)                         after which the error is counted again
   Free port register loaded only while           Free command due check (section 1.4), first in
   ``free_ready`` is high (mutant 102, control    the random run with seed 1
   draw)
   Saturation compare stuck at 0 (mutant 5,       Entries of the memory image taken to the count
   bank 4)                                        limit in the hazards run
   Booked-port rule always true (mutant 24,       Updates of idle buckets beside a draining bucket
   bank 4)                                        in the latency run
   Booked-port rule inverted (mutant 96, bank 4,  The same case
   control draw)
   ============================================== =================================================

The three survivors of both draws in runs ``rec_base`` and ``rec_eco`` are
listed in the next table. The draw of the repaired RTL (function checks of
commit ``7170735``) leaves the same three mutants, numbered 18, 104 and 107
there, and this section and section 3.1 name them by their earlier numbers.
Each is proved to change no output of the bank (section 3.1, proved again
on the repaired RTL), but the sign-off command's own proof does not finish
on a design of this size, so its check still counts them as survivors.

.. table:: Surviving mutants

   ============================================== =================================================
   Mutant                                         Why no run fails
   ============================================== =================================================
   Single-error select stuck at 1 in the SEC-DED  It changes the record of the matching way only
   correction (mutant 18, bank 1)                 for a double error, where the bank answers
                                                  DATA_ERROR and writes nothing, or for a miss,
                                                  which never reads the record. Proved to change
                                                  no output
   Injection flag set on every command issued     The flag of a lookup or an illegal command is
   while armed (mutant 103, bank 1, control draw) never read, because issue reads it only for an
                                                  update in flight and the memory port only with
                                                  a write. The lookups of the carrier case
                                                  (section 2.5) answer within 8 cycles and leave
                                                  the injection armed with or without it. Proved
                                                  to change no output
   Combine enable of member 0 in conflict queue   A combine never meets an entry with no member,
   entry 0 stuck at 0 (mutant 106, bank 0,        because the bank combines only into an entry of
   control draw)                                  1 to 3 members. Proved to change no output
   ============================================== =================================================

A later mutant check, on the RTL whose response egress sends prompt
responses first, left one more survivor in control logic. It holds the
condition ``pop[b] != '0`` that clears ``prompt_head`` in
``rtl/response_egress.sv`` at 1, and is numbered 96 in that
draw. The latency run's case of a lone command beside held response ports
(section 2.2) catches it. The function checks of commit ``17b40c5``, with
that case, caught 29 of 30 mutants and 18 of 20 in control logic, and left
18, 104 and 107.

The latest draw, in the whole runs of commit ``ad9133b``, leaves 18, 95, 105
and 108. Mutants 105 and 108 are the earlier 104 and 107 (103 and 106 in the
tables of this section). Mutant 95 inverts bit 1 of ``prompt_run`` in
``rtl/response_egress.sv`` at the output of its register. From a stored
zero the round-robin turn then comes two takes late. The five cases of a
waiting response pass with it (29 other responses at most, in case a),
because their turns can go to another bank's prompt response. The
round-robin turn case of the latency run (section 2.2) catches it, and was
seen to fail on a copy of the RTL with the mutant. The sign-off command's
function checks on commit ``d7538ee`` (``--only
lock,design,bench,coverage,mutants``) draw the same mutants and catch 95 in
the latency run: 29 of 30 are caught, 18 of 20 in control logic, and 18,
105 and 108 survive. The bench there covers 703 of 703 lines and 283 of 283
branches.

3.1 Proofs of surviving mutants
-------------------------------

Each of the three survivors of the mutant check is compared with the frozen
RTL by an unbounded model check with open tools. The equivalence tool gave
no answer on these three comparisons (section 3.2), so open tools stand in
for this step. Yosys, with its SystemVerilog
front end ``read_slang``, builds one flat model of each design, and
SymbiYosys runs ABC's property-directed reachability (engine ``abc pdr``) on
a miter of the two. The mutated copy is made from the mutant's patch in
``tests/cases/mutants/`` under ``build/mutant_proofs_open/NAME/``, so the RTL
itself is never changed. The two proofs on ``bank`` also carry helper
invariants, which are asserted and proved with the outputs, and run ABC's
signal correspondence (``scorr``) before PDR (3.1.3). A proof
counts only when the engine returns PASS. A bounded run, a timeout or an
unknown answer leaves the mutant open.

3.1.1 Formulation
~~~~~~~~~~~~~~~~~

The miter contains the frozen design and the mutated copy, and both take
the same value on every input in every cycle. It asserts that every output
of the two designs is equal in every cycle. Each side is prepared
identically by ``scripts/mutant_proofs/prepare.tcl``, in the following steps.

#. ``scan_en`` is removed from the ports and tied to 0, as the sign-off
   command holds it in its own proof. With ``scan_en`` high every clock gate
   is open, and the pipeline registers load without a command.
#. The design is flattened with the behavioural model of the clock gate
   (``sim/ICGx1_ASAP7_75t_R.sv``). ``formalff -declockgate`` then replaces
   each gated register by a register on ``clk`` whose load enable is the
   gate's enable. The gate latches its enable while the clock is low, so the
   two forms load in the same cycles. The proof checks that no latch remains
   and that every register is clocked by ``clk``.
#. Undefined values that the front end adds for array reads out of range
   are resolved to the in-range read (``opt_expr -mux_undef``), as synthesis
   does. No undefined constant remains after this step.
#. Every register starts at zero (``setundef -zero -init``), which is the
   start of the sign-off command's own proof. ``rst`` is an ordinary input,
   so reset can be asserted in any cycle or never. The script writes the
   side as AIGER and fails if any latch has another initial value.
#. Every macro (``fakeram_256x128``) is a black box that
   ``expose -evert`` removes. Its read data (``rd_out``) becomes an input of
   the side, and its pins ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in``
   become outputs. The miter thus gives both copies of a macro one shared
   read value in every cycle, and compares the four pins as outputs. The
   macro clock pin is tied off before the clock gates are converted, because
   it is the clock gated by ``ce_in``, and ``ce_in`` is compared.

The cut is sound for the following reason. A macro stores a word only when
``ce_in`` and ``we_in`` are high, and its read data depends only on its
stored words and its pins. While the pins of both copies of a macro are
equal in every cycle, the two memories hold the same words, so the real read
data of both copies is equal too. A shared free input allows that value and
every other value, so a proof under free read data also holds with the real
macros. The pins are compared in every cycle from the first, so the
argument carries over by induction on the cycle.

On ``bank`` the macro wrapper is replaced in both designs by
``tests/cases/mutants/sram_256x128_written_data.sv``. It drives ``wd_in``
with zero whenever ``write`` is low and leaves every other pin as it is, so
the write data is compared only while it is written. The macro ignores
``wd_in`` without ``we_in``, so the soundness argument above still holds.

The only constraint in the model is the one that SymbiYosys adds for a
design with one clock, which holds the ``clk`` input low before each edge.
After the conversion ``clk`` drives no logic as data, so this constraint
removes no behaviour.

3.1.2 Claim of each proof
~~~~~~~~~~~~~~~~~~~~~~~~~

The claims are listed in the table below. In every case the inputs are
free in every cycle, ``scan_en`` is 0 and every register starts at zero.

.. table:: Claims of the mutant proofs

   ============================= ============================ ==================================================
   Mutant                        Design compared              Equal in every cycle
   ============================= ============================ ==================================================
   106: combine enable of member ``conflict_queue_in_bank``   Every output of the conflict queue
   0 in conflict queue entry 0
   stuck at 0
   103: injection flag set on    ``bank``, write data masked  Every output of the bank, and ``ce_in``,
   every command issued while                                 ``we_in``, ``addr_in`` and written ``wd_in`` of
   armed                                                      each of the six macros
   18: single-error select stuck ``bank``, write data masked  The same as for mutant 103
   at 1 in the SEC-DED
   correction
   ============================= ============================ ==================================================

``conflict_queue_in_bank`` (``tests/cases/mutants/``) contains the queue and
passes it ``combine && combine_ok``, ``append && !full && !(combine &&
combine_ok)`` and ``pop && head_valid``, with every other input and output
unchanged. ``bank_issue`` drives the queue only inside these masks, so every
behaviour of the queue in the bank is a behaviour of the module, and a pass
on the module shows that mutant 106 changes no output of the bank either.
On the queue alone, with free write inputs, the mutant is not equivalent: an
append followed by seven combines wraps the member count of an entry to 0,
and the next combine then loads member 0 in the frozen RTL only.

3.1.3 Helper invariants on the bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In both bank miters a mutant changes a few pipeline registers, and the
change must never reach an output. Output equality alone is not inductive,
because in an arbitrary state those registers are free. Each bank proof
therefore proves a stronger property, whose parts are listed below. Every
part is an assertion of the miter, and no invariant is assumed.

#. Every register of the bank, other than those named with ``--apart``, is
   an output, so the miter proves it equal in both designs in every cycle.
   ``prepare.tcl`` finds the registers by query after the clock gates are
   converted, and fails if a named register does not exist.
#. Each register named with ``--apart`` is compared through a canonical
   copy (``proof_state``), in which the bits that may differ are cleared
   wherever they cannot take effect. A checker module computes this copy
   and is bound into the RTL module with ``bind``. It only reads the
   design, so the behaviour of each design is unchanged.
#. Relations within one design are immediate assertions in a bound
   checker. They are proved in both designs.

The invariants for mutant 103 are given in the table below. The mutant sets
the injection flag of the issue register for a command that is not an
update, and the flag travels with its command to the modify register.

.. table:: Invariants of the proof of mutant 103

   ========================== ==================================================
   Register                   Equal in both designs
   ========================== ==================================================
   ``u_issue.issue_stage``    Every field, with ``inject`` kept only for an
                              update (insert, increment or decrement)
   ``u_decode.read_stage``    The same as for the issue register
   ``u_decode.decode_inject`` ``decode_inject`` kept only when
                              ``decode_group.opcode`` is an update
   ``u_update.modify_inject`` ``modify_inject`` kept only with
                              ``modify_write_record`` or ``modify_write_tag``
   Every other register       The whole register
   ========================== ==================================================

These relations are inductive for the following reason. The flag of the
issue and read registers is read only under ``update_1`` and ``update_2``,
which test the opcode of the same register. The decode register passes the
flag to the modify register with a write only for an update, because
``write_record`` needs an update and ``write_tag`` needs an insert or a
decrement. The memory port applies an injection only with a record or tag
write of the modify register.

The invariants for mutant 18 are given in the table below. The mutant
changes the corrected record of the matching way only when the overall
parity is even and the syndrome is not zero, which is a double error. The
record then enters the view of the decode register with ``uncorrectable``
set on a hit, or as a miss.

.. table:: Invariants of the proof of mutant 18

   ============================== ================================================
   Register                       Equal in both designs
   ============================== ================================================
   ``u_decode.decode_view``       Every field, with ``record`` kept only when
                                  ``hit`` is set and ``uncorrectable`` is clear
   ``u_update.modify_view``       Every field, with ``record`` kept when ``hit``
                                  is set and ``uncorrectable`` is clear, or when
                                  ``modify_write_record`` is set
   ``u_update.history_view``      The same as for the decode register
   Every other register           The whole register
   ============================== ================================================

Three relations within one design are also asserted. ``decode_source`` has
at most one bit set, and ``from_modify`` and ``from_history`` are never both
set in the read register or in the issue register. The bypass select ORs
the three views, so without these relations two sources could mix a record
that may differ into a usable one. With them, the record of the selected
view is read only on a hit without an uncorrectable error, in the response
words, the count update and the free command. A miss leaves the record
unchanged or replaces all of it on an insert, and a record write needs a
hit without an error or an insert, so the written data is equal.

The miter with these outputs is solved by ABC's signal correspondence
(``scorr``) followed by PDR. ``scorr`` proves the candidate equivalences of
registers and internal nodes together by induction, and merges only those
that it proves, so it preserves the property. The canonical copies add the
internal nodes that the induction needs. Without them ``scorr`` merged
almost nothing (3.1.5). PDR alone, with the added outputs but without
``scorr``, was still in frame 6 on mutant 103 at its limit of 1,200 s,
because its SAT queries must show two unshared copies of the SEC-DED and
compare logic equal. The engine runs PDR with one result per
output (``--keep-going``), because PDR reports a network that ``scorr`` has
reduced to a constant as undecided.

3.1.4 Commands
~~~~~~~~~~~~~~

Each proof has its own target, as the table below shows. Every target runs
``scripts/mutant_proofs/prove.sh`` on CPUs 4 to 6 (``PROOF_CPUS``) with a
wall limit of 1,200 s for the engine (``PROOF_WALL_S``), and passes only on
PASS. ``make mutant-proofs`` runs the three proofs and fails unless
each of them passes. The bank targets name the registers that may differ
with ``--apart``, add the invariant file of the mutant from
``tests/cases/mutants/`` to both designs, and select the engine
``abc scorr; pdr -l --keep-going``. The option ``-l`` of the engine turns
off the localization abstraction that SymbiYosys adds to PDR, because the
property already covers every register.

.. table:: Targets of the mutant proofs

   ============================= ====================================================
   Mutant                        Target
   ============================= ====================================================
   106                           ``make mutant-proofs-conflict-tag0-combine``
   103                           ``make mutant-proofs-issue-inject``
   18                            ``make mutant-proofs-secded-single``
   Fault in the queue            ``make mutant-proofs-fault``
   (must fail)
   Fault in the bank             ``make mutant-proofs-fault-bank``
   (must fail)
   Fault in the bank, bounded    ``make mutant-proofs-fault-bank-bmc``
   (must fail)
   ============================= ====================================================

``make mutant-proofs-fault`` applies
``conflict_tag0_enable_stuck_1.patch``, which holds the same enable at 1,
inside ``conflict_queue_in_bank``. This patch changes ``head_group``, so the
target must fail with a counterexample. It shows that neither the masks of
the module nor the preparation of the sides hides a fault of the queue.

``make mutant-proofs-fault-bank`` applies
``update_reaches_max_stuck_0.patch``, which holds the saturation compare of
``bank_update`` at 0, and runs it exactly as the proof of mutant 18, with
the same registers apart and the same invariant file. A count then wraps
past ``COUNT_MAX`` instead of saturating, which changes the response and the
written record, so the target must not pass.
``make mutant-proofs-fault-bank-bmc`` runs the same miter as a bounded
check of 10 cycles (``--bmc 10``) to show the counterexample.

3.1.5 Results
~~~~~~~~~~~~~

The results are given in the table below, from ``make mutant-proofs`` (9 min
25 s in all, CPUs 0 to 3) and the three fault targets (CPUs 4 to 6) on the
files of release 1.0.1, with one engine thread each. The unbounded run of
the fault in the bank (902 s) was made once, on the same files, before
them.
The wall time is that of SymbiYosys, including the model build (about 20 s
on the bank). Preparing both sides took a further 4 s for the conflict queue
and about 15 s for the bank.

.. table:: Results of the mutant proofs

   ================= ============================ ================================= ===================
   Mutant            Model (registers, both       Result                            Wall time
                     sides, added outputs)
   ================= ============================ ================================= ===================
   106               1,915 and 1,915              Proved (PASS)                     276 s
   103               5,209 and 5,209, with 126    Proved (PASS). ``scorr`` merged   98 s
                     register and 4 invariant     every register pair and reduced
                     outputs                      the miter to a constant
   18                5,209 and 5,209, with 127    Proved (PASS). The six            145 s
                     register and 3 invariant     assertions of the one-hot
                     outputs                      relations were solved by
                                                  ``scorr``, and PDR converged on
                                                  the output miter
   Fault in the      1,915 and 1,915              Counterexample at step 1, in a    4 s
   queue                                          tag bit of ``head_group`` while
                                                  the queue is empty, as expected
   Fault in the      5,209 and 5,209, with 127    Failed. PDR wrote a               902 s (limit 900 s)
   bank              register and 3 invariant     counterexample of the output
                     outputs                      miter at step 6 after 876 s, and
                                                  the run ended at the limit with
                                                  status TIMEOUT
   Fault in the      The same miter               Counterexample at step 6 (ABC     52 s
   bank, bounded                                  ``bmc3``, depth 10). The record
                                                  of ``modify_view`` and the
                                                  written data of ``u_record0``
                                                  differ, as expected
   ================= ============================ ================================= ===================

Mutants 106, 103 and 18 are therefore proved to change no output of the
bank. The sign-off command's mutant check still counts them as survivors,
because its own proof does not finish on a design of this size.

Earlier attempts without the helper invariants are kept here for
reference. PDR on the plain bank miters stopped at the limit of 1,200 s in
frame 5, with no counterexample, for both mutants. ``scorr`` on the same
miters merged only 22 of 10,419 registers, because in its induction step the
differing registers are free and disturb the control logic, while on a
miter of the frozen bank with itself it merged every register pair in 72 s.
A bounded check (ABC ``bmc3``) of the mutant 103 miter found no difference
in the first 8 cycles, which is not a proof.

The proof of the bank fault fails, as it must. ``scorr`` merges little in
a miter that really differs, so PDR works on about 10,000 registers and
reached the counterexample in frame 6 only shortly before the limit. An
earlier run without ``--keep-going`` stopped at the limit in frame 6 with no
counterexample. The bounded check of the same strengthened miter
(SymbiYosys mode ``bmc``, ABC ``bmc3``) finds the difference at step 6 in
under a minute. Both traces are real runs from reset, and show that the
added outputs and assertions do not hide a difference that reaches the
write port of a record macro. A bounded run never proves a mutant:
``prove.sh`` fails in mode ``bmc`` whatever the engine returns.

``make mutant-proofs`` with the final scripts, on CPUs 0 to 2, proved
mutant 106 in 265 s, 103 in 94 s and 18 in 121 s, and exited with status 0
after about 8.5 minutes.

3.2 The equivalence tool on the same mutants
--------------------------------------------

Three survivors of the mutant check are believed to change no output of the
bank. Each is compared with the frozen RTL by the equivalence tool, on a copy
of the RTL that its patch in ``tests/cases/mutants/`` changes. The RTL itself
is never changed. Only exit status 0 is a proof. Status 2 means that the tool
gave no answer, and such a proof stays open.

3.2.1 Common settings
~~~~~~~~~~~~~~~~~~~~~

Every proof compares outputs only, with registers free, from a reset of one
cycle (``rst`` is synchronous) and under any inputs in every later cycle.
Registers that no reset sets power up alike in both designs, which includes
the start of zeros that the mutant check's own proof takes. ``scan_en`` is held
at 0, because with it high every clock gate is open and the pipeline
registers load without a command. The six macros of the bank are black boxes
compared at their pins, so any read data is allowed in every cycle. A first
job of each target proves the bit-level form of the mutated copy against its
own RTL before the second compares it with the frozen RTL.

3.2.2 Conflict queue in the environment of the bank (mutant 106)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 106 cannot be proved on ``bank_conflict_queue`` alone, because the
queue takes ``combine`` as a free input there. An append followed by seven
combines into the same entry wraps its 3-bit member count from 1 back to 0,
and the next combine then loads member 0 in the frozen RTL but not in the
mutant (``make mutant-equivalence-conflict-alone`` fails in 1 s at ``head_group``).

In the bank, the queue's writes are driven by issue, and three rules hold in
every cycle. The queue's ports are wired to these signals in ``bank.sv``
(``.head_valid (conflict_valid)``, ``.pop (conflict_pop)``,
``.append (conflict_append)``, ``.combine (conflict_combine)``,
``.combine_ok (conflict_combine_ok)`` and ``.full (conflict_full)``), and
``bank_issue.sv`` drives them as follows:

.. code-block:: systemverilog

   assign head_issue     = conflict_valid
                        && !hold
                        ...
   assign conflict_combine = queue_to_conflict
                          && rule_queue
                          && conflict_combine_ok
                          && !(head_may_issue && conflict_combine_at_head);
   assign conflict_append  = queue_to_conflict
                          && !conflict_combine
                          && !conflict_full;
   assign conflict_pop     = head_issue;

So a combine implies ``combine_ok``, an append implies ``!full`` and no
combine, and a pop implies ``head_valid``. The proof-only module
``conflict_queue_in_bank`` contains the queue and passes it
``combine && combine_ok``, ``append && !full && !(combine && combine_ok)``
and ``pop && head_valid``. Every other input goes straight through, and
every output of the queue is an output of the module. For any sequence of
queue inputs that the bank can make, the masks change nothing, so every
behaviour of the queue inside the bank is a behaviour of the module. The
proof compares the module around the frozen queue with the module around the
mutated queue. A pass would show that the mutant changes no output of the
queue inside the bank, and so no output of the bank.

The rule that the proof needs is that a combine never meets a member count
of 0. ``combine_ok`` admits a combine only while ``last_members`` is below 4,
and ``last_members`` equals the member count of the youngest entry from the
first append after reset on. The tool must find that relation between the
registers itself, and it did not.

3.2.3 Write data judged only when written (mutant 18)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record macro stores ``wd_in`` only when ``ce_in`` and ``we_in`` are both
high at its clock edge, and ignores it otherwise. A proof-only copy of the
macro wrapper, ``sram_256x128_written_data.sv``, drives ``wd_in`` with
``write ? write_data : '0`` and leaves every other pin as it is. It replaces
``rtl/sram_256x128.sv`` in both designs. The claim of this proof is
therefore that every output of the bank, and every macro pin that a macro
reads (clock, ``ce_in``, ``we_in``, ``addr_in``, and ``wd_in`` whenever
``we_in`` is high), is equal in every cycle.

Without the masking the tool found a difference at ``wd_in`` of record macro
0 while that macro did not write, in the following input sequence.

#. Cycle 0: ``rst`` is high.
#. Cycle 1: both command lanes are valid, with opcodes that are not legal.
#. Cycle 4: the two commands are in the read register, and the read data of
   record macro 0 holds a codeword with even overall parity and a non-zero
   syndrome, which is a double error. The mutant inverts the data bit that
   the syndrome names.
#. Cycle 6: the modify register holds the changed record, and the write data
   pins of record macro 0 differ while ``we_in`` is low.

The answer is ILLEGAL for an illegal command and DATA_ERROR for a hit with a
double error, and neither writes the record. With the masking, the proof
needs the rule that a record changed by the mutant is never marked as a hit
without a double error, in the modify and history registers as well as in
the decode register, and the tool did not find it.

3.2.4 Injection flag (mutant 103)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant sets the injection flag of the issue register for lookups and
illegal commands as well as for updates. Every use of the flag is qualified by
the opcode of the same pipeline stage. Issue reads it only together with
``update_1`` or ``update_2``, which need an update opcode, and the memory port
applies the injection only with ``writes_record`` or ``writes_tag``, which
only updates set. The proof runs on the bank with the masked macro wrapper of
section 3.2.3, so its claim is the same as there.

A split into two proofs was considered. A second mutated copy that clears
the flag before the memory port for commands that do not write is equal to
the mutant by logic alone, but its comparison with the frozen RTL still needs
the same relation between the flags of the issue, read, decode and modify
registers and their opcodes. The split therefore makes nothing easier, and
it was not run.

3.2.5 Results
~~~~~~~~~~~~~

The results are given in the table below. All jobs ran on CPUs 4 to 7 with 4
threads. The wall budget of each job is given with its result
(``MUTANT_BUDGET_S``, 480 s by default).

.. table:: Proofs of surviving mutants with the equivalence tool

   ============================ ============================================================ ===========================
   Mutant, design compared      Command                                                      Result
   ============================ ============================================================ ===========================
   106, the queue in the        ``make mutant-equivalence-conflict-tag0-combine``            Exit 2 after 412 s (budget
   bank's environment                                                                        600 s), no relation found
   18, ``bank``, write data     ``make mutant-equivalence-secded-single``                    Exit 2 after 481 s (budget
   masked                                                                                    600 s), no relation found
   103, ``bank``, write data    ``make mutant-equivalence-issue-inject``                     Exit 2 after 1,036 s
   masked                                                                                    (budget 1,500 s), no
                                                                                             relation found
   ============================ ============================================================ ===========================

The first job passed in 0 s to 2 s for every mutant. ``make
mutant-equivalence-fault`` runs the same jobs on entry 0's member-0 enable stuck
at 1, inside ``conflict_queue_in_bank``, and must fail. It failed in 5 s
with a difference at ``head_group``, which shows that the masks of the
module do not hide a fault of the queue.

A run of ``make mutant-equivalence`` from an empty build folder, with the default
budget of 480 s, took 1,139 s and exited with status 2 (make's status for a
failed target). The three comparisons with the frozen RTL ended with exit 2
after 328 s (mutant 106), 397 s (mutant 103) and 392 s (mutant 18), with no
relation found, so none of the three was proved with this tool. The
proofs of section 3.1 stand in for it. The equivalence tool's hint format
is not documented on this machine, so the invariants of section 3.1.3 were
not given to it.

4. Limits of the testbench
==========================

The following points are not checked, or are checked only in part.

* The saturation run takes about 1,330,000 cycles and about 80 seconds,
  more than the whole budget of the sign-off runs. It is therefore run only by
  ``tb/run.sh`` and ``make bench`` and is not in the sign-off list of runs.
  The hazards run of the sign-off list reaches saturated counts from the
  memory image, so only the long run counts an entry up to the limit from
  an insert.
* The memory image is loaded at 400 ns. With a core period above about
  1.38 ns the table clear after reset ends later, and the hazards run then
  fails.
* The counters' saturation at 2^32 - 1 is not reached.
* A lookup of a corrected fingerprint inside the scrub window of about 8
  cycles may count the error again (the interface, section 4). Injection
  cases keep accesses to a damaged fingerprint 30 cycles apart, and the
  random runs make no injections.
* A triple-bit record error is not injected, because SEC-DED does not
  define its outcome.
* A command answered DATA_ERROR while two ways match one fingerprint is not
  made, because the interface leaves it open.
* The hotspot rate with 30% of the commands on one fingerprint has no limit
  in the bench, so its loss is reported and not failed. Only a hot
  fingerprint alone in its bank is held to 900 per 1,000 cycles.
* The register crossing runs at two ratios of the clocks only, with
  ``core_clk`` at 0.8333 ns and at 1.6 ns.
* A response port that waits for its ready before offering is found only in
  the latency run's cases without contention (section 2.2). Under contention
  the bench cannot tell a waiting port from a busy bank.
* Scan shift is simulated on the final netlist only (section 6).
* The waiting-port cases of the hotspot run cover three kinds of flood on
  one bank each. The bound of 4 cycles is not checked under random traffic.
* The reset crossing check (section 8) writes ENABLE and INJECT only. A
  partial clear of an error counter that reads zero cannot be seen at the
  ports, and a write of CLEAR starts a sweep, so those writes are covered
  only by the check of the bridge signals, which they share.

5. Four-state reset check
=========================

``make reset-xcheck`` runs a short bench (``tb/reset_xcheck_tb.sv``) on the
RTL in the simulator's four-state mode. Every input, the clocks and resets
included, starts at X. Both resets are asserted together for 10 ns, the
minimum length of the interface, and released. While they are asserted only
``scan_en``, ``ahb_hsel`` and ``ahb_htrans`` are driven, and command,
address and write data stay X whenever no valid qualifies them.

The bench then reads ID in the first ``hclk`` cycle after release, waits for
the table clear, reads ID and ENABLE, and sends two pairs of commands to one
bank on the same edge. It fails if any control output (every ``*_valid``
and ``*_ready``, ``ahb_hreadyout`` and ``ahb_hresp``) is X or Z at a rising
edge after release, or any data output while its valid is high. During
reset it also checks that the handshake outputs are low, ``ahb_hreadyout``
is 1 and ``ahb_hresp`` is 0.

The results on the RTL are given in the table below.

.. table:: Four-state reset check

   ================================= ==========================================
   Item                              Result
   ================================= ==========================================
   Cycles checked after release      584 ``core_clk``, 195 ``hclk``
   Unknown samples                   0
   First ID read                     OKAY, 0x52060100, after 7 wait states
   Command ports ready               274 core cycles after release (limit 300)
   Commands                          INSERTED, HIT, HIT and FREED, with the
                                     free command's extent and tag
   ================================= ==========================================

``make reset-xcheck-mutant`` runs the same bench on a copy of
``rtl/command_ingress.sv`` whose credit reset is removed, and passes only if
the bench fails. The bench reports ``cmd0_ready`` and ``cmd1_ready`` unknown
at core cycle 274, and 14 findings in all.

The check is an RTL simulation, in which an X condition takes the else
branch, so an unknown can be hidden where an ``if`` tests it. No four-state
simulation of the netlist is made. Only the two resets together are tested,
and only one bank carries traffic.

6. Scan shift simulation
========================

``make scan-shift`` shifts a random pattern through every chain of the final
netlist (``build/flow/6_final.v``) in the simulator, with ``scan_en`` high
and both clocks at the 10 ns shift period. The cell models are written from
the kit's Liberty at run time, and every flip-flop and memory word starts at
X. A script first traces each chain on the netlist from its ``scan_in`` to
its ``scan_out``, counts the inversions (each ``SDFHx1`` inverts, as do
inverters on the links) and compares the chain with the list that the
stitching wrote. It then compares every position of every chain, with the
inversion before it, against the scan-chain order of the hand-off views
(*Reference-count tracker: integration*, section 8.1), and fails on any
difference or on a missing or unreadable file. The file is read from the
views folder (``VIEWS_DIR``), so ``make views`` must run first, as it does
in ``make signoff``. The pattern is twice the longest chain plus 256 bits, and
every bit that leaves a chain after its length is compared with the bit
that entered. The 17 flip-flops with an asynchronous reset (the reset and
bridge synchronizer stages and the five handshake output registers) are on
no chain.

The result on the routed database of run 004 is given in the table below.
All 36,330 positions equal the scan-chain order written from the same
database.

.. table:: Scan shift on the final netlist

   ============== ========== ======== ============ ===========
   Chains         Clock      Length   Bits shifted Mismatches
   ============== ========== ======== ============ ===========
   0, 1, 3, 4, 6  core_clk   4,533    9,324        0
   2, 5, 7        core_clk   4,534    9,324        0
   8              hclk       63       9,324        0
   ============== ========== ======== ============ ===========

A copy of the netlist with the scan inputs of two flip-flops of chain 3
swapped fails both the trace (2,000 scan flip-flops on no chain) and the
shift (4,701 wrong bits). The simulation has no delays, so hold on the shift
paths is left to static timing in the scan-shift mode. The chain list keeps
only each chain's first and last flip-flop, and the reorder after the clock
tree changes the last flip-flop of six chains, which the trace reports as a
note. Two neighbours that trade places in a chain still shift every bit
correctly, so only the comparison with the scan-chain order catches them.
A copy of that file with positions 100 and 101 of chain 3 exchanged fails
the check with "2 positions differ from the scan order", while the shift
passes. The positions are checked on the traced netlist, not in the
simulation, which sees only the scan ports.

7. Faults of the project's checks
=================================

Each check that ``make signoff`` runs after the sign-off command has a
fault in the sign-off configuration. The sign-off command plants the fault
in a copy of the project and its build, and the check must pass on a clean
copy and fail on the damaged one with the message given in the next table.
The faults that damage the layout run only in a release run
(``--release``), and the reset fault runs in every sign-off run. The make
targets take the layout stages as built (``make -o``), because the copy
holds only the layout files that a fault names, and the stage sums would
otherwise start the flow.

.. table:: Faults of the project's checks

   ====================== ==================== ============================================ ===============================
   Fault                  Check                Planted                                      Message of the failing check
   ====================== ==================== ============================================ ===============================
   ``macro_turned``       ``check-floorplan``  One macro of a west column placed unmirrored ``FAIL macro-orientation``
                                               (N) in the placed DEF
   ``sdc_unmatched_port`` ``check-flow``       ``scan_in[9]``, which the block lacks, in    ``1 SDC queries match nothing``
                                               the functional constraints
   ``slvt_swap``          ``vt-mix``           Every LVT cell of the final DEF renamed to   ``FAIL slvt share`` (41.9%)
                                               SLVT
   ``scan_flops_swapped`` ``scan-shift``       Positions 100 and 101 of chain 3 exchanged   ``2 positions differ from the
                                               in the final netlist                         scan order``
   ``clock_slew_limit``   ``clock-report``     A clock-path slew limit of 90 ps on          ``pin slews over their limit``
                                               ``core_clk``, below the 97.3 ps of the tree
   ``credit_reset_lost``  ``reset-xcheck``     The command ports' credit reset removed      ``cmd0_ready is unknown``
   ====================== ==================== ============================================ ===============================

Every fault was seen failing in runs of the faults check alone
(``--only faults``) on the layout of run 004. These runs used a copy of the
configuration whose make commands were pinned to one core and read the scan
order from a trial views folder, with the release marks dropped, because a
release run cannot be limited to one check. The run of all six took 18
minutes, most of them in the clock report, which runs twice. It rejected
``sdc_unmatched_port``, because make echoes the recipe of ``check-flow``
and with it the words of the message, so the clean copy seemed to fail too.
The message now includes the count of unmatched queries, and a second run
of that fault alone passed.

The base's release run of the sign-off command on run 007 (commit
``290ce28``, with the release marks in place) planted all six faults, and
its faults check passed 6 of 6 in 670 s, each check failing with the
message of the table (*Release 1.0: release runs of the sign-off command*,
section 1). The revision's release run (commit ``238cb9d``) planted its
four faults, as its recording run had, and its faults check passed 4 of 4
in 36 s (section 2 of the same record).

8. Reset crossing check
=======================

A write or read of a register crosses from ``hclk`` to ``core_clk`` and back
through the register bridge, and either reset can be asserted at any time
(interface, section 6). ``make reset-crossing`` runs a separate bench,
``tb/reset_crossing_tb.sv``, in the simulator, in the same way as the
four-state reset check. It may use hierarchical names, because it is not a
run of the sign-off list, and it takes the RTL from ``RTL_DIR`` when that is
set.

Both clocks run at their rated periods, ``core_clk`` at 0.8333 ns and
``hclk`` at 2.5 ns, whose ratio is 3.0001. One low phase of ``hclk`` is
stretched by 0 to 0.83 ns before every trial, so the phase of the two
clocks moves from trial to trial. A trial makes one access to ENABLE or
INJECT, three in four of them writes that invert every field, and asserts
``hresetn`` alone, ``core_rst_n`` alone or both for 10 to 20 ns, at least
the minimum length of the interface. The moments of the reset are given in
the next table, with the number of trials of each reset.

.. table:: Moments of the reset in a trial

   ====== ====================================================
   Trials Moment of the reset
   ====== ====================================================
   36     Each core cycle from the address phase, 0 to 35
   12     The core cycle in which ``access_valid`` is high,
          5 to 80 ps before the edge that captures the
          access, or at a random time before that edge
   12     While ``acknowledge_synced`` is high, 5 to 80 ps
          before an ``hclk`` edge, or at a random time in
          the half cycle before it
   12     Any time in the first 30 ns of the access
   ====== ====================================================

Each bridge signal that one domain samples from the other is watched by an
``always`` block on the signal. It records a fault when the signal changes
at a time other than that of the last rising edge of its own domain's
clock, while its own domain's reset pin is high. A change in the same time
step as the edge counts as clocked. The signals are ``request_synced`` and
``access_valid`` of the core domain (pin ``core_rst_n``), and
``acknowledge_synced``, ``response_valid`` and ``request_ready`` of the
``hclk`` domain (pin ``hresetn``).

At the ports, after the resets, the register accessed must read its old
value (``hresetn`` alone) or its reset value (a core reset), or the whole
value written. A write that completed OKAY after ``hresetn`` alone must
have taken effect. A read that completed OKAY must return the value that
the core domain held, or its reset value after a core reset. The other
register must read unchanged after ``hresetn`` alone and at its reset
value after a core reset, and ID must read its value. A write with no
reset and a read back then show that the bridge carries the next access
exactly. The bench fails if no trial met ``access_valid`` or the
acknowledge high, or if the AHB master found a protocol error.

The RTL of commit ``d89f0e4`` fails the check, because its bridge synchronizers are
cleared by ``core_rst_n & hresetn``. The results are given in the next
table. Its ports pass, because a zero-delay simulation takes a write either
wholly or not at all.

.. table:: Bridge signals changed off their clock edge on the RTL of commit d89f0e4

   ====================== ========== ======================================
   Signal                 Changes    Example
   ====================== ========== ======================================
   ``request_synced``     30         0.540 ns after a ``core_clk`` edge,
                                     ``hresetn`` low, ``core_rst_n`` high
   ``access_valid``       14         The same edge as ``request_synced``
   ``acknowledge_synced`` 21         0.964 ns after an ``hclk`` edge,
                                     ``core_rst_n`` low, ``hresetn`` high
   ``response_valid``     11         The same edge as ``acknowledge_synced``
   ``request_ready``      10         0.768 ns after an ``hclk`` edge
   ====================== ========== ======================================

The check covers the RTL in zero delay. It finds a signal changed off its
clock, not the setup and hold violation that such a change causes in the
flip-flops behind it, and no netlist is simulated.
