.. ----------------------------------------------------------------------------
.. specification.rst    Architecture and implementation plan of the tracker
.. ----------------------------------------------------------------------------

=======================================
Reference-count tracker: specification
=======================================

1. Design
=========

The reference-count tracker is the deduplication index of the storage-array
controller. It holds 6,144 entries, each with a fingerprint, an extent and a
shared reference count, in six banks of 256 four-way buckets. Two command
ports carry lookup, insert-or-increment, increment and decrement commands.
Each command is answered on one of two response ports, and a decrement that
brings a count to zero sends a free command to the extent allocator. An
AHB-Lite slave holds the enables, the table-clear control, error injection
and the error counters.

The block is implemented flat, as the single level ``refcount_tracker``, in
the ASAP7 PDK. It contains 36 ``fakeram_256x128`` macros. The requirements
plan about 80,000 placed cells, and section 8 estimates 90,000. The first
stepping runs the core clock at 1.20 GHz. The second stepping runs it at
1.25 GHz and is reached by timing ECO rounds on the routed database of the
first, with the RTL, outline, pins, macro placement and power grid frozen.

The sizing parameter is the bank count ``BANKS``, which is 6 and may lie
between 3 and 7. Six banks give the 36 macros that the requirements fix, so
an error in the cell estimate is taken up by the outline and not by the bank
count.

What is seen at the ports and registers is fixed in *Reference-count
tracker: interface*, which this document cites as "the interface". This
document describes how the block meets it.

2. Function
===========

2.1 Addressing
--------------

A command goes to bank ``fingerprint[127:116] mod BANKS`` and to bucket
``fingerprint[7:0]`` of that bank. The way stores the remaining 120 bits,
``fingerprint[127:8]``, as its tag. Tag and bucket together hold the whole
fingerprint, so two fingerprints never share an entry.

2.2 One at a time
-----------------

The responses, free commands and table contents are those of executing the
commands one at a time in the order of acceptance, with port 0 ahead of port 1
on a shared edge (the interface, section 2). Commands of different banks touch
different entries, so the rule is met if each bank keeps it for the commands
it receives. Inside the bank, it is kept by one input queue in arrival order
and by the hazard rules of section 5.3. Responses and free commands may leave
in any order. A response is matched to its command by tag alone, so a tag must
be unique among the outstanding commands of both ports, which draw from one
pool.

2.3 Rate
--------

A bank retires one lookup per cycle and one update per two cycles, because
the record macros read and write through one port. Six banks offer more than
the two commands per cycle that the two ports can deliver, so the block
sustains two commands per cycle while the commands spread over the banks.

Three further limits apply. Each bank returns at most about one response a
cycle, set by its 8 egress credits (section 5.5), so traffic aimed at a
single bank is accepted at about one command a cycle. The free port takes
one free command a cycle, so the full rate also needs at most one count
reaching zero per cycle. A hot fingerprint is combined in the conflict queue
(section 5.4), which lets its bank retire up to four updates of it in one
read-modify-write.

With 30% of the commands incrementing one fingerprint, the block accepts 1,410
commands per 1,000 cycles. The figure comes from the hotspot run
(``+test=hotspot``, seed 1) of the Verilator build in ``tb/run.sh`` on commit
``8754995``, over its 8,000-cycle window, and the causes below from that
build's stall counters. The hot bank receives 0.3 + 0.7 / 6 = 0.417 of the
commands, and its record port sets the rate. The bank issues an update in 99%
of the slots that one update per two cycles allows, and retires 0.588
commands a cycle. The hot increments
are combined only 1.30 to an update, because a conflict queue group issues as
soon as the record port is free, and an increment that finds its fingerprint
in flight and the port free issues alone through the bypass (rule 3 of section
5.3). The other 30% of the bank's commands are updates of other fingerprints,
one to an update. ``cmdN_ready`` does not depend on the command offered, so
the hot bank's full input queue holds both ports for every bank, and the block
rate is 0.588 / 0.417 = 1.41 commands a cycle. The other five banks stand
empty in 77% to 82% of the cycles. The two ports take turns at the hot bank's
last input-queue credit, so each is held about equally. Two commands a cycle
would need 2.25 hot increments to an update.

The counters of the hot bank over the window are given in the table below.
Only the record port sets the rate, and it is full because combining stays
far below its limit.

.. table:: Hot bank with 30% of the commands on one fingerprint

   ============================== ===================== ========= =========
   Resource                       Measured              Capacity  Limits
   ============================== ===================== ========= =========
   Record port                    3,969 updates         4,000     yes
   Combining                      3,383 hot increments  4 to an   through
                                  in 2,594 updates      update    the port
   Group limit of four            11 groups of four,    4         no
                                  11 increments past a
                                  full group
   Conflict queue depth           2 entries at most     8         no
   Egress credits                 24 cycles of input    8 + 4     no
                                  queue wait            a bank
   Command ports                  ``cmd1_ready`` low    8,000     follows
                                  2,368 cycles,         cycles    the bank
                                  ``cmd0_ready`` 2,350
   ============================== ===================== ========= =========

3. Units
========

The block is built from the units in the table below, one module per file.
The SRAM, the clock gate and the synchronizer cell are reached only through
the wrappers ``sram_256x128``, ``clock_gate`` and ``sync_cell``.

