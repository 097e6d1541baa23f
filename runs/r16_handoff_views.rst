r16: hand-off views, committed and read back
=============================================

The hand-off views of the routed layout of commit e33b289 were written by
``make handoff``, the LEF and the three Liberty views were copied into
``views/`` by ``make views``, and each view was read back once by
``make handoff-readback`` with the tool that consumes it. Every step ran in a
build folder of its own, on a copy of that layout, and no placement or
routing stage ran again.

Changes to the hand-off
-----------------------

The view scripts named ``build/flow`` and ``build/handoff`` themselves. With
``BUILD`` set to another folder, make waited for that folder's routed
layout but the scripts read the default one and wrote their views there. The
make file now passes both folders to every script (``HANDOFF_FLOW``,
``HANDOFF_DIR``).

One SDC was written, for the functional mode. ``make handoff`` now writes
``mmse_detector_func.sdc`` and ``mmse_detector_shift.sdc``, each from its
own constraints on the built clock trees. The Liberty views read the
functional one.

The LEF and Liberty views carried a first line from the writer with the
tool's name and version. That line is replaced by a header that gives the
target, the script and the inputs, and nothing that changes between
identical builds. The header is written by ``make handoff`` itself, so the
built view and the committed copy are the same file.

Repeatability
-------------

``make handoff`` ran three times on the same layout, the first two in
1 min 49 s and 1 min 31 s at four threads, and the LEF and the SS Liberty
were built once more between the first two runs. All four views were equal
byte for byte in every build, and so were both SDC files, the netlist and
the SPEF of the first two.

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256 (first 16 digits)
   * - ``views/mmse_detector.lef``
     - afb1bd95292e643a
   * - ``views/mmse_detector_ss.lib``
     - b78c4d4b3cf28278
   * - ``views/mmse_detector_tt.lib``
     - 932e87f09ce291b1
   * - ``views/mmse_detector_ff.lib``
     - b01847daeaf93bc4

The sign-off command's ``rebuilt`` check ran with a temporary copy of the
configuration that holds two ``[[rebuilt]]`` entries (LEF and Liberty) and
points at the build folder. It passed on the committed views and failed on
copies with one LEF pin moved by 36 nm and one SS constraint raised from
139.12 to 142.12 ps::

   PASS  rebuilt      4 of 4 items passed, 2 s
   FAIL  rebuilt      2 of 4 items passed, 2 s
           fail .../views/mmse_detector.lef: differs from .../mmse_detector.lef
           fail .../views/mmse_detector_ss.lib: 1 entries differ from .../mmse_detector_ss.lib:
               mmse_detector/ahb_hready/timing/rise_constraint/values (142.12 against 139.12)

Read-back
---------

``make handoff-readback`` took 24 s. Each step prints its findings and fails
on the first mismatch.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - What was compared
     - Result
   * - Netlist, SS SPEF, functional SDC
     - the router's STA (``scripts/readback_netlist.tcl``)
     - link, cell count, parasitics of every loaded net, constraints without
       warnings, worst slack against the routed layout's SS figures
     - 56,946 cells and 9 memories; 111 drivers without parasitics, all
       without a load; setup WNS 10.64 ps, hold WNS 23.72 ps, against
       10.6 and 23.7 ps
   * - Netlist, SS SPEF, shift SDC
     - the router's STA
     - as above, with met timing as the bar
     - setup WNS 50.54 ps, hold WNS 23.72 ps
   * - SS Liberty
     - the router's STA (``scripts/readback_liberty.tcl``)
     - every DEF pin with its direction, the arcs of every edge port, port
       timing in a wrapper against the budgets and against the netlist
     - 479 pins; setup 307, hold 306 and clock-to-output 111 pins; every
       edge met, within 7.7 ps of the netlist
   * - LEF
     - the router (``scripts/readback_lef.tcl``)
     - macro size, class, every pin's direction, use, layer and shapes
       against the routed DEF, obstructions
     - 201.474 × 134.19 µm as the die; 481 pins equal; M1 to M9 blocked
       over the whole die
   * - GDS
     - KLayout (``scripts/readback_gds.py``)
     - top cell, size, layers, pin labels and the three memories against the
       DEF
     - top cell alone, size of the die, M1 to M9 and V1 to V8, 479 labels,
       memories 2, 5 and 2 times as in the DEF

In both modes only the nine inputs that drive nothing stay unconstrained
(``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``, ``ahb_hwdata[31]``).

Port budgets against the Liberty view
--------------------------------------

The budgets are those of the specification, which the functional SDC sets as
input and output delays from the mean clock arrival. The SDC refers them to
a register near that mean, whose clock arrives at SS 190.6 ps early and
225.0 ps late on core_clk, and 65.3 and 78.0 ps on fabric_clk. The read-back
puts the view in a wrapper with the sign-off drivers, loads, uncertainties
and derates, and moves each port's budget by that arrival.
"Needs" is the period less the setup uncertainty, the budget and the margin:
the time that the block takes between the port and its register, counted
from the mean clock arrival. All figures are in ps, at SS.

