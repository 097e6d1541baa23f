mmse_detector microarchitecture
===============================

This document gives the units of ``mmse_detector``, the signals between
them and the timing of each shared memory port. It follows the
specification and adds what you need to read or change the RTL.

Conventions
-----------

Every unit runs on core_clk unless it says otherwise, through its own
clock gate. A unit gives ``busy``, which is 1 in every cycle in which any
of its registers may change, including the cycle in which a request
arrives from outside. Its clock gate is enabled by ``busy``, by
``core_reset`` and by ``scan_en``.

``core_reset`` is active high and synchronous. It rises one cycle after
``handshake_reset``, which clears only sample_tready, estimate_tready and
layer_tvalid. Both come from ``core_reset_control``.

A pulse is one cycle long. A field that comes with a pulse is valid in
that cycle only. Requests to a memory wrapper in cycle c come from
flip-flops, and the wrapper's registered read data is valid in the cycle
that the table gives.

.. list-table:: Memory wrappers
   :header-rows: 1

   * - Wrapper
     - Macro
     - Ports
     - Read data
   * - estimate_memory
     - fakeram7_64x256
     - write request (write_enable, write_address[5:0],
       write_data[255:0]) and read request (read_enable,
       read_address[5:0]); a write and a read in one cycle is an error,
       and the write wins
     - cycle c + 3
   * - register_file_64x64
     - fakeregfile_64x64
     - write_enable, write_address[5:0], write_data[63:0], read_enable,
       read_address[5:0]
     - cycle c + 2
   * - register_file_128x64
     - fakeregfile_128x64
     - as above with 7-bit addresses
     - cycle c + 2

A read and a write of one address in one cycle of a register file return
unknown data. The design never does it.

Units
-----

core_reset_control
^^^^^^^^^^^^^^^^^^

Synchronizes core_rst_n by two flip-flops, for assertion and release
alike, and gives ``handshake_reset`` (combinational from the second
stage) and ``core_reset`` (one register later). In scan_mode the second
stage is replaced by core_rst_n. The port reaches that select through an
instantiated AND2x2 cell whose other input is scan_mode, so that in
functional mode, with scan_mode held at 0, the raw reset reaches nothing
but the synchronizer, whatever shape synthesis gives the rest of the
select. Without that cell, synthesis merged the select into the clock
gates' enables, and the crossing check found core_rst_n at their ENA pins.

sample_capture
^^^^^^^^^^^^^^

Owns the west port, its skid buffer and sample_tready (cleared by
handshake_reset). It writes each accepted beat into the staging memories
(two register_file_64x64, one address, ram0 bits 63:0 and ram1 bits
127:64) at word {slot[1:0], beat[3:0]}. It frames packets as the
specification says, padding a short packet with zero beats and dropping
the beats of a long one, so that every packet it starts has exactly 144
REs.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - re_count[2:0]
     - out
     - complete REs in staging, 0 to 4; an RE counts from the cycle after
       its last write
   * - re_slot[1:0]
     - out
     - slot of the oldest staged RE
   * - re_prb[7:0], re_first
     - out
     - PRB number of the oldest staged RE, and 1 when it is the first RE
       of its packet
   * - re_release
     - in
     - pulse: the oldest staged RE is no longer needed
   * - tlast_error
     - out
     - pulse

estimate_writer
^^^^^^^^^^^^^^^

Owns the north port, its skid buffer and estimate_tready (cleared by
handshake_reset). It decodes the header, assembles rows and writes them to
the estimate half that the lane sequencer grants. It holds
estimate_tready at 0 before a header while ``header_ready`` is 0 or
``config_valid`` is 0, and while ``ranker_reading`` is 1.

Because tready is registered and the skid buffer holds two beats, the
queue's ``header_ready`` comes too late to stop a header at the pins. The
writer therefore follows the framing at the pins, one beat behind them,
and counts the contexts and halves in use from each header taken there to
the release pulses. It lowers tready whenever the next beat can be a
header between packets and four contexts or both halves are in use. The
last row of a packet counts as a possible header in the cycle in which it
moves at the pins, since the beat at the pins is seen one cycle late.