.. table:: Units of ``refcount_tracker``

   ======================= ====== ================================================
   Unit                    Copies Function
   ======================= ====== ================================================
   ``command_ingress``     2      Port register, opcode check, bank select,
                                  input-queue credits that drive ``cmdN_ready``
   ``bank``                6      Input queue, issue and hazard check, six macros
                                  with their clock gates, tag match, SEC-DED,
                                  update, conflict queue, table-clear sweep
   ``response_egress``     1      8-entry buffer for each bank at the west strip,
                                  pick of up to two responses a cycle
   ``free_egress``         1      4-entry buffer for each bank, pick of one free
                                  command a cycle, free port register
   ``ahb_slave``           1      AHB-Lite slave in the hclk domain
   ``register_bridge``     1      Four-phase request and acknowledge crossing
   ``control_registers``   1      Enables, clear, injection and error counters
                                  in the core domain
   ``reset_sync``          4      Each reset in each clock domain
   ======================= ====== ================================================

Each bank's input queue holds 8 commands. Both ingresses keep a copy of one
pool of 8 credits for each bank, and ``command_ingress`` raises ``cmdN_ready``
only while it may take a credit for each bank, so that ready does not depend
on the command offered. Both ports may take credits while two would remain
after this cycle's takes. A bank's last credit is offered to one port at a
time, and the ports take turns at it: the turn passes to the other port after
every cycle in which a last credit was offered, whether or not it was taken.
Neither port can therefore hold the other off. A pool split into 4 credits for
each port would hold a port to 4 commands in one bank, which costs rate under
random traffic. The opcode check marks an illegal opcode, and the command then
travels to its bank like a lookup, books an egress credit and makes no macro
access.

4. Pipeline
===========

Each bank has five stages: issue (I), read (R), decode (D), modify (M) and
write (W). The table below counts edges from the edge at which a command
port accepts the command, for a command that meets no other command in its
bank.

.. table:: Pipeline of one command by edge

   ==== ==================================== ==============================================
   Edge Register loaded                      Work in the cycle before the edge
   ==== ==================================== ==============================================
   0    Port register, west strip            Handshake
   1    Bank input queue, spine              Bank select, transport across the die
   2    Issue (I)                            Pick of input queue head or conflict queue
                                             head, hazard check, reservation, credits
   3    Macro address (R)                    Address transport to the six macros
   4    Decode (D)                           Macro read, four 120-bit tag compares with
                                             parity, check of the four record codewords
   5    Modify (M)                           Way select, correction, bypass select,
                                             count add, saturation, response
   6    Macro write (W), egress buffer       SEC-DED encode, merge with the other way,
                                             response transport to the west strip
   7    Response port register               Pick of two of the six egress buffers
   8    Receiver                             Response sampled valid and taken
   ==== ==================================== ==============================================

The free egress picks round-robin among the banks that have a free command
waiting. The response egress first sends a prompt response, which comes from a
command that entered its bank alone while the bank held nothing and issued at
edge 2, and found the bank's egress buffer empty. The other responses follow
round-robin among the banks. At most one command from each port enters a bank
in a cycle, so at most two prompt responses arrive together and both leave at
edge 7 while the response ports are ready, whatever other banks have waiting.
The latency is 8 cycles against the bound of 9 in the interface, section 7.
The spare cycle is held for one more transport stage, which placement may
still call for on the bank input or response paths.

Prompt responses alone could take every response that the ports accept while
the ports are seldom ready and lone commands keep reaching the other banks.
A counter therefore limits them. It counts the takes in a row at which only
prompt responses left while another response stayed waiting, and after
BANKS / 2 + 1 of them (4 for six banks) the next take picks its first response
round-robin. The round-robin position moves past round-robin grants only, so
each such grant comes closer to a waiting bank and reaches it within
BANKS - 1 grants. This gives the bound of the interface, section 7, of
2 x BANKS x (BANKS / 2 + 2) - 1 other responses.

A lone command holds its bank from edge 1 to edge 6, so a bank sends at most
one prompt response in 6 cycles. While both ports are ready, every take that
counts loads two prompt responses, and BANKS / 2 + 1 such takes in a row would
need more than BANKS banks. The counter can then reach its limit only with
takes counted before the ports became ready, and the prompt response that it
holds back leaves within a few cycles, since two prompt responses at each
cycle come from different banks every time. The latency of 8 cycles holds
while the ports stay ready and no prompt response waits from an earlier cycle.

The credit loop of the egress buffer is shown in the next table. It sets
the number of credits that a bank needs to return one response a cycle.

.. table:: Egress credit loop

   ==== =============================================================
   Edge Event
   ==== =============================================================
   2    Credit taken at issue
   6    Response written into the bank's egress buffer
   7    Entry moves to a response port register, credit sent back
   8-9  Credit back at the bank's issue stage
   ==== =============================================================

A credit is out for about 7 cycles, so 8 credits sustain one response a
cycle in each bank with one credit to spare.

5. Memories and hazards
=======================

5.1 Macros and word layouts
---------------------------

Each bank holds six ``fakeram_256x128`` macros of 256 words of 128 bits, as
listed in the next table. The bucket index is the macro address.

.. table:: Macros of one bank

   ============= ====== ===================================================
   Macro         Copies Contents
   ============= ====== ===================================================
   Tag macro     4      One way each (ways 0 to 3): tag word
   Record macro  2      Two ways each: ways 0 and 1 in macro 0, ways 2 and 3
                        in macro 1
   ============= ====== ===================================================

The tag word holds the fields in the table below. Parity is even over the
tag and the valid bit.

.. table:: Tag word

   ========= ======== ===================================
   Bits      Field    Value
   ========= ======== ===================================
   [119:0]   tag      ``fingerprint[127:8]``
   [120]     valid    1 while the way holds an entry
   [121]     parity   Even parity over [120:0]
   [127:122] unused   Written as zero
   ========= ======== ===================================

