r03: threshold voltage of the slice registers
=============================================

Working tree before commit c4573ff. The slice script fixes the lanes' and
the FMA's stage registers, the ranker's entries and the west capture
registers at their sites before global placement, so timing repair cannot
resize them. Three flavours were compared, each over placement seeds 1 to 3,
on the same netlist.

.. list-table::
   :header-rows: 1

   * - Slice registers
     - Mean placed WNS (ps)
   * - left as synthesized, not fixed
     - −7.7
   * - fixed, LVT
     - 0.0
   * - fixed, SLVT
     - −9.6

The seed-to-seed spread was about ±25 ps, so the difference rests on a
small sample. The slices stay fixed, as the specification asks, with their
registers in LVT. SLVT registers gave no gain, which points at the wires
between slices rather than at the registers' own delay.
