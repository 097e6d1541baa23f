r10: power grid for the memories, and the router at their pin edges
===================================================================

Run r07 left two grid misses in the sign-off report: 2.18% of static drop on
VDD at power_ram0, and 25 M7.W.2 markers (M7 wider than 0.64 µm). This run
changed the grid for both and then met the router at the memories' pin
edges. Each route is ``make route`` on the RTL of commit 6f847c1, four
threads.

Cause
-----

The drop analysis feeds each memory's power into its supply pins at one
node in the middle of the memory. The M4 supply pins are 0.096 µm wide and
carry that current to the nearest stack, and power_ram0 had a single VDD
strap, 2.2 µm east of its middle, so that both the pin and one stack took all
of it. With an M9 pitch of 3.6 µm a net, two straps of each net cross every
memory. The M7.W.2 markers were the M7 pads of the memory stacks, six cuts
across at a pitch of 0.114 µm (0.716 µm); five columns give 0.602 µm.

The denser straps put stacks near the memories' pin edges, and the router
then broke M4 spacing at the pins:

.. list-table::
   :header-rows: 1

   * - Route
     - Change
     - Router markers
     - Setup at SS (flow, ps)
   * - 1
     - M9 every 3.6 µm a net, five-column memory stacks, repair with a tenth
       of the slew limit in hand
     - 65, M4 at coefficient_ram's pin edge (a VSS stack 0.3 µm inside it)
     - +12.4
   * - 2
     - no stack within 1 µm of a memory's pin edge (the first two tries left
       pads without their vias and failed the grid's connectivity check)
     - 100, all at coefficient_ram, which the slightly larger die had moved
       0.216 µm east
     - +10.4
   * - 3
     - west-facing memories moved so that an M5 track runs through their
       pins' middles
     - 625, at coefficient_ram and gram_ram
     -
   * - 4
     - west-facing memories on the M3 track phase of the placements that
       had routed clean (an M3 track 0.027 µm east of the pin edge)
     - 2 min-step markers on M8, where a VDD strap's cut end fell inside a
       stack pad
     - +9.9
   * - 5
     - a strap end takes in a pad of its own net
     - 0
     - +1.8

The phases of the pin edges that were tried are listed in the floorplan
document (Memories). The rule that was kept rests on those five placements,
not on a model of the router's pin access.

Route 5
-------

::

   slow     setup WNS     1.8 ps TNS       0.0 ps (0 ends)   hold WNS    24.1 ps
   fast     setup WNS   189.9 ps TNS       0.0 ps (0 ends)   hold WNS     6.5 ps
   global routes: 15.08% of the tracks used, overflow 0 horizontal, 0 vertical
   cells: 56925, taps and fillers aside, 9451.2 um2; utilization 56.2% with taps and memories
   router: 0 rule violations

Placed setup was −24.1 ps (u_inverse.u_fma.shift_q), +14.6 ps after the
tree and +6.1 ps after global routing. Stage times: global placement 17 s,
clock tree 84 s, global route 66 s, detailed route 52 s, GDS 24 s.

The project's checks on route 5 pass: slices (2,664 registers, worst
0.000 µm from the site), Vt (SLVT 11.2% of 56,925 cells), outline
(201.474 × 134.190 µm, 53.09% at the floorplan, 56.25% routed), the scan
shift through 48 chains, and the power-up runs on the RTL and the routed
netlist.