A record way is a 64-bit codeword of an extended Hamming code over 57 data
bits. The data bits are listed in the next table, and the codeword places
them as the table after it shows. Because the code is linear, the all-zero
word is a codeword, and it decodes to an all-zero record.

.. table:: Record data bits

   ======== ========= =======================================
   Bits     Field     Meaning
   ======== ========= =======================================
   [35:0]   extent    Extent of the entry
   [55:36]  count     Reference count, 1 to 2^20 - 1
   [56]     saturate  Count is pinned
   ======== ========= =======================================

.. table:: Record codeword

   =============================== ==========================================
   Codeword bits                   Contents
   =============================== ==========================================
   0                               Parity over bits [63:1]
   1, 2, 4, 8, 16, 32              Hamming check bits, bit 2^c covering the
                                   positions whose index has bit c set
   The other 57 positions          Data bits [56:0], in ascending order
   =============================== ==========================================

The record macro word holds the even way's codeword in [63:0] and the odd
way's in [127:64]. The macros have no write mask, so an update writes the
whole word. The other way's codeword is written back as it was read, without
correction, and an error in it is left for the next access to that way.

The writes of each command are listed in the next table.

.. table:: Macro writes by command

   ================================= ========================================
   Command                           Writes at W
   ================================= ========================================
   Lookup, illegal                   Nothing
   Insert (miss with a free way)     Tag word of the new way, record word
   Update that hits a readable       Record word, corrected, also when the
   record (HIT, PINNED)              count does not change
   Decrement that frees the entry    Tag word of the way as zero, record word
                                     with that way's codeword as zero
   Scrub                             Record word with the corrected codeword
   Update answered DATA_ERROR, FULL  Nothing
   or MISS
   Table-clear sweep                 Zero into all six macros
   ================================= ========================================

5.2 Record port and reservation
-------------------------------

The six macros of a bank are booked as one port. An update reads at I+1 and
writes at I+4, and a lookup reads at I+1 only. The issue stage keeps a
reservation shift register of the coming edges and issues no command whose
read or write edge is already taken. The read and write edges of one update
are an odd distance apart, so updates issued every second cycle fit between
each other, and the bank sustains one update per two cycles or one lookup
per cycle. The table-clear sweep and the scrubs book their edges through the
same register.

An idle macro still draws its clock-pin energy (1.345 pJ on each clock
edge), so the clock of each macro is gated by its access enable.

5.3 Hazard rules
----------------

A command issued one or two cycles after an update of its bucket reads a
record that the update has not yet written. A command three cycles behind
would read on the update's write edge, which the reservation forbids. The
issue stage compares the bucket and fingerprint of the input queue head with
the updates in flight and the conflict queue entries, and applies the rules
below in this order.

1. A command whose bucket matches a conflict queue entry joins the conflict
   queue behind it. This rule comes first to keep the order of section 2.2
   and to stop a hot fingerprint from starving another in its bucket.
2. An update whose bucket holds an in-flight update of another fingerprint
   joins the conflict queue, because the two would share a record word or
   compete for a free way.
3. A command whose fingerprint equals that of an in-flight update issues
   and takes the update's result in its M stage. An update of that kind
   whose read or write edge is booked joins the conflict queue instead,
   where it can be combined.
4. Any other command issues when its edges are free and its credits are
   available. A lookup of another fingerprint needs no check, because an
   update never changes another fingerprint's ways.

The forwarded result of rule 3 holds the valid bit, the way, the record and
the uncorrectable flag of the update ahead. It comes from the M register for
an update one cycle ahead and from the write-history register for one two
cycles ahead, the younger source winning. A command that takes a result
flagged uncorrectable answers DATA_ERROR, writes nothing and is counted,
as if it had read the damaged record itself. The fingerprint compare
is made at issue and carried as a flag, so that only the select lies in the
M-stage loop of bypass select, count add and saturation, which sets the
clock.

An update issued while an error injection is armed may carry the flip into
its write. Until it has written, later commands of its bucket join the
conflict queue, so that no bypass hides the inverted bits from the command
that follows.

5.4 Conflict queue and combining
--------------------------------

Each bank has a conflict queue of 8 entries. Its head has priority over the
input queue once the head's bucket holds no in-flight update of another
fingerprint, and rule 3 then applies to it.

An update that joins the conflict queue is combined into the youngest entry
of the same fingerprint and opcode if no later entry holds that bucket and
the entry has fewer than 4 members. A combined entry is executed as one
read-modify-write with the summed delta. It returns one response per member,
each with the status and count that member would have seen alone. Only
commands of one opcode are combined, so each member's outcome follows from
the group's base state and the member's position, as the table below shows
for a group of n members.

.. table:: Outcome of member k (1 to n) of a combined group

   ==================== ========================= ===========================================
   Opcode               Base state                Member k
   ==================== ========================= ===========================================
   Insert-or-increment  Hit, count c              HIT with c + k, until saturation
   Insert-or-increment  Miss, free way            k = 1 INSERTED with its extent and
                                                  count 1, k > 1 HIT with count k
   Insert-or-increment  Miss, no free way         FULL
   Increment            Hit, count c              HIT with c + k, until saturation
   Decrement            Hit, count c              HIT with c - k, FREED at k = c, MISS after
   Any                  Saturated                 PINNED
   Any                  Parity error or           DATA_ERROR
                        uncorrectable record
   Any                  Miss (increment,          MISS
                        decrement)
   ==================== ========================= ===========================================

The member that brings a count to 2^20 - 1 answers HIT, and the members after
it answer PINNED. A decrement group frees its entry at most once.

