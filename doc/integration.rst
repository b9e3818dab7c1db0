.. ----------------------------------------------------------------------------
.. integration.rst    Notes for placing the tracker in the chip
.. ----------------------------------------------------------------------------

=======================================
Reference-count tracker: integration
=======================================

1. Design
=========

The reference-count tracker is a hard block of the storage-array controller,
placed once in the chip. It sits between the fingerprint engine, which abuts
its west edge, and the extent allocator across the die, and it is configured
over AHB-Lite. It is delivered as a routed ASAP7 layout with a die of 360.45 x
318.87 um (core 358.29 x 316.71 um), in two steppings. Its ports and visible
behaviour are given in *Reference-count tracker: interface*, and its
architecture in *Reference-count tracker: specification*.

2. Clocks
=========

The block takes the clocks in the table below. The two functional clocks are
asynchronous to each other, and the block synchronizes every crossing
itself.

.. table:: Clocks

   ========== ===================== ============================================
   Port       Frequency             Source
   ========== ===================== ============================================
   core_clk   1.20 GHz, first       Memory subsystem clock, a quarter of the
              stepping              DDR5-4800 data rate
   core_clk   1.25 GHz, second      Own clock shared with the block's fabric
              stepping              neighbours
   hclk       400 MHz               AHB-Lite fabric clock
   core_clk,  100 MHz               Tester shift clock, in scan shift only
   hclk
   ========== ===================== ============================================

The port budgets of section 4 count from the mean clock arrival at the
block's port registers. The insertion delay of each clock inside the block
is given in the Liberty views, and the chip balances the registers that
face the block against it. ``make clock-report`` gives the insertion,
skew and macro lead of each layout by corner and mode.

3. Resets
=========

``core_rst_n`` and ``hresetn`` are active low. They may be asserted at any
time without regard to the clocks and in either order, and each may be
released at any time, because the block synchronizes the release in each
domain. Each reset must stay low for at least 10 ns while both clocks run.
At power-up, both resets are held until 10 ns after both clocks run.

A reset of one domain alone is allowed. ``hresetn`` alone leaves the command
path, the table and the registers as they were. ``core_rst_n`` alone loses
the commands, responses and free commands in flight, and register accesses
answer ERROR until it is released. The full rules are in the interface,
section 6.

After ``core_rst_n`` rises, the block clears its table. ``cmdN_ready`` stays
low for this clear and rises not more than 300 core cycles later. The
fingerprint engine must not treat the low ready as a fault.

4. Port timing
==============

The block is closed against the budgets in the next table. Each figure is
the share of the period that lies outside the block, counted from the mean
clock arrival at the block's port registers. The minimum input delay is 0
on every port.

.. table:: Port budgets outside the block

   ============== ======== ======= ========= ========= ========== =========
   Ports          Clock    Share   1.20 GHz  1.25 GHz  Driver     Load
   ============== ======== ======= ========= ========= ========== =========
   ``cmd*``       core_clk 40%     333 ps    320 ps    BUFx2      4 fF
   ``rsp*``       core_clk 40%     333 ps    320 ps    BUFx2      4 fF
   ``free_*``     core_clk 55%     458 ps    440 ps    BUFx2      10 fF
   ``ahb_*``      hclk     50%     1,250 ps  1,250 ps  BUFx2      5 fF
   ============== ======== ======= ========= ========= ========== =========

Every command, response and free port is registered next to its pins, and
every handshake output comes from a register or from the reset
synchronizer. The free port leaves 55% of the period to the wire across the
die, so the chip must place its repeaters on that route with that budget.

5. Pins
=======

The pins are placed on the edges given in the next table, and none are on
the east edge.

.. table:: Pin edges

   ================= ================================================ =======
   Edge              Ports                                            Pins
   ================= ================================================ =======
   West              ``cmd0_*``, ``cmd1_*``, ``rsp0_*``, ``rsp1_*``   512
   North, middle     ``free_*``                                       50
   South             ``ahb_*``, ``scan_en``, ``scan_in``,             105
                     ``scan_out``
   South, middle     ``core_clk``, ``core_rst_n``, ``hclk``,          4
                     ``hresetn``
   ================= ================================================ =======

6. Commands and tags
====================

