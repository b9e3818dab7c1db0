.. ----------------------------------------------------------------------------
.. 001_first_synthesis.rst    First synthesis of the full design
.. ----------------------------------------------------------------------------

==================================
Run 001: first synthesis
==================================

The whole RTL at six banks was synthesized against the slow-corner libraries
of the three threshold flavours, with registers kept and every plain
flip-flop mapped to the one that has a scan twin.

.. table:: Size at the first synthesis against the plan

   ======================= ========= =========
   Figure                  Plan      Run 001
   ======================= ========= =========
   Synthesized cells       74,500    107,550
   Flip-flops              30,000    36,700
   Cell area (um2)         17,000    17,976
   Macro area (um2)        50,561    50,561
   SLVT share of cells     20% max   6.0%
   ======================= ========= =========

The flip-flop count grew because each bank keeps an 8-entry input queue
(1,470 flip-flops), an 8-entry conflict queue (1,783) and 180-bit pipeline
words, and the response egress holds 8 entries for each bank (3,643). About
17,000 inverters come from flip-flops that offer only an inverted output
while polarity must match the RTL. The count lies under the 240,000 that the
size check allows and under the 110,000 synthesized cells that sign-off fits
on this machine, so the bank count stays at six.

The estimate's worst path ran from the command fingerprint (input delay 40%)
through the bank select into the ingress credit counters::

   Endpoint u_command_ingress1.credits[5][0]$_DFF_P_/D, slack -265.9886
   Startpoint cmd0_fingerprint[126], rising edge of core_clk

The ingress was rewritten before the RTL was committed: the bank select is
reduced in two halves and the credit sums are formed from registers, so the
late take only chooses among them. The committed RTL then synthesized to
106,239 cells with +36 ps estimated slack at 833 ps.