A command without the credits it needs, or one that must join a full
conflict queue, stalls the input queue. Nothing stalls after issue.

A scrub is an update with no delta and no members that rewrites a corrected
record after a lookup, when the ENABLE register's scrub bit is set. The bank
holds one pending scrub in a dedicated register. It issues ahead of the
input queue once no update of its bucket is in flight, so it never takes a
bypass, and it books no credits. A correction found while a scrub is
already pending is not scrubbed, and that error is counted again at its
fingerprint's next access.

5.5 Credits
-----------

Room after issue is booked by credits at issue. Each bank holds 8 credits for
its 8-entry egress buffer. A group books one credit for each member, and a
single command books one. Each bank also holds 4 credits for its 4-entry
buffer in the free egress, and a decrement or decrement group books one of
them, because it can free at most one entry. A free credit comes back in the M
stage when no free command is produced, in time for an issue four cycles after
the decrement's. When the decrement frees its entry, the credit comes back
when the free egress passes the free command to the port register, about 8
cycles after the decrement's issue. Four free credits therefore keep up with
one decrement every two cycles, also when every decrement frees its entry.

While the conflict queue head waits for egress credits, the credits that
come back are kept for it and not given to the input queue. A group of three
or four members therefore always collects its credits and issues.

The bank sends up to two responses a cycle to its egress buffer and holds
the rest of a group's responses in a 2-entry buffer in the bank. A group
issues only when that buffer will have room for its members.

5.6 Table clear
---------------

A table clear starts on a write to the CLEAR register and after each core
reset, because the macros power up with random contents. The command ports
drop ready, and the clear waits until the queues, pipelines and egress
buffers of all banks are empty and all free commands have left. Each bank then
writes zero, which is an invalid tag word and a valid codeword, into all six
macros at all 256 buckets, one a cycle, booking its edges through the
reservation register. Ready rises again after the sweep.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The block has two functional clocks, which are asynchronous to each other.
Their figures are given in the table below. Hold uncertainty is 8 ps on
all clocks.

.. table:: Clocks

   ========== ========== ============ ======== ===================
   Clock      Mode       Frequency    Period   Setup uncertainty
   ========== ========== ============ ======== ===================
   core_clk   func       1.20 GHz     833.3 ps 25 ps (3%)
   core_clk   func, ECO  1.25 GHz     800.0 ps 25 ps (3.1%)
   hclk       func       400 MHz      2.5 ns   75 ps (3%)
   both ports scan_shift 100 MHz      10 ns    300 ps (3%)
   ========== ========== ============ ======== ===================

The second stepping keeps the base's 25 ps of setup uncertainty, which the
locked limits set, and which is 3.1% of its period.

The only crossings are the register bridge and the reset inputs. The bridge
passes a request and an acknowledge through two-flop synchronizers, and the
address and data that they qualify are held stable while the request is up.

6.2 Resets
----------

Only control state is reset: valid bits, pointers, counters, state machines
and registers. Datapath registers have no reset, to avoid a gate in front of
most of the block's 33,000 flip-flops. These resets are synchronous, because
the kit's scan flip-flop has no asynchronous reset.

Each reset input is asserted asynchronously through ``reset_sync`` and
released on the domain's clock, then sent to the control registers through two
pipelined register stages. Each reset reaches both domains through a separate
``reset_sync``. The handshake outputs ``cmdN_ready``, ``rspN_valid`` and
``free_valid`` are cleared asynchronously by the synchronizer output, so no
port accepts or offers a transfer from the cycle in which its domain's reset
is asserted.

The minimum length of each reset is 10 ns (the interface, section 6). It is
derived in the next table from the three clock edges that a domain needs,
under reset, to clear its control state.

.. table:: Minimum reset length

   ============================================== ========== ==========
   Step                                           core_clk   hclk
   ============================================== ========== ==========
   Synchronizer output asserted                   0 edges    0 edges
   Two distribution stages                        2 edges    2 edges
   Control registers take the reset               1 edge     1 edge
   Edges needed                                   3          3
   Time for 3 edges at the worst phase            2.5 ns     7.5 ns
   Minimum length, 4 hclk periods                 10 ns      10 ns
   ============================================== ========== ==========

The fourth hclk period is margin. Because each reset is sent into both
domains, the same length also clears both halves of the register bridge.

Each half of the register bridge is held in reset while either domain is,
and takes the other domain's reset through that domain's ``reset_sync`` in
its own clock. The request synchronizer is cleared at once by ``core_rst_n``
alone, and the acknowledge synchronizer by ``hresetn`` alone, so the assertion
of one reset never changes a flip-flop of the other domain between its clock
edges. A request cleared by a reset of the hclk domain crosses to the core
domain before the core half leaves reset, so no four-phase handshake is left
half done.

A reset of one domain alone has the effects given in the next table.

.. table:: Reset of one domain alone

   ================= ============================== ===================================
   Reset             core_clk domain                hclk domain
   ================= ============================== ===================================
   ``core_rst_n``    Control state reset, commands  Slave and its state kept. Accesses
                     in flight lost, table clear    answer ERROR until the core domain
                     after release                  is out of reset
   ``hresetn``       Keeps running. Registers,      Slave reset, and live from the first
                     table, queues and counters     hclk cycle after ``hresetn`` rises
                     unchanged
   ================= ============================== ===================================

The AHB slave captures an address phase in the first hclk cycle after
``hresetn`` rises, even though its synchronized reset is still being
released. It holds that transfer with wait states until the bridge is out
of reset and then completes it, or answers ERROR if the core domain is in
reset. A transfer offered in that first cycle is therefore never lost.

