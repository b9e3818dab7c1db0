.. ----------------------------------------------------------------------------
.. interface.rst    Ports, registers and visible behaviour of the tracker
.. ----------------------------------------------------------------------------

==========================================
Reference-count tracker: interface
==========================================

1. Ports
========

Every port is synchronous to the clock named in the table below. Inputs are
sampled and outputs launched on the rising edge. A transfer on a valid and
ready pair takes place on an edge at which both are high.

.. table:: Top-level ports of ``refcount_tracker``

   ===================== ===== ===== ======== ===========================================================
   Port                  Dir   Width Clock    Description
   ===================== ===== ===== ======== ===========================================================
   core_clk              in    1              Core clock, 1.20 GHz (1.25 GHz in the second stepping)
   core_rst_n            in    1              Core reset, active low, asserted asynchronously
   hclk                  in    1              AHB-Lite clock, 400 MHz, asynchronous to core_clk
   hresetn               in    1              AHB-Lite reset, active low, asserted asynchronously
   cmdN_valid            in    1     core_clk Command N offered (N = 0, 1)
   cmdN_ready            out   1     core_clk Command N accepted on this edge if valid
   cmdN_opcode           in    4     core_clk Operation, section 3
   cmdN_fingerprint      in    128   core_clk Block fingerprint
   cmdN_extent           in    36    core_clk Extent, read by insert-or-increment only
   cmdN_tag              in    12    core_clk Command tag, returned in the response
   rspN_valid            out   1     core_clk Response N offered
   rspN_ready            in    1     core_clk Response N taken on this edge if valid
   rspN_tag              out   12    core_clk Tag of the command answered
   rspN_status           out   4     core_clk Outcome, section 3
   rspN_extent           out   36    core_clk Extent of the entry
   rspN_count            out   20    core_clk Reference count after the command
   free_valid            out   1     core_clk Free command offered
   free_ready            in    1     core_clk Free command taken on this edge if valid
   free_extent           out   36    core_clk Extent whose count reached zero
   free_tag              out   12    core_clk Tag of the decrement that freed it
   ahb_hsel              in    1     hclk     AHB-Lite slave select
   ahb_haddr             in    12    hclk     Byte address
   ahb_htrans            in    2     hclk     Transfer type
   ahb_hwrite            in    1     hclk     Write
   ahb_hsize             in    3     hclk     Transfer size, only 3'b010 (word) is legal
   ahb_hwdata            in    32    hclk     Write data
   ahb_hready            in    1     hclk     Previous transfer done on the bus
   ahb_hreadyout         out   1     hclk     This slave's transfer done
   ahb_hresp             out   1     hclk     Error response
   ahb_hrdata            out   32    hclk     Read data
   scan_en               in    1              Scan shift enable, 0 in functional mode
   scan_in               in    9              Scan chain inputs, [7:0] core_clk, [8] hclk
   scan_out              out   9              Scan chain outputs, [7:0] core_clk, [8] hclk
   ===================== ===== ===== ======== ===========================================================

The command word is 180 bits, the response 72 bits and the free command 48
bits. The scan chains are stitched after placement, so in the RTL
``scan_out`` is held at zero.

1.1 Handshakes
--------------

The block drives three valid and ready output ports (``rsp0``, ``rsp1`` and
``free``) and two input ports (``cmd0`` and ``cmd1``). The rules that the
output ports follow are given in the table below. Data means every other
signal of the port (``rspN_tag``, ``rspN_status``, ``rspN_extent`` and
``rspN_count``, or ``free_extent`` and ``free_tag``).

.. table:: Rules of the output ports

   ================ ===========================================================
   Ports            Rule
   ================ ===========================================================
   rsp0, rsp1, free Valid and data never depend on the port's ready in the
                    same cycle.
   rsp0, rsp1, free Once valid is high, valid stays high and the data stay
                    unchanged until the transfer takes place, unless a core
                    reset is asserted.
   rsp0, rsp1       A response is offered without waiting for ready. A
                    command without contention (section 7) accepted at edge
                    0 has its response valid from edge 8, whatever
                    ``rspN_ready`` is at that edge.
   free             A free command is offered without waiting for
                    ``free_ready``. It is offered on the edge at which the
                    FREED response of its decrement is first offered or
                    earlier, or waits behind another free command, so
                    ``free_valid`` is high from that edge until the free
                    command is taken.
   cmd0, cmd1       ``cmdN_ready`` never depends on ``cmdN_valid`` or on the
                    command offered.
   ================ ===========================================================

