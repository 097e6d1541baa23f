// Memory wrapper testbench

`timescale 1ps/1ps

module memory_tb;

  logic clk = 1'b0;

  // 941 ps core clock
  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  int errors = 0;
  int cycle = 0;
  bit four_state;

  // estimate memory
  logic         estimate_write_enable = 1'b0;
  logic [5:0]   estimate_write_address = '0;
  logic [255:0] estimate_write_data = '0;
  logic         estimate_read_enable = 1'b0;
  logic [5:0]   estimate_read_address = '0;
  logic [255:0] estimate_read_data;

  estimate_memory u_estimate (
    .clk(clk),
    .write_enable(estimate_write_enable),
    .write_address(estimate_write_address),
    .write_data(estimate_write_data),
    .read_enable(estimate_read_enable),
    .read_address(estimate_read_address),
    .read_data(estimate_read_data)
  );

  // register files
  logic        small_write_enable = 1'b0;
  logic [5:0]  small_write_address = '0;
  logic [63:0] small_write_data = '0;
  logic        small_read_enable = 1'b0;
  logic [5:0]  small_read_address = '0;
  logic [63:0] small_read_data;

  register_file_64x64 u_small (
    .clk(clk),
    .write_enable(small_write_enable),
    .write_address(small_write_address),
    .write_data(small_write_data),
    .read_enable(small_read_enable),
    .read_address(small_read_address),
    .read_data(small_read_data)
  );

  logic        large_write_enable = 1'b0;
  logic [6:0]  large_write_address = '0;
  logic [63:0] large_write_data = '0;
  logic        large_read_enable = 1'b0;
  logic [6:0]  large_read_address = '0;
  logic [63:0] large_read_data;

  register_file_128x64 u_large (
    .clk(clk),
    .write_enable(large_write_enable),
    .write_address(large_write_address),
    .write_data(large_write_data),
    .read_enable(large_read_enable),
    .read_address(large_read_address),
    .read_data(large_read_data)
  );

  // bare macros for the pin-level checks
  logic         ram_ce = 1'b0;
  logic         ram_we = 1'b0;
  logic [5:0]   ram_address = '0;
  logic [255:0] ram_write_data = '0;
  logic [255:0] ram_read_data;

  fakeram7_64x256 u_ram (
    .clk(clk),
    .ce_in(ram_ce),
    .we_in(ram_we),
    .addr_in(ram_address),
    .wd_in(ram_write_data),
    .rd_out(ram_read_data)
  );

  logic        file_ren = 1'b0;
  logic        file_wen = 1'b0;
  logic [5:0]  file_read_address = '0;
  logic [5:0]  file_write_address = '0;
  logic [63:0] file_write_data = '0;
  logic [63:0] file_mask = '0;
  logic [63:0] file_read_data;

  fakeregfile_64x64 u_file (
    .rclk(clk),
    .wclk(clk),
    .ren_in(file_ren),
    .wen_in(file_wen),
    .raddr_in(file_read_address),
    .waddr_in(file_write_address),
    .wdata_in(file_write_data),
    .wmask_in(file_mask),
    .rdata_out(file_read_data)
  );

  // reference contents
  logic [255:0] estimate_model [64];
  logic [63:0]  small_model [64];
  logic [63:0]  large_model [128];

  // expected read data by cycle, X marks a collision
  logic [255:0] estimate_expect [int];
  logic [63:0]  small_expect [int];
  logic [63:0]  large_expect [int];
  bit           small_collision [int];
  bit           large_collision [int];
  logic [255:0] estimate_last;
  logic [63:0]  small_last;
  logic [63:0]  large_last;
  bit           small_last_collision = 1'b0;
  bit           large_last_collision = 1'b0;
  bit           estimate_seen = 1'b0;
  bit           small_seen = 1'b0;
  bit           large_seen = 1'b0;
  int           checks = 0;

  function automatic logic [255:0] random_row();
    logic [255:0] row;
    for (int word = 0; word < 8; word++) begin
      row[32*word +: 32] = $urandom;
    end
    return row;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, message);
  endtask

  // one cycle: wait for the edge, then check what this cycle shows
  task automatic step();
    @(posedge clk);
    #1;
    cycle++;
    check_outputs();
  endtask

  task automatic check_outputs();
    if (estimate_expect.exists(cycle)) begin
      estimate_last = estimate_expect[cycle];
      estimate_seen = 1'b1;
      estimate_expect.delete(cycle);
    end
    if (small_expect.exists(cycle)) begin
      small_last = small_expect[cycle];
      small_last_collision = small_collision[cycle];
      small_seen = 1'b1;
      small_expect.delete(cycle);
      small_collision.delete(cycle);
    end
    if (large_expect.exists(cycle)) begin
      large_last = large_expect[cycle];
      large_last_collision = large_collision[cycle];
      large_seen = 1'b1;
      large_expect.delete(cycle);
      large_collision.delete(cycle);
    end
    if (estimate_seen) begin
      checks++;
      if (estimate_read_data !== estimate_last) begin
        fail($sformatf("estimate read data %h, expected %h", estimate_read_data[63:0], estimate_last[63:0]));
      end
    end
    if (small_seen && (four_state || !small_last_collision)) begin
      checks++;
      if (small_read_data !== small_last) begin
        fail($sformatf("64x64 read data %h, expected %h", small_read_data, small_last));
      end
    end
    if (large_seen && (four_state || !large_last_collision)) begin
      checks++;
      if (large_read_data !== large_last) begin
        fail($sformatf("128x64 read data %h, expected %h", large_read_data, large_last));
      end
    end
  endtask

  // requests for this cycle, as flip-flops would give them
  task automatic estimate_request(input bit write, input bit read, input int write_row, input int read_row);
    logic [255:0] row;
    row = random_row();
    estimate_write_enable = write;
    estimate_write_address = 6'(write_row);
    estimate_write_data = row;
    estimate_read_enable = read;
    estimate_read_address = 6'(read_row);
    if (read && !write) begin
      estimate_expect[cycle + 3] = estimate_model[read_row];
    end
    if (write) begin
      estimate_model[write_row] = row;
    end
  endtask

  task automatic small_request(input bit write, input bit read, input int write_row, input int read_row);
    logic [63:0] word;
    word = random_word();
    small_write_enable = write;
    small_write_address = 6'(write_row);
    small_write_data = word;
    small_read_enable = read;
    small_read_address = 6'(read_row);
    if (read) begin
      small_collision[cycle + 2] = write && write_row == read_row;
      small_expect[cycle + 2] = small_collision[cycle + 2] ? 64'bx : small_model[read_row];
    end
    if (write) begin
      small_model[write_row] = word;
    end
  endtask

  task automatic large_request(input bit write, input bit read, input int write_row, input int read_row);
    logic [63:0] word;
    word = random_word();
    large_write_enable = write;
    large_write_address = 7'(write_row);
    large_write_data = word;
    large_read_enable = read;
    large_read_address = 7'(read_row);
    if (read) begin
      large_collision[cycle + 2] = write && write_row == read_row;
      large_expect[cycle + 2] = large_collision[cycle + 2] ? 64'bx : large_model[read_row];
    end
    if (write) begin
      large_model[write_row] = word;
    end
  endtask

  task automatic idle_requests();
    estimate_request(1'b0, 1'b0, 0, 0);
    small_request(1'b0, 1'b0, 0, 0);
    large_request(1'b0, 1'b0, 0, 0);
  endtask

  task automatic drain();
    idle_requests();
    repeat (5) begin
      step();
    end
  endtask

  // fill every row, then read the rows back to back in a shuffled order
  task automatic test_fill_and_read();
    int order [128];
    $display("memory_tb: fill and read back");
    for (int row = 0; row < 128; row++) begin
      estimate_request(row < 64, 1'b0, row % 64, 0);
      small_request(row < 64, 1'b0, row % 64, 0);
      large_request(1'b1, 1'b0, row, 0);
      step();
    end
    for (int row = 0; row < 128; row++) begin
      order[row] = row;
    end
    order.shuffle();
    for (int index = 0; index < 128; index++) begin
      estimate_request(1'b0, 1'b1, 0, order[index] % 64);
      small_request(1'b0, 1'b1, 0, order[index] % 64);
      large_request(1'b0, 1'b1, 0, order[index]);
      step();
    end
    drain();
  endtask

  // read latency: one read in a quiet stream, the data must land in one cycle only
  task automatic test_latency();
    $display("memory_tb: read latency");
    for (int row = 0; row < 8; row++) begin
      estimate_request(1'b0, 1'b1, 0, row);
      small_request(1'b0, 1'b1, 0, row);
      large_request(1'b0, 1'b1, 0, row + 64);
      step();
      idle_requests();
      repeat (4) begin
        step();
      end
    end
    drain();
  endtask

  // write wins in the estimate memory, collision gives X in a register file
  task automatic test_same_cycle();
    $display("memory_tb: write and read in one cycle");
    for (int trial = 0; trial < 16; trial++) begin
      int row;
      row = $urandom_range(63);
      estimate_request(1'b1, 1'b1, row, $urandom_range(63));
      small_request(1'b1, 1'b1, row, row);
      large_request(1'b1, 1'b1, row + 64, row + 64);
      step();
      idle_requests();
      step();
      estimate_request(1'b0, 1'b1, 0, row);
      small_request(1'b0, 1'b1, 0, row);
      large_request(1'b0, 1'b1, 0, row + 64);
      step();
      drain();
    end
  endtask

  // read right after a write of the same row
  task automatic test_read_after_write();
    $display("memory_tb: read after write");
    for (int trial = 0; trial < 16; trial++) begin
      int row;
      row = $urandom_range(63);
      estimate_request(1'b1, 1'b0, row, 0);
      small_request(1'b1, 1'b0, row, 0);
      large_request(1'b1, 1'b0, row, 0);
      step();
      estimate_request(1'b0, 1'b1, 0, row);
      small_request(1'b0, 1'b1, 0, row);
      large_request(1'b0, 1'b1, 0, row);
      step();
    end
    drain();
  endtask

  // random traffic
  task automatic test_random();
    $display("memory_tb: random traffic");
    for (int trial = 0; trial < 2000; trial++) begin
      int choice;
      int write_row;
      int read_row;
      choice = $urandom_range(3);
      write_row = $urandom_range(63);
      read_row = $urandom_range(63);
      estimate_request(choice[0], choice[1], write_row, read_row);
      choice = $urandom_range(3);
      if (choice == 3 && write_row == read_row) begin
        read_row = (read_row + 1) % 64;
      end
      small_request(choice[0], choice[1], write_row, read_row);
      choice = $urandom_range(3);
      write_row = $urandom_range(127);
      read_row = $urandom_range(127);
      if (choice == 3 && write_row == read_row) begin
        read_row = (read_row + 1) % 128;
      end
      large_request(choice[0], choice[1], write_row, read_row);
      step();
    end
    drain();
  endtask

  // pin-level behaviour of the bare macros
  task automatic test_macro_pins();
    logic [255:0] row;
    logic [63:0]  word;
    logic [63:0]  old_word;
    logic [63:0]  mask;
    $display("memory_tb: macro pins");

    // fakeram: write, read, hold while not enabled
    row = random_row();
    ram_ce = 1'b1;
    ram_we = 1'b1;
    ram_address = 6'd5;
    ram_write_data = row;
    step();
    ram_we = 1'b0;
    step();
    if (ram_read_data !== row) begin
      fail("fakeram read after write");
    end
    ram_ce = 1'b0;
    ram_address = 6'd6;
    step();
    step();
    if (ram_read_data !== row) begin
      fail("fakeram output did not hold with ce_in low");
    end

    // fakeregfile: masked write, hold while ren_in is low
    word = random_word();
    old_word = random_word();
    mask = random_word();
    file_wen = 1'b1;
    file_write_address = 6'd9;
    file_write_data = old_word;
    file_mask = '1;
    step();
    file_write_data = word;
    file_mask = mask;
    step();
    file_wen = 1'b0;
    file_ren = 1'b1;
    file_read_address = 6'd9;
    step();
    if (file_read_data !== ((old_word & ~mask) | (word & mask))) begin
      fail("fakeregfile masked write");
    end
    file_ren = 1'b0;
    file_read_address = 6'd10;
    step();
    step();
    if (file_read_data !== ((old_word & ~mask) | (word & mask))) begin
      fail("fakeregfile output did not hold with ren_in low");
    end

    if (!four_state) begin
      $display("memory_tb: two-state simulator, unknown-value checks skipped");
      return;
    end

    // fakeram: a write cycle leaves the output unknown
    ram_ce = 1'b1;
    ram_we = 1'b1;
    ram_address = 6'd7;
    ram_write_data = random_row();
    step();
    if (ram_read_data !== {256{1'bx}}) begin
      fail("fakeram output known during a write");
    end

    // fakeram: unknown write enable corrupts the addressed row only
    ram_we = 1'bx;
    ram_address = 6'd7;
    step();
    ram_we = 1'b0;
    ram_address = 6'd7;
    step();
    step();
    if (ram_read_data !== {256{1'bx}}) begin
      fail("fakeram row kept its data after an unknown write enable");
    end
    ram_address = 6'd5;
    step();
    step();
    if (ram_read_data !== row) begin
      fail("fakeram unknown write enable reached another row");
    end

    // fakeram: unknown address on a read
    ram_address = 6'bx;
    step();
    step();
    if (ram_read_data !== {256{1'bx}}) begin
      fail("fakeram read with unknown address gave known data");
    end

    // fakeram: unknown address on a write corrupts every row
    ram_we = 1'b1;
    ram_address = 6'b00x000;
    step();
    ram_we = 1'b0;
    ram_address = 6'd5;
    step();
    step();
    if (ram_read_data !== {256{1'bx}}) begin
      fail("fakeram write with unknown address left a row known");
    end

    // fakeram: unknown chip enable
    ram_ce = 1'b0;
    step();
    ram_ce = 1'bx;
    ram_we = 1'b0;
    step();
    step();
    if (ram_read_data !== {256{1'bx}}) begin
      fail("fakeram unknown ce_in left the output known");
    end
    ram_ce = 1'b0;

    // fakeregfile: unknown read address, unknown read enable
    file_ren = 1'b1;
    file_read_address = 6'bx;
    step();
    step();
    if (file_read_data !== {64{1'bx}}) begin
      fail("fakeregfile read with unknown address gave known data");
    end
    file_read_address = 6'd9;
    step();
    step();
    if (file_read_data !== ((old_word & ~mask) | (word & mask))) begin
      fail("fakeregfile read after unknown address");
    end
    file_ren = 1'bx;
    step();
    step();
    if (file_read_data !== {64{1'bx}}) begin
      fail("fakeregfile unknown ren_in left the output known");
    end

    // fakeregfile: unknown write address corrupts every row
    file_ren = 1'b0;
    file_wen = 1'b1;
    file_mask = '1;
    file_write_address = 6'bx;
    step();
    file_wen = 1'b0;
    file_ren = 1'b1;
    file_read_address = 6'd9;
    step();
    step();
    if (file_read_data !== {64{1'bx}}) begin
      fail("fakeregfile write with unknown address left a row known");
    end
    file_ren = 1'b0;
  endtask

  // watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    logic probe;
    probe = 1'bx;
    four_state = $isunknown(probe);
    if (four_state) begin
      $display("memory_tb: four-state simulation");
    end else begin
      $display("memory_tb: two-state simulation");
    end
    idle_requests();
    repeat (3) begin
      step();
    end
    test_fill_and_read();
    test_latency();
    test_same_cycle();
    test_read_after_write();
    test_random();
    test_macro_pins();
    $display("memory_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
