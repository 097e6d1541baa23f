// Estimate writer unit bench

`timescale 1ns / 1ps

module tb_estimate_writer;

  localparam int ROW_BEATS = 256;

  typedef struct packed {
    logic [63:0] data;
    logic        header;
    logic        last;
  } beat_t;

  typedef struct packed {
    logic [3:0]  n;
    logic        n_valid;
    logic        bundle;
    logic [7:0]  prb;
    logic [31:0] sigma2;
  } header_t;

  typedef struct packed {
    logic [5:0]  beam;
    logic [1:0]  pair;
    logic [63:0] data;
  } row_beat_t;

  logic         clk = 1'b0;
  logic         gate;
  logic         gated_clk;
  logic         handshake_reset = 1'b1;
  logic         core_reset = 1'b1;
  logic         reset_request = 1'b1;

  logic [63:0]  estimate_tdata = '0;
  logic         estimate_tuser = 1'b0;
  logic         estimate_tvalid = 1'b0;
  logic         estimate_tlast = 1'b0;
  logic         estimate_tready;
  logic         header_ready = 1'b1;
  logic         free_half = 1'b0;
  logic         config_valid = 1'b0;
  logic [2:0]   config_beams = '0;
  logic [30:0]  config_floor = '0;
  logic         ranker_reading = 1'b0;
  logic         context_release = 1'b0;
  logic         half_release = 1'b0;
  logic         header_valid;
  logic [3:0]   header_n;
  logic         header_n_valid;
  logic         header_bundle;
  logic [7:0]   header_prb;
  logic [31:0]  header_sigma2;
  logic [2:0]   header_beams;
  logic [30:0]  header_floor;
  logic         row_valid;
  logic [1:0]   row_enable;
  logic         row_half;
  logic [5:0]   row_beam;
  logic [255:0] row_data;
  logic         beat_valid;
  logic [5:0]   beat_beam;
  logic [1:0]   beat_pair;
  logic [63:0]  beat_data;
  logic         packet_done;
  logic         header_error;
  logic         tlast_error;
  logic         busy;

  // bench state
  beat_t        send_queue [$];
  header_t      expected_headers [$];
  row_beat_t    expected_beats [$];
  int           expected_halves [$];
  int           errors = 0;
  int           checks = 0;
  int           gap_percent = 0;
  int           ready_percent = 100;
  int           ranker_cycles = 70;
  int           headers_seen = 0;
  int           rows_seen = 0;
  int           done_seen = 0;
  int           header_errors_seen = 0;
  int           tlast_errors_seen = 0;

  // reference framing state
  bit           model_open = 0;
  bit           model_valid = 0;
  int           model_position = 0;
  int           model_packets = 0;
  int           model_header_errors = 0;
  int           model_tlast_errors = 0;

  always #0.5 clk = ~clk;

  always_latch begin
    if (!clk) begin
      gate = busy | core_reset;
    end
  end

  assign gated_clk = clk & gate;

  estimate_writer dut (
    .core_clk(gated_clk),
    .handshake_reset,
    .core_reset,
    .estimate_tdata,
    .estimate_tuser,
    .estimate_tvalid,
    .estimate_tlast,
    .estimate_tready,
    .header_ready,
    .free_half,
    .config_valid,
    .config_beams,
    .config_floor,
    .ranker_reading,
    .context_release,
    .half_release,
    .header_valid,
    .header_n,
    .header_n_valid,
    .header_bundle,
    .header_prb,
    .header_sigma2,
    .header_beams,
    .header_floor,
    .row_valid,
    .row_enable,
    .row_half,
    .row_beam,
    .row_data,
    .beat_valid,
    .beat_beam,
    .beat_pair,
    .beat_data,
    .packet_done,
    .header_error,
    .tlast_error,
    .busy
  );

  always @(posedge clk) begin
    handshake_reset <= reset_request;
    core_reset <= handshake_reset;
  end

  function automatic void fail(string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endfunction

  // reference model, fed with every beat that the port took
  function automatic void model_row(logic [63:0] word);
    row_beat_t beat;
    if (model_valid) begin
      beat.beam = 6'(model_position / 4);
      beat.pair = 2'(model_position % 4);
      beat.data = word;
      expected_beats.push_back(beat);
    end
    model_position++;
    if (model_position == ROW_BEATS) begin
      model_open = 0;
    end
  endfunction

  function automatic void model_pad();
    while (model_open) begin
      model_row('0);
    end
  endfunction

  function automatic void model_beat(beat_t beat);
    header_t header;
    if (model_open && beat.header) begin
      model_tlast_errors++;
      model_pad();
    end
    if (!model_open) begin
      if (!beat.header) begin
        return;
      end
      header.n = beat.data[3:0];
      header.n_valid = beat.data[3:0] >= 4'd2 && beat.data[3:0] <= 4'd8;
      header.bundle = beat.data[4];
      header.prb = beat.data[15:8];
      header.sigma2 = beat.data[63:32];
      expected_headers.push_back(header);
      model_open = 1;
      model_valid = header.n_valid;
      model_position = 0;
      model_packets++;
      if (!header.n_valid) begin
        model_header_errors++;
      end
      if (beat.last) begin
        model_tlast_errors++;
        model_pad();
      end
      return;
    end
    model_row(beat.data);
    if (model_open && beat.last) begin
      model_tlast_errors++;
      model_pad();
    end else if (!model_open && !beat.last) begin
      model_tlast_errors++;
    end
  endfunction

  // sender
  logic  offer = 1'b0;
  beat_t offered;

  always @(posedge clk) begin
    if (estimate_tvalid && estimate_tready) begin
      if (handshake_reset) begin
        model_open = 0;
      end else begin
        model_beat(offered);
      end
      offer = 1'b0;
      if (send_queue.size() > 0) begin
        void'(send_queue.pop_front());
      end
    end
    if (!offer && send_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
      offer = 1'b1;
      offered = send_queue[0];
    end
  end

  always @(negedge clk) begin
    estimate_tvalid <= offer;
    estimate_tdata <= offer ? offered.data : {$urandom, $urandom};
    estimate_tuser <= offer ? offered.header : 1'($urandom);
    estimate_tlast <= offer ? offered.last : 1'($urandom);
  end

  // neighbours: context admission, configuration and the ranker's read
  logic        accept_ready;
  logic        accept_config;
  logic        accept_reading;
  logic        accept_half;
  logic [2:0]  accept_beams;
  logic [30:0] accept_floor;
  int          ranker_left = 0;
  int          reading_cycles = 0;
  int          last_row_cycle = -10;
  int          cycle = 0;
  logic        next_ready = 1'b1;
  logic        next_half = 1'b0;
  logic        next_reading = 1'b0;
  logic        next_context_release = 1'b0;
  logic        next_half_release = 1'b0;
  logic [2:0]  next_beams = '0;
  logic [30:0] next_floor = '0;
  int          packet_half = 0;
  logic [255:0] assembled;

  always @(posedge clk) begin
    cycle++;
    if (core_reset) begin
      expected_headers.delete();
      expected_beats.delete();
      expected_halves.delete();
      ranker_left = 0;
      next_reading = 1'b0;
    end else begin
      // headers, with the configuration of the cycle they were taken in
      if (header_valid) begin
        header_t want;
        headers_seen++;
        checks++;
        if (!accept_ready || !accept_config || accept_reading) begin
          fail("header taken while held");
        end
        if (cycle - last_row_cycle <= 2) begin
          fail("header taken before packet_done reached the ranker");
        end
        if (expected_headers.size() == 0) begin
          fail("header with none expected");
        end else begin
          want = expected_headers.pop_front();
          if (header_n != want.n || header_n_valid != want.n_valid || header_bundle != want.bundle
              || header_prb != want.prb || header_sigma2 != want.sigma2) begin
            fail($sformatf("header n %0d/%0d bundle %0d prb %0d sigma2 %h, expected %0d/%0d %0d %0d %h",
                           header_n, header_n_valid, header_bundle, header_prb, header_sigma2,
                           want.n, want.n_valid, want.bundle, want.prb, want.sigma2));
          end
          if (header_beams != accept_beams || header_floor != accept_floor) begin
            fail("header configuration differs from the one in force");
          end
        end
        if (header_n_valid) begin
          packet_half = int'(accept_half);
          next_half = ~next_half;
        end
      end
      if (header_error) begin
        header_errors_seen++;
      end
      if (tlast_error) begin
        tlast_errors_seen++;
      end

      // beats to beam power
      if (beat_valid) begin
        row_beat_t want;
        checks++;
        if (expected_beats.size() == 0) begin
          fail("row beat with none expected");
        end else begin
          want = expected_beats.pop_front();
          if (beat_beam != want.beam || beat_pair != want.pair || beat_data != want.data) begin
            fail($sformatf("beat beam %0d pair %0d data %h, expected %0d %0d %h",
                           beat_beam, beat_pair, beat_data, want.beam, want.pair, want.data));
          end
          assembled[64*want.pair +: 64] = want.data;
        end
      end

      // rows to the estimate memory
      if (row_valid != (row_enable != 2'b00) || row_enable == 2'b11) begin
        fail("row_valid and row_enable disagree");
      end
      if (row_valid) begin
        rows_seen++;
        checks++;
        if (row_half != 1'(packet_half) || row_enable[packet_half] != 1'b1) begin
          fail($sformatf("row written to half %0d, expected %0d", row_half, packet_half));
        end
        if (row_data != assembled) begin
          fail($sformatf("row %0d data differs from its beats", row_beam));
        end
        if (row_beam == 6'd63) begin
          last_row_cycle = cycle;
        end
      end
      if (packet_done) begin
        done_seen++;
        checks++;
        if (cycle != last_row_cycle + 1) begin
          fail("packet_done not in the cycle after the last row write");
        end
        ranker_left = ranker_cycles;
      end

      // the ranker reads from the cycle after packet_done
      next_reading = ranker_left > 0;
      if (ranker_left > 0) begin
        ranker_left--;
      end
      if (ranker_reading) begin
        reading_cycles++;
      end
      if (accept_reading && estimate_tready) begin
        fail("estimate_tready high in the cycle after ranker_reading");
      end
    end

    // Free each context and half as soon as its header is decoded, so that
    // the port admission sees only headers in flight.
    next_context_release = header_valid & ~core_reset;
    next_half_release = header_valid & header_n_valid & ~core_reset;

    // values in force in this cycle, for the header taken in it
    accept_ready = header_ready;
    accept_config = config_valid;
    accept_reading = ranker_reading;
    accept_half = free_half;
    accept_beams = config_beams;
    accept_floor = config_floor;

    if ($urandom_range(99) < 10) begin
      next_ready = $urandom_range(99) < ready_percent;
    end
    next_beams = 3'($urandom);
    next_floor = 31'($urandom);
  end

  always @(negedge clk) begin
    header_ready <= next_ready;
    free_half <= next_half;
    ranker_reading <= next_reading;
    context_release <= next_context_release;
    half_release <= next_half_release;
    config_beams <= next_beams;
    config_floor <= next_floor;
  end

  // stimulus
  function automatic void queue_packet(int n, int bundle, int prb, int rows, int last_index);
    beat_t beat;
    beat.data = {$urandom, 16'($urandom), 8'(prb), 3'($urandom), 1'(bundle), 4'(n)};
    beat.header = 1'b1;
    beat.last = last_index == -2;
    send_queue.push_back(beat);
    for (int k = 0; k < rows; k++) begin
      beat.data = {$urandom, $urandom};
      beat.header = 1'b0;
      beat.last = k == last_index;
      send_queue.push_back(beat);
    end
  endfunction

  function automatic void queue_junk(int count);
    beat_t beat;
    for (int k = 0; k < count; k++) begin
      beat.data = {$urandom, $urandom};
      beat.header = 1'b0;
      beat.last = 1'($urandom);
      send_queue.push_back(beat);
    end
  endfunction

  task automatic drain(string name);
    int idle = 0;
    while (idle < 300) begin
      @(posedge clk);
      if (send_queue.size() == 0 && !offer && !header_valid && !beat_valid && !row_valid && !ranker_reading) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
    if (expected_headers.size() != 0 || expected_beats.size() != 0) begin
      fail($sformatf("%s: %0d headers and %0d beats never seen", name, expected_headers.size(), expected_beats.size()));
      expected_headers.delete();
      expected_beats.delete();
    end
    if (header_errors_seen != model_header_errors || tlast_errors_seen != model_tlast_errors) begin
      fail($sformatf("%s: %0d header and %0d tlast errors, expected %0d and %0d", name,
                     header_errors_seen, tlast_errors_seen, model_header_errors, model_tlast_errors));
    end
    checks++;
    $display("%s: %0d headers, %0d rows, %0d done, %0d header errors, %0d tlast errors, %0d errors so far",
             name, headers_seen, rows_seen, done_seen, header_errors_seen, tlast_errors_seen, errors);
    headers_seen = 0;
    rows_seen = 0;
    done_seen = 0;
    header_errors_seen = 0;
    tlast_errors_seen = 0;
    model_header_errors = 0;
    model_tlast_errors = 0;
  endtask

  task automatic pulse_reset(int cycles);
    reset_request = 1'b1;
    config_valid = 1'b0;
    repeat (cycles) @(posedge clk);
    reset_request = 1'b0;
    model_open = 0;
    header_errors_seen = 0;
    tlast_errors_seen = 0;
    model_header_errors = 0;
    model_tlast_errors = 0;
    repeat (20) @(posedge clk);
    config_valid = 1'b1;
  endtask

  task automatic wait_taken(int beats);
    int target = send_queue.size() - beats;
    while (send_queue.size() > target) begin
      @(posedge clk);
    end
  endtask

  initial begin
    realtime start_time;
    repeat (5) @(posedge clk);
    reset_request = 1'b0;

    // nothing is taken before the configuration
    queue_packet(4, 1, 0, ROW_BEATS, ROW_BEATS - 1);
    repeat (100) @(posedge clk);
    if (headers_seen != 0 || send_queue.size() < ROW_BEATS - 1) begin
      fail("estimate beats taken before config_valid");
    end
    config_valid = 1'b1;
    drain("first packet after config");

    // back-to-back valid packets at full rate, n = 2 to 8
    ranker_cycles = 0;
    start_time = $time;
    for (int n = 2; n <= 8; n++) begin
      queue_packet(n, int'(n == 2), n, ROW_BEATS, ROW_BEATS - 1);
    end
    wait_taken(7 * (ROW_BEATS + 1));
    if ($time - start_time > 7 * (ROW_BEATS + 1) + 7 * 6) begin
      fail($sformatf("seven packets took %0t cycles", $time - start_time));
    end
    checks++;
    drain("n = 2 to 8 back to back");

    // invalid layer counts consume their rows
    ranker_cycles = 70;
    gap_percent = 20;
    ready_percent = 60;
    queue_packet(0, 0, 20, ROW_BEATS, ROW_BEATS - 1);
    queue_packet(1, 1, 21, ROW_BEATS, ROW_BEATS - 1);
    queue_packet(4, 0, 22, ROW_BEATS, ROW_BEATS - 1);
    queue_packet(9, 0, 23, ROW_BEATS, ROW_BEATS - 1);
    queue_packet(15, 0, 24, ROW_BEATS, ROW_BEATS - 1);
    queue_packet(8, 0, 25, ROW_BEATS, ROW_BEATS - 1);
    drain("invalid layer counts");

    // early and late tlast, header with tlast, junk
    queue_packet(3, 0, 30, 1, 0);
    queue_packet(3, 0, 31, 100, 99);
    queue_junk(7);
    queue_packet(9, 0, 32, 100, 99);
    queue_packet(5, 0, 33, 0, -2);
    queue_packet(6, 0, 34, ROW_BEATS + 3, ROW_BEATS + 2);
    queue_junk(20);
    queue_packet(7, 0, 35, ROW_BEATS, -1);
    queue_packet(2, 0, 36, ROW_BEATS, ROW_BEATS - 1);
    drain("tlast errors and junk");

    // header inside a packet
    queue_packet(4, 0, 40, 3, -1);
    queue_packet(4, 0, 41, 255, -1);
    queue_packet(0, 0, 42, 10, -1);
    queue_packet(4, 0, 43, ROW_BEATS, ROW_BEATS - 1);
    drain("header inside a packet");

    // reset in the middle of a packet
    queue_packet(5, 0, 50, ROW_BEATS, ROW_BEATS - 1);
    wait_taken(120);
    pulse_reset(4);
    queue_packet(5, 0, 51, ROW_BEATS, ROW_BEATS - 1);
    drain("reset mid-packet");

    // reset while the ranker holds the port
    ranker_cycles = 400;
    queue_packet(6, 0, 52, ROW_BEATS, ROW_BEATS - 1);
    queue_packet(6, 0, 53, ROW_BEATS, ROW_BEATS - 1);
    wait_taken(ROW_BEATS + 3);
    repeat (50) @(posedge clk);
    pulse_reset(3);
    ranker_cycles = 70;
    queue_packet(2, 0, 54, ROW_BEATS, ROW_BEATS - 1);
    drain("reset while held");

    // reset between packets
    pulse_reset(5);
    queue_packet(3, 1, 55, ROW_BEATS, ROW_BEATS - 1);
    drain("reset between packets");

    if (reading_cycles == 0) begin
      fail("ranker_reading never raised");
    end
    $display("estimate_writer: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("estimate_writer bench failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("estimate_writer bench timed out");
    $finish;
  end

endmodule