The block places no rule on its inputs. ``cmdN_valid`` may fall without a
transfer, the command may change while it waits for ``cmdN_ready``, and the
ready inputs may change in any cycle. The command fields are read only at an
edge with a transfer, so they may hold any value while ``cmdN_valid`` is low.

2. Tags and order
=================

The fingerprint engine numbers its commands from one pool that serves both
command ports, and a tag must not be reused while a command with that tag
is outstanding on either port. A command is outstanding from the edge that
accepts it until the edge at which its response is taken. Responses carry no
port number, so the tag alone identifies the command that a response answers.
The block does not check this rule.

Responses leave in any order and on either response port. Free commands leave
in any order relative to responses, including the response of the decrement
that produced them, and in any order among themselves. A free command can
therefore leave after the decrement's response has been taken and its tag
reused, so ``free_tag`` names the decrement only until that response is taken.

Commands that reach one bank have the outcomes of executing them one at a time
in the order in which they were accepted. Two commands accepted on the same
edge are ordered port 0 first. Commands to different banks touch different
entries, so the outcome of every command equals that of executing all commands
one at a time in acceptance order.

The table below applies this rule wherever requests meet on one resource, and
states where the order is free.

.. table:: Outcome where requests meet

   ====================================== =========================================================
   Requests meeting on                    Outcome
   ====================================== =========================================================
   One fingerprint, one edge, both ports  Port 0 executes first, port 1 sees its result
   One fingerprint, later edges           Each command sees the results of all accepted before it,
                                          also in the next cycle
   One bucket, inserts of different       Each takes the first invalid way left by the commands
   fingerprints                           before it, and answers FULL when none is left
   One record word (ways 0 and 1, or      No command changes the count, extent or saturate bit of
   ways 2 and 3)                          another way
   One bank's queues                      Not visible. Queued and combined commands answer as if
                                          executed alone in acceptance order
   Response ports                         Free. Any response may leave on either port, in any order
   Free port                              Free among free commands and against responses
   Commands and an ENABLE or CLEAR write  Commands accepted before ``cmdN_ready`` falls execute
                                          first. The edge at which it falls is set by the crossing
                                          (section 5)
   Commands and an armed INJECT           The first macro write of the chosen kind and bank by an
                                          update or scrub issued after the arm reaches the core
                                          domain takes the flip. Which command's write that is,
                                          is free
   Lookup and its scrub                   Not visible, except in the error counters (section 4)
   ====================================== =========================================================

3. Operations
=============

The bank of a command is ``fingerprint[127:116] mod BANKS``. The bucket is
``fingerprint[7:0]``. An entry matches when it is valid and its stored tag
equals ``fingerprint[127:8]``.

.. table:: Opcodes

   ====== ===================== ==========================================================================
   Opcode Operation             Outcome
   ====== ===================== ==========================================================================
   1      lookup                Returns the entry's extent and count. Changes nothing.
   2      insert-or-increment   Hit: count + 1, keeps the stored extent. Miss: takes the first invalid way
                                (0 to 3) and stores the command's extent with count 1.
   3      increment             Hit: count + 1. Miss: changes nothing.
   4      decrement             Hit: count - 1. A count of zero invalidates the entry and queues one free
                                command.
   other  illegal               Changes nothing.
   ====== ===================== ==========================================================================

Every command is answered with one of the status codes in the next table.

.. table:: Response status

   ====== ============ =================================================================== ========== =========
   Status Name         Meaning                                                             Extent     Count
   ====== ============ =================================================================== ========== =========
   0      HIT          Entry found, lookup or count changed by one                         stored     after
   1      INSERTED     Insert-or-increment stored a new entry                              command's  1
   2      MISS         Lookup, increment or decrement found no entry                       0          0
   3      FULL         Insert-or-increment missed and no way is invalid                    0          0
   4      FREED        Decrement brought the count to zero                                 stored     0
   5      PINNED       Increment, insert-or-increment or decrement of a saturated entry,   stored     1048575
                       nothing changed
   6      DATA_ERROR   Uncorrectable or unsafe memory state, nothing changed               0          0
   7      ILLEGAL      Opcode not 1 to 4, nothing changed                                  0          0
   ====== ============ =================================================================== ========== =========

