r43: release runs of the metal revision
=======================================

On a fresh clone of the release commit d9a1c18, with an empty build folder
and an empty ``HOME``, ``make signoff-metal SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=6`` made the sources of the spare base and of the metal
revision, rebuilt the spare base's synthesis, layout and hold ECO, made the
metal change on its routed database, the synthesis of the patched RTL that
the equivalence checks take as reference, the GDS and the hand-off views,
ran ``signoff/mmse_detector_metal.toml`` on both modes at SS, TT and FF
with six jobs, then the project's checks on the part's layout, and ended
with exit 0 after 3,366 s. On the same build, ``signoff run
signoff/mmse_detector_metal.toml --release -j 6 --out
build/signoff-release/mmse_detector_metal`` ran every check of the
sign-off command with the release bars and ended with exit 0 after
2,162 s. The spare base's release runs (r42) ran beside them, in a
clone of their own, and the first pair of these runs was made again for
the reason that r42 gives.

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  faults       27 of 27 items passed, 414 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mmse_detector_metal: 32 passed; not applicable: antenna, levels

Nothing is pending. The lock check compared the part's copies of the
locked files, the record check held the figures within 2% of the rows that
r41 wrote, and the recorded run left the clone's working tree unchanged.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis, layout and hold ECO of the spare base, and their GDS
     - 287 s
     - ``build/spare/hold/final.def`` sha256 455d49ef…, as in r42
   * - metal change and its GDS
     - 29 s
     - ``build/metal/eco/final.def`` sha256 9fd31af1…, as in the working
       build of this commit
   * - synthesis of the patched RTL
     - 110 s
     - 48,124 cells, sha256 cc9d6929…
   * - hand-off views
     - 36 s
     - equal to the committed ``views/metal`` (rebuilt 4 of 4); the LEF
       byte-equal to ``views/spare``'s
   * - sign-off command, every check, and the project checks
     - about 2,900 s
     - ``SIGNOFF PASS``: 31 passed; antenna, levels and record not
       applicable; floorplan and scan chains, slices, Vt, outline, clock
       gating with the memory pins, scan shift, power-up, gate activity,
       channels and spares all pass

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  frozen       5 of 5 items passed, 181 s
   PASS  faults       27 of 27 items passed, 420 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mmse_detector_metal: 31 passed; not applicable: antenna, levels, record
   spares: 4 cells used, in 2 of 49 clusters
   signoff: the sign-off command and every project check passed

Worst paths
-----------

::

   setup/func/SS 0.023663 ns (at least 0), lane[0].u_lane.b_imag_q[1]$_DFFE_PP_/QN to lane[0].u_lane.product_ri_q[30]$_DFFE_PP_/D
   hold/func/FF 0.008546 ns (at least 0), power_ram0.read_data_q[20]$_DFFE_PP_/QN to power_ram0.read_data_q[27]$_DFFE_PP_/SI
   output_hold/func/FF 0.051085 ns (at least 0), u_output_scaler.tdata_q[27]$_DFFE_PP_/QN to layer_tdata[27]
   setup/shift/SS 0.082335 ns (at least 0), core_rst_n to cg_writer.icg/ENA

The worst setup and hold paths are the spare base's; the worst output hold
moved from ``ahb_hrdata[31]`` (+51.3 ps) to ``layer_tdata[27]`` (+51.1 ps),
and the shift mode's setup from +82.4 to +82.3 ps.

The change
----------

The metal stage used four spare cells, cut ten tie connections and
changed no other cell:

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

It routed twelve nets again: the eight whose pins changed (six nets of the
register unit and the two clusters' tie nets) and the four new outputs.
Their wiring went from 63.0 µm and 160 vias to 166.3 µm and 221 vias (r41);
the block's wire went from 368,936 to 369,040 µm and its vias from 598,680
to 598,741. The frozen check, against the spare base's final DEF, found::

   frozen base_layers 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 12

No repair followed the change, so no further spare cell was taken. The
changed paths, on the stage's own parasitics: setup 673 ps at SS into
``hrdata_q[9]`` and hold 38.2 ps at FF into ``hrdata_q[0]`` (r41).

Figures that moved against the spare base
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Metal revision
     - Spare base (r42)
   * - Synthesized netlist (the equivalence reference)
     - 48,124 cells, 12,662 registers
     - 48,234 cells, 12,664 registers
   * - Wire length
     - 369,040 µm, 598,741 vias
     - 368,936 µm, 598,680 vias
   * - Power at TT
     - 32.749 mW
     - 32.748 mW
   * - Output hold at FF
     - +51.1 ps (``layer_tdata[27]``)
     - +51.3 ps (``ahb_hrdata[31]``)
   * - Setup at SS, shift
     - +82.3 ps
     - +82.4 ps
   * - DRC markers in the rules that stock blocks break (not judged)
     - 45,133
     - 45,131

The reference synthesis of the patched RTL keeps two registers fewer than
the spare base's: synthesis joined a different set of equal registers of
``u_inverse``'s issue and fetch pipeline, which the equivalence check
matched to the routed netlist's. Every other figure of r42's table is the
spare base's: setup and hold, skew, insertion delays, clock and hold
buffers, density, drop, Vt shares, the spares' leakage (0.548 µW by the
power check's instance table, with four spare cells now switching) and
coverage and mutants.

Tests of the change
-------------------

The tests of ``metal/tb.patch`` passed in the sign-off bench of both
whole runs. ``make metal-ready-sweep``, on the working build of this
commit with the same sources, ran the core_ready cases over 5 seeds of
1,920 core resets each and passed every run in 9 s; for a core reset that
falls 0, 1, 2, 3 and 4 fabric cycles before the STATUS read, core_ready
read 1 in 400, 400, 400, 130 and 0 of 400 cases, and the bench's check
that a clear written after a read of 1 is applied held in every case.

Views read back
---------------

``make handoff-readback LAYOUT=metal`` on this build read every view back:
the routed netlist's setup and hold WNS at SS within 1.0 ps of the
layout's (11.8 and 25.8 ps on the router's own parasitics), the LEF and
the GDS as in the DEF, and the Liberty view at SS within 0.5 ps of the
netlist's port timing on every edge with the shared clock path's credit
taken out. The south inputs' setup slack is 626.9 ps against the spare
base's 640.3 ps; the new gates lie on the read decode's paths from the AHB
inputs, and the worst south input path was not traced further.
