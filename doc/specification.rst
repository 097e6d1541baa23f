mmse_detector specification
===========================

The detector equalizes the uplink data of its share of the PRBs of a
100 MHz, 30 kHz carrier for a 64T64R radio. For each PRB it receives
beam-domain channel estimates for 64 beams and 8 users with a header,
selects at most 16 beams, forms the reduced Gram matrix
G = HᴴH + σ²I for the PRB's 2 to 8 layers, inverts G in FP32, forms the
MMSE filter W = G⁻¹Hᴴ with 16-bit coefficients, and applies W to the 144
data resource elements (REs) of the PRB. The SoC carries six instances.

The block is one flat level, ``mmse_detector``, hardened on ASAP7. It runs
on ``core_clk`` at 1.0625 GHz (941 ps). Its AHB-Lite register port runs on
``fabric_clk`` at 400 MHz, asynchronous to ``core_clk``.

This document is the specification. The port-level behaviour that a
testbench needs is collected in the interface document, and the results
of the design review are kept in the design review document.

Size
----

The size parameter is the number of MAC lanes, ``LANES``, accepted 2 or 3.
It is set to 2, the value whose placed cell count comes nearest 49,000.
Synthesis gave 47,444 cells at LANES = 2 and 56,739 at LANES = 3, and the
placed design has 50,087 standard cells at LANES = 2 (runs r01 and r04).

``SCAN_CHAINS`` gives the number of scan chains C. It is 48: the core has
about 12,600 scan flip-flops, which take 47 chains of at most 300, and the
fabric domain's registers take the last chain.

Data flow
---------

Estimates enter at the north edge. The estimate writer assembles four
64-bit beats into one 256-bit row (one beam, 8 users) and writes it into
the free half of the estimate memory, while beam power adds each user's
scaled \|h\|² into the bundle totals. After the PRB's last row the ranker
reads the 64 totals, one beam a cycle, and produces the PRB's beam list.
The header, the beam list, the per-layer exponents and the memory halves
in use form the PRB context. Contexts sit in a four-entry queue, indexed
apart from the memory halves, because up to four PRBs are live: two in
the estimate memory, one in its data phase and one filtered and waiting.

The MAC lanes run three phases for each PRB: Gram, filter and data. The
Gram is converted to FP32, and the FMA inverts it while the lanes run
other phases. At each RE boundary the lane sequencer picks the next phase
by priority:

1. the filter of a PRB whose inverse is ready and whose coefficient half
   is free,
2. the Gram of a ranked PRB whose gram_ram region is free,
3. the data phase of the oldest filtered PRB.

A PRB's data phase never waits for a later PRB, so the last PRB before a
gap is answered at once.

Samples enter at the west edge and are staged as received, four REs deep.
The data phase reads each selected beam's sample from staging and
broadcasts it to all lanes. Each lane reads its own coefficient. The
output scaler turns each layer's 40-bit sum into Q1.15 I/Q and sends the
layers east.

Ports
-----

All ports except the clocks, the resets and the scan ports are
synchronous to the clock given in the table. Delays count from the mean
clock arrival at the block's registers, and minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - core clock, 941 ps
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - fabric_clk
     - in
     - 1
     -
     - fabric clock, 2.5 ns
   * - fabric_rst_n
     - in
     - 1
     - fabric_clk
     - fabric reset, active low, released synchronously
   * - sample_tdata
     - in
     - 128
     - core_clk
     - beat q of an RE: beams 4q to 4q + 3, beam 4q + k in bits 32k + 31 to 32k
   * - sample_tuser
     - in
     - 9
     - core_clk
     - bits 7 to 0: PRB number on every beat; bit 8: first beat of a packet
   * - sample_tvalid, sample_tlast
     - in
     - 1 each
     - core_clk
     - AXI4-Stream; tlast on the packet's last beat
   * - sample_tready
     - out
     - 1
     - core_clk
     - registered
   * - estimate_tdata
     - in
     - 64
     - core_clk
     - header or two users of one beam
   * - estimate_tuser
     - in
     - 1
     - core_clk
     - marks the header beat
   * - estimate_tvalid, estimate_tlast
     - in
     - 1 each
     - core_clk
     - AXI4-Stream
   * - estimate_tready
     - out
     - 1
     - core_clk
     - registered
   * - layer_tdata
     - out
     - 64
     - core_clk
     - layers 2j (bits 31 to 0) and 2j + 1 (bits 63 to 32) of one RE
   * - layer_tuser
     - out
     - 9
     - core_clk
     - bits 7 to 0: PRB number on every beat; bit 8: first beat of a packet
   * - layer_tvalid, layer_tlast
     - out
     - 1 each
     - core_clk
     - registered
   * - layer_tready
     - in
     - 1
     - core_clk
     - AXI4-Stream
   * - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0],
       ahb_hburst[2:0], ahb_hprot[3:0], ahb_hwdata[31:0], ahb_hready
     - in
     -
     - fabric_clk
     - AHB-Lite slave inputs
   * - ahb_hreadyout, ahb_hresp, ahb_hrdata[31:0]
     - out
     -
     - fabric_clk
     - AHB-Lite slave outputs, registered
   * - scan_en, scan_mode
     - in
     - 1 each
     - static in func
     - shift enable and test mode
   * - scan_in, scan_out
     - in, out
     - C each
     - own domain per chain
     - chain inputs and outputs, 0 until the chains are stitched

I/Q words are Q1.15, with I in bits 15 to 0 and Q in bits 31 to 16 of
each 32-bit word. Ports are driven by BUFx2_ASAP7_75t_L and loaded with
4 fF. Every output comes straight from a flip-flop. The tready outputs
are registered, so each input port has a two-entry skid buffer.

