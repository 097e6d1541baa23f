r13: the checks of the routed design on bad inputs
==================================================

The checks added for the routed design, each run once on an input made bad
on purpose (copies in the build folder, none kept), on the layout of route 5
of run r10 or the route before it.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - scan shift (``make scan-shift``)
     - the chain listing with chain 3's positions 10 and 12 swapped
     - exit 1, ``ERROR: chain 3 position 10 after 270 shifts: QN expected 0, got 1``
   * - scan shift
     - the listing with the polarity of chain 5's last flip-flop flipped
     - exit 1, ``ERROR: chain 5 cycle 267: scan_out expected 1, got 0``
       (129 of 129 bits wrong)
   * - scan shift
     - the netlist with scan_out_gate_7's enable tied to 1
     - exit 1, ``ERROR: scan_out[7] is x at 10 ns with scan_en = 0 (before shift)``
   * - power-up (``make powerup``)
     - the RTL with the reset of the skid buffer's ready removed
     - exit 1, ``ERROR: sample_tready is x at 4.234 ns (0 in core reset)``
   * - power-up
     - the RTL of commit 0e58449, before layer_tlast had a reset
     - exit 1, ``ERROR: layer_tlast is x at 21.172 ns (after core reset)``
       (the run found a real fault, see run r09)
   * - slices (``make check-slices``)
     - the routed DEF with lane[0].u_lane.product_rr_q[3] moved by 1.08 µm
     - exit 2, ``slices: FAIL lane0_product_rr: lane[0].u_lane.product_rr_q[3]$_DFFE_PP_ is 1.080 um from its site``
   * - Vt mix (``make check-vt``)
     - the routed DEF with every RVT logic cell made SLVT
     - exit 2, ``vt: FAIL SLVT share 81.5% is over 35%``
   * - outline (``make check-outline``)
     - the routed DEF with a die ten sites wider
     - exit 2, ``outline: FAIL die 202.014 x 134.190 um is not 3:2`` and
       ``FAIL die or core changed after the floorplan``

A missing netlist stops the scan shift in make, and a missing DEF stops the
layout checks with an error from the router (exit 2). The hand-off SPEF step
refused the layout of the first route of run r10, where the router had left
ten shorts at coefficient_ram's pin edge
(``RCX-0577 10 faults of the layout; no parasitics are kept``).
