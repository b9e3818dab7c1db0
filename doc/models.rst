.. ----------------------------------------------------------------------------
.. models.rst    Murphi models of the bank protocol and pipeline
.. ----------------------------------------------------------------------------

==========================================
Reference-count tracker: protocol models
==========================================

1. Models
=========

The ordering and update rules of a bank are checked by two Murphi models
before the bank RTL is written. ``protocol.m`` holds the messages between the
command ports, one bank, the response egress and the free egress, with the
bank's execution taken as atomic. ``bank_pipeline.m`` holds one bank cycle by
cycle, with its queues, reservation register, stage registers and both bypass
sources, and checks every result against one-at-a-time execution of the
interface specification (section 3, Operations). Both are built with Rumur and
run by ``make model``, which fails when a model reports an error or runs past
its time limit.

The checks of each model are listed in the table below.

.. table:: Checks

   ================= ===================================================================== ============
   Check             Property                                                              Model
   ================= ===================================================================== ============
   response          every accepted command is held in exactly one place until its         protocol
                     response is taken, and a response for a tag that is not
                     outstanding is an error
   free              one free command leaves for every FREED, and a free command           protocol
                     without one is an error
   credits           input, egress, free-queue and free-egress credits are conserved,      both
                     and a return beyond the pool is an error
   overflow          no queue or buffer is written when full                               both
   order             commands of one bucket execute (commit at M) in arrival order         both
   data              every response status, extent and count, every free command and       pipeline
                     the table equal one-at-a-time execution in arrival order
   record port       no edge carries both a read and a write of the record macros          pipeline
   deadlock          no reachable state is stuck, and from every state the block can       both
                     drain (protocol only)
   ================= ===================================================================== ============

2. Message model
================

2.1 Contents
------------

The model holds the units and messages in the table below. A command port
accepts while it holds a credit for the bank's input queue. The bank issues
from its input queue or its conflict queue under rules 1 to 4 of the
specification, books egress and free-queue credits at issue, executes the
command or group at issue, and passes its responses and free command on at
the write stage. Every transfer between units is a rule of its own, so every
interleaving of ready and backpressure at the three output ports is explored.

.. table:: Units and messages of ``protocol.m``

   ===================== =========================== ===============================================
   Unit                  Size in the model           Messages in and out
   ===================== =========================== ===============================================
   fingerprint engine    3 tags                      command on either port; takes responses
   command ingress       2 ports, 1 credit each      command to the input queue; credit return
   bank input queue      2 entries                   issue, or join the conflict queue
   bank conflict queue   2 entries, groups of 2      issue of the head as one group
   bank pipeline         2 groups in flight          responses to egress, free command to free queue
   egress buffer         2 entries, 2 credits        response to either response port; credit return
   response ports        2 registers                 taken when the receiver is ready
   free queue            1 entry, 1 credit           free command to free egress
   free egress           1 entry, 1 credit           free command to the free port; credit return
   free port             1 register                  taken when the allocator is ready
   ===================== =========================== ===============================================

The table has one bank with one bucket of one way, two fingerprints,
all four opcodes except increment, and a count that saturates at 2. Tags,
command ports and response ports are scalarsets, so symmetric states are
stored once.

2.2 Size and run
----------------

The run below is ``make model`` on 4 threads pinned to 4 cores.

.. table:: Run of ``protocol.m``

   ========== ============== ============== ======== ===========
   State      States         Rules fired    Time     Result
   ========== ============== ============== ======== ===========
   154 bits   3,000,378      13,911,475     170 s    no error
   ========== ============== ============== ======== ===========

2.3 Left out
------------

The message model leaves out the following, which the pipeline model or the
testbench covers:

* more than one bank, bucket or way, and the increment opcode
* the timing of the pipeline; issue order and the hazard rules are kept, and
  an update of an in-flight fingerprint may issue or join the conflict queue,
  which stands for the record port being free or booked
* memory errors, scrubs and the table clear
* starvation, because the deadlock check asks only that every state can reach
  the drained state; that returned credits are kept for a waiting
  conflict-queue head is modelled but not shown to be needed

3. Pipeline model
=================

3.1 Contents
------------

The model is one bank at one bucket of two ways, three fingerprints (a
scalarset), two extents and a two-bit count that saturates at 3. Each rule
firing is one clock edge, on which zero, one or two commands enter the input
queue (port 0 first). Egress and free-port drains are rules of their own, so
backpressure is free to last any number of cycles.

The stage registers of the model are listed in the table below. A command
issued on edge e reads the record macros on edge e+1 and, if it is an update,
writes them on edge e+4.