.. list-table:: Port budgets
   :header-rows: 1

   * - Edge
     - Prefix
     - Input delay
     - Output delay
   * - West
     - sample\_
     - 612 ps
     - 612 ps
   * - North
     - estimate\_
     - 375 ps
     - 375 ps
   * - East
     - layer\_
     - 425 ps
     - 425 ps
   * - South
     - ahb\_
     - 1.25 ns
     - 1.25 ns

Packets
-------

Estimate packet
^^^^^^^^^^^^^^^

An estimate packet is a header beat, marked by estimate_tuser, followed by
256 row beats with estimate_tuser at 0. Beat 4b + q of the rows carries
beam b, users 2q (bits 31 to 0) and 2q + 1 (bits 63 to 32). tlast is set
on the last row beat.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - layer count n; 2 to 8 is valid
   * - 4
     - bundle start
   * - 7:5
     - ignored
   * - 15:8
     - PRB number
   * - 31:16
     - ignored
   * - 63:32
     - noise variance σ², unsigned, in the Gram's scale

Users 0 to n − 1 are the layers. Every user's row data is written to the
estimate memory whatever n is.

Sample packet
^^^^^^^^^^^^^

A sample packet is 144 REs of 16 beats. Beat q of an RE carries beams
4q to 4q + 3. sample_tuser[7:0] carries the PRB number on every beat,
sample_tuser[8] is set on the packet's first beat only, and tlast is set
on the packet's last beat (beat 2303).

Layer packet
^^^^^^^^^^^^

A layer packet is 144 REs of ⌈n/2⌉ beats. Beat j of an RE carries layers
2j (bits 31 to 0) and 2j + 1 (bits 63 to 32). For odd n the upper half of
the last beat is 0. layer_tuser[7:0] carries the PRB number on every
beat, layer_tuser[8] is set on the first beat, and tlast on the last.

PRB numbers and pairing
^^^^^^^^^^^^^^^^^^^^^^^

The PRB number is a per-instance packet count, incremented modulo 256,
and it is the same on both streams for one PRB. It is not a PRB index
within a slot. A sample packet is equalized with the estimate packet of
the same number.

Pairing compares the first RE of the oldest unpaired sample packet (sample
number S) with the oldest unpaired context (estimate number P) by the
signed 8-bit difference d = (S − P) mod 256, read as −128 to 127:

* d = 0: the two are paired.
* d < 0: the sample packet is behind. It is dropped whole, with no output,
  and the STATUS bit sample_dropped is set.
* d > 0: the estimate packet is behind. Its context is dropped with no
  output, and STATUS bit estimate_dropped is set. The next context is
  compared in turn.

Pairing waits while either side has nothing unpaired. A dropped PRB is not
answered on the east port, and layer_tuser lets the demapper see the gap.
A dropped PRB may still set pivot_floor, since its context passes through
Gram, inversion and filter before it retires.

Packet framing and errors
^^^^^^^^^^^^^^^^^^^^^^^^^

A packet starts on a beat that carries the start mark (estimate_tuser for
estimates, sample_tuser[8] for samples). Beats outside a packet are
dropped and set no STATUS bit. This is how each input finds the next
packet start after a core reset.

* A tlast that comes early ends the packet. The missing beats are taken as
  zeros, so the packet still has its full length inside the block, and
  the STATUS bit tlast_error is set.
* A start mark inside a packet also ends the packet early, as above, and
  the marked beat starts the next packet.
* A packet whose tlast does not come on its last beat sets tlast_error at
  its last beat, and the beats after its last beat are dropped as beats
  outside a packet, so a start mark among them starts the next packet.
* A header with a layer count outside 2 to 8 sets header_error. Its rows
  are consumed and dropped, with no power update and no ranking, and its
  estimate half is freed at once. The PRB still takes a context and is
  paired with its sample packet, whose samples are consumed and dropped.
  It is answered in order with 144 beats of zeros in the 2-layer layout
  (one beat an RE), with its PRB number on layer_tuser. Its zero beats may
  leave before its sample REs have arrived.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Samples, estimates, output layers
     - Q1.15 I and Q, I in the low half of each 32-bit word
   * - Beam power totals
     - 20-bit unsigned, saturating
   * - Gram and lane accumulators
     - 40-bit two's complement, exact
   * - Noise variance (header)
     - 32-bit unsigned, in the Gram's scale (estimate products taken as
       integers)
   * - Inversion
     - FP32, round to nearest even, subnormal inputs and results flushed
       to zero
   * - G⁻¹ rows for the lanes
     - 16-bit I/Q with one exponent per row
   * - Filter coefficients
     - 16-bit I/Q with one exponent per layer

In the arithmetic below, h, x and all I/Q values are the signed 16-bit
integers of the Q1.15 words. RNE(v) rounds v to the nearest integer, ties
to even, and sat16 clamps to −32768 to 32767.

Beam power
^^^^^^^^^^

For each row beat, two users' powers p = (I² + Q²) >> 15 are formed, with
the shift truncating. p is at most 65,536. Fifteen full-scale PRBs fit
in the 20-bit total. The total of beam b and user u becomes
min(T + p, 2²⁰ − 1), where T is 0 at a bundle start and the stored total
otherwise. The bundle start is the header's flag, or the first valid PRB
after a core reset (the totals-valid flag). The ranker of each PRB reads
the totals that include that PRB. Powers are formed for all 8 users
whatever n is. An invalid header adds nothing and leaves the bundle as it
was.

Ranker
^^^^^^

K, the beams kept per user, is CONFIG.beams_per_user clamped to 2 to 4.
Beams enter in order 0 to 63. For each user u below n, the ranker keeps
the K largest totals in descending order. A new beam is placed after
every entry whose total is greater than or equal to its own, so an equal
total keeps the earlier beam ahead.

