mmse_detector interface
=======================

This document tells you what the block does at its ports and registers,
fully enough to verify it. The formats and the arithmetic are in the
specification. Where two requests can meet on one address or resource,
the outcome is given here, or it is stated that the order is free and
cannot be seen at the ports, with the testbench run that shows it. Runs
are named by their ``+test`` plusarg.

Streams
-------

All three streams are AXI4-Stream on core_clk. A beat moves in a cycle in
which tvalid and tready are both 1. tready and tvalid outputs come
straight from flip-flops, and each input has a two-entry skid buffer, so
tready may fall one cycle after the block is full without losing a beat.

Estimates (north)
^^^^^^^^^^^^^^^^^

estimate_tready is 0:

* before a header beat while all four contexts are in use, while both
  estimate halves are held, or while no configuration has been taken
  since the core reset;
* while the ranker reads the power totals (64 cycles after the last row
  of each valid packet, plus the read-modify-write drain);
* while the block pads a short packet with zeros;
* during a core reset.

Within a packet, rows are taken at one beat a cycle, apart from the
ranker's read. After a header taken right after a valid packet,
estimate_tready is 0 for about 70 cycles before the packet's first rows
while the ranker reads the earlier packet's totals. A valid packet
occupies one estimate half from its header until the end of its filter
phase. An invalid header (layer count outside 2 to 8) frees its half at
once, but keeps a context until its zeros have been sent.

A header shown at an idle north port is accepted in the cycle after it is
taken. A header taken right after a valid packet waits in the skid buffer
until the ranker has read the totals. While both halves are held, the next
header is held at the pins until the filter phase of the older PRB in the
estimate memory has ended, and it then takes that PRB's half. In
``+test=workload`` every header from the third on waits in this way.

Samples (west)
^^^^^^^^^^^^^^

sample_tready is 0 while the four staging slots hold REs that the data
phase has not finished, and during a core reset. A sample packet that
waits for its estimates stays in staging and stops the port once four of
its REs are held. This is why estimates must lead samples, as the
specification's flow-control section gives.

Layers (east)
^^^^^^^^^^^^^

layer_tvalid rises when the first RE of a paired PRB has been equalized.
If layer_tready is 0, the output buffer fills and the lanes stop at the
next beam boundary, which delays the data phase but loses nothing. Each
answered PRB gives exactly 144 · ⌈n/2⌉ beats with tlast on the last, and
an invalid one 144 beats of zeros. layer_tuser[7:0] is the PRB number on
every beat, and layer_tuser[8] marks the first beat.

Pairing by PRB number
^^^^^^^^^^^^^^^^^^^^^

PRBs are answered in the order in which they are paired. Pairs are formed
in arrival order of both streams. When the oldest unpaired sample packet
has number S and the oldest unpaired context has number P:

.. list-table::
   :header-rows: 1

   * - (S − P) as signed 8 bits
     - Outcome
   * - 0
     - paired; the PRB is answered after the PRBs paired before it
   * - negative
     - the sample packet is dropped whole, STATUS.sample_dropped is set,
       and the next sample packet is compared
   * - positive
     - the context is dropped, STATUS.estimate_dropped is set, and the
       next context is compared

Two contexts with one number are paired in arrival order. The older is
paired with the first sample packet of that number, and the newer is
compared with the next sample packet, which drops it if that packet is
ahead. Two sample packets with one number are treated the same way, the
second being dropped against the next context (``+test=errors``).

A dropped PRB gives no beats on the east port. Its estimate half is freed
after its last row has arrived. A dropped estimate packet with a valid
header has still added its powers to the bundle totals, because the
totals are formed before the pairing is known.

Shared resources inside the block
---------------------------------

