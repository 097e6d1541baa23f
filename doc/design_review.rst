Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second review of the plan followed.
Each finding below gives its failing case, its severity, the fix that the
specification now carries (or the reason for none), and the testbench run
or flow run that covers it. Runs are named by their plusargs. At commit
e4c72eb every run named here passes, in Verilator through the sign-off
command and in the four-state simulator. Before that commit the errors
run failed on second review case 6: a fifth header was taken at the pins
while four contexts were in use.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A fixed lane order of Gram(p), data(p − 1), filter(p), Gram(p + 1),
       data(p) never answers the last PRB before a gap: data(5) of a
       six-PRB workload waits for Gram(6). A source that sends estimates
       0, samples 0, estimates 1 deadlocks once staging fills.
     - high
     - The lane sequencer picks the next phase at each RE boundary by
       priority (filter, Gram, data of the oldest filtered PRB), so a
       data phase never waits for a later PRB. The specification states
       how far estimates must lead samples.
     - +test=single, +test=gap, +test=in_order
   * - 2
     - A 2-layer PRB with 4 beams followed by an 8-layer PRB leaves the
       lanes idle while the FMA inverts, so that PRB takes about 10,500
       cycles.
     - medium
     - gram_ram holds G in two regions, so that Gram(p + 1) runs during
       inversion(p). The inversion is bounded at 1,500 cycles for 8
       layers.
     - +test=mixed, which prints FIGURE prb_cycles_mixed
   * - 3
     - A context tied to the two estimate halves is overwritten by packet
       p + 2 during data(p), and the east stream loses alignment when n
       differs.
     - medium
     - A four-entry context queue, indexed apart from the memory halves.
     - +test=mixed, +test=layers
   * - 4
     - A coefficient exponent taken from the first filter sum saturates a
       later, stronger beam. One taken from the worst case loses 7 of 16
       bits.
     - medium
     - The exponent of layer l comes from the FP32 diagonal of G⁻¹,
       because W·Wᴴ = G⁻¹ − σ²G⁻² bounds every coefficient of the layer.
       Coefficients beyond 16 bits saturate.
     - +test=numerics, model self-test
   * - 5
     - A header with n outside 2 to 8 gives no output beats for n = 0, and
       its estimate half is never freed, so the north port stops.
     - medium
     - An invalid PRB is answered with 144 beats of zeros in the 2-layer
       layout. Its half is freed when the header is decoded, and its rows
       and samples are dropped.
     - +test=errors (n = 0, 1 and 9)
   * - 6
     - After a core reset alone, the block takes the next estimate beat as
       a header and the streams stay paired with the wrong PRBs.
     - high
     - The header carries a PRB number and estimate_tuser marks it.
       sample_tuser carries the PRB number and a start mark. After a core
       reset each input drops beats to its next start, and pairs form on
       equal numbers only.
     - +test=core_reset
   * - 7
     - A transfer in the first AHB cycle after fabric_rst_n rises meets
       logic still held by a two-flop release and is lost with an OKAY
       response.
     - high
     - fabric_rst_n is the fabric domain's synchronous reset directly,
       timed as an AHB input.
     - +test=fabric_reset
   * - 8
     - Mirrored status keeps its old value during a core reset and for a
       few fabric cycles after it.
     - medium
     - The core reset is synchronized into fabric_clk and holds the mirror
       at its reset values until the first status transfer after release.
     - +test=core_reset
   * - 9
     - Bundle totals survive a core reset, power-up and scan shift, so the
       next PRB without a bundle start adds to old or unknown totals.
     - medium
     - A totals-valid flag, cleared by core reset, makes the first valid
       PRB after it a bundle start.
     - +test=core_reset, the four-state simulation from power-up
   * - 10
     - Unit clock gates shut idle units, so the synchronous reset never
       reaches them and an idle FMA keeps its flags through a reset.
     - high
     - Each unit gate is enabled by its busy signal, the core reset or
       scan_en.
     - +test=core_reset (reset while units are idle)
   * - 11
     - With a synchronous reset, sample_tready, estimate_tready and
       layer_tvalid are still 1 at the first edge after core_rst_n falls,
       so a beat moves while the logic is in reset.
     - medium
     - Superseded by second review case 5: the reset is synchronized for
       assertion too, the three handshake flip-flops clear at the first
       edge after the synchronizer and every other register one cycle
       later, so no beat moves while logic is in reset.
     - +test=core_reset
   * - 12
     - At LANES = 3 an RE takes 48 cycles, not 42.7, and the filter phase
       needs 1.5 gram_ram words a cycle against one read port.
     - medium
     - Each lane holds its current G⁻¹ row in flip-flops, loaded at the
       start of each round. The 48-cycle RE is accepted because a PRB
       still takes 7,488 cycles.
     - synthesis at both values of LANES, +test=workload at the chosen one

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The order of PRB numbers was undefined. With numbers restarting per
       slot (0 to 45, then 0), estimate 0 of the next slot arrives while
       samples are at 45 and is taken as behind, so a valid packet is
       dropped in every slot.
     - high
     - The PRB number is a per-instance packet count modulo 256, equal on
       both streams, compared by signed 8-bit difference with the other
       stream's oldest unpaired packet.
     - +test=errors (number wrap from 255 to 0)
   * - 2
     - Beam power had no scale. Unscaled \|h\|² saturates a 20-bit total
       from an amplitude of 0.031, so weak early beams tie with strong
       later ones and win by the tie rule.
     - high
     - \|h\|² is shifted right by 15 bits, truncated, before it is
       added. Fifteen full-scale PRBs fit.
     - +test=layers (strong beams after weaker ones), model self-test
   * - 3
     - After a dropped packet or a core reset the demapper cannot tell
       which PRB it receives, and a layer packet cut by a reset merges with
       the next one.
     - medium
     - layer_tuser carries the PRB number on every beat and a first-beat
       mark.
     - +test=errors, +test=core_reset
   * - 4
     - After a core reset the sample port cannot find a packet start: the
       PRB number is on every beat and only tlast marks an end.
     - high
     - sample_tuser[8] marks the first beat of each sample packet, and
       beats are dropped after a reset until it is seen.
     - +test=core_reset (reset between packets and within an RE)
   * - 5
     - An asynchronously cleared sample_tready or layer_tvalid can change
       just as a neighbour samples it, which static timing cannot bound.
     - medium
     - The core reset is synchronized for assertion and release. The
       handshake flip-flops clear synchronously, one cycle before the rest
       of the core.
     - +test=core_reset, the crossing check of sign-off
   * - 6
     - Invalid headers take contexts but free their estimate halves, so a
       fifth PRB can be accepted while four contexts are in use.
     - high
     - estimate_tready is 0 before a header while all four contexts are in
       use.
     - +test=errors (consecutive invalid headers with estimates far ahead)