The fingerprint engine draws tags for both command ports from one pool. A
tag must not be reused while a command with that tag is outstanding on
either port, that is, from the edge that accepts it until the edge at which
its response is taken. The block does not check this rule. Responses return
in any order and on either response port. A free command may leave after
the response of its decrement, so its tag may already have been reused.

Both ports sustain one command a cycle each while the commands spread over
the banks and at most one count reaches zero per cycle. A response or free
port held not ready stops command acceptance once the queues behind it are
full (a few tens of cycles at full rate), and nothing is lost.

7. Register programming
=======================

The registers are at the offsets in the interface, section 5, and every
access takes about 5 hclk cycles of wait states. No programming is needed
after reset. ENABLE resets to 0x0000_0007, which enables both command ports
and the scrub after a corrected lookup.

The usual sequences are given in the next table.

.. table:: Register sequences

   ============================ =================================================
   Task                         Sequence
   ============================ =================================================
   Stop a command port          Clear its ENABLE bit. Commands already accepted
                                complete.
   Clear the table              Write 1 to CLEAR, then poll until CLEAR reads 0.
   Read the error counters      Read CORRECTED, UNCORRECTABLE and TAG_ERRORS,
                                then write any value to each to clear it.
   Wait for the block after a   Poll CLEAR until it reads 0. Accesses answer
   core reset                   ERROR while the core domain is in reset.
   ============================ =================================================

INJECT is for test only and must stay 0 in operation, because an armed
injection corrupts the next macro write of its kind.

8. Scan
=======

The block has 9 scan chains, 8 on ``core_clk`` (``scan_in[7:0]`` to
``scan_out[7:0]``) and 1 on ``hclk`` (``scan_in[8]`` to ``scan_out[8]``).
In shift, ``scan_en`` is 1 and both clock ports carry the tester's 100 MHz
shift clock. The core chains hold 4,533 or 4,534 flip-flops each in the
first stepping, so a pattern takes about 45 us to load. Data may be
inverted between chain stages. The macros are not scanned.

Shifting drives the macro enables from scan data and can write the table,
so ``core_rst_n`` must be asserted after test. The table clear that follows
every core reset restores a consistent table. In functional mode
``scan_en`` must be tied to 0.

8.1 Scan-chain order
--------------------

The views of each stepping include ``refcount_tracker_scan_chains.txt``,
which lists every flip-flop of every chain in shift order. It is traced on
the routed database from each ``scan_in`` port to its ``scan_out`` port,
after the chains have been reordered behind the clock tree, so it gives the
order in which the delivered netlist shifts. The views of the second
stepping hold the file traced on its ECO database.

Lines that begin with ``#`` are comments. Each chain starts with a chain
line, followed by one line for each flip-flop, with the fields given in the
next table.

.. table:: Lines of the scan-chain order

   ========== ============================================ ===============================================
   Line       Fields, separated by spaces                  Example
   ========== ============================================ ===============================================
   Chain      ``chain``, index, clock port, scan input     ``chain 8 hclk scan_in[8] scan_out[8] 63 1``
              port, scan output port, flip-flop count,
              output inversion
   Flip-flop  Position, inversion, instance name           ``0 0 u_ahb_slave.state[0]$_DFFE_PP_``
   ========== ============================================ ===============================================

Position 0 is the flip-flop next to ``scan_in``, and the bit for the last
position is shifted in first. The inversion of a flip-flop is 1 when it
holds the complement of the bit applied at ``scan_in``, counting the
inverters on the links and the inverting output (QN) of every flip-flop
before it. The output inversion is 1 when ``scan_out`` gives the complement
of the bit applied at ``scan_in``. Instance names are those of the netlist
views without the Verilog escape character, so ``u_ahb_slave.state[0]$_DFFE_PP_``
stands for ``\u_ahb_slave.state[0]$_DFFE_PP_``.

9. Power
========

The block has one supply, ``VDD`` at 0.70 V, and ground ``VSS``. Its grid
runs on M1, M2 and M5 to M9 and ends in an M8 and M9 mesh, which is fed
straight from the chip's power bumps over the block, with each rail's bumps
50 um apart. Signals use M1 to M7.