After a core reset the command ports stay not ready for the table clear of
section 5.6, about 300 core cycles in all.

6.3 Modes
---------

The sign-off modes are ``func`` and ``scan_shift``. In ``scan_shift`` both
clock ports carry the tester's 100 MHz shift clock and ``scan_en`` is 1.

6.4 Scan
--------

The block has 9 scan chains, as the next table shows. The chains are
stitched by location after global placement, and no chain mixes the two
clock domains or ends on the first stage of a synchronizer. The kit's scan
flip-flop has only an inverted output, so data may be inverted between
stages. Each clock gate (``ICGx1``) has its test enable on ``scan_en``.

.. table:: Scan chains

   ============= ========== ====== ============= =======================
   Ports         Domain     Chains Flip-flops    Flip-flops per chain,
                                   per chain     run 004
                                   (estimate)
   ============= ========== ====== ============= =======================
   scan_in[7:0]  core_clk   8      about 4,100   4,533 or 4,534
   scan_in[8]    hclk       1      a few hundred 63
   ============= ========== ====== ============= =======================

At 100 MHz a pattern takes about 45 us to shift.

6.5 Clock trees
---------------

The ``core_clk`` tree is built from its pin at the middle of the south edge
across the six tiles, and ``hclk`` has a tree of its own for the AHB slave
and the bridge's host side. The scan-shift mode uses the same trees. Two
groups of sinks are built off the mean arrival on purpose, as the next
table shows.

.. table:: Planned clock offsets

   ================================= ======== ===================================
   Sinks                             Offset   Reason
   ================================= ======== ===================================
   Macro clock pins                  -50 ps   Gives the D stage time, and meets
                                              the macros' input hold (section 7.2)
   Ready, credit and bank-valid      +25 ps   The command inputs reach them
   registers of ``command_ingress``           through the bank select and the
                                              credit check
   Free egress registers that        +25 ps   ``free_ready`` reaches them through
   ``free_ready`` steps                       the pick
   ================================= ======== ===================================

The port budgets count from the mean clock arrival at the registers. The
ready and credit registers sat 37 ps ahead of that mean in the first
layouts, which the 5% derate on the 500 ps tree made a loss of about 90 ps
on the command-input paths. Built 25 ps late, they meet setup. In run 008
the paths that start at the ready and credit registers keep over 110 ps,
and those from the bank-valid registers, which cross the die to the banks,
over 70 ps. The late registers lie at most 33 ps (4.0% of the period) from
the mean arrival of the port registers. The offsets are set as clock
latencies on the pins before the tree is built, and removed after.

7. Timing
=========

7.1 Budgets at the ports
------------------------

The port budgets of the requirements leave the time inside the block that
the table below derives. The setup uncertainty is taken from what is left.

.. table:: Port budgets

   ================== ======= ========= ========= ========= =========
   Ports              Outside Outside   Inside    Outside   Inside
                      share   1.20 GHz  1.20 GHz  1.25 GHz  1.25 GHz
   ================== ======= ========= ========= ========= =========
   ``cmd*``, ``rsp*`` 40%     333 ps    500 ps    320 ps    480 ps
   ``free_*``         55%     458 ps    375 ps    440 ps    360 ps
   ``ahb_*``          50%     1,250 ps  1,250 ps  1,250 ps  1,250 ps
   ================== ======= ========= ========= ========= =========

The free port is driven straight from the free port register next to its
pins, and ``free_ready`` only enables that register, because 360 ps less
25 ps of uncertainty leaves room for little more than the wire. The command
and response ports are registered at the west strip next to their pins, and
``rspN_ready`` only chooses between the two responses already picked.

7.2 Internal paths
------------------

The RTL is pipelined for 800 ps, and the flow places against that period in
both steppings, which is 4% tighter than the base. The ECO then repairs a
tail of paths, not a body. The paths expected to bind are given in the next
table. Delays are estimates before synthesis, and the macro figures rest on
the fakeram's typical-only model with its 10% derate.

.. table:: Binding paths at 800 ps (estimates)

   ============================================ ========= =======================
   Path                                         Estimate  Note
   ============================================ ========= =======================
   M-stage loop: M register, bypass select,     350 ps    One-cycle loop, sets
   20-bit add, saturation, M register                     the clock
   D stage: macro clock-to-output 218 ps + 10%, 600 ps    Macro clock 50 ps early
   tag compares, parity, SEC-DED check                    gives 50 ps more
   Bank select and transport, about 350 um      1 cycle   Edge 0 to edge 1
   Response transport to the west strip         1 cycle   Edge 5 to edge 6
   ============================================ ========= =======================

Each macro's clock pin is clocked about 50 ps ahead of its bank's registers.
This gives the D stage that time, and it meets the macros' 50 ps hold on
the address and write-data pins (55 ps with the derate) without hold
buffers, which would otherwise number several on each of about 4,800 pins.
The address and write-data paths have several hundred picoseconds of setup
slack to give. The shift mode needs separate hold repair on the chains, which
are stitched by location to keep it small.

7.3 Threshold-voltage mix and ECO room
--------------------------------------

SLVT cells may make up at most 28% of the cells. The plan held the base to
20%. Timing repair takes SLVT cells wherever it sizes up, also on paths that
end with far more slack than they need, and run 004 had 24.3%. Since run 005
the closing ECO of the flow moves every SLVT cell whose paths keep 100 ps of
setup slack at 833.3 ps to its LVT twin. Those paths keep 67 ps at 800 ps,
so none of them is a path of the revision. The ECO may touch at most 3% of
the instances in all its rounds, so even if every touch adds an SLVT cell
the revision stays below the limit, as the table below shows for the
148,792 standard cells of run 009. The rounds on run 009 used 2,395
instances, 2,394 of them threshold swaps.