Release 1.1
-----------

The plan of release 1.1 (the clear ECO and the open findings of release
1.0) lists the findings below, each with its failing case and the fix that
the release carries. Each run or check named here passed on the release
1.1 build (run r22).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A clear taken by the configuration sender before the core reset
       reaches the fabric domain stays in the sender's held request through
       the reset, and the core captures and applies it after release.
       Dropping the clear that waits in the fabric registers does not fix
       it.
     - high
     - The fabric side drops a waiting clear while the core is in reset,
       and the core drops the clear of the first transfer after its link
       reset, which covers the held request and a transfer taken in the
       cycle that the reset cuts short.
     - the clear cases of +test=core_reset on the RTL and, in the sign-off
       command's gate simulation, on the ECO netlist; the fault that
       removes the RTL patch
   * - 2
     - The 16-cycle link guard and the synchronizers leave about ten fabric
       cycles after the release in which a clear may go either way, so a
       run written without them fails a correct fix.
     - medium
     - The interface document states the window (ten fabric edges) and its
       cause. The rule's cases end outside it, and one case inside it
       accepts either outcome.
     - +test=core_reset
   * - 3
     - A fresh synthesis of the patched RTL can map the lane multipliers
       differently from the 1.0 netlist, and the equivalence check then
       has undecided points.
     - medium
     - The equivalence check's reference is the synthesized netlist of
       release 1.0 with the ECO's edits, made by the same script as the
       ECO (``make eco-synth``).
     - the sign-off command's equiv and rtl checks (r21)
   * - 4
     - The routed database has a filler in every gap, so a new cell cannot
       be placed without moving a 1.0 cell unless filler is removed first.
     - medium
     - The ECO places each new gate in the nearest run of fillers, in
       their place, and fills again what is left.
     - the frozen check, with cells_moved 0 (r21)
   * - 5
     - Two whole sign-off runs and a release run do not fit twice in one
       session.
     - low
     - ``make signoff`` signs off the ECO configuration, and its figures
       are recorded in a committed run before the release run.
     - runs r22 to r24
   * - 6
     - CI time cannot drop while the testbench is frozen.
     - low
     - The testbench changes of release 1.1 other than the clear runs stay
       in ``tb/``, and the ECO's test patch applies on top of them.
     - CI time in the README (r19)