The merge then takes each user's first entry, users in index order, then
each user's second entry, and so on to entry K − 1, skipping beams already
taken, until 16 beams are taken or the lists end. The result is the beam
list β₀ … β_{m−1}, in that order, with 2 ≤ m ≤ 16.

Gram
^^^^

For a PRB with n layers and m beams, with h_{k,u} the estimate of beam
β_k and user u, the lanes form for 0 ≤ i ≤ j < n

   G_ij = Σ_{k=0}^{m−1} conj(h_{k,i}) · h_{k,j} + σ² δ_ij

exactly in 40 bits. The upper triangle is enumerated row by row,
e = 0 for (0, 0), then (0, 1) … (0, n − 1), (1, 1) and so on, to
E − 1 = n(n + 1)/2 − 1. Each entry's real and imaginary parts are converted
to FP32 with round to nearest even. The diagonal's imaginary part is
exactly 0.

FMA
^^^

fma(a, b, c) is IEEE 754 binary32 fusedMultiplyAdd, a × b + c rounded once
to nearest even, with these rules:

* Subnormal inputs are taken as zero of the same sign.
* A result whose magnitude, rounded to 24 significant bits as though the
  exponent range were unbounded, is below 2⁻¹²⁶ is flushed to zero,
  keeping the sign of the exact result.
* A result too large rounds to infinity.
* An invalid operation (∞ × 0, or ∞ − ∞) or a NaN input gives 0x7FC00000.
* An exact zero sum is +0, or −0 when both a × b and c are −0.

Negation in the sequences below flips a sign bit and is exact.

LDLᴴ and inverse
^^^^^^^^^^^^^^^^

G = Uᴴ D U with U unit upper triangular and D real diagonal. A starts as
the converted upper triangle of G. All complex values hold FP32 real and
imaginary parts, and the order of the operations inside each chain below
is part of the specification.

For each column k = 0 … n − 1 in order:

1. Pivot. d = Re A_kk. If not d > f, d = f and the STATUS bit pivot_floor
   is set, where f is the pivot floor (see Registers).
2. Reciprocal. y₀ = 0x7EF311C3 − bits(d), as a 32-bit integer, then three
   Newton steps, each e = fma(−d, y, 1.0) and y = fma(y, e, y). r_k is the
   third y.
3. Scale. For j > k: U_kj.re = fma(A_kj.re, r_k, +0) and
   U_kj.im = fma(A_kj.im, r_k, +0).
4. Update. For k < i ≤ j, with a = A_ki before step 3 and u = U_kj:

   * A_ij.re = fma(−a.im, u.im, fma(−a.re, u.re, A_ij.re))
   * A_ij.im = fma(a.im, u.re, fma(−a.re, u.im, A_ij.im)), for i < j only.

   The diagonal's imaginary part stays 0.

Then V = U⁻¹, unit upper triangular, row by row for i = n − 2 down to 0,
and for each j > i: v starts as −U_ij, and for t = i + 1 … j − 1 in order

* v.re = fma(U_it.im, V_tj.im, fma(−U_it.re, V_tj.re, v.re))
* v.im = fma(−U_it.im, V_tj.re, fma(−U_it.re, V_tj.im, v.im))

and V_ij = v. Then for i < t: X_it.re = fma(V_it.re, r_t, +0) and
X_it.im = fma(V_it.im, r_t, +0).

Finally G⁻¹ = V D⁻¹ Vᴴ, for i ≤ j:

* Off the diagonal, g starts as X_ij, and for t = j + 1 … n − 1 in order
  g.re = fma(X_it.im, V_jt.im, fma(X_it.re, V_jt.re, g.re)) and
  g.im = fma(−X_it.re, V_jt.im, fma(X_it.im, V_jt.re, g.im)).
* On the diagonal, g.re starts as r_i, and for t = i + 1 … n − 1 in order
  g.re = fma(X_it.im, V_it.im, fma(X_it.re, V_it.re, g.re)); g.im = 0.

The inverse sequencer may interleave independent chains in any order.
Only the order inside each chain is fixed.

16-bit rows and exponents
^^^^^^^^^^^^^^^^^^^^^^^^^

For each layer l, E_l is the largest biased exponent field among the real
and imaginary parts of row l of G⁻¹ (entries (l, j) for j ≥ l and the
conjugates of (j, l) for j < l). Each part becomes the 16-bit mantissa
M = sat16(RNE(v · 2^(141 − E_l))). A part that is zero gives 0, an
infinity saturates, and a NaN gives 0.
Row l of G⁻¹ is then M_lj · 2^(E_l − 141).

The layer's coefficient exponent comes from the diagonal. With D_l the
biased exponent field of (G⁻¹)_ll, c_l = ⌈(D_l − 126) / 2⌉, so that
√(G⁻¹)_ll < 2^c_l. This holds because W·Wᴴ = G⁻¹ − σ²G⁻² bounds every
coefficient of layer l by √(G⁻¹)_ll. A zero diagonal gives D_l = 0.

Filter
^^^^^^

For each layer l < n and each beam k < m, the lanes form in 40 bits

   F_lk = Σ_{j=0}^{n−1} M_lj · conj(h_{k,j}),

with j in index order. The coefficient is
C_lk = sat16(RNE(F_lk · 2^(E_l − 126 − c_l))), for the real and imaginary
parts alike, and any shift. With h taken as h/2¹⁵ and G as G/2³⁰,
C_lk · 2^c_l approximates the MMSE filter coefficient W_lk, whose
magnitude stays below 2¹⁵ · 2^c_l.

Data
^^^^

For each RE and each layer l < n, with x_k the sample of beam β_k,

   y_l = Σ_{k=0}^{m−1} C_lk · x_k

exactly in 40 bits, and the output is sat16(RNE(y_l · 2^c_l)) for the real
and imaginary parts alike.