None of these conflicts can be seen at the ports except as the stalls
listed above. They are given here because they fix the order of events. A
wrong order would show as a wrong answer in the run named.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
     - Run
   * - estimate halves
     - the estimate writer's rows of PRB p + 2 and the Gram and filter
       reads of PRB p
     - never on one half: a half belongs to one PRB from its header to
       the end of its filter phase, and a header waits for a free half
     - workload, estimate_half
   * - estimate memories
     - a row write and a read of one half in one cycle
     - never, because of the rule above, so the wrapper's rule that the
       write wins cannot be reached from the ports. A half's last filter
       read comes one cycle after its release, the next header is taken
       three cycles later at the earliest, and four row beats pass before
       the first write, so a read and a write of one half lie at least
       about eight cycles apart. The four-state runs check every cycle and
       print the closest pair (10 to 96 cycles apart over the twelve runs);
       the check fires on a forced read beside a write (run r19)
     - every run
   * - power memories' read port
     - the read-modify-write of a packet's rows and the ranker's 64 reads
     - the ranker starts after the last write of the packet, and
       estimate_tready is 0 while it reads, so they never meet
     - workload
   * - power memory rows
     - the read and the write of one beam's totals
     - four cycles apart, so successive beams never meet on one row
     - workload
   * - gram_ram write port
     - converted Gram entries of PRB p + 1 and the inversion's results of
       PRB p
     - the inversion wins, and the Gram entry waits; the lanes stop at a
       beam boundary if the converter is full
     - workload, layers
   * - gram_ram read port
     - the filter phase's row loads and the inversion's operand reads
     - the row load wins, and the inversion waits one cycle
     - workload
   * - gram_ram regions
     - Gram(p + 1) and the inversion of PRB p
     - PRBs alternate between the two regions, and a Gram phase waits
       until its region's last inversion is done
     - workload, mixed
   * - 16-bit rows of G⁻¹
     - the inversion of PRB p + 1 and the filter of PRB p
     - the inversion writes its rows only after the filter of PRB p has
       loaded its last row
     - workload, mixed
   * - coefficient halves
     - the filter of PRB p + 1 and the data phase of PRB p
     - halves alternate by PRB; a filter phase starts only when its half
       has been read for the last time by the data phase before, so the
       last reads of data(p − 1) are in flight while filter(p + 1) writes
       the other half. At LANES = 3 the filter of PRB p + 1 starts only
       after the data phase of PRB p has ended, because the third lane's
       coefficients have one set of flip-flops
     - workload, mixed
   * - staging ring
     - writes of new beats and reads of the data phase
     - a slot is written only after the data phase has released it
     - workload
   * - gram_ram, coefficient_ram, staging and power memories
     - a read and a write of one word in one cycle
     - never, because of the rules above; the read data would be unknown
     - every run
   * - context queue
     - a header of PRB p + 4 and the contexts of p to p + 3
     - the header waits (estimate_tready 0) until a context is free
     - errors

The four-state runs (``make bench-sim``) build the testbench with
``INTERNAL_CHECKS`` and watch these resources from inside the RTL. A run
fails on a read and a write of one memory word or one estimate half in one
cycle, on a total's read and a ranker read in one cycle, on a Gram entry
written to the region being inverted, on a valid header that takes a held
estimate half, and on a bank index of the inverse sequencer (old_bank_q and
the two banks after it) that is unknown, repeated or above 2, since that
index selects entries of 3-entry arrays. ``+test=workload`` also fails if
one of its meetings in the table never happened. The sign-off runs leave
these checks out, because the same testbench runs on the netlists, where
the names inside the design do not exist.

Registers
---------

The AHB-Lite slave on fabric_clk has zero wait states. ahb_hreadyout is
always 1 and ahb_hresp always OKAY, also during a fabric reset. Read data
comes from a register loaded at the end of the address phase. The register
map is in the specification.

Configuration (CONFIG, PIVOT_FLOOR and CONTROL.clear_errors) reaches the
core in a handshake that starts at the first fabric edge after the write's
data phase and carries the values that the registers hold then. The core
takes it at the third core edge after that fabric edge, or at the fourth
when a synchronizer resolves late. STATUS.config_busy is 1 from the data
phase of the write until the core has taken the last configuration and two
status transfers have followed. A write raises config_busy if it selects
CONFIG bits 2:0, any byte of PIVOT_FLOOR, or writes clear_errors = 1.
Other writes leave it alone. A PRB uses the configuration in force in
the core when its header is accepted. clear_errors clears the sticky bits
at the core edge after the one that takes it, and leaves prb_count alone.

STATUS is a mirror of the core's status, renewed by transfers that repeat
while the core runs, so a STATUS read lags the core by at most twenty
fabric cycles (50 ns).

In the table, a header counts from the edge at which it is taken at an idle
north port, and a write from the edge that ends its data phase.

