.. ----------------------------------------------------------------------------
.. 002_first_layout.rst    First layout without register fences
.. ----------------------------------------------------------------------------

==================================
Run 002: first layout
==================================

The first layout used the planned floorplan (six tiles of two facing macro
columns, spine, west strip, north band) with the cells left free in the
core.

.. table:: Slack by stage of run 002

   ============= =========== ==========
   Stage         WNS (ps)    TNS (ns)
   ============= =========== ==========
   Placement     -793        not read
   Clock tree    -398        -314.1
   Global route  -350        -304.5
   ============= =========== ==========

The worst paths ran inside the banks, from the input queue's read slot to
the conflict queue's clock-gate enable::

   The worst path runs from gen_bank[5].u_bank.u_input_queue.read_slot[1]
   to gen_bank[5].u_bank.u_conflict_queue.u_last_gate.u_cell/ENA,
   with slack -397.679.

The layout picture showed why. The placer pulled each bank's input queue up
to 110 um west, towards the command pins, and spread the response egress
buffers over the die, so every bank's issue logic was far from its queue.
Run 003 fences each bank's input-queue registers into the spine under its
own tile, and the egress registers into the west strip.