Size and schedule
-----------------

Lane cycles for one PRB with 8 layers and 16 beams:

.. list-table::
   :header-rows: 1

   * - Phase
     - Complex MACs
     - LANES = 2
     - LANES = 3
   * - Gram: 36 entries of G over 16 beams
     - 576
     - 288
     - 192
   * - Filter: 8 × 16 coefficients of 8 terms
     - 1,024
     - 512
     - 384
   * - Data: 144 REs × 8 layers × 16 beams
     - 18,432
     - 9,216
     - 6,912
   * - Total
     - 20,032
     - 10,016
     - 7,488

Lane i takes every LANES-th entry of G in the Gram phase (entries e with
e mod LANES = i), and layers i, i + LANES and so on in the filter and data
phases. In the Gram and filter phases one estimate row is read and
broadcast to all lanes. In the filter phase each lane holds its current
row of G⁻¹ (8 entries) in flip-flops, loaded at the start of each round.
In the data phase all lanes work on the same beam in the same cycle. One
coefficient word holds the two coefficients that lanes 0 and 1 use
together. With LANES = 3 the third lane's coefficients (two layers, 32
words) are kept in flip-flops, and an RE takes 48 cycles. At LANES = 3 the
filter of PRB p + 1 starts only after the data phase of PRB p has ended,
because the third lane's coefficients have one set of flip-flops.

The phases follow each other with no drain: the next phase's first
operands are read while the last sums of the previous phase are still in
the lanes. The ranker (about 100 cycles) and the inversion (at most 1,500
cycles for 8 layers) run beside the lanes. On the sustained workload a PRB
takes its lane cycles plus at most 40 cycles, at either value of LANES.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Organization
     - Contents and access
   * - estimate_ram0, estimate_ram1
     - fakeram7_64x256
     - 64 × 256 each
     - one beam per row, user u in bits 32u + 31 to 32u; ping-pong by PRB
   * - power_ram0 to power_ram2
     - fakeregfile_64x64
     - 64 × 64 each
     - bundle totals, one row per beam, 20 bits per user: users 0 to 2, 3
       to 5 and 6 to 7, user order from bit 0
   * - staging_ram0, staging_ram1
     - fakeregfile_64x64
     - 64 × 128 together
     - four REs as received, 16 words each; ram0 holds bits 63 to 0
   * - coefficient_ram
     - fakeregfile_128x64
     - 128 × 64
     - C as 16-bit I/Q, lanes 0 and 1 in bits 31 to 0 and 63 to 32;
       ping-pong halves of 64 words
   * - gram_ram
     - fakeregfile_128x64
     - 128 × 64
     - words 0 to 35 and 36 to 71: two regions, each the upper triangle of
       G in FP32 (real in bits 31 to 0), then L, D and G⁻¹ in place; words
       72 to 103: rows of G⁻¹ in 16-bit I/Q with one exponent per row, two
       entries a word; words 104 to 127: temporaries of the inversion

An estimate half is written from the north port and then read by the
Gram and filter phases of the same PRB. It is free again when that filter
phase ends, or when an invalid header is decoded. Each beam's totals take
one read and one write, four cycles apart, so successive beams never meet
on one row. The ranker and the read-modify-write share the power
memories' read port, so estimate_tready is 0 while the ranker reads, and
the ranker starts only after the last write of the PRB has completed. The
inversion writes its 16-bit rows only after the filter phase of the
previous PRB has loaded its last row.

Every macro output is registered before any logic, and every macro input
comes from a flip-flop. The macros have typical timing views only, so
their figures are estimates and carry the 10% derate.

Flow control
^^^^^^^^^^^^

estimate_tready is 0 before a header beat while all four contexts are in
use or while both estimate halves are held, and during the ranker's read
of the totals. A third estimate packet therefore waits until the filter
phase of the older PRB in the estimate memory has ended.

sample_tready is 0 while the four staging slots are full.

When layer_tready is 0, the output buffer fills and the lanes stop at the
next beam boundary until it drains.

Estimates must lead samples to keep the rate. The Gram, inversion and
filter of PRB p + 1 take up to about 2,400 cycles after its estimate
packet ends (257 beats, about 100 cycles of ranking, 288 of Gram, 1,500
of inversion and 512 of filter at LANES = 2). So the estimate packet of
PRB p + 1 must end at least 2,400 cycles before the data phase of PRB p
ends, which is within the first 6,800 cycles of that data phase. At
LANES = 3, where the filter waits for the data phase, the estimate packet
of PRB p + 1 must end about 1,800 cycles (ranking, 192 of Gram and 1,500
of inversion) before the data phase of PRB p ends, which is within the
first 5,100 cycles of that data phase.

With the estimates leading so, the first beat of PRB p + 1 leaves the
east port at most one RE's lane cycles of PRB p + 1 plus 100 cycles after
the last beat of PRB p at LANES = 2. At LANES = 3 the filter phase of
PRB p + 1 comes on top.

A PRB whose estimate packet reaches an idle block, with its samples
arriving in time, gives its first beat at most 2,600 cycles (LANES = 2) or
2,300 cycles (LANES = 3) after its estimate packet ends: ranking, Gram,
inversion (at most 1,500), filter and one RE.

Registers
---------

