// Beam power and ranker unit bench

`timescale 1ns / 1ps

module tb_beam_power_ranker;

  localparam int TOTAL_MAX = 1048575;

  typedef struct packed {
    logic [63:0] data;
    logic        header;
    logic        last;
  } beat_t;

  typedef struct {
    int          n;
    int          bundle;
    int          beams;
    logic [31:0] words [64][8];
  } packet_t;

  typedef struct {
    int count;
    int list [16];
  } rank_t;

  logic         clk = 1'b0;
  logic         handshake_reset = 1'b1;
  logic         core_reset = 1'b1;
  logic         reset_request = 1'b1;

  logic [63:0]  estimate_tdata = '0;
  logic         estimate_tuser = 1'b0;
  logic         estimate_tvalid = 1'b0;
  logic         estimate_tlast = 1'b0;
  logic         estimate_tready;
  logic [2:0]   config_beams = 3'd4;
  logic         ranker_reading;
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
  logic         ranker_read;
  logic [5:0]   ranker_read_address;
  logic         power_read_enable;
  logic [5:0]   power_read_address;
  logic [63:0]  power_read_data [3];
  logic         power_write_enable;
  logic [5:0]   power_write_address;
  logic [63:0]  power_write_data [3];
  logic         totals_done;
  logic         rank_done;
  logic [95:0]  beam_list;
  logic [4:0]   beam_count;
  logic         writer_busy;
  logic         power_busy;
  logic         ranker_busy;
  logic         writer_gate;
  logic         power_gate;
  logic         ranker_gate;
  logic         writer_clk;
  logic         power_clk;
  logic         ranker_clk;

  // bench state
  beat_t        send_queue [$];
  packet_t      configured [$];
  rank_t        expected_ranks [$];
  int           reference [64][8];
  bit           totals_valid = 0;
  int           errors = 0;
  int           checks = 0;
  int           totals_seen = 0;
  int           ranks_seen = 0;
  int           saturated_seen = 0;
  int           gap_percent = 0;
  int           packets_sent = 0;

  always #0.5 clk = ~clk;

  // one clock gate per unit, as at the top
  always_latch begin
    if (!clk) begin
      writer_gate = writer_busy | core_reset;
      power_gate = power_busy | core_reset;
      ranker_gate = ranker_busy | core_reset;
    end
  end

  assign writer_clk = clk & writer_gate;
  assign power_clk = clk & power_gate;
  assign ranker_clk = clk & ranker_gate;

  estimate_writer u_writer (
    .core_clk(writer_clk),
    .handshake_reset,
    .core_reset,
    .estimate_tdata,
    .estimate_tuser,
    .estimate_tvalid,
    .estimate_tlast,
    .estimate_tready,
    .header_ready(1'b1),
    .free_half(1'b0),
    .config_valid(1'b1),
    .config_beams,
    .config_floor(31'd0),
    .ranker_reading,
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
    .busy(writer_busy)
  );

  beam_power u_power (
    .core_clk(power_clk),
    .core_reset,
    .header_valid,
    .header_n_valid,
    .header_bundle,
    .beat_valid,
    .beat_beam,
    .beat_pair,
    .beat_data,
    .ranker_read,
    .ranker_read_address,
    .power_read_enable,
    .power_read_address,
    .power_read_data0(power_read_data[0]),
    .power_read_data1(power_read_data[1]),
    .power_read_data2(power_read_data[2]),
    .power_write_enable,
    .power_write_address,
    .power_write_data0(power_write_data[0]),
    .power_write_data1(power_write_data[1]),
    .power_write_data2(power_write_data[2]),
    .totals_done,
    .busy(power_busy)
  );

  beam_ranker u_ranker (
    .core_clk(ranker_clk),
    .core_reset,
    .header_valid,
    .header_n_valid,
    .header_n,
    .header_beams,
    .packet_done,
    .totals_done,
    .ranker_read,
    .ranker_read_address,
    .power_read_data0(power_read_data[0]),
    .power_read_data1(power_read_data[1]),
    .power_read_data2(power_read_data[2]),
    .ranker_reading,
    .rank_done,
    .beam_list,
    .beam_count,
    .busy(ranker_busy)
  );

  for (genvar k = 0; k < 3; k++) begin : power_ram
    register_file_64x64 u_ram (
      .clk(clk),
      .write_enable(power_write_enable),
      .write_address(power_write_address),
      .write_data(power_write_data[k]),
      .read_enable(power_read_enable),
      .read_address(power_read_address),
      .read_data(power_read_data[k])
    );
  end

  always @(posedge clk) begin
    handshake_reset <= reset_request;
    core_reset <= handshake_reset;
  end

  function automatic void fail(string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endfunction

  // reference: totals, then lists and merge
  function automatic int power_of(logic [31:0] word);
    int i = int'(signed'(word[15:0]));
    int q = int'(signed'(word[31:16]));
    longint energy = longint'(i * i) + longint'(q * q);
    return int'(energy >> 15);
  endfunction

  function automatic void model_packet(packet_t packet);
    bit   start;
    int   depth;
    int   lists [8][4];
    bit   taken [64];
    rank_t rank;
    if (packet.n < 2 || packet.n > 8) begin
      return;
    end
    start = packet.bundle != 0 || !totals_valid;
    totals_valid = 1;
    for (int beam = 0; beam < 64; beam++) begin
      for (int user = 0; user < 8; user++) begin
        int total = (start ? 0 : reference[beam][user]) + power_of(packet.words[beam][user]);
        reference[beam][user] = total > TOTAL_MAX ? TOTAL_MAX : total;
      end
    end
    depth = packet.beams < 2 ? 2 : packet.beams > 4 ? 4 : packet.beams;
    for (int user = 0; user < packet.n; user++) begin
      for (int entry = 0; entry < depth; entry++) begin
        int best = -1;
        for (int beam = 0; beam < 64; beam++) begin
          bit used = 0;
          for (int earlier = 0; earlier < entry; earlier++) begin
            if (lists[user][earlier] == beam) begin
              used = 1;
            end
          end
          if (!used && (best < 0 || reference[beam][user] > reference[best][user])) begin
            best = beam;
          end
        end
        lists[user][entry] = best;
      end
    end
    rank.count = 0;
    for (int entry = 0; entry < depth; entry++) begin
      for (int user = 0; user < packet.n; user++) begin
        if (rank.count < 16 && !taken[lists[user][entry]]) begin
          taken[lists[user][entry]] = 1;
          rank.list[rank.count] = lists[user][entry];
          rank.count++;
        end
      end
    end
    expected_ranks.push_back(rank);
  endfunction

  // sender
  logic  offer = 1'b0;
  beat_t offered;

  always @(posedge clk) begin
    if (estimate_tvalid && estimate_tready) begin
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
    estimate_tuser <= offer ? offered.header : 1'b0;
    estimate_tlast <= offer ? offered.last : 1'b0;
    config_beams <= configured.size() > 0 ? 3'(configured[0].beams) : 3'd4;
  end

  // checks at the units' outputs
  always @(posedge clk) begin
    if (!core_reset) begin
      if (power_read_enable && power_write_enable && power_read_address == power_write_address) begin
        fail("power row read and written together");
      end
      if (header_valid) begin
        packet_t packet;
        if (configured.size() == 0) begin
          fail("header with no packet sent");
        end else begin
          packet = configured.pop_front();
          if (int'(header_n) != packet.n || int'(header_beams) != packet.beams) begin
            fail("header fields differ from the packet");
          end
          model_packet(packet);
        end
      end
      if (totals_done) begin
        totals_seen++;
        check_totals();
      end
      if (rank_done) begin
        ranks_seen++;
        check_rank();
      end
    end
  end

  function automatic void check_totals();
    int          stored;
    logic [63:0] row [3];
    checks++;
    for (int beam = 0; beam < 64; beam++) begin
      row[0] = power_ram[0].u_ram.macro.memory[beam];
      row[1] = power_ram[1].u_ram.macro.memory[beam];
      row[2] = power_ram[2].u_ram.macro.memory[beam];
      for (int user = 0; user < 8; user++) begin
        stored = int'(row[user / 3][20 * (user % 3) +: 20]);
        if (stored == TOTAL_MAX) begin
          saturated_seen++;
        end
        if (stored != reference[beam][user]) begin
          fail($sformatf("total beam %0d user %0d is %0d, expected %0d", beam, user, stored, reference[beam][user]));
          return;
        end
      end
      if (row[0][63:60] != 0 || row[1][63:60] != 0 || row[2][63:40] != 0) begin
        fail("unused power bits written");
        return;
      end
    end
  endfunction

  function automatic void check_rank();
    rank_t want;
    checks++;
    if (expected_ranks.size() == 0) begin
      fail("rank_done with no ranking expected");
      return;
    end
    want = expected_ranks.pop_front();
    if (int'(beam_count) != want.count) begin
      fail($sformatf("beam_count %0d, expected %0d", beam_count, want.count));
      return;
    end
    for (int k = 0; k < want.count; k++) begin
      if (int'(beam_list[6*k +: 6]) != want.list[k]) begin
        fail($sformatf("beam_list entry %0d is %0d, expected %0d", k, beam_list[6*k +: 6], want.list[k]));
        return;
      end
    end
  endfunction

  // stimulus
  function automatic logic [31:0] iq(int i, int q);
    return {16'(q), 16'(i)};
  endfunction

  function automatic logic [31:0] random_iq(int range);
    return iq($urandom_range(2 * range) - range, $urandom_range(2 * range) - range);
  endfunction

  function automatic void queue_packet(packet_t packet);
    beat_t beat;
    beat.data = {32'($urandom), 16'd0, 8'(packets_sent), 3'd0, 1'(packet.bundle), 4'(packet.n)};
    packets_sent++;
    beat.header = 1'b1;
    beat.last = 1'b0;
    send_queue.push_back(beat);
    for (int beam = 0; beam < 64; beam++) begin
      for (int pair = 0; pair < 4; pair++) begin
        beat.data = {packet.words[beam][2*pair+1], packet.words[beam][2*pair]};
        beat.header = 1'b0;
        beat.last = beam == 63 && pair == 3;
        send_queue.push_back(beat);
      end
    end
    configured.push_back(packet);
  endfunction

  function automatic packet_t random_packet(int n, int bundle, int beams, int range);
    packet_t packet;
    packet.n = n;
    packet.bundle = bundle;
    packet.beams = beams;
    for (int beam = 0; beam < 64; beam++) begin
      for (int user = 0; user < 8; user++) begin
        packet.words[beam][user] = random_iq(range);
      end
    end
    return packet;
  endfunction

  task automatic drain(string name);
    int idle = 0;
    while (idle < 300) begin
      @(posedge clk);
      if (send_queue.size() == 0 && !offer && !beat_valid && !power_busy && !ranker_busy) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
    if (expected_ranks.size() != 0 || configured.size() != 0) begin
      fail($sformatf("%s: %0d rankings never done", name, expected_ranks.size()));
      expected_ranks.delete();
      configured.delete();
    end
    checks++;
    $display("%s: %0d totals checked, %0d rankings checked, %0d errors so far", name, totals_seen, ranks_seen, errors);
    totals_seen = 0;
    ranks_seen = 0;
  endtask

  initial begin
    packet_t packet;
    repeat (5) @(posedge clk);
    reset_request = 1'b0;
    repeat (5) @(posedge clk);

    // random estimates over n and K, including K outside 2 to 4
    for (int k = 0; k < 14; k++) begin
      queue_packet(random_packet(2 + k % 7, int'(k % 5 == 0), k % 8, 32767));
    end
    drain("random n and K");

    // small powers give many ties, which keep the earlier beam ahead
    gap_percent = 15;
    for (int k = 0; k < 8; k++) begin
      queue_packet(random_packet(8 - k % 3, int'(k == 0), 2 + k % 3, 300));
    end
    drain("ties");

    // all equal: the first beams win, and the merge skips beams already taken
    packet = random_packet(8, 1, 4, 0);
    queue_packet(packet);
    packet = random_packet(3, 1, 3, 0);
    for (int user = 0; user < 8; user++) begin
      packet.words[60][user] = iq(200, 0);
    end
    queue_packet(packet);
    drain("equal totals");

    // after the shift a stronger later beam beats a weaker earlier one,
    // and energies that truncate to one power tie
    packet = random_packet(4, 1, 4, 0);
    packet.words[3][0] = iq(181, 0);
    packet.words[40][0] = iq(182, 0);
    packet.words[10][1] = iq(200, 0);
    packet.words[20][1] = iq(255, 0);
    packet.words[5][2] = iq(-32768, 0);
    packet.words[6][2] = iq(-32768, -32768);
    packet.words[7][2] = iq(32767, 32767);
    packet.words[50][3] = iq(0, 1000);
    packet.words[49][3] = iq(1000, 1);
    queue_packet(packet);
    drain("shift by 15");

    // distinct beams for every user: the list stops at 16
    packet = random_packet(8, 1, 4, 0);
    for (int user = 0; user < 8; user++) begin
      for (int entry = 0; entry < 4; entry++) begin
        packet.words[user * 8 + entry][user] = iq(2000 * (4 - entry), 0);
      end
    end
    queue_packet(packet);
    packet.n = 7;
    packet.beams = 3;
    packet.bundle = 1;
    queue_packet(packet);
    drain("cap at 16");

    // full-scale packets saturate the totals within one bundle
    gap_percent = 0;
    for (int k = 0; k < 18; k++) begin
      packet = random_packet(2 + k % 7, int'(k == 0), 4, 0);
      for (int beam = 0; beam < 64; beam++) begin
        for (int user = 0; user < 8; user++) begin
          packet.words[beam][user] = (beam + user) % 3 == 0 ? iq(-32768, -32768) : random_iq(32767);
        end
      end
      queue_packet(packet);
      if (k == 9) begin
        queue_packet(random_packet(9, 1, 4, 32767));
      end
    end
    drain("saturation");
    if (saturated_seen == 0) begin
      fail("no total saturated");
    end

    // an invalid header leaves the bundle as it was
    queue_packet(random_packet(5, 1, 3, 20000));
    queue_packet(random_packet(0, 1, 3, 20000));
    queue_packet(random_packet(1, 0, 3, 20000));
    queue_packet(random_packet(5, 0, 3, 20000));
    drain("invalid headers");

    // after a reset the first valid PRB starts a bundle without its flag
    reset_request = 1'b1;
    repeat (4) @(posedge clk);
    reset_request = 1'b0;
    totals_valid = 0;
    repeat (4) @(posedge clk);
    queue_packet(random_packet(12, 0, 4, 20000));
    queue_packet(random_packet(6, 0, 4, 20000));
    queue_packet(random_packet(6, 0, 2, 20000));
    drain("bundle after reset");

    $display("beam_power_ranker: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("beam_power_ranker bench failed");
    end
    $finish;
  end

  initial begin
    #3000000;
    $error("beam_power_ranker bench timed out");
    $finish;
  end

endmodule