Where more than one status could apply, the first that applies in this list
is answered:

1. ILLEGAL, for an opcode other than 1 to 4.
2. DATA_ERROR, when no way with good parity matches and any way of the
   bucket has a tag parity error (section 4).
3. DATA_ERROR, when the matching way's record has an uncorrectable error.
4. PINNED, for an increment, insert-or-increment or decrement of a
   saturated entry.
5. HIT, INSERTED, MISS, FULL or FREED, as in the tables above.

Saturation. A count that reaches 2^20 - 1 (1048575) sets the entry's saturate
bit, and the command that reaches it answers HIT with that count. A saturated
entry is pinned: later increments, insert-or-increments and decrements answer
PINNED with count 1048575, and the entry is never freed. A lookup of a
saturated entry answers HIT with count 1048575.

A decrement of an entry whose count is 1 answers FREED, invalidates the entry
and queues one free command carrying the stored extent and the decrement's
tag. Exactly one free command leaves for every FREED response.

4. Memory errors
================

Each way's tag word holds the 120-bit tag, the valid bit and an even parity
bit over both. Each way's record is a 64-bit SEC-DED codeword of 57 data bits
(extent, count, saturate bit).

* Parity is checked on all four ways of the bucket at every access. A hit on
  a way with good parity is served as usual. A command that would miss, insert
  or take a free way in a bucket where any way has a parity error answers
  DATA_ERROR and changes nothing.
* A single-bit error in the record of the hit way is corrected, the command is
  served, and the CORRECTED counter counts it. An update writes the corrected
  record back itself. After a lookup, the bank writes it back with a scrub
  (an update with no change) when SCRUB is enabled.
* A double-bit error in the record of the hit way answers DATA_ERROR and
  changes nothing, and the UNCORRECTABLE counter counts it.
* Errors in the records of invalid ways or of ways that do not match are
  neither corrected nor counted.
* A command answered DATA_ERROR because of tag parity is counted by the
  TAG_ERRORS counter.

No command writes a damaged way, so a tag parity error keeps its bucket
answering DATA_ERROR to misses and inserts, and an uncorrectable record keeps
its fingerprint answering DATA_ERROR to every command, until a table clear.
A decrement cannot free such an entry.

A command answered DATA_ERROR because the record of its matching way is
uncorrectable leaves the following state.

* The record word holds both codewords exactly as they were read, the
  damaged bits included. The tag words of the bucket are unchanged.
* The other way of the record word keeps its entry, and its commands answer
  as if the damaged way were not there.
* No free command leaves, and no scrub is made.
* The UNCORRECTABLE counter counts the command once, and CORRECTED does not
  count it.
* Every later command of that fingerprint, each member of a combined group
  included, answers DATA_ERROR with extent 0 and count 0 and is counted
  again, until a table clear.

The error counters count one at a time, as the reference model executes the
commands, and each member of a combined group counts as a command. One upset
is counted once when its fingerprint is not looked up again before the scrub
writes the record back (about 8 cycles). A lookup in that window can count it
again, and so can the next access when no scrub was made because the bank
already had one pending.

Parity detects an odd number of flipped bits in a tag word only. Two flips
within bits [121:0] of one tag word, as a double injection into a tag macro
can make, are not detected, and the way then holds a wrong tag or valid bit
that reads as good.

5. Registers
============

The AHB-Lite slave accepts 32-bit accesses only. An access with ``ahb_hsize``
other than 3'b010, with ``ahb_haddr[1:0]`` not zero, or to an address not in
the table below, completes with the two-cycle ERROR response and changes
nothing. Every access crosses to the core clock domain, so it takes wait
states (about 5 hclk cycles). A write has taken effect in the core domain
before its transfer completes. Writes to read-only fields are ignored.

The registers are listed in the next table. RO fields are read-only, RW fields
read back what was written, and RC fields are counters that any write clears.
The SC (self-clearing) field CLEAR[0] starts a table clear on a write of 1, a
write of 0 to it has no effect, and it reads 1 from the write until ready
rises again. Bits that the table does not name read as 0, and writes to them
are ignored.