.. list-table::
   :header-rows: 1

   * - Edge, ports
     - Clock
     - Budget
     - Needs
     - Margin (view)
     - Slack (netlist)
     - Hold margin (view)
     - Hold slack (netlist)
   * - West inputs (139)
     - core_clk
     - 612
     - 226.7
     - 74.3
     - 75.0
     - 64.6
     - 64.1
   * - West output (sample_tready)
     - core_clk
     - 612
     - 206.9
     - 94.1
     - 101.8
     - 96.8
     - 104.2
   * - North inputs (67)
     - core_clk
     - 375
     - 238.2
     - 299.8
     - 302.0
     - 41.2
     - 40.0
   * - North output (estimate_tready)
     - core_clk
     - 375
     - 258.8
     - 279.2
     - 286.2
     - 139.3
     - 147.0
   * - East input (layer_tready)
     - core_clk
     - 425
     - 467.5
     - 20.5
     - 20.5
     - 63.0
     - 63.0
   * - East outputs (75)
     - core_clk
     - 425
     - 197.8
     - 290.2
     - 297.8
     - 72.3
     - 79.7
   * - South inputs (51, fabric_rst_n among them)
     - fabric_clk
     - 1250
     - 468.8
     - 706.2
     - 706.2
     - 27.6
     - 27.7
   * - South outputs (34)
     - fabric_clk
     - 1250
     - 179.8
     - 995.2
     - 1000.7
     - 103.0
     - 108.1

Every edge meets its budget. The least margin is on layer_tready, 20.5 ps.
The inputs agree with the netlist within 2.2 ps. The outputs are 5.1 to
7.7 ps short of the netlist, which credits the clock path that launch and
capture share (``clock reconvergence pessimism 7.37`` on sample_tready) where
the view cannot.

Two properties of the view matter to the parent:

* The clocks must be propagated. With ideal clocks the view drops its own
  clock insertion, and the first try gave the west inputs a margin of
  −112.8 ps and the west output one of 357.2 ps.
* The view carries no on-chip variation. Without the sign-off derates the
  outputs came out 6 to 14 ps better than the netlist (west output
  113.0 ps).

Bad inputs
----------

Each read-back step was run once on a copy made bad on purpose (in the build
folder, none kept), through ``make handoff-readback READBACK_STEPS=...`` with
the copy named in the step's variable.

.. list-table::
   :header-rows: 1

   * - Step
     - Bad input
     - Result
   * - netlist_func
     - the functional SDC with core_clk at 931 ps
     - exit 2, ``ERROR: setup WNS 0.64 ps is not within 1.0 ps of the
       routed layout's 10.6 ps``
   * - netlist_func
     - the SPEF without the net of sample_tready
     - exit 2, ``ERROR: output370/Y drives a load but has no parasitics``
   * - netlist_shift
     - the shift SDC with a delay on a port that does not exist
     - exit 2, ``ERROR: ... [WARNING STA-0366] port 'sample_tdata_spare'
       not found``
   * - liberty
     - the SS view without the setup group of sample_tdata[5]
     - exit 2, ``ERROR: sample_tdata[5] of the west inputs has no setup
       core_clk arc``
   * - liberty
     - the SS view with sample_tlast's setup tables raised by 100 ps
     - exit 2, ``ERROR: the west inputs' setup margin 6.6 ps is not within
       10 ps of the netlist's 75.0 ps``
   * - liberty
     - run after the failed netlist_func step above
     - exit 2, ``ERROR: .../readback/ports_func.txt is missing``
   * - lef
     - the LEF with ahb_haddr[0] on M4
     - exit 2, ``ERROR: ahb_haddr[0] has shapes {M4 56304 0 56328 84} in
       the LEF, {M5 56304 0 56328 84} in the DEF``
   * - gds
     - the GDS without the label of sample_tready
     - exit 2, ``ERROR: labels lack ['sample_tready'] and add []``
   * - lef, gds
     - file names that do not exist
     - exit 2, ``ERROR: .../none.lef is missing`` and ``.../none.gds is
       missing``

Open and not checked
--------------------

* The Liberty view is of the functional mode. Its 48 ``scan_out`` pins have
  no arc, and scan shift can be timed only from the netlist with the shift
  SDC.
* The top cell of the GDS has two boxes on layer 31/0, which the kit's
  layer map does not name. They are the DEF's two soft placement blockages
  beside the memories. The read-back reports them and does not fail.
* Only the SS Liberty and the SS SPEF were read back. The TT and FF
  Liberty views were compared only with their own rebuilds, and the three
  SPEF files come from one extraction.
* The functional read-back compares setup and hold at SS. FF hold was not
  read back.
* ``flow/gds.py`` changed while the run went on, so make streamed the GDS
  again from the same DEF. That GDS differs from the snapshot's only in the
  write dates of its cells (KLayout's layout compare finds them identical).
  The first read-back read the snapshot's GDS and the second this one, and
  both passed.
* A build from a clean checkout was not run. The rules were read for every
  prerequisite, and each view was built from an empty hand-off folder.
