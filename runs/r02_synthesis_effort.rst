r02: synthesis effort and the lane adders
=========================================

Working tree before commit c4573ff, LANES = 2. The first synthesis of the
integrated RTL at medium effort estimated the clock 121 ps short:

::

   Path from lane[0].u_lane.product_conjugate_q/QN to lane[0].u_lane.term_real_q[31]/D
      98.844  DFFHQNx3  product_conjugate_q
     130.964  XNOR2x1
     166.850  FAx1
     ...      (a chain of 26 FAx1 and MAJx2 cells)
    1015.416  XNOR2x1    slack -121.103

The term adder of each lane, which adds or subtracts two 32-bit products by
the conjugate select, came out as a ripple chain. The select inverts one
product in front of the sum, and synthesis does not build such a sum with
its own carry network. At high effort synthesis maps the same RTL with a
faster network.

.. list-table::
   :header-rows: 1

   * - Effort
     - Cells
     - Estimated slack (ps)
     - Synthesis time (s)
   * - medium
     - 48,870
     - −121
     - 33
   * - high
     - 47,549
     - −2
     - 77

The flow now synthesizes at high effort. The term adder is still the worst
path after placement (r04), so the RTL is to form the sum and difference
without the inversion in front.