.. table:: SLVT budget

   ========================================== ======= =========
   Item                                       Share   Cells
   ========================================== ======= =========
   Limit                                      28%     41,661
   Base, run 009                              13.0%   19,374
   ECO instances, at most                     3%      4,463
   After the ECO if every touch adds SLVT     16.0%   23,837
   Room left below the limit                  12.0%   17,824
   ========================================== ======= =========

8. Size and floorplan
=====================

8.1 Cell estimate
-----------------

The cell estimate below is corrected at the first synthesis and again at the
first placement. The response egress carries the 8-entry buffers of section
5.5 (6 x 8 x 73 = 3,504 flip-flops).

.. table:: Cell estimate

   ============================================= ====== ========== ======== ============ ========
   Unit                                          Copies Flip-flops Cells    Flip-flops   Cells
                                                        each       each     total        total
   ============================================= ====== ========== ======== ============ ========
   ``bank``                                      6      4,500      11,000   27,000       66,000
   ``command_ingress``                           2      800        2,000    1,600        4,000
   ``response_egress``                           1      3,700      7,800    3,700        7,800
   Free egress, AHB slave, bridge, registers,    1      900        2,500    900          2,500
   reset synchronizers
   Synthesized                                                              33,200       80,300
   Shift-hold buffers, clock tree, repair                                                10,000
   Placed, estimate                                                         33,200       90,300
   Synthesized, runs 001 to 007                                             36,347       106,239
   Placed and routed, run 004                                               36,347       145,112
   Placed and routed, run 007                                               36,347       141,612
   Synthesized, run 008                                                     36,979       111,518
   Placed and routed, run 008                                               36,979       148,329
   Synthesized, run 009                                                     36,982       112,673
   Placed and routed, run 009                                               36,982       148,792
   ============================================= ====== ========== ======== ============ ========

8.2 Area and core
-----------------

The area follows in the next table, with scan flip-flops at 0.36 um2, other
cells at about 0.085 um2 and 10% growth in repair. The core is set at 66%
utilization of cells and macros together.

.. table:: Area estimate

   ==================================== ======== ============ ============
   Item                                 Count    Each (um2)   Area (um2)
   ==================================== ======== ============ ============
   Scan flip-flops                      33,200   0.36         11,952
   Other cells                          57,100   0.085        4,854
   Growth in repair, 10%                                      1,681
   Cells                                                      18,487
   Macros, 16.72 x 84.0 um              36       1,404.48     50,561
   Cells and macros                                           69,048
   Core at 66% utilization                                    104,618
   Cells, synthesized                                         18,868
   Cells, routed with taps, run 004                           25,265
   Cells, routed with taps, run 007                           25,076
   ==================================== ======== ============ ============

The macros fill 48% of the core, so a 10% error in the cell area moves the
core by less than 3%.

8.3 Floorplan
-------------

Each bank is a tile of two macro columns that face a shared channel. The
west column is mirrored (MY) so that its pins face east, and the east column
is not, so all 1,602 macro pins of the tile open into the channel. From
south to north the rows hold two tag macros, the two record macros and two
tag macros. This places the M stage in the middle of the channel, within
84 um of every tag comparator. Adjacent tiles stand back to back.

The spine is a band along the south edge under the tiles. It holds the bank
input queues below each tile, the command broadcast from the west
(2 x 180 bits) and the AHB slave and registers next to the south pins. The
response collection (6 x 73 bits) runs west on M6 over the macro rows, which
are free above M4. The west strip holds the port registers, the input-queue
credits and the egress buffers next to the command and response pins. The
north band holds the free egress next to the free port pins in the middle
of the north edge. The clock and reset pins are on the south edge near its
middle. Signal routing uses M1 to M7.

The minimum outline is built from the tiles and bands in the next table.
The macro keep-out is 2 um, and the rows inside a channel are 16 um wide,
which is also above the 14 um below which rows beside a macro receive no
tap cells. The tile pitch is rounded up to the 0.054 um site grid.

.. table:: Minimum outline

   ================================================== ============ ============
   Item                                               Width (um)   Height (um)
   ================================================== ============ ============
   Macro                                              16.72        84.00
   Channel between macro edges, 2 + 16 + 2            20.00        252.00
   Tile, 2 x 16.72 + 20 and 3 x 84 + 2 x 2            53.46        256.00
   Six tiles                                          320.76       256.00
   West strip, full height                            20.00        300.00
   Spine, under the tiles                             320.76       32.00
   North band, over the tiles                         320.76       12.00
   Minimum core                                       340.76       300.00
   ================================================== ============ ============

The minimum core is 102,228 um2, smaller than the 104,618 um2 that 66%
utilization asks for at the estimate of section 8.2. Both sides are
therefore scaled by the square root of the ratio, 1.0116, and rounded up to
the site and row grid. The tiles keep their size, so the growth goes to the
west strip and the spine, as the next table shows.

.. table:: Core at the estimate

   ==================================== ============ ============
   Item                                 Width (um)   Height (um)
   ==================================== ============ ============
   Core                                 344.74       303.75
   West strip                           23.98
   Spine                                             35.75
   ==================================== ============ ============

The core is 104,715 um2 at 65.9% utilization, with an aspect of 1.13
against the limit of 1.3. Each channel holds its bank's 2,400 um2 of cells
in 16 x 252 = 4,032 um2 of rows, which is 60% density. The same derivation
is repeated with the measured cell area at the first placement, before the
outline is frozen.