Release 1.2
-----------

The plan of release 1.2 (the 1.125 GHz grade) lists the findings below,
each with its failing case and the fix that the release carries. Each run
or check named here passed on the grade's build (runs r25 and r26).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A grade built from the design description takes ``rtl/`` and
       ``tb/`` without the ECO's patches, so it ships the clear fault of
       release 1.0 and its bench lacks the runs that catch it, while a
       frozen table without the netlist notices nothing.
     - high
     - The grade's sources are the copy of release 1.1 with both ECO
       patches, and its design description is the ECO's at 888 ps. The
       grade's configuration carries the ECO's fault that removes the RTL
       patch.
     - +test=core_reset on the grade's RTL and netlist; the fault
       eco_rtl_reverted in the grade's whole run (r26)
   * - 2
     - The testbench bounds each steady-state interval at the lane cycles
       + 40, 34 cycles above the measured 10,022, so a retime that adds a
       bubble at each RE fails the workload run although both goals pass.
     - medium
     - A change may add pipeline latency but no bubble. No path called
       for an RTL change (r25), so the grade's cycles are those of release
       1.1.
     - +test=workload, bench_prb_cycles (r26)
   * - 3
     - A plain register on ``layer_tready`` advances the output on a
       stale ready and repeats or drops a beat under backpressure.
     - medium
     - The path would be cut by an output skid buffer or by counts
       computed ahead. It meets 888 ps without either, by sizing and Vt
       alone, so the output scaler is unchanged.
     - r25 (clock tree stage), the sign-off timing (r26)
   * - 4
     - Deriving the shift mode's bound on ``core_rst_n`` from the new
       functional period leaves a few picoseconds on a path through the
       scan_mode bypass into the unit gates' enables that a functional
       report would not read.
     - medium
     - The grade bounds the core reset and the crossings in shift mode to
       one shift period, with the reason in the constraints, and the
       shift-mode paths were read at both bounds.
     - r25 (-23.6 ps at the clock tree stage and +64.3 ps routed at
       888 ps; +4,668 ps at 10 ns)
   * - 5
     - A miss left in the pending list makes the release run fail, and a
       pending row for a mutant that passes the floors fails by itself.
     - low
     - The grade closed with nothing pending, and surviving mutants are
       listed in the run record only.
     - the release run of the grade (r28)
   * - 6
     - A grade laid out afresh places its pins for its own netlist, and
       the frozen pins check leaves the supply pins out, so a grade can
       leave the outline and pin order of release 1.1 while a moved strap
       passes.
     - high
     - The grade places every signal pin as the abstract of release 1.1
       has it, and the project's drop-in check compares the grade's
       abstract, supply straps included, with that of release 1.1.
     - ``make check-dropin LAYOUT=1125``; the fault moved_supply_strap
       (r26)

Release 1.3
-----------

