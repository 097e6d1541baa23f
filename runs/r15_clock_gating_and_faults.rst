r15: clock-gated share and the project's checks as sign-off faults
===================================================================

The requirements ask for clock gating throughout, which the sign-off
command does not measure. ``make check-clock-gating`` traces the clock pin
of every register of the routed layout back to its port through buffers,
inverters and clock gates, and counts a register as gated when a gate whose
enables are not tied to 1 lies on that path. It reads the floor and the list
of registers that may stay ungated from the specification (Clocks, resets
and modes), and fails below the floor, on an ungated register that the list
does not name, or on a row that matches nothing.

On the routed layout of commit e33b289 (byte-identical to the layout of the
current RTL):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Gated
     - Share
   * - units behind their own clock gate (capture, writer, power, ranker,
       sequencer, both lanes, Gram conversion, inversion, both scalers)
     - 10,954
     - 10,954
     - 100%
   * - memory wrappers
     - 1,465
     - 1,452
     - 98.2 to 99.4%
   * - u_registers, fabric_clk and core_clk
     - 147 and 98
     - 67 and 64
     - 45.6% and 65.3%
   * - u_reset
     - 3
     - 0
     - 0%
   * - all
     - 12,665
     - 12,535
     - 98.97%

The floor is 98.5%, which leaves room for about 60 more ungated registers.
The 130 that stay ungated are the twelve synchronizer flip-flops, the
synchronized core reset, the AHB register file and the core side of the
register unit, and 13 request registers of the memory wrappers.

Faults
------

Every project check now has a ``[[fault]]`` entry in the sign-off
configuration, so that each whole run shows it failing on a bad input. Each
damages a copy of a built file (or the RTL, for one power-up fault) and runs
the check alone on it (``make check-*-only``, ``make scan-shift-only``,
``make powerup-only``), which remakes nothing.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Text the check must print
   * - floorplan and scan chains
     - 301 u_inverse flip-flops stitched from scan_in[0] in the placed DEF
     - chain holds 301 flip-flops
   * - slice sites
     - the first slice register moved 2 µm east in the routed DEF
     - um from its site
   * - Vt mix
     - 40,820 RVT cells made SLVT (82.8%)
     - is over 35%
   * - outline
     - the die widened by 20 µm
     - is not 3:2
   * - clock-gating share
     - the loads of cg_capture's gate moved onto its input clock
     - is ungated and not listed
   * - scan shift
     - an inverter before the scan input of chain 7, position 100
     - scan: 1 of 48 chains fail
   * - power-up, RTL
     - layer_tlast without its reset
     - layer_tlast is x
   * - power-up, routed netlist
     - the layer_tvalid flip-flop loading its own output
     - layer_tvalid is x

``signoff run signoff/mmse_detector.toml --only faults,rebuilt`` on the
build of commit 1cee06a caught all eight in 127 s and found the committed
LEF and Liberty views equal to the rebuilt ones::

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  faults       8 of 8 items passed, 127 s

The clock-gating check was also seen to fail on a floor of 99.5% ("gated
share 98.97% is below the floor of 99.5%"), on a missing, stray or renamed
table row, on a row that matches no register, on a gate enable tied high and
on a register clock routed through an AND2.