The writer stores the half offered when it accepts a header and passes it
to the context queue with header_valid (``header_half``), and the queue
records that half for the PRB. Both rules come with the estimate-path
patch, which every part's sources carry (specification, The estimate-path
ECO).

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - header_ready
     - in
     - a context is free and an estimate half is free
   * - context_release, half_release
     - in
     - pulses: a context or an estimate half has been freed
   * - free_half
     - in
     - the half that the next valid header takes
   * - header_valid
     - out
     - pulse: a header was accepted
   * - header_half
     - out
     - with header_valid, the half that the header took
   * - header_n[3:0], header_n_valid, header_bundle, header_prb[7:0],
       header_sigma2[31:0], header_beams[2:0], header_floor[30:0]
     - out
     - with header_valid; beams and floor are the configuration in force
   * - row_valid, row_beam[5:0], row_data[255:0]
     - out
     - a row is written to estimate half free_half (taken at the header)
   * - beat_valid, beat_beam[5:0], beat_pair[1:0], beat_data[63:0]
     - out
     - each row beat of a valid packet, to beam power, zeros when padded
   * - packet_done
     - out
     - pulse: the last row of a valid packet has been written
   * - header_error, tlast_error
     - out
     - pulses

beam_power and beam_ranker
^^^^^^^^^^^^^^^^^^^^^^^^^^

beam_power takes the beats and keeps the totals in power_ram0 to
power_ram2 by read-modify-write, one read and one write per beam. It gives
``totals_done`` once the last write of the PRB has completed. beam_ranker
then reads rows 0 to 63, one a cycle, holding ``ranker_reading`` at 1, and
gives ``rank_done`` with the list. The two units share the power
memories' read request registers, which beam_power owns.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - rank_done
     - out
     - pulse, for the PRB of the last packet_done
   * - beam_list[95:0], beam_count[4:0]
     - out
     - with rank_done; entry k in bits 6k + 5 to 6k

lane_sequencer
^^^^^^^^^^^^^^

Holds the context queue, pairs the streams, picks the phases, drives the
lanes, the estimate memory's read request, the staging read, the
coefficient memory, gram_convert, coefficient_scale and output_scaler.
It frees estimate halves, gram_ram regions and coefficient halves.

inverse_sequencer and fma
^^^^^^^^^^^^^^^^^^^^^^^^^

The inverse sequencer owns both ports of gram_ram and the FMA. It offers
two side ports to the lane sequencer.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - start, start_region, start_n[3:0], start_floor[30:0]
     - in
     - pulse: invert the G held in words 36·region to 36·region + E − 1
   * - rows_free
     - in
     - level: words 72 to 103 may be written
   * - done
     - out
     - pulse: the 16-bit rows are written and the region is free
   * - pivot_floor, row_exponent[63:0], layer_exponent[63:0]
     - out
     - with done; E_l and c_l (signed) of layer l in bits 8l + 7 to 8l
   * - gram_write_valid, gram_write_address[6:0], gram_write_data[63:0]
     - in
     - a converted Gram entry, from gram_convert (whose own inputs are
       in_valid, in_ready, in_address, in_real and in_imag)
   * - gram_write_ready
     - out
     - the entry is taken in this cycle
   * - row_read, row_read_address[6:0]
     - in
     - a read of a 16-bit row word, served in this cycle
   * - row_read_data[63:0]
     - out
     - valid in cycle c + 3

ahb_registers
^^^^^^^^^^^^^

Runs the AHB-Lite slave on fabric_clk with fabric_rst_n, and the core end
of both handshakes on core_clk. It keeps the sticky status bits and the
PRB count in the core domain.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - config_valid
     - out
     - a configuration has been taken since the core reset
   * - config_beams[2:0], config_floor[30:0]
     - out
     - the configuration taken, floor exponent already clamped
   * - event_header_error, event_tlast_error, event_sample_dropped,
       event_estimate_dropped, event_pivot_floor, event_prb_answered
     - in
     - pulses from the units