The AHB-Lite port is a zero-wait-state slave. ahb_hreadyout is 1 and
ahb_hresp is OKAY at all times. Registers take word accesses, and a
narrower write updates only the byte lanes that ahb_hsize and ahb_haddr
select. Unmapped addresses read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D4D0001
     - block code and revision
   * - 0x004
     - CONFIG
     - RW
     - 0x00000004
     - bits 2:0 beams_per_user K (the core clamps it to 2 to 4)
   * - 0x008
     - PIVOT_FLOOR
     - RW
     - 0x3F800000
     - bits 30:0 the FP32 pivot floor f, sign taken as 0
   * - 0x00C
     - CONTROL
     - WO
     - 0
     - bit 0 clear_errors: writing 1 clears the sticky STATUS bits; reads
       as 0
   * - 0x010
     - STATUS
     - RO
     - 0
     - sticky bits 0 header_error, 1 tlast_error, 2 sample_dropped, 3
       estimate_dropped, 4 pivot_floor; bit 8 config_busy; bits 31:16
       prb_count, PRBs answered modulo 2¹⁶

Bits without a field read as 0 and ignore writes. An exponent field of 0
in PIVOT_FLOOR is used as 1 and a field of 255 as 254, so f is always a
positive normal number.

The metal revision of release 1.5 reads ID as 0x4D4D0002 and adds
core_ready in STATUS bit 9 (The spare base and the metal revision).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Setup uncertainty
     - Hold uncertainty
   * - core_clk
     - 0.941 ns
     - 10 ns
     - 28 ps
     - 8 ps
   * - fabric_clk
     - 2.5 ns
     - 10 ns
     - 75 ps
     - 8 ps

The modes are ``func`` and ``shift``. In shift both clocks run at 100 MHz
from their own ports, and scan_en and scan_mode are 1. Setup is met at SS
(0.63 V, 100 °C) with 5% OCV, hold at SS and FF. Power and IR drop are
taken at TT.

core_rst_n is synchronized by two flip-flops on core_clk, for its
assertion and its release alike, because an asynchronous clear of the
handshake outputs could change them just as a neighbour samples them.
The synchronized reset clears sample_tready, estimate_tready,
layer_tvalid and layer_tlast at the next edge, and every other core register one cycle
later, so that no beat is taken or given by logic in reset. In scan_mode
the synchronizer's output follows the reset port. ASAP7's scan
flip-flops have no asynchronous reset, so every core register is reset
synchronously.

A core reset alone clears all core state and every PRB in flight.
core_rst_n must stay low for at least two core_clk periods with core_clk
running. sample_tready, estimate_tready, layer_tvalid and layer_tlast are
0 from the third core_clk edge after core_rst_n falls until after the
reset ends. After it, each input drops beats up to its next packet start, and pairing resumes
by PRB number. The registers keep their values, and the core takes the
configuration again before it accepts the first estimate beat. The sticky
bits then hold the events raised since the reset ended, until a CONTROL
write that ends after the release clears them, so a clear written before or
during the reset is dropped. A clear that ends at one of the first ten
fabric_clk edges after core_rst_n rises may be dropped or applied. The core
reset also reaches fabric_clk through a synchronizer, which holds the
mirrored status at its reset values until the first status transfer
after release.

fabric_rst_n is released synchronously to fabric_clk, as AHB-Lite
requires, so it serves directly as the fabric domain's synchronous reset
and is timed like the other AHB inputs. A transfer in the first cycle
after it rises is taken. A fabric reset alone returns the registers to
their defaults, and the core applies the new values only between PRBs:
each PRB uses the configuration in force when its header was accepted.

Configuration reaches core_clk through a four-phase request and
acknowledge handshake with two-flop synchronizers, and the core takes a
new configuration only between PRBs. Status returns the same way, in
transfers that repeat while the core runs. These handshakes, the core
reset synchronizer and the core reset's synchronizer into fabric_clk are
the only crossings.

One clock gate per unit stops it when idle, and synthesis infers gates on
register enables. Each unit gate is enabled by the unit's busy signal,
the synchronized core reset or scan_en, so that a reset reaches idle
units and every register shifts in scan. A register (flip-flop or latch)
counts as gated when a unit gate or an inferred gate lies on its clock
path, and a gate with its enable or test enable tied to 1 does not count.
At least 98.5% of the registers must be gated, and only those in the
table below may stay ungated. The routed layout of commit e33b289 leaves
130 of its 12,665 registers ungated (98.97% gated), which gives the floor a
margin of about 60 registers. The memories are not counted. They run on
the free core clock, because each is written by one unit and read by
another. The table gives the RTL's hierarchical register names without bit
indices, where ``*`` stands for any characters.

.. list-table:: Registers that stay ungated
   :header-rows: 1

   * - Registers
     - Clock
     - Reason
   * - ``*sync.stage1_q``, ``*sync.stage2_q``
     - core_clk, fabric_clk
     - The two-flop synchronizers of the core reset and of the handshakes
       must sample their input in every cycle.
   * - ``u_reset.core_reset_q``
     - core_clk
     - The synchronized core reset enables every unit gate, so its own
       clock can't wait for one.
   * - ``u_registers.*``
     - fabric_clk
     - The AHB-Lite register file has no unit gate, because a transfer can
       arrive in any cycle. Synthesis gates its wider registers that have
       an enable.
   * - ``u_registers.u_core.*``
     - core_clk
     - The core side of the register unit takes the events of every unit
       and runs both handshakes, so it has no unit gate either. Synthesis
       gates its wider registers that have an enable.
   * - ``*_ram*.enable_q``, ``*_ram*.write_q``, ``*_ram*.read_pending_q``
     - core_clk
     - The memory wrappers share the free core clock with their memories.
       These request registers load in every cycle and have no enable to
       gate.

Every flip-flop is a scan flip-flop, except those of the synchronizers.
Chains hold at most 300 flip-flops, each chain in one clock domain. The
scan ports stand in the RTL, with outputs at 0 until the chains are
stitched.

The 1.125 GHz grade
-------------------

Release 1.2 adds a grade of the block for an SoC that carries the
carrier's 273 PRBs on five instances instead of six. The grade has the
function, ports, memories, modes, scan ports, outline, pins and supply pins
of release 1.1, and only the functional core_clk period differs: 888 ps
(1.126 GHz) in place of 941 ps. The grade is synthesized, placed and
routed afresh at that period. Every other target of this specification
holds for it as stated, the port budgets included.