.. list-table:: Requests that meet at the registers
   :header-rows: 1

   * - Requests
     - Outcome
     - Run
   * - a read in the address phase that follows a write to the same
       register
     - the read returns the written value
     - fabric_reset
   * - a STATUS read in the data phase of a write that raises config_busy
     - config_busy reads 1
     - fabric_reset
   * - a write while an earlier configuration is on its way
     - the transfer on its way keeps its values, and another follows with
       the registers' values when it starts; the core ends with the last
       values written, and values in between may never reach it
     - fabric_reset
   * - CONTROL.clear_errors and CONFIG written back to back
     - both reach the core, in one transfer or the clear first
     - errors
   * - a configuration that the core takes in the cycle in which it
       accepts a header
     - the PRB uses the old configuration, and the new one applies from
       the next header; at the ports, a header taken before the write
       uses the old configuration, one taken 7.5 ns (three fabric cycles)
       or more after it the new one, and one in between either
     - fabric_reset
   * - clear_errors in the core cycle of an error event
     - the bit stays set; at the ports, the header error of a header taken
       before the CONTROL write is cleared, that of a header taken 7.5 ns
       or more after it stays set, and that of one in between either
     - errors
   * - a STATUS read in the fabric cycle in which a status transfer lands
     - the read returns the mirror from before the transfer; the ports
       cannot tell this from the lag, so the order is free
     - every run
   * - a core reset during an AHB transfer
     - the transfer completes as usual, and a configuration written during
       the reset reaches the core after it (see Core reset alone)
     - core_reset
   * - CONTROL.clear_errors written before or during a core reset, or
       carried by a configuration transfer that the reset holds up
     - the clear is dropped, and the sticky bits keep every event raised
       after the release; a write that ends at one of the first ten fabric
       edges after core_rst_n rises may be dropped or applied, and one that
       ends later is applied (see Core reset alone)
     - core_reset
   * - a fabric reset while a configuration is on its way to the core
     - the core may still take the configuration on its way, and then
       takes the defaults, which apply from the next header after they
       arrive (see Fabric reset alone)
     - fabric_reset

Resets
------

No port accepts a transfer while the logic behind it is in reset.

Core reset alone
^^^^^^^^^^^^^^^^

core_rst_n is synchronized by two core_clk flip-flops for assertion and
release alike, so it must stay low for at least two core_clk periods with
core_clk running. A pulse that no core_clk edge samples resets nothing.
sample_tready, estimate_tready, layer_tvalid and layer_tlast are 0 from
the third core_clk edge after core_rst_n falls, the first edge after the
synchronizer's output falls, until after the reset ends. At the next edge
every other core register is reset. A beat that moved at the first edge
was taken or given by logic that was not yet in reset.

During the reset every PRB in flight is lost, the bundle totals become
invalid and the sticky status and PRB count return to 0. A layer packet
that was being sent never gets its tlast. The fabric domain keeps its
registers, and AHB transfers complete as usual. STATUS reads as 0, except
config_busy, from the fifth or sixth fabric edge after core_rst_n falls
until the first status transfer after release, because the reset passes
the core's synchronizer, the core reset and link reset registers and the
fabric synchronizer before it clears the mirror. config_busy stays 1 until
the core has taken the configuration again, and a configuration written
during the reset is the one that the core takes after it.

After release the sticky bits hold the events raised since the reset
ended, until a CONTROL write that ends after the release clears them. A
clear written before or during the reset is dropped, wherever it is at the
reset: waiting in the fabric registers, held in a configuration transfer
whose request stays up through the reset, or taken by the core in the cycle
that the reset cuts short. A clear that ends at one of the first ten fabric
edges after core_rst_n rises may be dropped or applied, and from the
eleventh edge on it is applied. The window comes from the core's end of the
configuration link, which stays in reset until the 19th core edge after the
release (two synchronizer edges, one to the core reset and a guard of 16
cycles), and from the two flip-flops that bring that reset back into the
fabric domain. Over 1,920 releases at random phases of both clocks, a clear
ending at edge 8 or earlier was always dropped, one ending at edge 9 or 10
went either way, and one ending at edge 11 or later was always applied
(run r20).

After release the core takes the configuration again before it accepts
the first estimate beat. Each input then drops beats until its next
start mark: a header on the north port, and sample_tuser[8] on the west
port. A beat in the first cycle after the reset ends is taken if its port
shows tready. Pairing resumes by PRB number, and the first valid PRB is a
bundle start.

Fabric reset alone
^^^^^^^^^^^^^^^^^^

fabric_rst_n is the fabric domain's synchronous reset. The registers
return to their reset values and the fabric side sends them to the core,
which applies them from the next header on. config_busy reads 1 until the
core has taken the defaults, so a header accepted after a STATUS read of
config_busy = 0 uses them. Traffic keeps flowing. A
transfer in the first fabric cycle after fabric_rst_n rises is taken.
During the reset the slave answers OKAY with zero read data, and an AHB
master must not start transfers, as AHB-Lite requires.

