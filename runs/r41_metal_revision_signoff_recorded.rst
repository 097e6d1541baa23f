r41: the metal revision's recorded whole run, against the spare base
====================================================================

``make signoff LAYOUT=metal SIGNOFF_FLAGS=--record`` ran on the working
build of commit caa7277, beside r40, and ended in ``SIGNOFF PASS
mmse_detector_metal: 31 passed; not applicable: antenna, levels, record``,
with every project check passed. The equivalence check proved the routed
netlist against the synthesis of the patched RTL (12,676 next states), the
rtl check against the patched RTL, and the frozen check found no change of
the base layers::

   frozen base_layers 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 12

The change
----------

``make metal-eco LAYOUT=metal`` used four spare cells and cut ten tie
connections:

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Place (µm)
     - Inputs
     - Drives
   * - spare_04_andor0 (AO21)
     - 71.928, 10.260
     - STATUS read decode, core_ready (QN of the core reset
       synchronizer), old D
     - ``hrdata_q[9]``
   * - spare_03_andor0 (AO21)
     - 50.868, 10.260
     - ID read decode twice, old D
     - ``hrdata_q[1]``
   * - spare_03_inv0
     - 49.896, 10.260
     - ID read decode
     - spare_03_orand0
   * - spare_03_orand0 (OA21)
     - 51.192, 10.260
     - the inverted decode twice, old D
     - ``hrdata_q[0]``

Eight nets changed pins and four are new. Their wiring went from 63.0 µm
and 160 vias to 166.3 µm and 221 vias; a compare of the two DEFs finds no
other net changed. The changed paths, on the stage's own parasitics: setup
673 ps at SS into ``hrdata_q[9]``, and hold 38.2 ps at FF into
``hrdata_q[0]``. No repair followed the change.

Figures that moved
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Metal revision
     - Spare base
   * - Synthesized netlist (the reference)
     - 48,124 cells
     - 48,234 cells
   * - Wire length
     - 369,040 µm, 598,741 vias
     - 368,936 µm, 598,680 vias
   * - Power at TT
     - 32.749 mW
     - 32.748 mW
   * - Output hold at FF
     - +51.1 ps (``layer_tdata[27]``)
     - +51.3 ps (``ahb_hrdata[31]``)

Worst setup and hold, skew, insertion delays, drop and density are the
spare base's (r40). The abstract is byte-equal to the spare base's. The
tests of ``metal/tb.patch`` pass in the four-state simulator (12 of 12
runs) and in the sign-off bench; the sweep of 5 × 1,920 core resets
(``make metal-ready-sweep``) was run once during development and is not
part of the whole run. The release run from a fresh clone has not been
made.
