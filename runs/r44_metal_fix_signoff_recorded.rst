r44: the metal revision with the estimate-path fix, recorded whole run
======================================================================

``make signoff-metal SIGNOFF_FLAGS=--record`` ran on the working build of
commit d58d9b0 and ended in ``SIGNOFF PASS mmse_detector_metal: 31 passed;
not applicable: antenna, levels, record``, with every project check
passed. The equivalence check proved the routed netlist against the
synthesis of the fixed RTL, the rtl check held it to that RTL, and the
frozen check found no change of the base layers::

   PASS  frozen       5 of 5 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 1520 s
   PASS  rtl          7 of 7 items passed, 1784 s
   PASS  faults       29 of 29 items passed, 682 s
   SIGNOFF PASS mmse_detector_metal: 31 passed; not applicable: antenna, levels, record
   spares: 6 cells used, in 4 of 49 clusters
   signoff: the sign-off command and every project check passed

The faults
----------

Two faults of the north port, in every release so far:

* The estimate writer stored the offered estimate half when it accepted a
  header, and the context queue took the offer again one cycle later, at
  header_valid. A filter phase that released half 0 in the cycle before
  the accept, while half 1 was free, changed the offer in between, so the
  rows went to half 1 and the Gram and filter phases read half 0, the rows
  of another PRB. An invalid header ahead of the PRB can bring the halves
  into that state.
* The writer lowered estimate_tready before a possible header once 255 rows
  had been seen and tready was 1, whether or not a row moved at the pins.
  After an idle cycle before the last row, the last row was held for a
  cycle where the header had taken the last free context or half.

``fix/rtl.patch`` passes the writer's stored half to the queue with the
header (``header_half``), and adds ``estimate_tvalid`` to the last-row
term.

The change
----------

``make metal-eco LAYOUT=metal`` made the metal revision's change as in
r41 (``build/metal/eco/final.def`` sha256 9fd31af1…, release 1.5's) and
then the fix on its routed database (``flow/metal_fix.tcl``). The fix used
two spare cells, cut three tie connections and moved seven input pins
(commit d58d9b0's message says eight):

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Place (µm)
     - Inputs
     - Drives
   * - spare_31_inv0
     - 90.774, 60.480
     - the writer's ``half_q`` (its QN)
     - the D pins of the four context half registers and the half 1 set
       term (AO32)
   * - spare_27_nand0
     - 69.660, 59.670
     - ready (``u_skid.ready_q`` after its inverter) and the buffered
       ``estimate_tvalid``
     - the ready input of the last-row term (OR5)

The half 0 set term (AO332) moved from the offer's QN to the writer's QN.
Ten nets changed pins or are new, and the router moved one neighbour's
wire, a read data net of estimate_ram1. Their wiring went from 180.7 µm
and 158 vias to 253.3 µm and 212 vias, and no other net changed. No
router marker. Against the spare base, the frozen check counts 0 cells
added, removed, resized or moved and 23 nets rerouted (12 for the metal
revision alone, r41).

Timing
------

The new path from ``estimate_tvalid`` through the NAND2 and the writer's
ready logic to the writer's clock gate is the block's worst setup path at
SS. The gate's clock arrives 132 ps before the budgets' reference pin::

   0.6108 ^ input external delay (375 ps after the reference pin at 235.8 ps)
   0.6826 ^ input118/Y (BUFx2_ASAP7_75t_R)
   0.7080 v spare_27_nand0/Y (NAND2x1_ASAP7_75t_L)
   0.7832 v _052707_/Y (OR5x1_ASAP7_75t_R)
   ...
   0.9495 v cg_writer.icg/ENA (ICGx8DC_ASAP7_75t_SL)
   0.9605   data required time (clock at 1.0448, uncertainty 28 ps, setup 56.3 ps)
   0.0109   slack (MET)

The stage's own parasitics gave 13.2 ps on the same path. Into
``ready_q`` the path has 141.7 ps. The fix's half paths have 603.7 ps of
setup at SS and 55.0 ps of hold at FF on the stage's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - With the fix (r44)
     - Metal revision (r41)
   * - Setup at SS, func
     - +10.9 ps, ``estimate_tvalid`` to ``cg_writer.icg/ENA``
     - +23.7 ps, inside lane 0
   * - Hold at FF
     - +8.5 ps
     - +8.5 ps
   * - Setup at SS, shift
     - +85.8 ps
     - +82.3 ps
   * - Reference netlist
     - 48,214 cells, 12,664 registers
     - 48,124 cells, 12,662 registers
   * - Wire length
     - 369,113 µm, 598,795 vias
     - 369,040 µm, 598,741 vias
   * - Power at TT
     - 32.749 mW
     - 32.749 mW
   * - Static drop, VDD / VSS
     - 0.68% / 0.59%
     - 0.68% / 0.59%
   * - Clock skew at SS, port skew
     - 33.6 ps, 15.9 ps
     - 33.6 ps, 15.9 ps
   * - Liberty setup of ``estimate_tvalid`` at SS (smallest slew and load)
     - 277.9 ps
     - −46.7 ps
   * - Cycles a PRB, workload and mixed
     - 10,022 and 10,022
     - 10,022 and 10,022

The hand-off views were rebuilt (``views/metal``). The LEF is unchanged,
and every Liberty table moved by rounding apart from the
``estimate_tvalid`` constraints, which now follow the path into the clock
gate. The north budget of 375 ps holds, with the slack above.

Tests
-----

``fix/tb.patch`` adds ``+test=estimate_half``, ``+test=last_row`` and
``+test=half_traffic``, ends the sign-off runs ``errors`` and ``gap`` with
the two cases, adds a north-port monitor of well-formed packets (failing
only in ``last_row``, ``single``, ``in_order`` and the ``gap`` cases), and
makes the internal half check read the writer's half. In the four-state
simulator on this build (``build/fixruns``), the fixed sources passed all
seven of ``estimate_half``, ``last_row`` and ``half_traffic`` seeds 1 to
5, and the sources without ``fix/rtl.patch`` failed all seven::

   estimate_half:         ERROR 24127.000 ns: PRB 10: context 1 records estimate half 0, its rows go to half 1
   half_traffic seed 1:   ERROR 2783.000 ns: PRB 4: context 0 records estimate half 0, its rows go to half 1
   last_row:              ERROR 1078.000 ns: PRB 4: estimate_tready 0 in 1 cycles inside its estimate packet, first before row 255

``make metal-bench-sim`` passed 12 of 12. In the whole run the bench
passed 16 of 16 items, and the two new faults were caught by the sign-off
bench::

   half_from_offer:         caught by bench:run/test=errors (ERROR 107329.000 ns: PRB 64 RE 0 beat 0: layer_tdata 1b5c1af1fb6408a3, expected 0e0246c53bca3bcb)
   last_row_without_valid:  caught by bench:run/test=gap (PRB 243: estimate_tready 0 in 1 cycles inside its estimate packet, first before row 255)

Open and not run
----------------

* The project's own equivalence script (the 1.0 flow's) ran on the fixed
  database twice, with the metal synthesis's hints and with the spare
  base's, and gave no answer within its budget (600 and 900 s). The
  sign-off command's equiv and rtl checks decided it instead.
* The north-port monitor fails only in the runs named above. Elsewhere a
  header taken right after a valid packet waits while the ranker reads the
  totals, and estimate_tready is 0 for about 70 cycles before that packet's
  first rows, which the interface document's Estimates section now says.
* ``half_traffic`` is not in the sign-off bench's list.
* The ID stays 0x4D4D0002, so software cannot tell the fixed metal
  revision from release 1.5's.