STATUS reads 0, apart from config_busy and, in the metal revision,
core_ready, until the first status transfer after the reset, at least eight fabric cycles after fabric_rst_n rises.
It then shows the core's sticky bits and PRB count again, which the
fabric reset leaves alone (``+test=fabric_reset``).

Scan
----

In shift mode scan_en and scan_mode are 1, every clock gate passes the
clock and the core reset synchronizer's output follows core_rst_n. The
synchronizers alone are not on a chain. scan_out is 0 until the chains
are stitched.

The metal revision
------------------

The metal revision of release 1.5 (specification, The spare base and the
metal revision) has the ports, timing and behaviour above with two changes
at the register port. ID reads 0x4D4D0002, where the spare base and every
earlier release read 0x4D4D0001, so that software can tell the revisions
apart. STATUS bit 9 is core_ready, the inverse of the core link reset as
the fabric domain's synchronizer holds it (``u_core_reset_sync``). It is 0
while the core's end of the configuration link is in reset and 1 once that
end is out of reset.

core_ready follows core_rst_n with the latency of the chain behind it: the
core's two-flip-flop reset synchronizer, the core reset register and the
link reset register, four core edges in all (five when a synchronizer
resolves late), then the two fabric flip-flops (three when one resolves
late), and the read-data register. At 941 ps and 2.5 ns that is at most
4.705 ns and three fabric edges, 12.2 ns, so a STATUS read whose address
phase ends at the sixth fabric edge after core_rst_n falls, or later,
returns core_ready = 0, and one that ends at the fifth edge or earlier may
still return 1. In simulation, where no synchronizer resolves late, the
last read that can return 1 ends at the fourth edge. After core_rst_n
rises, core_ready stays 0 until the link reset ends at the 19th core edge
(see Core reset alone) and the synchronizer has passed it, and it reads 1
from then on.

A CONTROL.clear_errors write whose data phase ends after a STATUS read that
returned core_ready = 1 is applied, provided that core_rst_n and
fabric_rst_n both stay high from five fabric cycles (12.5 ns) before that
read's address phase ends until a later STATUS read returns config_busy =
0. A core reset that starts inside that window can leave core_ready at 1 in
the read and still drop the clear, and a fabric reset in the cycle after
the write clears the pending clear before it is sent, so the core never
takes it. In either case software reads STATUS again after the resets and
repeats the clear once core_ready reads 1.

The runs are the testbench's ``+test=core_reset`` and ``+test=core_ready``
with the metal revision's test patch (``metal/tb.patch``). ``make
metal-ready-sweep`` runs the core_ready cases over many core resets at
random phases of both clocks.

.. list-table:: Requests at the registers that change in the metal revision
   :header-rows: 1

   * - Requests
     - Outcome
     - Run
   * - CONTROL.clear_errors written after a STATUS read that returned
       core_ready = 1, with both resets high from five fabric cycles before
       the read until config_busy reads 0
     - the clear is applied
     - core_ready
   * - CONTROL.clear_errors written while STATUS reads core_ready = 0
     - the clear is dropped if its write ends before core_ready would read
       1, as in Core reset alone; the sticky bits keep the events raised
       after the release
     - core_ready
   * - a core reset that starts 0 to 3 fabric cycles before the STATUS read
     - the read can still return core_ready = 1, and the clear that follows
       is dropped, because the core's end of the link is in reset by the
       time the clear reaches it; the bound above excludes this case
     - core_ready
   * - a fabric reset in the fabric cycle after the clear's write
     - the clear is applied if the configuration link was idle, so that the
       transfer took it at the first fabric edge after the write, and
       dropped if a transfer was on its way, because the fabric reset
       clears the waiting clear
     - core_ready
   * - a STATUS read during a core reset, from the sixth fabric edge after
       core_rst_n falls
     - core_ready reads 0, the other fields as in Core reset alone
     - core_reset, core_ready
   * - a STATUS read after a core reset, once the link reset has ended
     - core_ready reads 1, first at the 9th, 10th or 11th fabric edge after
       core_rst_n rises
     - core_reset, core_ready
   * - a clear in scan mode (scan_mode 1), after core_rst_n rises
     - core_ready follows the synchronized link reset as in functional
       mode, while the fabric side drops a clear only while core_rst_n is
       low, so a clear that ends after the release is applied even while
       core_ready still reads 0
     - core_ready