.. table:: Stage registers of ``bank_pipeline.m``

   ================= ============ ===================================================
   Register          Loaded       Contents
   ================= ============ ===================================================
   ``stage_i``       e            command or group, bypass source, booked credits
   ``stage_r``       e+1          as I, with the decoded read (hit way, record,
                                  first free way) taken on this edge
   ``stage_d``       e+2          as R
   ``stage_m``       e+3          result (entry, way, freed, writes), responses
                                  checked; written to the table on edge e+4
   ``history``       e+4          copy of the M register, the second bypass source
   ``reserved``                   record-port slots of the next five edges
   ================= ============ ===================================================

The issue stage applies the specification's rules 1 to 4 in order to the
input-queue head, after first offering the conflict-queue head. An update in
I, R or D counts as in flight. A same-fingerprint update in I is read from the
M register and one in R from the write-history register, and the younger one
wins when both match. The bypassed result carries valid, way, record and the
uncorrectable flag.

The model keeps a one-at-a-time copy of the table. When a group reaches M,
each member is checked to be the oldest uncommitted command, the reference
executes it, and the member's response and free command must equal the
reference's. When no write is pending the table must equal the reference.

3.2 Size and runs
-----------------

At most three commands are uncommitted at once (queued, or in I, R or D), the
input queue holds 2 commands, the conflict queue 2 entries of up to 2 members,
and the bank has 1 free credit. The model runs twice, because the whole
exceeds five minutes. The first run has two extents, 2 egress credits and no
memory errors. The second (``bank_pipeline_upset``) has one extent, 3 egress
credits and uncorrectable upsets. Only the second reaches three updates of one
fingerprint in flight at once, which needs three egress credits. An upset
marks a valid way's record uncorrectable, in the table and the reference,
while nothing is in flight.

The runs below are ``make model`` on 4 threads pinned to 4 cores.

.. table:: Runs of ``bank_pipeline.m``

   ===================== ========== ============== ============== ======== ==========
   Run                   State      States         Rules fired    Time     Result
   ===================== ========== ============== ============== ======== ==========
   two extents           346 bits   4,607,586      25,265,565     198 s    no error
   upsets, one extent    330 bits   3,536,666      21,181,267     81 s     no error
   ===================== ========== ============== ============== ======== ==========

Deadlock is checked as a stuck state: a state whose every successor is
itself. Rumur's liveness proof did not finish within the limit on this model,
so the drain property is left to the following argument. Nothing stalls after
issue, so the stages empty within four edges, and with the stages empty and
no arrival or drain the next state differs only if a queue head moves. A bank
that can never move again therefore reaches a stuck state once the input
limit stops arrivals.

3.3 Left out
------------

The pipeline model leaves out the following:

* a fourth uncommitted command, so a conflict queue holding two full groups
  behind a busy pipeline is not reached, and groups of 3 and 4 members
* more than two ways, tag parity errors, single-bit errors and the scrub
* the merge of the other way's codeword into the record word, so the check of
  rule 2 rests on the shared free way and not on the merged word
* the increment opcode, whose hit case is that of insert-or-increment
* the input-queue credits and transport, the response ports and the table clear

4. Decisions for the specification
==================================

The models had to settle the points below, which the plan does not state.
Each must be written into the specification, and the RTL must follow it.

1. A decrement, or a group of decrements, books exactly one free-queue credit
   at issue, because a group of decrements of one fingerprint frees at most
   once. Booking one credit per member deadlocks a group larger than the free
   queue (case 6).
2. The combining limit must not exceed the bank's egress credits. With 8
   credits and 4 members this holds. A group that needs more credits than exist
   never issues, and the bank deadlocks (case 7).
3. In a cycle the bank moves at most one command or group out of its queues.
   The conflict-queue head goes first once no update of another fingerprint is
   in flight, and while it waits for credits or record-port slots the
   input-queue head does not move. This is how returned credits are kept for a
   waiting head.
4. Updates in I, R and D count as in flight for rules 2 and 3. An update in M
   writes on the edge before a new command reads, so it needs no bypass.
5. When both bypass sources hold the fingerprint, the M register (the younger
   update) is used (case 2).
6. The bypassed result carries the uncorrectable flag, so a command behind a
   DATA_ERROR update also answers DATA_ERROR (case 1). A DATA_ERROR update
   writes nothing.
7. If the bypassed update freed its way, that way is a candidate for the first
   invalid way of an insert behind it.
8. A lookup never combines and joins the conflict queue only by rule 1. A
   lookup under rule 3 that finds the record port booked waits in the input
   queue. An update under rule 3 that lacks credits waits in the input queue,
   and joins the conflict queue only when the record port is booked.
9. A combined insert group keeps the extent of its first member only. The
   first member either inserts or finds the entry, so later members' extents
   are never stored (the model asserts this).
10. A FREED decrement must clear the valid bit in the tag macro of its way. The
    interface specification (section 5, INJECT) says that updates other than
    an insert write the record macro only, which leaves a freed entry valid.
    Either the decrement writes the tag macro too, or the text must say where
    validity is kept.