.. table:: Register map

   ======= ============== ==== =========== ===========================================================
   Offset  Name           Kind Reset       Fields
   ======= ============== ==== =========== ===========================================================
   0x000   ID             RO   0x5206_0100 [31:24] 0x52, [23:16] BANKS, [15:0] version 0x0100
   0x004   ENABLE         RW   0x0000_0007 [0] command port 0, [1] command port 1, [2] scrub after a
                                           corrected lookup
   0x008   CLEAR          SC   0x0000_0000 Write 1 to [0] to start a table clear. [0] reads 1 while a
                                           clear runs
   0x00C   INJECT         RW   0x0000_0000 [0] arm, [1] kind (0 tag, 1 record), [2] double, [6:4] bank,
                                           [14:8] bit
   0x010   CORRECTED      RC   0x0000_0000 Corrected single-bit record errors
   0x014   UNCORRECTABLE  RC   0x0000_0000 Commands answered DATA_ERROR for a double-bit record error
   0x018   TAG_ERRORS     RC   0x0000_0000 Commands answered DATA_ERROR for a tag parity error
   ======= ============== ==== =========== ===========================================================

RC counters saturate at 2^32 - 1, and any write clears them. The core-domain
registers keep their values through a reset of hresetn alone.

ENABLE. A command port whose enable is 0 holds ``cmdN_ready`` low, from at
most two core cycles after the write completes. Commands already accepted
complete.

CLEAR. A write of 1 holds both ``cmdN_ready`` low, from at most two core
cycles after the write completes, waits until every bank has answered every
accepted command and passed on its free commands, then writes every bucket of
every bank invalid, and raises ready again. The clear leaves the registers and
the error counters unchanged. It takes about 260 core cycles after the banks
drain, and not more than 300. Commands accepted before ready fell execute
before the clear. The drain waits for the response and free ports to take what
is queued. [0] also reads 1 during the clear that follows a core reset. A
write of 1 while a clear runs has no further effect.

INJECT. While ``arm`` is 1, the next write into a macro of the chosen kind in
the chosen bank stores its word with bit ``bit`` inverted, and also bit
``bit + 1`` (mod 128) when ``double`` is 1. ``arm`` then returns to 0. The
write is the first of that kind made by an update or scrub issued after the
arm reached the core domain. Every command of that bucket accepted after the
update reads the damaged word. A combined group makes one write, so a flip
that it takes lands after its last member, and its members answer from the
word before the flip. Lookups and illegal commands write nothing and
never carry the injection. While ``arm`` is 1 they keep the latency of
section 7, and so does every command of a bucket that holds no update issued
while the injection was armed. A tag
macro word holds the tag in [119:0], the valid bit in [120] and the parity in
[121], and bits [127:122] are unused. A record macro word holds the even way's
codeword in [63:0] and the odd way's in [127:64]. Ways 0 and 1 share record
macro 0, and ways 2 and 3 record macro 1. An insert writes the tag macro of its
way and its record macro. A decrement that frees an entry also writes both,
with zero in the way's tag word and codeword. Other updates that hit, also
those answered PINNED, and scrubs write the record macro only. Updates
answered MISS, FULL or DATA_ERROR write nothing.

The following cases of INJECT also hold. A write to INJECT while ``arm`` is 1
replaces the armed fields. The table-clear sweep never takes the flip. A
bank number of BANKS or more matches no bank, and ``arm`` stays 1. A flip of
bits [127:122] of a tag word makes no error. A double flip at bit 63 or 127
lands one bit in each codeword of the record word, which gives two
single-bit errors.

6. Resets
=========

Each reset is asserted asynchronously and released through a two-stage
synchronizer in each clock domain. Its minimum length is 10 ns, four hclk
periods, long enough for both domains to see it through their synchronizers.

