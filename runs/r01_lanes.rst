r01: choosing LANES
===================

Commit a8e97a2. Synthesis at SS, high effort, of the whole RTL at both
accepted values of LANES, to set the size parameter to the value whose cell
count comes nearest the specification's 49,000 placed cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Cell area (µm²)
     - Estimated slack (ps)
   * - 2
     - 47,444
     - 12,657
     - 7,550
     - −2
   * - 3
     - 56,739
     - 14,886
     - 9,076
     - −112

Placement adds about 2,600 cells (port and repair buffers): LANES = 2 placed
at 50,087 cells in r04, and LANES = 3 would come to about 59,000. LANES = 2
is nearest, so it stays the default. The third lane also brings the worst
path of the synthesis estimate (lane 1's accumulator, −112 ps), because
every lane shares the broadcast row and sample buses.

Cell areas are the synthesis report's areas less the 4,844 µm² of the nine
memories. The LANES = 3 run was not placed.