The block's share of the IR budget is the whole 3% of 0.70 V (21 mV), from
the feed points on its M9 straps to every cell and macro pin. Any drop
above M9, in the bumps, the package or the chip's grid, adds to it and must
be budgeted by the chip. The figures of each stepping are given in the next
table, with each macro taken at 3 mW above its Liberty power. They rest on
the SRAM's typical-only model and are estimates.

.. table:: Power and drop by stepping

   ============== =========== ============================= ===============================
   Stepping       core_clk    Power on the workload         Static drop, VDD / VSS
   ============== =========== ============================= ===============================
   First          1.20 GHz    215.8 mW (run 009)            1.57% / 2.18% (run 009)
   Second         1.25 GHz    220.5 mW (its ECO rounds)     1.63% / 2.21% (its ECO rounds)
   ============== =========== ============================= ===============================

The cells cause over 90% of the drop at the worst points, so the second
stepping's drop was budgeted at about 7% above the first's (4% clock and
at most 3% from upsized cells; the specification, section 9.2). Both
steppings' figures are the sign-off command's, from its whole runs on
commit ``ad9133b``. In both, the worst VDD point lies at a clock buffer of
the spine's west end at (45.4, 26.2) um, and the worst VSS point at a clock
buffer at (325.2, 69.1) um, near the east edge.

10. Hand-off views
==================

``make views`` writes the hand-off views of the routed layout into
``build/views/base/`` (the 1.25 GHz revision in ``build/views/eco/``), all under the cell name ``refcount_tracker``. It reads the
final database and GDS that the layout flow left and does not run the flow
itself, so the layout must be built first. The views are listed in the next
table.

.. table:: Hand-off views

   ==================================== ====== ================================== ======================================
   File                                 Corner Written by                         Contents
   ==================================== ====== ================================== ======================================
   ``refcount_tracker.gds``             All    Copy of the flow's merged GDS      Routed layout with the cell layouts
   ``refcount_tracker.lef``             All    ``write_abstract_lef``             Signal pins, supply pins on the M9
                                               ``-bloat_occupied_layers``         straps, M1 to M9 obstructed over the
                                                                                  whole block
   ``refcount_tracker.v``               All    ``write_verilog -remove_cells``    Netlist with scan chains, without fill
                                                                                  and tap cells
   ``refcount_tracker_physical.v``      All    ``write_verilog -include_pwr_gnd`` Every cell, with supply connections
   ``refcount_tracker_func.sdc``        All    ``write_sdc``                      Functional constraints
   ``refcount_tracker_scan_shift.sdc``  All    ``write_sdc``                      Scan-shift constraints
   ``refcount_tracker_scan_chains.txt`` All    Chain trace on the database        Scan chains in shift order (section 8.1)
   ``refcount_tracker_SS.lib``          SS     ``write_timing_model``             Timing model of the functional mode
   ``refcount_tracker_TT.lib``          TT     ``write_timing_model``             Timing model of the functional mode
   ``refcount_tracker_FF.lib``          FF     ``write_timing_model``             Timing model of the functional mode
   ``refcount_tracker_SS.spef``         SS     ``extract_parasitics``             Parasitics of the routed wires
   ``refcount_tracker_TT.spef``         TT     ``extract_parasitics``             Parasitics of the routed wires
   ``refcount_tracker_FF.spef``         FF     ``extract_parasitics``             Parasitics of the routed wires
   ==================================== ====== ================================== ======================================

The kit has no layout for the SRAM macro, so the macro's cell in the GDS is
empty.

The corners are those of the kit's cell libraries, given in the next table.
The SRAM macro has a typical view only, which is read at every corner with
the 10% derate of the constraints, so the macro paths of every model are
estimates.

.. table:: Corners of the views

   ======= ======= ============
   Corner  Supply  Temperature
   ======= ======= ============
   SS      0.63 V  100 C
   TT      0.70 V  25 C
   FF      0.77 V  0 C
   ======= ======= ============

Both SDC files are written after ``constraints/func.sdc`` and
``constraints/scan_shift.sdc`` are read on the extracted wires of the routed
layout, so each port budget is tied to the clock pin of a register at the
mean clock arrival (``-reference_pin``).