The plan of release 1.3 (the low-power version) lists findings 1 to 4
below, each with its failing case and the fix that the release carries.
Findings 5 to 7 are not in the plan's review. They come from the part's
floorplan check, from the read-back of the grade's Liberty view and from
the part's first whole sign-off run. The
runs named here are the part's layouts with their reports (r30) and its
hold repair and recorded sign-off run (r31).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A memory clock pin balanced with the flip-flops and then delayed by
       its gate is clocked after the flip-flops that drive the memory. It
       misses the memories' 50 ps hold by 23 to 50 ps at FF, so the layout
       fills with hold buffers.
     - medium
     - The tree stage clocks each memory pin ahead of the flip-flops that
       drive it by a stated lead, 30 ps at FF, taken from the register
       tree at the level that gives it, and ``make memory-clocks`` reports
       each pin's lead. A build with the gates on the leaf buffers' inputs
       had 6,086 hold buffers and the memory pins 9 to 30 ps behind their
       drivers. With the lead the first build had 2,808 and a later one
       1,821, and the signed-off layout 2,107 after its hold repair
       (release 1.1: 4,835).
     - ``make memory-clocks LAYOUT=lp`` and the hold buffer count (r30),
       the sign-off hold (r31)
   * - 2
     - A clock tree built afresh moves the mean insertion delays to which
       the port budgets and the SoC's clock balance refer, so an SoC
       balanced for release 1.1 loses the difference from its budgets.
     - high
     - The mean insertion delay of each clock stays within 10 ps of
       release 1.1's at each corner. The first build had fabric_clk 18 ps
       late at SS. Swapping the register clock gates to SLVT before the
       tree was built brought it back.
     - ``make port-clocks LAYOUT=lp`` (r30, r31)
   * - 3
     - The gates beside power_ram0 and power_ram1 stand in the channels
       between the power memories, which the floorplan check keeps to
       buffers and taps.
     - low
     - The gates stand there after the tree stage, which places each gate
       beside its memory pin. The floorplan check reads the placement,
       before the gates are moved, so it needs no exception (floorplan
       document, Memory clocks of the low-power version).
     - the floorplan check (r30, r31)
   * - 4
     - The staging memories are read in 88.6% of the cycles, and the
       coefficient memory with them, so the gates leave about 10 mW on the
       memory clock pins.
     - low
     - None in this release, which changes the memory clocks alone. Of
       the 10.1 mW left, 7.6 mW is on those three read pins, and the
       33.0 mW that the gates leave of release 1.1's power is within the
       goal of 40 mW.
     - r29; the power goal, 32.8 mW (r31)
   * - 5
     - The floorplan check reads the placement, so it never sees the
       memory gates that the tree stage places in the power memories'
       channels, nor the 136 tie cells of the power memories' write masks
       that stand there in every release.
     - low
     - None. The floorplan document says what stands in the channels
       after the tree stage, and no check after placement looks at them.
     - not covered
   * - 6
     - The grade's Liberty view fails the read-back tolerance of 10 ps on
       the ``layer_*`` outputs by about 14 ps.
     - low
     - None in the view writer. The cause is the timer's CRPR credit in
       the netlist timing, 13.5 ps. The port budgets count from a
       reference pin inside the block, chosen at the mean clock arrival,
       and the registers that launch ``layer_*`` share clock buffers with
       it. A Liberty timing model has no such pin and cannot hold that
       credit, while its arcs match the netlist within 0.5 ps. In release
       1.1 the shared part gave 7.4 ps, within the tolerance. The miss
       stays listed in the README with this cause.
     - ``make handoff-readback LAYOUT=1125`` (r26), the cause in r31; the
       low-power version's views read back within 9.0 ps (r31)
   * - 7
     - The first whole run of the low-power version passed hold at FF by
       0.9 ps, on the inputs from the estimate and sample ports. The tree
       stage repairs hold with three corners loaded, where the timer's FF
       figures are not those of FF alone.
     - medium
     - A hold ECO stage on the routed layout repairs hold below 5 ps with
       FF loaded alone and routes only the changed nets: 286 buffers, hold
       +8.4 ps in sign-off.
     - ``make lp-hold LAYOUT=lp`` and the sign-off hold (r31)

Release 1.4
-----------