The measured cell area is a third above the estimate, mostly in repair,
hold buffers and the clock tree, so the outline is larger than the
estimate. The floorplan derives it from the synthesized cell area with the
growth measured at placement, so it follows the RTL: run 009 has the
outline in the next table, run 008 had a die of 360.45 x 318.87 um, and run
007 of release 1.0 one of 358.94 x 317.52 um. The tiles keep their size, and the growth
goes to the west strip and the spine.

.. table:: Outline of run 009

   ==================================== ============ ============
   Item                                 Width (um)   Height (um)
   ==================================== ============ ============
   Die                                  360.34       318.87
   Core                                 358.18       316.71
   West strip                           37.42
   Spine                                             47.56
   ==================================== ============ ============

The core is 113,440 um2 with an aspect of 1.13, and the die 114,902 um2,
under the limit of 116,350 um2 that 66% of the routed area of run 004
gives. Utilization is 65.8% after placement, which the floorplan check
holds to 66%, and 67.5% on the routed database of run 009.

9. Power grid and IR drop
=========================

The grid uses the layers in the table below. The macros' supply pins are on
M4.

.. table:: Power grid layers

   ======== ==============================================================
   Layer    Use
   ======== ==============================================================
   M1, M2   Cell rails
   M5, M6   Straps over the macros, down to their M4 supply pins
   M7       Straps over the cells, five pairs a tile and two more pairs
            over each channel
   M8, M9   Mesh fed from the chip's power bumps
   ======== ==============================================================

The feed is modelled as the chip's bumps over the block, with a set of
source points on the M9 straps under each bump pad and each rail's bumps
50 um apart. The static drop must stay within 3% of the 0.70 V supply on
each rail, with each macro taken at 3 mW. The sign-off command adds the
3 mW to the Liberty power of each macro (about 1.4 mW on the workload),
so the macros are taken at about 4.4 mW each, which is on the safe side.
The macro figures rest on the fakeram's typical-only model and are
estimates.

9.1 Budget
----------

The plan's budget is given in the next table.

.. table:: IR budget at 1.20 GHz (estimate)

   ====================================================== ==============
   Item                                                   Value
   ====================================================== ==============
   Limit, 3% of 0.70 V                                    21 mV
   Macros, 36 x 3 mW                                      108 mW
   Macro clock pins, 36 x 2 x 1.345 pJ x 1.20 GHz x 45%   52 mW
   Cells                                                  50 mW
   Total                                                  210 mW
   Current on each rail                                   300 mA
   Tiles, about 200 mW on 0.082 mm2                       2.4 W/mm2
   Core average, 210 mW on 0.105 mm2                      2.0 W/mm2
   ====================================================== ==============

Gating each macro's clock by its access enable keeps the clock-pin share at
about 45%. At two commands a cycle about 14 of the 36 macros are clocked in
a cycle (two reads of six macros and up to two record writes), and a macro
clocked on every cycle would add 3.2 mW.

9.2 Drop for both steppings
---------------------------

The grid is frozen for the 1.25 GHz revision, so the base must leave room
for it. The drop is linear in the instance currents, so the drop at a point
is the sum of the part caused by the cells and the part caused by the
macros. Solved apart on the placement of run 004 with the grid of run 005,
the cells cause 93% to 96% of the drop at each of the worst points, because
those points lie in rows of clock and repair buffers away from the macros.
The revision raises the cells' dynamic power by the 4% of the clock and by
the cells that its rounds upsize. At most 3% of the instances are touched,
so taking each touched cell at twice its power gives at most 3% more. The
macros' Liberty share grows by 4% and their fixed 3 mW does not.

.. table:: Drop that the base may have (estimate)

   ============================================================ =========
   Item                                                         Value
   ============================================================ =========
   Limit of the revision                                        21.0 mV
   Growth of the cells' part, 1.04 x 1.03                       1.07
   Cells' share of the drop at the worst points                 96%
   Growth of the drop at the worst points, at most              1.07
   Drop that the base may have, 21.0 mV / 1.07                  19.6 mV
   Same, as a share of 0.70 V                                   2.80%
   ============================================================ =========

The base is therefore closed to 2.80% on each rail, measured by the
sign-off command at 1.20 GHz. Run 007, the base of release 1.0, measures
2.52% on VDD and 1.93% on VSS in its recording whole sign-off run (commit
``1b21405``). The revision, on the same grid at 1.25 GHz, measures 2.62%
on VDD and 2.01% on VSS in its own recording run (commit ``2bb4e38``): the
worst point is the base's, and its drop grew by 1.04, within the 1.07
above. Run 008, the base of the repaired RTL, measures 1.77% on VDD and
2.06% on VSS in its recording whole run (commit ``534b77f``), and its
revision 1.84% and 2.14% in its own. Run 009, the current base, measures
1.57% on VDD and 2.18% on VSS in its recording whole run (commit
``ad9133b``), and its revision 1.63% and 2.21% in its own.

9.3 Diagnosis and measured drop
-------------------------------

The sign-off run of run 004 measured 3.08% on VDD and 3.09% on VSS. The
worst points lay in the channels between macro columns, at the rows next to
the macros' edges. The router's own drop analysis, with the same bump
points and the sign-off's instance power, gave 3.01% and 3.04% and split
the drop by layer as in the next table. A layer's share is the fall of the
worst drop when that layer alone is taken as ideal.