Five instances take up to 55 PRBs each in a 0.5 ms slot (273 / 5 = 54.6),
so each PRB must be equalized within 500 µs / 55 = 9,090 ns. That time a
PRB is a target of the grade: the bench's steady-state cycles a PRB times
the core_clk period must not exceed 9,090 ns. At the 941 ps of release 1.1
the measured 10,022 cycles take 9,431 ns. At 888 ps they take 8,900 ns,
and the target allows up to 10,236 cycles, 214 more than measured. Note
that 10,022 cycles alone would need a period of 907 ps at most, so the
grade's period leaves that margin for the PRB mix and for the testbench's
own bound of lane cycles + 40 (10,056 cycles for 8 layers and 16 beams).

The port budgets stay in picoseconds, because the neighbours' flip-flops
and the wires across the partitions don't get faster with this block. The
time left inside the block for a path between a port and its register is
the period less the budget and the 28 ps setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget, in and out
     - Left inside at 941 ps
     - Left inside at 888 ps
   * - ``sample_*``
     - 612 ps
     - 301 ps
     - 248 ps
   * - ``estimate_*``
     - 375 ps
     - 538 ps
     - 485 ps
   * - ``layer_*``
     - 425 ps
     - 488 ps
     - 435 ps
   * - ``ahb_*``, ``fabric_rst_n``
     - 1.25 ns on fabric_clk
     - 1,175 ps
     - 1,175 ps

The bounds that follow the period follow the grade's period: each core
scan port has half of it in functional use (444 ps), and the core reset and
the crossings are bounded to one period (888 ps) in that mode. In shift
mode the grade bounds the core reset and the crossings to one shift period
(10 ns), because the tester holds core_rst_n still while the chains shift
at 100 MHz and no shift captures data that crosses between the clocks.
Release 1.1 keeps its functional period for those bounds in shift mode.

The low-power version
---------------------

Release 1.3 adds a low-power version of the 941 ps part. It has the
function, ports, memories, period, modes, scan ports, outline, pins and
supply pins of release 1.1. Only the memories' clocks differ: each of the
16 memory clock pins takes its clock through a gate of its own, which
passes the edges at which that memory port is accessed and no other. The
RTL is that of release 1.1 with one more patch on the memory wrappers
(``lp/rtl.patch``), and the part is synthesized, placed and routed afresh
at 941 ps.

The memories' timing views charge 1.345 pJ on every edge of each clock
pin, whether the memory is enabled or not, so each pin costs 2.859 mW at
941 ps. Of the 68.6 mW that release 1.1 takes at TT on the workload,
45.7 mW is on these 16 pins (run r29). Most ports are accessed in a small
share of the cycles (table below), and gates that pass only the accessed
edges take 35.7 mW off. That leaves 10.1 mW on the pins, 7.6 mW of it on
the read pins of the two staging memories and of the coefficient memory,
which the data phase reads in 88.6% of the cycles. Release 1.1 less the
35.7 mW gives 33.0 mW, before the gates' own power.

.. list-table:: Targets of the low-power version
   :header-rows: 1

   * - Target
     - Low-power version
     - Release 1.1
   * - core_clk period, functional mode
     - 941 ps
     - 941 ps
   * - Power at TT on the workload, with the macro power of the limits
     - at most 40 mW, a goal of the part's limits
     - none (68.6 mW measured)
   * - Cycles a PRB on the workload (bench_prb_cycles)
     - at most 10,400
     - at most 10,400
   * - Every other target
     - as release 1.1
     -

The gates change no cycle of the schedule. On the workload the testbench
measures 10,022 cycles a PRB, and the run is cycle for cycle that of
release 1.1.

Memory clock gates
^^^^^^^^^^^^^^^^^^

Each gate is an ``ICGx4`` clock gate cell in the memory wrapper, through
the ``clock_gate`` module (instance ``icg``), in SLVT in the layout. Its
clock is core_clk, its enable is the registered request that the memory
samples at the same edge (``ren_in``, ``wen_in`` or ``ce_in``), and its
test enable is scan_en. The gate's latch takes the enable while the clock is low, so the
memory pin sees a rising edge at the edges at which the memory is enabled
and at no other. The memory takes the same accesses as in release 1.1.
Each register file has a ``read_gate`` on ``rclk`` and a ``write_gate``
on ``wclk``. An estimate memory has one ``macro_gate`` on ``clk``, whose
enable is the wrapper's own ``enable_q``, the OR of the writer's and the
lane sequencer's requests registered once more.

.. list-table:: Memory clock gates and their enables
   :header-rows: 1

   * - Memory
     - Pin
     - Gate
     - Enable, the register in the RTL
     - Cycles accessed on the workload (run r29)
   * - estimate_ram0
     - clk
     - ``macro_gate``
     - ``estimate_ram0.enable_q``, from ``u_writer.row_enable_q[0]`` and
       ``u_sequencer.estimate_read_enable_q[0]``
     - 4.91%
   * - estimate_ram1
     - clk
     - ``macro_gate``
     - ``estimate_ram1.enable_q``, from ``u_writer.row_enable_q[1]`` and
       ``u_sequencer.estimate_read_enable_q[1]``
     - 3.56%
   * - staging_ram0, staging_ram1
     - rclk
     - ``read_gate``
     - ``u_sequencer.staging_read_enable_q``
     - 88.62%
   * - staging_ram0, staging_ram1
     - wclk
     - ``write_gate``
     - ``u_capture.write_enable_q``
     - 27.99%
   * - power_ram0 to power_ram2
     - rclk
     - ``read_gate``
     - ``u_power.read_enable_q``
     - 1.55%
   * - power_ram0 to power_ram2
     - wclk
     - ``write_gate``
     - ``u_power.write_enable_q``
     - 0.78%
   * - gram_ram
     - rclk
     - ``read_gate``
     - ``u_inverse.read_enable_q``, which also carries the lanes' reads
       of G⁻¹ rows
     - 9.57%
   * - gram_ram
     - wclk
     - ``write_gate``
     - ``u_inverse.write_enable_q``
     - 4.19%
   * - coefficient_ram
     - rclk
     - ``read_gate``
     - ``u_sequencer.coefficient_read_enable_q``
     - 88.62%
   * - coefficient_ram
     - wclk
     - ``write_gate``
     - ``u_coefficient_scale.valid_q[2]``
     - 0.62%

