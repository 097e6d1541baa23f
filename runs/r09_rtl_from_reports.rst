r09: RTL changes from the sign-off and power-up reports
=======================================================

Two RTL changes follow from failing checks, and synthesis now keeps the
best of four builds.

Reset bypass
------------

The crossing check of run r07 found the raw core reset at the clock gates'
enables in functional mode:

::

   FAIL  crossings   synchroniser/core_rst_n: core_rst_n reaches
                     cg_capture.icg.ENA, which is no flip-flop, and 15 more

In the netlist, synthesis had merged the scan_mode select of the reset
bypass into an OA222 cell (``(~scan_mode | ~core_rst_n) & (scan_mode |
sync) & ...``). With scan_mode held at 0 the cell's output is not constant,
so case analysis does not block the port's pin. The port now reaches the
select through an instantiated AND2x2 whose other input is scan_mode. The
cell is kept, and at scan_mode = 0 its output is constant, so that the
port's only live load in functional mode is the synchronizer's first stage.

layer_tlast after reset
-----------------------

The four-state power-up simulation (``make powerup``) started every
register unknown, held both resets and released them:

::

   ERROR: layer_tlast is x at 21.172 ns (after core reset)
   FATAL: tests/powerup/powerup_tb.sv:110: powerup: unknown or wrong control output, first at 21.172 ns

layer_tlast was loaded only when a beat left the output buffer and had no
reset. It is now cleared with layer_tvalid, and the RTL and routed-netlist
runs pass with 24,580 checks.

Synthesis builds
----------------

With the bypass gate, the single build at high effort came out with 50,010
cells and an estimate that missed the clock by 49 ps, where the RTL before
it gave 47,655 cells and met the estimate. The tool's rating had kept an
effort-2 build over an effort-3 build that it rated 4.9% worse. Synthesis
now builds four times from other seeds and keeps the best.

.. list-table::
   :header-rows: 1

   * - RTL and synthesis
     - Cells
     - Registers
     - Estimate against 941 ps
     - Time
   * - before the changes, one build
     - 47,655
     - 12,666
     - met (0 ps)
     - 80 s
   * - bypass gate, one build
     - 50,010
     - 12,664
     - missed by 49 ps
     - 80 s
   * - bypass gate, best of four
     - 48,180
     - 12,661
     - missed by 1 ps
     - 255 s
   * - bypass gate and layer_tlast, best of four
     - 48,161
     - 12,665
     - met (2 ps)
     - 222 s

The register counts differ by a few bits of the inverse sequencer's
``fetch_q`` and ``issue_q`` that synthesis finds constant in one build and
not in another. The equivalence proof and the sign-off command's rtl check
judge each build.
