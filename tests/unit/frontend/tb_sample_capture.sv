// Sample capture unit bench

`timescale 1ns / 1ps

module tb_sample_capture;

  localparam int PACKET_BEATS = 2304;

  typedef struct packed {
    logic [127:0] data;
    logic [8:0]   user;
    logic         last;
  } beat_t;

  typedef struct {
    logic [7:0]   prb;
    logic         first;
    logic [127:0] words [16];
  } re_t;

  logic         clk = 1'b0;
  logic         gate;
  logic         gated_clk;
  logic         handshake_reset = 1'b1;
  logic         core_reset = 1'b1;
  logic         reset_request = 1'b1;

  logic [127:0] sample_tdata = '0;
  logic [8:0]   sample_tuser = '0;
  logic         sample_tvalid = 1'b0;
  logic         sample_tlast = 1'b0;
  logic         sample_tready;
  logic         staging_write_enable;
  logic [5:0]   staging_write_address;
  logic [127:0] staging_write_data;
  logic [2:0]   re_count;
  logic [1:0]   re_slot;
  logic [7:0]   re_prb;
  logic         re_first;
  logic         re_release = 1'b0;
  logic         tlast_error;
  logic         busy;

  // bench state
  beat_t        send_queue [$];
  re_t          expected [$];
  logic [127:0] staging [64];
  int           errors = 0;
  int           checks = 0;
  int           released = 0;
  int           tlast_errors_seen = 0;
  int           gap_percent = 0;
  int           release_percent = 100;
  int           full_cycles = 0;

  // reference framing state
  bit           model_open = 0;
  int           model_position = 0;
  re_t          model_re;
  int           model_tlast_errors = 0;

  always #0.5 clk = ~clk;

  // clock gate as the top builds it
  always_latch begin
    if (!clk) begin
      gate = busy | core_reset;
    end
  end

  assign gated_clk = clk & gate;

  sample_capture dut (
    .core_clk(gated_clk),
    .handshake_reset,
    .core_reset,
    .sample_tdata,
    .sample_tuser,
    .sample_tvalid,
    .sample_tlast,
    .sample_tready,
    .staging_write_enable,
    .staging_write_address,
    .staging_write_data,
    .re_count,
    .re_slot,
    .re_prb,
    .re_first,
    .re_release,
    .tlast_error,
    .busy
  );

  // reset timing of core_reset_control
  always @(posedge clk) begin
    handshake_reset <= reset_request;
    core_reset <= handshake_reset;
  end

  function automatic void fail(string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endfunction

  // reference model, fed with every beat that the port took
  function automatic void model_write(logic [127:0] word);
    model_re.words[model_position % 16] = word;
    if (model_position % 16 == 0) begin
      model_re.first = model_position == 0;
    end
    if (model_position % 16 == 15) begin
      expected.push_back(model_re);
    end
    model_position++;
    if (model_position == PACKET_BEATS) begin
      model_open = 0;
      model_position = 0;
    end
  endfunction

  function automatic void model_pad();
    while (model_open) begin
      model_write('0);
    end
  endfunction

  function automatic void model_beat(beat_t beat);
    if (model_open && beat.user[8]) begin
      model_tlast_errors++;
      model_pad();
    end
    if (!model_open) begin
      if (!beat.user[8]) begin
        return;
      end
      model_open = 1;
      model_position = 0;
      model_re.prb = beat.user[7:0];
    end
    model_write(beat.data);
    if (model_open && beat.last) begin
      model_tlast_errors++;
      model_pad();
    end else if (!model_open && !beat.last) begin
      model_tlast_errors++;
    end
  endfunction

  // sender: one beat per cycle unless a gap is drawn
  logic  offer = 1'b0;
  beat_t offered;

  always @(posedge clk) begin
    if (sample_tvalid && sample_tready) begin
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
    sample_tvalid <= offer;
    sample_tdata <= offer ? offered.data : {4{$urandom}};
    sample_tuser <= offer ? offered.user : 9'($urandom);
    sample_tlast <= offer ? offered.last : 1'($urandom);
  end

  // staging memory and lane sequencer stand-in
  logic release_next = 1'b0;

  always @(posedge clk) begin
    release_next = 1'b0;
    if (core_reset) begin
      expected.delete();
    end else begin
      if (staging_write_enable) begin
        for (int k = 0; k < int'(re_count); k++) begin
          if (staging_write_address[5:4] == 2'(int'(re_slot) + k)) begin
            fail($sformatf("write to staged slot %0d", staging_write_address[5:4]));
          end
        end
        staging[staging_write_address] = staging_write_data;
      end
      if (re_count == 3'd4) begin
        full_cycles++;
        if (sample_tready) begin
          fail("sample_tready high with four staged REs");
        end
      end
      if (re_count > 3'd4) begin
        fail($sformatf("re_count %0d", re_count));
      end
      if (tlast_error) begin
        tlast_errors_seen++;
      end
      // a release takes effect at the end of its cycle, so skip one cycle
      if (!re_release && re_count != 3'd0 && $urandom_range(99) < release_percent) begin
        check_oldest();
        release_next = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    re_release <= release_next;
  end

  function automatic void check_oldest();
    re_t want;
    checks++;
    released++;
    if (expected.size() == 0) begin
      fail("staged RE with none expected");
      return;
    end
    want = expected.pop_front();
    if (re_prb != want.prb || re_first != want.first) begin
      fail($sformatf("RE tag prb %0d first %0d, expected %0d %0d", re_prb, re_first, want.prb, want.first));
    end
    for (int beat = 0; beat < 16; beat++) begin
      if (staging[{re_slot, 4'(beat)}] != want.words[beat]) begin
        fail($sformatf("RE %0d beat %0d data %h, expected %h", released, beat, staging[{re_slot, 4'(beat)}], want.words[beat]));
        break;
      end
    end
  endfunction

  // stimulus
  function automatic void queue_packet(int prb, int count, int last_index);
    beat_t beat;
    for (int k = 0; k < count; k++) begin
      beat.data = {$urandom, $urandom, $urandom, $urandom};
      beat.user = {k == 0, 8'(prb)};
      beat.last = k == last_index;
      send_queue.push_back(beat);
    end
  endfunction

  function automatic void queue_junk(int count, bit with_last);
    beat_t beat;
    for (int k = 0; k < count; k++) begin
      beat.data = {$urandom, $urandom, $urandom, $urandom};
      beat.user = {1'b0, 8'($urandom)};
      beat.last = with_last && k == count - 1;
      send_queue.push_back(beat);
    end
  endfunction

  task automatic drain(string name);
    int idle = 0;
    while (idle < 200) begin
      @(posedge clk);
      if (send_queue.size() == 0 && !offer && re_count == 3'd0 && !staging_write_enable) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
    if (expected.size() != 0) begin
      fail($sformatf("%s: %0d REs never staged", name, expected.size()));
      expected.delete();
    end
    if (tlast_errors_seen != model_tlast_errors) begin
      fail($sformatf("%s: %0d tlast errors, expected %0d", name, tlast_errors_seen, model_tlast_errors));
    end
    checks++;
    $display("%s: %0d REs staged, %0d tlast errors, %0d errors so far", name, released, tlast_errors_seen, errors);
    released = 0;
    tlast_errors_seen = 0;
    model_tlast_errors = 0;
  endtask

  task automatic pulse_reset(int cycles);
    reset_request = 1'b1;
    repeat (cycles) @(posedge clk);
    reset_request = 1'b0;
    model_open = 0;
    model_position = 0;
    tlast_errors_seen = 0;
    model_tlast_errors = 0;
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
    repeat (3) @(posedge clk);

    // full packets at full rate
    for (int prb = 0; prb < 3; prb++) begin
      queue_packet(prb, PACKET_BEATS, PACKET_BEATS - 1);
    end
    start_time = $time;
    wait_taken(3 * PACKET_BEATS);
    if ($time - start_time > 3 * PACKET_BEATS + 4) begin
      fail($sformatf("full rate took %0t cycles for %0d beats", $time - start_time, 3 * PACKET_BEATS));
    end
    checks++;
    drain("full rate");

    // gaps on the port and a slow sequencer
    gap_percent = 30;
    release_percent = 2;
    for (int prb = 3; prb < 5; prb++) begin
      queue_packet(prb, PACKET_BEATS, PACKET_BEATS - 1);
    end
    drain("gaps, slow release");
    if (full_cycles == 0) begin
      fail("staging never filled");
    end
    gap_percent = 10;
    release_percent = 50;

    // early tlast
    queue_packet(10, 1, 0);
    queue_packet(11, 8, 7);
    queue_packet(12, 16, 15);
    queue_packet(13, 17, 16);
    queue_packet(14, 1001, 1000);
    queue_junk(20, 1'b0);
    queue_packet(15, 2303, 2302);
    queue_packet(16, PACKET_BEATS, PACKET_BEATS - 1);
    drain("early tlast");

    // late tlast, then junk beats between packets
    queue_packet(20, PACKET_BEATS + 1, PACKET_BEATS);
    queue_packet(21, PACKET_BEATS + 17, PACKET_BEATS + 16);
    queue_junk(40, 1'b1);
    queue_packet(22, PACKET_BEATS, -1);
    queue_junk(5, 1'b0);
    queue_packet(23, PACKET_BEATS, PACKET_BEATS - 1);
    drain("late tlast and junk");

    // start mark inside a packet
    queue_packet(30, 1, -1);
    queue_packet(31, 16, -1);
    queue_packet(32, 500, -1);
    queue_packet(33, PACKET_BEATS - 1, -1);
    queue_packet(34, PACKET_BEATS, PACKET_BEATS - 1);
    drain("start mark inside");

    // reset in the middle of a packet; the rest of it is dropped
    queue_packet(40, PACKET_BEATS, PACKET_BEATS - 1);
    wait_taken(1000);
    pulse_reset(4);
    queue_packet(41, PACKET_BEATS, PACKET_BEATS - 1);
    drain("reset mid-packet");

    // reset while staging is full and the port is stalled
    release_percent = 0;
    queue_packet(42, PACKET_BEATS, PACKET_BEATS - 1);
    repeat (200) @(posedge clk);
    pulse_reset(3);
    release_percent = 50;
    send_queue.delete();
    queue_junk(30, 1'b0);
    queue_packet(43, PACKET_BEATS, PACKET_BEATS - 1);
    drain("reset with staging full");

    // reset between packets
    pulse_reset(6);
    queue_packet(44, PACKET_BEATS, PACKET_BEATS - 1);
    drain("reset between packets");

    $display("sample_capture: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("sample_capture bench failed");
    end
    $finish;
  end

  initial begin
    #5000000;
    $error("sample_capture bench timed out");
    $finish;
  end

endmodule