Each timing model is written in a session that holds only the libraries of
its own corner, because with several corners loaded the model writer can
give the fast model the slow corner's clock-to-output, which hides hold
misses at the top. The models are written from
``build/views/base/refcount_tracker_func_model.sdc``, which ``make views`` makes
at run time from ``constraints/func.sdc`` by leaving out its
``set_driving_cell`` line. No input driver is then counted into the arcs,
and the top counts its own.

ASAP7 has one set of extraction rules, so the three SPEF files come from the
same extraction and hold the same values. A driver without a load, such as
an unused carry output of an adder or a spare read bit of a tag macro, has
no wire and no entry in the SPEF.

Every view is read back after it is written. The abstract must read into a
fresh session with each signal pin on its edge of section 5, and each model
must hold exactly the abstract's pins. The clock-to-output of five outputs
must fall from SS to TT to FF. Every driver with a load must have
parasitics, at each corner and against the read-back netlist, and both
netlists must link. A missing or empty view fails the target.

10.1 Use at the top
-------------------

A top uses the views as the next table gives.

.. table:: Use of the views at the top

   ==================== =============================================================
   Task                 Views
   ==================== =============================================================
   Floorplan, routing   ``refcount_tracker.lef`` after the technology and cell LEF.
                        The block is placed as a macro. Its pins are on M4 on the
                        west edge and on M5 on the north and south edges, and VDD
                        and VSS are its M9 straps.
   Timing by model      ``refcount_tracker_CORNER.lib``, read with
                        ``read_liberty -corner`` for each corner of the top
   Flat timing          ``refcount_tracker.v`` linked with the top's netlist, and
                        ``refcount_tracker_CORNER.spef`` read with ``read_spef -path``
                        for the block's instance at each corner
   Port budgets         ``refcount_tracker_func.sdc`` and
                        ``refcount_tracker_scan_shift.sdc``
   GDS merge            ``refcount_tracker.gds`` for the cell ``refcount_tracker``
   LVS and power        ``refcount_tracker_physical.v``
   ==================== =============================================================

The models give the insertion delay of each clock as its minimum and
maximum clock tree path. Their input setup and hold checks include the
block's 5% on-chip variation and their clock-to-output arcs do not, so the
top derates the block's delays by its own cell-delay derate and puts no
check derate on the block. The models cover the functional mode only, and
they keep no path exception with ``-to`` or ``-through``. Inside the block
such exceptions bound internal paths only. The one at the ports limits the
path from ``hresetn`` to ``ahb_hreadyout`` and ``ahb_hresp`` to one hclk
period. It is given in the functional SDC, and the top must apply it.

The layout folder, the views folder and the core period are the make
variables ``FLOW_DIR``, ``VIEWS_DIR`` and ``CORE_CLK_PERIOD_PS``, so the
views of the second stepping are written from its own database in the same
way.

11. Steppings
=============

Both steppings are delivered, with the figures in the next table. They share
the RTL, outline, pins, macro placement and power grid, so one LEF serves
both.

.. table:: Steppings

   ============== ============= ===================================================
   Stepping       core_clk      Layout
   ============== ============= ===================================================
   First          1.20 GHz      Base routed database
   Second         1.25 GHz      Base database changed by ECO rounds that resize,
                                swap Vt, buffer and move cells, touching at most 3%
                                of the instances, each proved equal to the RTL
   ============== ============= ===================================================

Each ECO round is a script on the routed base, delivered with a note of what
it changed (*Reference-count tracker: 1.25 GHz timing ECO*). The rounds on
run 009 touched 2,395 instances: 2,394 threshold swaps and one clock buffer
one flavour slower, with no cell added, moved or removed, and no supply wire
or macro changed. The rounds keep every register on a port path within 4.8%
of the period (38.4 ps) of the port registers' mean clock arrival, from
which the port budgets count, where the specification allows 5% (40 ps);
the furthest is 26.5 ps from the mean in the flow's timing. The second stepping's netlist, Liberty and SPEF therefore
differ from the first, while its LEF, pins and scan order do not, and the
chip must be timed with the views of the stepping it is built for
(``build/views/base/`` and ``build/views/eco/``). The second stepping meets
800 ps in the flow's timing (+8.82 ps setup at the slow corner, +8.39 ps hold
at the fast corner), given in *Reference-count tracker: 1.25 GHz timing
ECO*, section 6.
