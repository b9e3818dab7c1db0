.. ----------------------------------------------------------------------------
.. 003_fenced_layout.rst    Layout with register fences, routed to GDS
.. ----------------------------------------------------------------------------

=======================================
Run 003: fenced layout, routed to GDS
=======================================

.. image:: 003_fenced_layout.png

Run 003 adds two register fences (each bank's input queue in the spine under
its tile, the response egress in the west strip) and regroups the scan
chains by clock leaf after the tree. It reached GDS with no router
violation.

.. table:: Run 002 against run 003

   ===================== =========== ===========
   Figure                Run 002     Run 003
   ===================== =========== ===========
   WNS, placement (ps)   -793        -207.6
   WNS, clock tree (ps)  -398        -20.2
   WNS, global route     -350        -42.6
   WNS, routed (ps)      not read    -46.5
   TNS, routed (ns)      not read    -2.01
   Hold, routed (ps)     not read    +6.0
   Router violations     not read    0
   ===================== =========== ===========

The core is 356.78 x 315.36 um (aspect 1.13) at 66.0% utilization, with
144,747 placed cells besides 15,781 taps and end caps (10,182 hold buffers,
2,707 clock buffers, 36,330 scan flip-flops). SLVT is 19.8% of the cells.
The macro clock pins lead their bank's registers by 42.5 to 62.3 ps. The
measured cell area of 21,870 um2 widened the west strip to 36.9 um and the
spine to 47.0 um.

Every failing path now starts at an input port::

   -46.49  cmd0_fingerprint[126] -> u_command_ingress1.ready_q
   -46.02  cmd0_fingerprint[126] -> u_command_ingress0.credits[4][2]
   free_ready -> u_free_egress.fill, nonempty, priority_mask, read_pointer
   rsp0_ready -> u_response_egress.several, read_pointer, fill

The command fingerprint still reaches both ingress units' credit counters
through the bank select, and the ready inputs of the free and response ports
reach deep control state after a 55% and a 40% input budget. The fix is in
the RTL: the ready inputs move only a small skid register at each output
port, and the credit arithmetic takes the bank select from the port
registers.

Not checked in this run: IR drop (the flow writes the bump feed points but
does not analyse them) and the GDS of the macros, which stay empty as in the
kit's flow.
