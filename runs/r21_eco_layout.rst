r21: the ECO on the routed layout of release 1.0
=================================================

``make eco`` brought the layout of release 1.0 up to date and ran the ECO
stage on it (floorplan document, ECO of release 1.1). The content sums had
just changed form, so the 1.0 build was redone from synthesis on, and it
came out byte for byte as before. This record was first written on an
earlier commit of these changes that is not in the history. At 6734128,
``make route eco handoff`` on an empty build folder (7 minutes on four
threads) built the 1.0 layout and the ECO again: the final DEF of release
1.0 has the digest below, the ECO's final DEF 5bbae77683db7d6b..., both as
in the earlier build, and the ECO stage printed the lines below in 27 s
(47 s in the earlier build, on a busier machine). The committed views in
``views/1.1`` equal the ones that build wrote.

.. list-table::
   :header-rows: 1

   * - File
     - sha256, before and after the rebuild
   * - ``build/synth/mmse_detector.v``
     - equal
   * - ``build/flow/*.def``, every stage
     - equal
   * - ``build/flow/final.def``
     - e98faaf79cd6bfc8...
   * - ``build/flow/final.gds``
     - equal but for the write dates in its library and structure headers

The flow's timing report of the 1.0 layout is that of r17 (setup +10.6 ps
at SS, hold +6.1 ps at FF by the flow's extraction), since the database is
the same.

The ECO stage
-------------

::

   ECO: eco_clear_pending_gate = _032937_ & _026953_ -> u_registers.clear_pending_q$_SDFF_PP0_/D
   ECO: eco_captured_gate = _018055_ & _016806_ -> u_registers.u_core.captured_q$_SDFF_PP0_/D
   ECO: eco_clear_pending_gate placed at (50.544, 9.180) R0 in place of FILLER_26_896 FILLER_26_898 FILLER_26_900
   ECO: eco_captured_gate placed at (49.518, 22.680) R0 in place of FILLER_76_877 FILLER_76_879 FILLER_76_881
   ECO: reroute _032937_
   ECO: reroute _026953_
   ECO: reroute eco_clear_pending_gate_y
   ECO: reroute _018055_
   ECO: reroute _016806_
   ECO: reroute eco_captured_gate_y
   Route: 0 rule violations
   eco: 27 s

``_026953_`` is the fabric domain's core-running signal (the scan_mode
select of the core reset synchronizer's output), ``_016806_`` the true
output of config_valid_q, and ``_018055_`` and ``_032937_`` the old D nets
of the two registers. A net-by-net comparison of the ECO's DEF with the
1.0 DEF finds those four nets changed, the two gate outputs new and no
other net different. Detailed routing took 4 s (1.9 s at 6734128).

.. list-table:: Flow timing report, 1.0 layout and ECO layout
   :header-rows: 1

   * - Figure
     - 1.0
     - ECO
   * - setup WNS at SS, TT, FF
     - +10.6, +151.1, +190.9 ps
     - +10.6, +151.1, +190.9 ps
   * - hold WNS at SS, TT, FF
     - +23.7, +12.7, +6.1 ps
     - +23.7, +12.7, +6.1 ps
   * - core_clk setup skew between launch and capture
     - 181.9 ps
     - 181.9 ps
   * - cells, taps and fillers aside
     - 56,946, 9,452.8 µm²
     - 56,948, 9,453.0 µm²

``make clock-skew-pairs`` on the ECO layout gives the figures of the 1.0
layout at SS, TT and FF (spread of the flip-flops' midway latency 26.7 ps
at SS, the same 20 largest pairs, the same worst paths).

Sign-off checks on the ECO alone
--------------------------------

``signoff run signoff/mmse_detector_eco.toml --only frozen,equiv,rtl``, with
the RTL patch applied to the sources:

::

   PASS  equiv        6 of 6 items passed, 168 s
   PASS  rtl          7 of 7 items passed, 1108 s
           note: not a full proof: 426 of 39858 compare points rest on 20000 random cycles (lane[0].u_lane.product_ii_q[10], ...)

equiv compares the ECO's netlist with the synthesized netlist of release
1.0 carrying the same two gates (``make eco-synth``), and rtl compares it
with the patched RTL. That reference netlist was also proved against the
patched RTL by the project's own equivalence script
(``tools/equivalence.sh`` with the reference netlist as its source and the
patched sources as its RTL), run by hand at 6734128 as::

   make equivalence -o build/synth/synth.sum -o build/synth/mmse_detector.v \
       EQUIVALENCE_STAGE=synth EQUIVALENCE_SOURCE=build/eco/synth/mmse_detector.v \
       RTL="<the files of build/eco/src/design.json>" EQUIVALENCE_FOLDER=build/equivalence/eco_synth \
       EQUIVALENCE_BUDGET=900

   equivalence: Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0, scan_mode=0 ...
   equivalence: check ended with exit 0 (170 s)
   equivalence: PASS

It took 237 s on the earlier commit. The two ``-o`` options keep the 1.0
synthesis as it is: without them the RTL given on the command line changes
the synthesis step's content sum, and make synthesizes the patched RTL into
``build/synth``, whose next 1.0 target then synthesizes the 1.0 RTL again
(seen once here; the 1.0 netlist came back byte for byte).

The frozen figures were cells_added 2,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 6. That
first try failed frozen on a configuration entry: it listed the six
replaced fillers under ``except``, and the check answered that they match
no change, since it does not count fillers. The entry was removed.

Hand-off views
--------------

``make handoff`` wrote the ECO's views to ``build/eco/handoff``, and
``make views`` copied the LEF and the Liberty views into ``views/1.1``.
The LEF equals that of release 1.0. The Liberty views keep every arc of
release 1.0 and differ in values only. At SS the fabric_clk minimum period
grows by 8.7 ps (from 711.4 to 720.1 ps, against the 2,500 ps period); the
path behind it was not traced. The core_rst_n constraints move by 0.15 ps,
and the other changed values (AHB, fabric_rst_n and some scan_in arcs) by
0.06 ps at most. The cell area grows from 14,184.641 to 14,184.816 µm².

The GDS files
-------------

The GDS writer stamps each build with its date, in the library header and
in each of the 290 structure headers, so no two builds of a GDS are equal
byte for byte. After e08f658, the 1.0 GDS and the ECO's GDS of the working
build (the ECO's rebuilt with the next commit's ECO script) were compared
record by record with those of the fresh clone of r23:
the same size (111,365,416 bytes for the 1.0 GDS), and the 291 date records
are the only records that differ, in both files. (The comparison was a
throwaway script, not committed; it reported a record with one flipped bit
as a difference.) The claim of an equal GDS in the table above was first
made on the earlier commit, where the date records were not looked at.