The memory gates are not unit gates. A memory's gates serve its ports
alone, whichever unit makes the request. For this part the clock-gating
check counts the 16 memory clock pins beside the registers, on a row of
their own and in the total that the floor above bounds, and requires each
pin behind a gate of its own. The wrappers' own request registers stay on the free core clock, as
the table of registers that stay ungated gives them.

.. list-table:: Memory clock gates in use and in test
   :header-rows: 1

   * - Operation
     - scan_en, scan_mode
     - Memory clock pins
   * - functional
     - 0, 0
     - an edge at each cycle whose registered request is 1
   * - shift
     - 1, 1
     - every gate open, so each memory takes every edge of the shift
       clock, as in release 1.1
   * - capture
     - 0, 1
     - each gate follows its enable, so a memory takes the capture edge
       only if its request flip-flop holds 1 from the shifted pattern

In shift the request flip-flops are on the chains, so the memories take
whatever requests shift through them, and a shift can write the memories,
in release 1.1 as here.

A core reset clears the request registers with every other core register,
one edge after the handshake flip-flops (Clocks, resets and modes), and
the unit gates stay open during the reset so that the clear reaches
them. A request registered before that edge is still served, since the
memory samples it at the edge at which the register clears. From the next
edge on, every register file's gates stay shut until the reset ends. The
estimate memories' ``enable_q`` has no reset. It follows the requests of
the writer and the lane sequencer one edge later, so it falls one edge
after them, and an estimate memory can take one edge more than a register
file. No memory takes an edge after that while the reset lasts, and every
memory keeps its contents.

A fabric reset alone leaves the core running, and the memory gates go on
following their requests.

From power-up until the first core reset, the request registers,
``enable_q`` included, hold unknown values, and so do the gates' latches.
A memory may then take an edge or not, with unknown inputs. Release 1.1
took every edge with the same unknown requests. The first core reset
shuts the gates as above, and nothing written before it is used after it,
because every memory word is written before its value is used and the
totals-valid flag restarts the power totals.

The compact version
-------------------

Release 1.4 adds a compact version of the low-power part of release 1.3.
It has the function, ports, memories, period, modes and scan ports of
release 1.3 and the same sources (``rtl/`` with ``eco/rtl.patch``,
``lp/rtl.patch`` and ``fix/rtl.patch``). It is synthesized with the same settings at 941 ps, and
its netlist is byte-identical to that of the low-power version. Only the
outline differs. The part is laid out afresh in a smaller 3:2 die, and only
what follows from the outline changes:

* the abstract, whose pins stay on the same edges and in the same order as
  in release 1.3 and are spread along the shorter edges
* the M9 supply straps, at the pitch of release 1.3 over the smaller die
* the placement, with the memories, columns and bands fitted to the new
  core
* the clock trees, and with them the mean insertion delays to which the
  port budgets refer
* the scan chains, stitched again from the new placement

The part is therefore not a drop-in for release 1.1 or 1.3. Releases 1.0
to 1.3 stay as they are, and each builds and signs off as before.

The SoC carries six instances, so every square micron of the block counts
six times on the SoC. Releases 1.0 to 1.3 keep the outline that was fixed
at the RTL freeze, sized at 53% starting utilization, in which the standard
cells fill about 42% of the core that the memories leave (floorplan
document, Die). The compact version sizes its die with the floorplan
document's formula at 65% instead. The formula rounds the core height to
whole rows and fits the width to the area. For the part's netlist, with
8,641.3 µm² of standard cells after the scan swap, 4,844.4 µm² of memories
and about 2,604 taps, it gives the outline below.

.. list-table:: Outline of the compact version
   :header-rows: 1

   * - Figure
     - Compact version
     - Release 1.3
   * - Starting utilization
     - 65%
     - 53%
   * - Core
     - 178.038 × 117.180 µm
     - 197.154 × 129.870 µm
   * - Die
     - 182.358 × 121.500 µm
     - 201.474 × 134.190 µm
   * - Die area
     - 22,156.5 µm²
     - 27,035.8 µm²
   * - Standard cells in the core that the memories leave
     - about 54%
     - about 42%

The die is 18.0% smaller than that of release 1.3. Each instance saves
4,879 µm², and the SoC's six save about 29,300 µm².

.. list-table:: Targets of the compact version
   :header-rows: 1

   * - Target
     - Compact version
     - Release 1.3
   * - Die area
     - at most 22,400 µm², a goal of the part's limits
     - at most 27,036 µm², a goal of the part's limits
   * - Outline
     - 3:2, at 65% starting utilization within half a point
     - 3:2, at 53% starting utilization within half a point, fixed at the
       RTL freeze
   * - core_clk period, functional mode
     - 941 ps
     - 941 ps
   * - Power at TT on the workload, with the macro power of the limits
     - at most 40 mW, a goal of the part's limits
     - at most 40 mW, a goal of the part's limits
   * - Cycles a PRB on the workload (bench_prb_cycles)
     - at most 10,400
     - at most 10,400
   * - Drop-in for the outline and pins of release 1.1
     - not required
     - required
   * - Every other target
     - as release 1.3
     -