.. table:: Effect of each reset

   ================= =========================================== ===========================================
   Reset             core_clk domain                             hclk domain
   ================= =========================================== ===========================================
   core_rst_n alone  Control state reset. The table is cleared   Register accesses answer ERROR until the
                     after release (about 300 cycles, ready low) core domain is out of reset. AHB state kept
   hresetn alone     Keeps running. Registers, table, queues     AHB slave reset. An access in the first
                     and counters unchanged                      cycle after release is held with wait
                                                                 states and then completed
   both              As core_rst_n alone                         As both rows above
   ================= =========================================== ===========================================

From the cycle in which a reset is asserted, ``cmdN_ready``, ``rspN_valid``
and ``free_valid`` are low (core reset), and the AHB slave starts no transfer
(hclk reset). While hresetn is low, ``ahb_hreadyout`` is high and
``ahb_hresp`` low. Commands, responses and free commands in flight at a core
reset are lost. The register bridge is held in reset while either domain is,
and an access made while the other domain is in reset answers ERROR. An access under way
when core_rst_n is asserted either answers ERROR or completes OKAY, and it
completes OKAY only if the core domain made it before the reset, within four
hclk periods of the assertion. A register
write under way when either reset is asserted takes effect once or not at all,
and no access takes place that the master did not make.

After core_rst_n rises, ``cmdN_ready`` stays low for the table clear and
rises not more than 300 core cycles later. The AHB slave is live from the
first hclk cycle after hresetn rises. It captures an address phase in that
cycle and holds it with wait states until it can complete it, or answers
ERROR if the core domain is in reset.

7. Latency and rate
===================

Without bank contention, a command accepted at edge 0 has its response valid
from edge 8, so the receiver can take it at edge 8. A command meets no
contention in its bank when it is the only command for its bank accepted at
its edge, its bank's queues, pipeline and response buffer hold no other
command or response, and, for a decrement, the free port has taken the bank's
free commands. It meets no contention when, in addition, the response ports
are ready at every edge from edge 0 to edge 7, and no response of another
command that met no contention in its bank still waits from before edge 0.
Other banks' commands and waiting responses do not count, because the
responses of commands without contention in their banks are sent ahead of
them.

A take is an edge at which the block loads one or both response ports with
waiting responses. When the response ports are not ready, the response of a
command without contention in its bank is still offered next on the first
port that takes a response from edge 7 on, unless the response of another
such command waits too, or BANKS / 2 + 1 takes in a row (4 for six banks)
have loaded only such responses while another response waited. After such a
run of takes, the next take picks its first response round-robin among the
banks. While the ports take responses, the oldest response of each bank is
therefore offered before more than 2 x BANKS x (BANKS / 2 + 2) - 1 other
responses (59 for six banks), whatever the command traffic.

A bank retires one lookup per cycle and one update per two cycles, so the
block sustains two commands per cycle, or BANKS / 2 if that is lower, while
commands spread evenly over the banks and at most one count reaches zero per
cycle.

Commands held in a bank's conflict queue delay the bank's other buckets
through the record port that all of them share, and through the egress credits
that a waiting group keeps. A command is held only while its bucket has an
update in flight or already has commands held, and an update of a fingerprint
that is in flight whose read or write edge is taken is held so that it can be
combined. Every other command issues from the input queue, in acceptance
order, at the first edge at which its read and write edges are free and no
held command issues. Therefore an update of another bucket issues after the
commands of its bank held before it, and, while the response ports are ready,
is answered within 8 cycles of the later of its acceptance and the last of
their responses.

Three limits apply to uneven traffic. A bank returns about one response a
cycle at most, so commands aimed at one bank are accepted at about one a
cycle. Updates of one fingerprint are combined, up to four in one update of
the record, so a hot fingerprint is not held to one update per two cycles.
The free port takes one free command a cycle, so a burst of decrements that
free entries on both ports is accepted at about one command a cycle.

``cmdN_ready`` is low while any bank is short of input queue room, whatever
bank the offered command is for, because ready does not depend on the
command (section 1.1). A bank that falls behind therefore also holds back
commands for the other banks. Both ports share each bank's input queue. While
both are enabled and no clear runs, ``cmd0_ready`` and ``cmd1_ready`` differ
only in a cycle in which some bank has room for one more command, and the
ports take turns at such room, so traffic on one port never holds the other
off. A response or free port held not ready fills
the queues behind it, and ``cmdN_ready`` then falls. No response or free
command is lost, and the block accepts commands again once the ports take
what is queued.