The plan of release 1.4 (the compact version) lists findings 1 to 4 below,
each with its failing case and the fix that the release carries. Findings
5 and 6 are not in the plan's review and were found while the part was
built. The
runs named here are the part's floorplan and placement record (r35), its
memory clocks and tree (r36), its recorded sign-off run (r37), ``make
signoff-compact`` from a fresh clone (r38) and the release run (r39).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The plan's density of 58% before the trees is an average over the
       core. With the columns at the widths of release 1.3, the middle band
       between the capture and output columns holds about 6,194 µm² of
       routed cells in 8,434 µm², about 69% before the trees and 73%
       routed. That is above release 1.3's placement density of 0.62, so
       global placement spreads lane and FMA logic away from their slices.
     - medium
     - The columns and bands are sized from a table of cell area by band
       and unit, and the placement density is set from the densest band
       (floorplan document, The compact version).
     - the part's placement and routed layout (r35)
   * - 2
     - The channel rule of the floorplan check, read on the routed layout,
       meets fillers in every channel. It would fail on every routed
       layout, so its fault could not be told from a clean one.
     - medium
     - The rule admits fillers and taps by their cell class, and the fault
       puts a logic cell into a channel.
     - ``make check-channels LAYOUT=compact`` and its fault (r37, r39)
   * - 3
     - The plan clocks each memory pin 25 to 35 ps ahead of the flip-flops
       that drive it. That window is narrower than one level step of the
       register tree, 10 to 20 ps, so choosing the level of each gate
       cannot hit it.
     - medium
     - Tried and not kept. A plan for each pin's hold need with an
       allowance, and a stage that trims the routed leads with clock
       buffers, each left the flip-flop tree or the hold buffers worse, and
       the trim missed its plan by up to 21 ps once its nets were routed.
       The part keeps release 1.3's level choice; ``make memory-clocks``
       reports each pin against its hold need and setup cap, and the six
       pins short of 25 ps are listed.
     - trials and the kept layout's leads (r36)
   * - 4
     - The plan once gave the die as 182.25 × 121.50 µm, where the formula
       fits the width to the area. Its goal of 22,300 µm² left room for
       about 70 µm² more cell area, and the outline check's 3:2 tolerance
       of one row is smaller than the formula's rounding, so the check
       could fail a die that the formula gives.
     - low
     - The die is the formula's, 182.358 × 121.500 µm. The die goal is
       22,400 µm², which holds up to about 8,790 µm² of standard cells at
       65%, and the outline check's 3:2 tolerance is widened to the
       formula's rounding.
     - the die area goal and ``make check-outline LAYOUT=compact`` (r37)
   * - 5
     - The floorplan document put the miss of the tree's skew target in
       the grade and the low-power version down to gated branches that the
       tree builder balances each on its own. The router reports that
       ``-balance_levels`` changes nothing, because the branches behind
       gates are already balanced against the rest of the tree, and it
       gives the builder's skew as 18.0 ps with about 20.8 ps that routing
       may add.
     - low
     - The floorplan document (Clock trees) gives the router's account of
       the skew. The part's tree built with ``-balance_levels`` came out
       byte-identical, and its skew at SS is 30.2 ps, a miss of 0.2 ps that
       the README lists.
     - the tree stage's log (r36)
   * - 6
     - The read-back of the Liberty views compared each edge's margin by
       the view with the netlist's port slack within 10 ps. That slack
       carries a credit for the clock path that the launching registers
       share with the budgets' reference pin, which no timing view can
       hold, so the compact version's ``layer_*`` outputs missed the
       tolerance by the credit alone (24.1 ps of setup, 27.3 ps of hold),
       as the grade's had (13.5 ps).
     - low
     - The netlist run also gives each edge's slack without the credit,
       the view must lie within 5 ps of that, and the credit is printed
       apart as the view's pessimism (integration notes, The compact
       version).
     - ``make handoff-readback LAYOUT=compact`` (r37)

Release 1.5
-----------

The plan of release 1.5 (the spare base and the metal revision) lists the
findings below, each with its failing case and the fix that the release
carries. The runs named here are the spare base's layout and sign-off
(r40) and the metal revision's ECO and sign-off (r41); the release runs
from a fresh clone of the release commit (r42, r43) rebuilt the same
layouts and passed the same checks.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The kit's decap cells are of the fillers' class, so the hold ECO
       stage's filler removal deletes every one of them and fills the gaps
       with fillers again. Locked instead, they take every gap of four sites
       or more and leave no room for the stage's hold buffers, five sites
       each. The kit has no timing or power view of them either, so their
       capacitance and leakage could only be given as figures that no tool
       measured.
     - medium
     - The block places no decap cells, and the specification and the
       integration notes say why.
     - the spare base's routed layout (r40)
   * - 2
     - core_ready falls about three fabric cycles after core_rst_n falls,
       so a STATUS read can return 1 after a core reset has begun, and the
       clear that follows is dropped. A fabric reset in the cycle after the
       write clears the pending clear, so the core may never take it. A
       rule that a clear after core_ready = 1 holds "unless a core reset
       starts in between" is false near either reset.
     - high
     - The interface document states the bound from the logic (both resets
       high from five fabric cycles before the read until config_busy reads
       0), and the metal revision's tests run a core reset 0 to 3 fabric
       cycles before the read and a fabric reset after the write.
     - the metal revision's tests (r41, r43)
   * - 3
     - Release 1.4's scan stitch stage fails on a scan flip-flop whose scan
       enable is not on scan_en, and its floorplan check counts every scan
       flip-flop for the chains, so spare flip-flops stop the flow.
     - medium
     - Both take the spare flip-flops out by name (``spare_*``) with the
       reason, and the other layouts keep their DEF digests.
     - the spare base's layout, and the other layouts' digests (r40)
   * - 4
     - A tree built afresh can move the mean insertion delays (the grade's
       core_clk moved by 37 ps at SS), and the SoC balances its port
       flip-flops to them, so a drop-in with a clock table of its own is no
       drop-in.
     - high
     - The spare base is called a drop-in for release 1.4 only with each
       clock's mean insertion delay within 5 ps of release 1.4's at SS, TT
       and FF, otherwise it has its own clock table (integration notes, The
       spare base and the metal revision).
     - ``make port-clocks LAYOUT=spare`` (r40, r42)
