// Inverse sequencer unit bench

module tb_inverse_sequencer;

  import "DPI-C" function void case_setup(input int seed, input int n, input int kind, input int floor_bits);
  import "DPI-C" function longint unsigned case_gram(input int index);
  import "DPI-C" function longint unsigned case_inverse(input int index);
  import "DPI-C" function longint unsigned case_row(input int index);
  import "DPI-C" function int case_row_exponent(input int l);
  import "DPI-C" function int case_layer_exponent(input int l);
  import "DPI-C" function int case_floored();

  logic        core_clk = 1'b0;
  logic        core_reset = 1'b1;
  logic        start = 1'b0;
  logic        start_region = 1'b0;
  logic [3:0]  start_n = 4'd2;
  logic [30:0] start_floor = 31'h3f800000;
  logic        rows_free = 1'b1;
  logic        done;
  logic        pivot_floor;
  logic [63:0] row_exponent;
  logic [63:0] layer_exponent;
  logic        gram_write_valid = 1'b0;
  logic [6:0]  gram_write_address = '0;
  logic [63:0] gram_write_data = '0;
  logic        gram_write_ready;
  logic        row_read = 1'b0;
  logic [6:0]  row_read_address = '0;
  logic [63:0] row_read_data;
  logic        memory_write_enable;
  logic [6:0]  memory_write_address;
  logic [63:0] memory_write_data;
  logic        memory_read_enable;
  logic [6:0]  memory_read_address;
  logic [63:0] memory_read_data;
  logic        busy;

  inverse_sequencer dut (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .start(start),
    .start_region(start_region),
    .start_n(start_n),
    .start_floor(start_floor),
    .rows_free(rows_free),
    .done(done),
    .pivot_floor(pivot_floor),
    .row_exponent(row_exponent),
    .layer_exponent(layer_exponent),
    .gram_write_valid(gram_write_valid),
    .gram_write_address(gram_write_address),
    .gram_write_data(gram_write_data),
    .gram_write_ready(gram_write_ready),
    .row_read(row_read),
    .row_read_address(row_read_address),
    .row_read_data(row_read_data),
    .memory_write_enable(memory_write_enable),
    .memory_write_address(memory_write_address),
    .memory_write_data(memory_write_data),
    .memory_read_enable(memory_read_enable),
    .memory_read_address(memory_read_address),
    .memory_read_data(memory_read_data),
    .busy(busy)
  );

  register_file_128x64 gram_ram (
    .clk(core_clk),
    .write_enable(memory_write_enable),
    .write_address(memory_write_address),
    .write_data(memory_write_data),
    .read_enable(memory_read_enable),
    .read_address(memory_read_address),
    .read_data(memory_read_data)
  );

  always #5 core_clk = ~core_clk;

  int errors = 0;
  int cases = 0;
  int worst_cycles [9];
  longint row_reads = 0;
  longint foreign_writes = 0;
  logic traffic = 1'b0;
  logic [6:0] foreign_base = 7'd36;
  logic [63:0] foreign_expected [36];
  logic gram_write_ready_sampled;

  // a read and a write of one row in one cycle must never happen
  always @(posedge core_clk) begin
    if (memory_read_enable && memory_write_enable && memory_read_address == memory_write_address) begin
      errors++;
      $display("collision at %0d on word %0d", $time, memory_read_address);
    end
  end

  // filter-phase row reads while rows_free is low, in bursts like the filter's; data must come back three cycles later
  logic [6:0] row_read_history [4];
  logic       row_read_valid_history [4];
  int         burst = 0;
  always @(negedge core_clk) begin
    if (traffic && !rows_free && burst == 0 && ($urandom % 12 == 0)) begin
      burst = 1 + $urandom % 8;
    end
    if (traffic && !rows_free && burst > 0) begin
      row_read = 1'b1;
      row_read_address = 7'(72 + $urandom % 32);
      row_reads++;
      burst--;
    end else begin
      row_read = 1'b0;
      burst = 0;
    end
  end

  always @(posedge core_clk) begin
    for (int k = 3; k > 0; k--) begin
      row_read_history[k] <= row_read_history[k-1];
      row_read_valid_history[k] <= row_read_valid_history[k-1];
    end
    row_read_history[0] <= row_read_address;
    row_read_valid_history[0] <= row_read;
  end

  always @(negedge core_clk) begin
    if (row_read_valid_history[2] && row_read_data !== gram_ram.macro.memory[row_read_history[2]]) begin
      errors++;
      $display("row read of word %0d returned %016h", row_read_history[2], row_read_data);
    end
  end

  // Gram entries of the next matrix into the other region, whenever the sequencer lets them
  int foreign_index = 0;
  always @(negedge core_clk) begin
    if (traffic && gram_write_valid && gram_write_ready_sampled) begin
      foreign_index++;
    end
    if (traffic) begin
      if (foreign_index < 36 && ($urandom % 3 == 0)) begin
        gram_write_valid = 1'b1;
        gram_write_address = foreign_base + 7'(foreign_index);
        gram_write_data = {$urandom, $urandom};
        foreign_expected[foreign_index] = gram_write_data;
      end else begin
        gram_write_valid = 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    gram_write_ready_sampled <= gram_write_ready;
  end

  task automatic load_gram(input int n, input logic region);
    int e;
    e = n * (n + 1) / 2;
    for (int k = 0; k < e; k++) begin
      @(negedge core_clk);
      gram_write_valid = 1'b1;
      gram_write_address = (region ? 7'd36 : 7'd0) + 7'(k);
      gram_write_data = case_gram(k);
      @(posedge core_clk);
      while (!gram_write_ready) @(posedge core_clk);
    end
    @(negedge core_clk);
    gram_write_valid = 1'b0;
  endtask

  task automatic run_case(input int seed, input int n, input int kind, input logic region, input logic with_traffic);
    int e;
    int cycles;
    int busy_rows;
    logic [31:0] floor_bits;
    floor_bits = 32'h3f800000;
    case_setup(seed, n, kind, int'(floor_bits));
    load_gram(n, region);
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    start = 1'b1;
    start_region = region;
    start_n = 4'(n);
    start_floor = floor_bits[30:0];
    foreign_base = region ? 7'd0 : 7'd36;
    foreign_index = 0;
    busy_rows = with_traffic ? 200 + int'($urandom % 1200) : 0;
    rows_free = (busy_rows == 0);
    traffic = with_traffic;
    @(negedge core_clk);
    start = 1'b0;
    cycles = 1;
    while (!done) begin
      @(negedge core_clk);
      cycles++;
      if (cycles == busy_rows) rows_free = 1'b1;
      if (cycles > 20000) begin
        $display("case seed %0d n %0d: no done", seed, n);
        errors++;
        break;
      end
    end
    traffic = 1'b0;
    @(negedge core_clk);
    gram_write_valid = 1'b0;
    rows_free = 1'b1;
    cases++;
    if (!with_traffic && cycles > worst_cycles[n]) worst_cycles[n] = cycles;

    // G^-1 in place, rows and exponents
    e = n * (n + 1) / 2;
    for (int k = 0; k < e; k++) begin
      logic [63:0] got;
      got = gram_ram.macro.memory[(region ? 36 : 0) + k];
      if (got !== case_inverse(k)) begin
        errors++;
        if (errors < 20) $display("seed %0d n %0d kind %0d: G^-1 entry %0d got %016h expected %016h", seed, n, kind, k, got, case_inverse(k));
      end
    end
    for (int w = 0; w < 4 * n; w++) begin
      logic [63:0] got;
      got = gram_ram.macro.memory[72 + w];
      if (got !== case_row(w)) begin
        errors++;
        if (errors < 20) $display("seed %0d n %0d kind %0d: row word %0d got %016h expected %016h", seed, n, kind, w, got, case_row(w));
      end
    end
    for (int l = 0; l < 8; l++) begin
      if (row_exponent[8*l +: 8] !== 8'(case_row_exponent(l)) || layer_exponent[8*l +: 8] !== 8'(case_layer_exponent(l))) begin
        errors++;
        if (errors < 20) $display("seed %0d n %0d: exponents of layer %0d got %0d/%0d expected %0d/%0d", seed, n, l,
                                  row_exponent[8*l +: 8], $signed(layer_exponent[8*l +: 8]), case_row_exponent(l), case_layer_exponent(l));
      end
    end
    if (pivot_floor !== 1'(case_floored())) begin
      errors++;
      if (errors < 20) $display("seed %0d n %0d: pivot_floor %0d expected %0d", seed, n, pivot_floor, case_floored());
    end
    if (with_traffic) begin
      for (int k = 0; k < foreign_index; k++) begin
        if (gram_ram.macro.memory[foreign_base + k] !== foreign_expected[k]) begin
          errors++;
          if (errors < 20) $display("seed %0d: foreign Gram word %0d lost", seed, k);
        end
      end
      foreign_writes += foreign_index;
    end
  endtask

  initial begin
    int count;
    if (!$value$plusargs("count=%d", count)) count = 20;
    for (int n = 0; n < 9; n++) worst_cycles[n] = 0;
    repeat (4) @(posedge core_clk);
    core_reset = 1'b0;
    repeat (2) @(posedge core_clk);
    for (int round = 0; round < count; round++) begin
      for (int n = 2; n <= 8; n++) begin
        for (int kind = 0; kind < 4; kind++) begin
          run_case(1000 * round + 10 * n + kind, n, kind, 1'(round + n), 1'b0);
          run_case(1000 * round + 10 * n + kind + 5, n, kind, 1'(round + n + 1), 1'b1);
        end
      end
      $display("tb_inverse_sequencer: round %0d, %0d cases, %0d errors", round, cases, errors);
    end
    for (int n = 2; n <= 8; n++) begin
      $display("tb_inverse_sequencer: n = %0d, worst cycles from start to done %0d", n, worst_cycles[n]);
    end
    $display("tb_inverse_sequencer: %0d row reads and %0d foreign Gram writes during inversions", row_reads, foreign_writes);
    $display("%0d passed, %0d failed", cases - (errors > cases ? cases : errors), errors);
    if (errors != 0) $error("tb_inverse_sequencer failed");
    $finish;
  end

endmodule