The die goal leaves room for a later netlist. At 65% it holds up to about
8,790 µm² of standard cells, and for this netlist it fails any outline
sized below about 64.4%.

The function and the cycles are those of release 1.3. On the workload the
testbench measures 10,022 cycles a PRB, and the run is cycle for cycle
that of release 1.3.

The spare base and the metal revision
-------------------------------------

A block that goes to silicon carries spare cells, so that a fault found
after the base layers are made can be mended by a change of metal and vias
alone. No earlier release has them: the ECO of release 1.1 placed two new
gates where fillers stood, which changes the base layers (floorplan
document, ECO of release 1.1). Release 1.5 adds spare cells to the compact
version of release 1.4 in two parts.

The spare base (``mmse_detector_spare``) has the function, netlist, ports,
memories, period, modes, scan ports, outline, pins, pin order and supply
straps of release 1.4. Its sources are those of release 1.4 (``rtl/`` with
``eco/rtl.patch``, ``lp/rtl.patch`` and ``fix/rtl.patch``), and its
netlist is release 1.4's synthesis with the estimate-path ECO (The
estimate-path ECO). The flow adds clusters of spare cells, fixed before global
placement (floorplan document, Spare cells), and lays the part out afresh,
so its placement, clock trees and scan chains are its own. Its abstract,
supply straps and pin order are those of release 1.4, and it is a drop-in
for release 1.4 only if the mean insertion delay of each clock lies within
5 ps of release 1.4's at SS, TT and FF, because the SoC balances its port
flip-flops to those figures (integration notes, The spare base and the
metal revision).

The metal revision (``mmse_detector_metal``) is made on the spare base's
routed layout by connecting spare cells with metal and vias alone. No cell
is added, removed, moved or resized, fillers included, and a repair after
the change uses spare cells too. Its abstract, clock trees and scan chains
are those of the spare base. It changes two fields of the register port,
both in the register unit on fabric_clk, each made by gates in front of the
existing read-data flip-flops:

.. list-table:: Register changes of the metal revision
   :header-rows: 1

   * - Register
     - Spare base
     - Metal revision
   * - ID
     - 0x4D4D0001
     - 0x4D4D0002
   * - STATUS bit 9
     - reserved, reads 0
     - core_ready: 1 while the core's end of the configuration link is out
       of reset as the fabric domain sees it, 0 in a core reset

Without core_ready, a CONTROL.clear_errors write that ends at one of the
first ten fabric edges after core_rst_n rises may be dropped or applied
(interface document, Core reset alone), and software cannot tell when a
clear will hold. core_ready is the synchronized link reset that the
register unit already holds, inverted. A clear whose write ends after a
STATUS read that returned core_ready = 1 is applied, under the bound on
both resets that the interface document gives (Core reset alone). The RTL
change is ``metal/rtl.patch``, applied after ``eco/rtl.patch`` and
``lp/rtl.patch``, and the testbench change is ``metal/tb.patch``.

The block places no decap cells. The kit's decap cells have no timing or
power view, so neither their capacitance nor their leakage can be figured,
and the tools take them for fillers: the hold ECO stage's filler removal
deletes every unlocked cell of their class and fills the gaps again with
fillers, while locked decap cells would take every gap of four sites or
more and leave no room for the stage's hold buffers.

Both parts have every target of release 1.4 (The compact version), with
the die kept at 182.358 × 121.500 µm, at most 22,157 µm². Their limits are
release 1.4's with that die bound.

.. list-table:: Targets of the spare base and the metal revision
   :header-rows: 1

   * - Target
     - Spare base
     - Metal revision
   * - Die area
     - at most 22,157 µm², release 1.4's die
     - at most 22,157 µm², the spare base's die
   * - core_clk period, functional mode
     - 941 ps
     - 941 ps
   * - Power at TT on the workload
     - at most 40 mW
     - at most 40 mW
   * - Cycles a PRB on the workload (bench_prb_cycles)
     - at most 10,400
     - at most 10,400
   * - Spare cells
     - about 1% of the standard-cell area, in clusters on a grid
     - the spare base's, those that the change uses connected
   * - Mean insertion delay
     - within 5 ps of release 1.4's at SS, TT and FF for a drop-in,
       otherwise a clock table of its own
     - the spare base's
   * - Base layers
     - laid out afresh
     - the spare base's, cell for cell

The estimate-path ECO
---------------------

Every part that is handed off carries the estimate-path change: release
1.1, the 1.125 GHz grade, the low-power version, the compact version, the
spare base and the metal revision. It keeps two rules of the interface
document (Estimates, Shared resources).

* The estimate writer passes the estimate half that it stored when it
  accepted a header to the context queue with that header, and the queue
  records it as the PRB's half and marks it busy, so the PRB's Gram and
  filter phases read the half that its rows were written to. The half
  offered by the queue can change in the cycle between the accept and
  header_valid, when a filter phase releases a half.
* The writer counts a packet's last row as a possible end of the packet
  only in the cycle in which the row moves at the pins, so an idle cycle
  before the last row leaves estimate_tready at 1.

The RTL change is ``fix/rtl.patch`` and its tests are in ``fix/tb.patch``,
applied after each part's own patches. Each part's layout is its own
synthesis of the sources without the change, laid out as before, with a
functional ECO on its last routed stage that adds three cells in place of
fillers and routes again only the nets whose pins changed (floorplan
document, The estimate-path ECO). The metal revision's change of metal and
vias is made on the spare base's layout with the ECO. Each part keeps its
own targets, and its equivalence reference is the synthesis of its sources
with the change.

Release 1.0, whose layout release 1.1's ECOs start from, does not carry
the change and is not handed off.
