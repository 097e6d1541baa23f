r04: trial placement
====================

Commit c4573ff, LANES = 2, ``make place``. Synthesis at high effort, scan
swap, floorplan, pins, memories, power grid, slices, global and detailed
placement, timed at SS with estimated wires, 5% OCV and the specification's
28 ps setup uncertainty, ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 201.042 × 133.920 µm (core 196.722 × 129.600 µm)
   * - Utilization
     - 53.0% after the scan swap, 54.0% placed
   * - Standard cells
     - 50,087, plus 3,780 taps and 9 memories
   * - SLVT
     - 7.5% of standard cells
   * - WNS, TNS
     - −28.9 ps, −69.5 ps

The worst paths are both lanes' term adders, as in r02:

::

   unit                 worst ps  failing  end point
   lane[1].u_lane          -28.9        3  lane[1].u_lane.term_imag_q[31]/D
   lane[0].u_lane          -23.8        2  lane[0].u_lane.term_imag_q[31]/D
   u_power                   4.5        0  u_power.beam_power_q[7][15]/D
   u_inverse                 7.6        0  u_inverse.u_fma.f3_low_carry_q/D
   u_sequencer              31.8        0  u_sequencer.u_pairing.dropping_q/D

This is within the trial's goal of −47 ps (5% of the period). The lanes'
adders are to be shortened in the RTL. Run times: synthesis 82 s, the eight
layout stages 34 s together.

Not checked here: clock tree, hold, routing, the fast corner and shift mode.
