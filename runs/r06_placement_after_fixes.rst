r06: placement after the writer fix and 48 scan chains
======================================================

Commit 81dbc8b (the RTL of e4c72eb and 81dbc8b), LANES = 2, 48 scan chains,
``make place check-floorplan equivalence early``, 4 min 48 s in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (c4573ff)
     - r06 (81dbc8b)
   * - Synthesized cells
     - 47,444
     - 47,655
   * - Placed standard cells
     - 50,087
     - 50,303
   * - SLVT share, placed
     - 7.5%
     - 10.4%
   * - Die (µm)
     - 201.042 × 133.920
     - 201.258 × 133.920
   * - Utilization, placed
     - 54.0%
     - 54.0%
   * - WNS, TNS at SS (ps)
     - −28.9, −69.5
     - −11.6, −46.3

The lanes' term adders, the worst paths of r04, now have 10 to 13 ps of
slack with the same lane RTL. The estimate writer and the width of the
scan ports changed, which moved synthesis's choices elsewhere. The new
worst path is beam power's square sum:

::

   Startpoint: u_power.low_square_q[3][13]
   Endpoint:   u_power.beam_power_q[7][15]
   FAx1 CON/SN, OR2, OA21, AO32, OAI22, FAx1, MAJx2 ...   (31 cells)
   881.5 arrival, 869.9 required, slack -11.6

Four end points fail, all in u_power. This is within the trial's goal of
−47 ps. The floorplan check passed (utilization 53.9% by its own count,
479 pins, 12,654 scan flip-flops and 12 synchronizer flip-flops), the
placed netlist was proved equal to the RTL in 40 s, and the early sign-off
run passed lock, placement (taps), constrained, exceptions and sdc.