.. table:: Drop by layer at the worst VDD point of run 004 (router's analysis)

   ============================================== ========= =========
   Layers taken as ideal                          Drop      Share
   ============================================== ========= =========
   None                                           21.1 mV   100%
   M1 and M2 rails                                7.7 mV    64%
   Cuts V1 to V6 (stacks from M2 to M7)           15.9 mV   25%
   M7 straps                                      20.7 mV   2%
   M8, M9 and their cuts (mesh)                   18.7 mV   11%
   M4 to M6 (macro grid)                          21.0 mV   0%
   ============================================== ========= =========

Most of the drop was therefore in the rails and the stacks, not in the
mesh. The channel's rows end at the macros' halos, so they reached only the
single M7 pair at the channel's centre. A cell at a halo was 8 um of rail
from its stack, and each stack in the channel carried up to 100 uA against
about 5 uA in the spine. Two more M7 pairs over each channel, at a third of
the channel's row width from the centre, cut the rail to under 3 um and
share the stacks' current. On run 004's placement and currents that grid
gives 2.18% on VDD and 1.89% on VSS in the router's analysis. The worst VDD
point then moves to the spine, at a large clock buffer, where the rails
carry 7.5 mV of 15.2 mV.

The drop measured on the later layouts is given in the next table. All
figures are the router's analysis with the sign-off command's instance
power of the same layout, taken from the workload run of the bench.

.. table:: Drop of the base's layouts (router's analysis)

   ============ =========== =========== =========================================
   Run          VDD         VSS         Worst VDD point
   ============ =========== =========== =========================================
   005          2.28%       1.83%       Spine, west end, (45.3, 24.6) um
   006 (a)      3.80%       3.32%       Command ingress, (37.8, 24.6) um
   007 (a)      3.62%       3.12%       Command ingress, (37.7, 24.6) um
   007          2.32%       1.83%       Spine, west end, (45.4, 24.6) um
   007 (s)      2.52%       1.93%       Spine, west end, (47.4, 25.1) um
   ============ =========== =========== =========================================

(a) Instance power from a bench whose workload run also carried the output
probe (*Reference-count tracker: verification*, section 1.4). (s) The
sign-off command's own ``ir`` check in the whole run of commit
``1b21405``.

The rows marked (a) were read with an activity that the bench's own probe
had inflated: it turned every command input over twice a cycle to check
that no output follows an input in the same cycle, so the workload run
gave each input 2.5 toggles a cycle instead of 0.5. The cells in the
15 x 10 um around the worst point, the command ports' input buffers and
the hold buffers of the fingerprint bits, then drew 1.45 mW against
0.59 mW with the traffic's own activity (the same 1,583 cells). The probe
now stays out of the workload run, and on the same layout the drop falls to
2.32% and 1.83%, under the 2.80% of section 9.2. Run 007's grid is the one
of run 005. The M7 pairs at half pitch over the spine's west end that were
tried against the inflated figure (trial 019) are not needed, and the
layout built with them missed setup by 15.7 ps and hold by 5.1 ps.

10. Verification and sign-off
=============================

10.1 Models
-----------

The specification and a transaction-level reference model in SystemVerilog
come before the RTL. Two Murphi models are checked before the bank RTL: the
messages between the ports, the banks and the egress units, and the bank
pipeline cycle by cycle with its queues, reservation register and bypasses.
They check data, order and deadlock, and each counterexample becomes a
testbench case. Their sizes, what they leave out and the decisions they
fixed are given in *Reference-count tracker: protocol models*.

10.2 Testbench
--------------

The self-checking testbench is written from the interface, apart from the
RTL. It compares each response and free command
with the reference model and holds each run to the goals in the table below.

.. table:: Goals of the testbench

   =============================== ========= ==================================
   Figure                          Limit     Run
   =============================== ========= ==================================
   ``bench_commands_per_kcycle``   >= 1,950  workload
   ``bench_idle_latency_cycles``   <= 9      latency
   =============================== ========= ==================================

The workload run drives both command ports in every cycle for 20,000 cycles
with updates to random fingerprints of a hot set, with fewer than one count
reaching zero per cycle and the response and free ports always ready. Its
limit of 1,950 leaves room for random traffic that finds a bank busy. The
workload also gives the activity for power. The runs are listed in the next
table and described in *Reference-count tracker: verification*.

.. table:: Testbench runs

   ============== ===========================================================
   Run            Shows
   ============== ===========================================================
   workload       Sustained rate
   latency        Latency without bank contention, latency beside a bucket
                  whose held commands drain
   hazards        Saturated and pinned counts from a memory image, hazard
                  rules, bypasses, combining, credit hold for groups
   hotspot        Rate with one hot fingerprint
   errors         Parity, SEC-DED, injection and its carrier, counters,
                  flagged bypass, state left by an uncorrectable record
   backpressure   Ready held low on the response and free ports, decrement
                  storm
   clear          Table clear in mid-traffic
   registers      Register map and illegal accesses
   resets         Each reset alone and together, at minimum length, in each
                  cycle of a register transfer, first access after release
   saturation     Counts taken to the limit by increments alone, outside
                  the sign-off list (about two minutes)
   random         Random commands against the reference model
   ============== ===========================================================

Runs on netlists start from random and all-ones memory contents, which the
table clear after reset must hide from the responses and counters. The
hazards run loads its memory image after that clear.

10.3 Sign-off
-------------

The base is signed off with ``signoff/refcount_tracker.toml`` and the ECO
revision with ``signoff/refcount_tracker_eco.toml``. Both include the locked
limits. Scripts of the project measure what the sign-off command does
not: utilization, aspect, pin edges, macro orientation, scan chains with a
shift simulation through each, a four-state simulation after reset, routing
layers, the Vt mix, the ECO's instance count, and clock skew and insertion
delay. The results stand in runs/.
