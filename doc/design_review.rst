.. ----------------------------------------------------------------------------
.. design_review.rst    Review findings on the tracker's architecture
.. ----------------------------------------------------------------------------

=======================================
Reference-count tracker: design review
=======================================

1. Scope
========

The architecture of the tracker, now *Reference-count tracker:
specification*, was reviewed against the requirements alone before design
work began. Concrete cases were worked through it step by step: area and
pins against the floorplan, budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Only faults that could be
shown by a failing case were kept. Each was fixed in the architecture or,
where no fix exists, stated in the specification.

A finding is high when it gives a wrong result, a lost transfer or a
deadlock, and medium when it misses a target or loses rate. Later changes to
the architecture are reviewed in the same way and added here.

2. First review
===============

The findings on the first architecture are listed in the table below.

.. table:: Findings of the first review

   ==== ============================================== ======== ============================================ ======================
   ID   Failing case                                   Severity Fix                                          Covered by
   ==== ============================================== ======== ============================================ ======================
   R1   With a toggle handshake in the register        High     Four-phase request and acknowledge. Each     resets
        bridge, hresetn alone clears the request. The           reset reaches the other domain through its
        core half sees a change and makes an access             own synchronizer, both halves stay in reset
        that nobody issued, and the next access                 while either domain is, and the AHB side
        completes on the stale acknowledge, so a write          answers ERROR until both are released.
        is lost.
   R2   After core_rst_n falls, the synchronous reset  High     ``cmdN_ready``, ``rspN_valid`` and           resets
        reaches the ready registers three edges later,          ``free_valid`` are cleared asynchronously by
        so up to six commands are accepted in reset             the reset synchronizer's output.
        and never answered.
   R3   Parity was checked on the matching way only. A High     Parity is checked on all four ways. A        errors
        flipped tag bit makes an entry with count 5             command that would miss, insert or take a
        miss without an error. An insert then stores            free way in a damaged bucket answers
        it again with count 1 and a new extent, and a           DATA_ERROR and changes nothing.
        decrement frees that extent while five
        references remain.
   R4   Room in the free queue was counted without the High     Credits are booked at issue for every member backpressure
        commands in flight. With one free slot and              of a group and returned at W or when the
        ``free_ready`` low, two decrements to count 1           slot empties. Nothing stalls after issue.
        issued a cycle apart both see the slot, and
        the second free command is lost. Back-to-back
        lookups lose responses the same way.
   R5   A decrement of F (count 1) on port 0 waits for Medium   One input queue per bank in arrival order,   hazards, bank pipeline
        a free credit while an increment of F on port           port 0 first on a shared edge. The conflict  model
        1 issues from a second queue, so the count              queue rule is applied before the bypass
        goes to 2 and nothing is freed. With the                rule.
        bypass rule first, a fingerprint arriving in
        every cycle starves another waiting for its
        bucket.
   R6   30% of the commands increment the fingerprint  Medium   An update of an in-flight fingerprint that   hotspot
        of the all-zero block. Each costs a read-               finds the record port booked joins the
        modify-write, the bank takes one per two                conflict queue and is combined there, up to
        cycles, and the block settles at 1.2 commands           four members.
        a cycle.
   R7   The sweep wrote only the tags, so a miss read  Medium   The sweep writes zero into all six macros.   errors, netlist runs
        four random record halves and counted about             Only the hit way's record is corrected and   from random memory
        two corrections. Netlist runs from random               counted, and the correction is written back, contents
        memories then disagree with the model, and a            after a lookup by a scrub.
        real upset is counted on every read.
   R8   An insert issued just before a table clear     Medium   Ready falls, the queues and pipelines drain, clear
        writes while the sweep writes the same single-          and the sweep then books its edges through
        port macros, so one write is lost, and later            the reservation register.
        commands make cleared buckets valid again.
   R9   The response port register was loaded at edge  High     The response travels at edge 6 to a buffer   latency
        8 and sampled at edge 9, and the stage before           for each bank at the west strip, filled
        it had to carry 280 um of transport, a pick of          under credit. The port register loads at
        two out of six and the grant back in one                edge 7 and the response is taken at edge 8.
        cycle.
   R10  Synchronous resets on 29,000 flip-flops, hold  Medium   Only control state is reset, the macro clock cell counts in the run
        buffers on 4,800 macro pins and scan-shift              pins run about 50 ps early, and the estimate records
        hold buffers bring the placed cells to 92,000           counts the shift-hold buffers.
        to 135,000, far above the estimate.
   R11  252 um of tiles, a 45 um spine and a 12 um     Medium   Channels of 20 um inside 2 um keep-outs, a   first placement's
        band make 309 um in a 308 um core with no               32 um spine, response collection on M6 over  record
        keep-outs, and 12 um channels hold their cells          the macros, and a core re-derived from the
        at 76% to 90%.                                          measured cell area.
   R12  Sign-off adds 3 mW to each macro, and a macro  Medium   Each macro's clock is gated by its access    ir check of run 004:
        clocked in every cycle draws 3.2 mW more, so            enable, the grid is sized for about 210 mW,  fails at 3.08%, open
        36 macros draw about 227 mW and the scaled              and the M8 and M9 straps are denser over the in signoff/pending
        static drop is about 3.1%.                              tiles.
   R13  A snapshot delete decrements count-1 entries   Medium   None within the requirements' port list. The stated in the
        on both ports. Two frees a cycle meet a port            specification states that the full rate      specification, shown
        that takes one, and the block settles at one            holds while at most one count reaches zero   by backpressure
        command a cycle.                                        per cycle.
   ==== ============================================== ======== ============================================ ======================

3. Second review
================

The credit, bypass, reset and tag rules were reviewed again after the first
fixes. The findings are listed in the next table.

.. table:: Findings of the second review

   ==== ============================================== ======== ============================================ ======================
   ID   Failing case                                   Severity Fix                                          Covered by
   ==== ============================================== ======== ============================================ ======================
   S1   With two egress entries per bank and a credit  High     Egress buffer and credits of 8 entries per   hazards
        per member, a group of three or four can never          bank. Credits that come back while the
        collect its credits. With more entries,                 conflict queue head waits are kept for it.
        lookups from the input queue still take each
        credit as it returns, and the group starves.
   S2   An update finds a double-bit error, answers    High     The uncorrectable flag travels with the      errors
        DATA_ERROR and writes nothing. An update of             forwarded result from both bypass sources. A
        the same fingerprint one cycle behind takes             command that takes a flagged result answers
        the forwarded record as good, adds its delta            DATA_ERROR and writes nothing.
        and writes a fresh codeword over the damage.
   S3   A credit taken at issue (edge 2) is back at    High     8 egress credits per bank cover the loop of  workload
        the bank by edge 8 or 9. With two credits a             about 7 cycles, so each bank sustains one
        bank returns two responses in 7 cycles, 0.29 a          response a cycle.
        cycle, below the 0.33 that each bank must
        answer at two commands a cycle.
   S4   AHB-Lite allows an address phase in the first  High     The slave is live from the first hclk cycle  resets
        cycle after hresetn rises, while the slave's            after hresetn rises. It captures that
        reset is still being released. The slave shows          address phase and holds it with wait states
        ready and drops the transfer, so a write is             until it can complete it or answer ERROR.
        lost.
   S5   Tags were unique on each port only. Responses  Medium   One tag pool serves both ports, and a tag is tag rule in the
        carry no port number, so two commands with one          not reused while it is outstanding on either interface, checked by
        tag on different ports give responses that              port.                                        the scoreboard
        cannot be told apart.
   ==== ============================================== ======== ============================================ ======================