11. A scrub after a corrected lookup needs a conflict-queue entry after issue,
    where nothing may stall. The specification must say whether the scrub is
    dropped when the conflict queue is full or whether room is booked at
    issue. The models leave scrubs out.

5. Wrong variants
=================

Each check was seen to fail on a deliberately wrong variant. A variant is a
constant in the model that ``make -C model variants`` sets true in a copy, and
the target passes only when every variant fails with the expected message.
The results are listed in the table below.

.. table:: Wrong variants

   ====================== ========================================== ================================ ========= =====
   Constant               Fault                                      Failed check                     States    Case
   ====================== ========================================== ================================ ========= =====
   ``protocol.m``
   WRONG_FREE_PER_MEMBER  free credit booked per member of a group   deadlock                         25,202    6
   WRONG_SHORT_EGRESS     egress credits below the group limit       deadlock                         9,271     7
   WRONG_BYPASS_FIRST     rule 3 applied before rule 1               order                            1,724     3
   ``bank_pipeline.m``
   WRONG_FLAG_DROPPED     bypass without the uncorrectable flag      data (response status)           91,639    1
   WRONG_OLDER_SOURCE     older bypass source preferred              data (response status)           11,728    2
   WRONG_BYPASS_FIRST     rule 3 applied before rule 1               order                            3,799     3
   WRONG_NO_RULE_2        rule 2 removed                             data (table)                     34,984    4
   WRONG_NO_WRITE_SLOT    update books no write slot                 record port                      3,606     5
   ====================== ========================================== ================================ ========= =====

No counterexample was found on the models as planned. The two deadlocks are
counterexamples to the plan's wording (one free credit per member) and to a
combining limit above the credit count, and are recorded as decisions 1 and 2.

6. Testbench cases
==================

Each counterexample is written below as a directed testbench case. F, A and B
are fingerprints of one bucket of one bank, and c is the count of F before the
case. Unless stated, the response and free ports are always ready.

1. **Uncorrectable record behind an update.** Insert F, so that c is 1. Arm INJECT for a
   double-bit record error in F's bank and send an insert-or-increment of F,
   whose write stores the error, then wait 10 cycles. Send an
   insert-or-increment of F and, on the next cycle on the same port, a lookup
   of F. Repeat with one idle cycle between the two. Expected: the armed
   command answers HIT with count c+1, the four later commands answer
   DATA_ERROR with extent and count 0, UNCORRECTABLE counts 4, and the entry
   is not changed. Note that a command sent within three cycles of the armed
   write takes its good result from the bypass and overwrites the error, so
   the wait is needed.
2. **Two bypass sources.** With F absent, send a decrement of F, an
   insert-or-increment of F and a lookup of F on three consecutive cycles.
   Expected: MISS, then INSERTED with count 1, then HIT with count 1 and the
   inserted extent. The lookup finds both updates in flight and must take the
   younger one.
3. **Queue rule before bypass.** Fill the bucket's four ways, with B at count
   1. Send a decrement of B, on the next cycle an insert of A, and on the
   next an insert of B. Expected: B answers FREED and one free command
   leaves, A answers INSERTED with count 1, and the insert of B answers FULL.
4. **Two inserts of different fingerprints.** With two free ways in the
   bucket, send an insert of B and on the next cycle an insert of A, each with
   its own extent. Expected: both answer INSERTED, and later lookups of A and B
   answer HIT with count 1 and their own extents.
5. **Read on a write edge.** With F at count c, send a decrement of F, two idle
   cycles, then a lookup of F. Expected: the lookup answers HIT with count c-1.
6. **Decrement group and free credits.** Raise F to count 8. Send 8 decrements
   of F, two per cycle. Repeat with ``free_ready`` low for the first 50 cycles.
   Expected: 8 responses with counts 7 to 1 and then FREED, exactly one free
   command, and the block keeps accepting commands.
7. **Groups under response backpressure.** Hold both ``rspN_ready`` low and
   send 16 increments of F, two per cycle, until ready falls. Raise
   ``rspN_ready``. Expected: every accepted command is answered exactly once,
   with counts c+1 upwards in arrival order.

7. Running the models
=====================

``make model`` at the top level runs ``make -C model``, which copies each model
into ``build/model``, generates its verifier with Rumur, compiles it with
``-O2 -mcx16`` and runs it. The variables in the table below can be set on the
command line.

.. table:: Make variables

   ========= =============== ======================================================
   Variable  Default         Meaning
   ========= =============== ======================================================
   THREADS   4               verifier threads
   CPUS      0-3             cores the verifier is pinned to
   LIMIT     300             seconds before a run is stopped and failed
   BUILD     ../build/model  folder for generated files and logs
   ========= =============== ======================================================
