// AHB register unit testbench

`timescale 1ps/1ps

module ahb_registers_tb;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_FLOOR = 12'h008;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;

  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  // 941 ps core clock, 2.5 ns fabric clock
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always begin
    #470 core_clk = 1'b1;
    #471 core_clk = 1'b0;
  end

  initial begin
    #333;
    forever begin
      #1250 fabric_clk = ~fabric_clk;
    end
  end

  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd0;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        handshake_reset;
  logic        core_reset;
  logic        reset_busy;
  logic        config_valid;
  logic [2:0]  config_beams;
  logic [30:0] config_floor;
  logic [5:0]  events = '0;
  logic        busy;

  core_reset_control u_reset (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .handshake_reset(handshake_reset),
    .core_reset(core_reset),
    .busy(reset_busy)
  );

  ahb_registers u_registers (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .core_rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .config_valid(config_valid),
    .config_beams(config_beams),
    .config_floor(config_floor),
    .event_header_error(events[0]),
    .event_tlast_error(events[1]),
    .event_sample_dropped(events[2]),
    .event_estimate_dropped(events[3]),
    .event_pivot_floor(events[4]),
    .event_prb_answered(events[5]),
    .busy(busy)
  );

  int errors = 0;
  int checks = 0;

  // register model
  logic [2:0]  model_beams = 3'd4;
  logic [30:0] model_floor = 31'h3F800000;
  logic [4:0]  model_sticky = '0;
  logic [15:0] model_count = '0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at %0t: %s", $time, message);
  endtask

  task automatic expect_value(input logic [31:0] actual, input logic [31:0] expected, input string what);
    checks++;
    if (actual !== expected) begin
      fail($sformatf("%s is %h, expected %h", what, actual, expected));
    end
  endtask

  task automatic fabric_step();
    @(posedge fabric_clk);
    #1;
  endtask

  task automatic core_step();
    @(posedge core_clk);
    #1;
  endtask

  // AHB master: address phase of one transfer beside the data phase of the last
  typedef struct {
    logic [11:0] address;
    logic        write;
    logic [2:0]  size;
    logic [31:0] data;
    bit          check;
  } transfer_t;

  logic [31:0] last_read;

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom_range(2));
  endtask

  task automatic run_transfers(input transfer_t transfers [$]);
    for (int index = 0; index <= transfers.size(); index++) begin
      if (index < transfers.size()) begin
        ahb_hsel = 1'b1;
        ahb_htrans = (index == 0) ? 2'b10 : 2'b11;
        ahb_haddr = transfers[index].address;
        ahb_hwrite = transfers[index].write;
        ahb_hsize = transfers[index].size;
      end else begin
        bus_idle();
      end
      if (index > 0 && transfers[index - 1].write) begin
        ahb_hwdata = transfers[index - 1].data;
      end else begin
        ahb_hwdata = $urandom;
      end
      fabric_step();
      if (index < transfers.size() && !transfers[index].write) begin
        last_read = ahb_hrdata;
        if (transfers[index].check) begin
          expect_value(ahb_hrdata, transfers[index].data, $sformatf("read of %h", transfers[index].address));
        end
      end
    end
  endtask

  function automatic transfer_t make_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size);
    transfer_t transfer;
    transfer.address = address;
    transfer.write = 1'b1;
    transfer.size = size;
    transfer.data = data;
    transfer.check = 1'b0;
    return transfer;
  endfunction

  function automatic transfer_t make_read(input logic [11:0] address, input logic [31:0] expected, input bit check);
    transfer_t transfer;
    transfer.address = address;
    transfer.write = 1'b0;
    transfer.size = SIZE_WORD;
    transfer.data = expected;
    transfer.check = check;
    return transfer;
  endfunction

  function automatic logic [3:0] byte_lanes(input logic [11:0] address, input logic [2:0] size);
    case (size)
      SIZE_BYTE: return 4'b0001 << address[1:0];
      SIZE_HALF: return address[1] ? 4'b1100 : 4'b0011;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic logic [31:0] merge_lanes(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] lanes);
    logic [31:0] merged;
    merged = old_value;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        merged[8*lane +: 8] = data[8*lane +: 8];
      end
    end
    return merged;
  endfunction

  // model of a write, returns 1 when it starts a configuration transfer
  function automatic bit model_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size);
    logic [3:0]  lanes;
    logic [31:0] merged;
    lanes = byte_lanes(address, size);
    case ({address[11:2], 2'b00})
      ADDRESS_CONFIG: begin
        merged = merge_lanes({29'd0, model_beams}, data, lanes);
        model_beams = merged[2:0];
        return lanes[0];
      end
      ADDRESS_FLOOR: begin
        merged = merge_lanes({1'b0, model_floor}, data, lanes);
        model_floor = merged[30:0];
        return 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] address);
    case ({address[11:2], 2'b00})
      ADDRESS_ID: return 32'h4D4D0001;
      ADDRESS_CONFIG: return {29'd0, model_beams};
      ADDRESS_FLOOR: return {1'b0, model_floor};
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [30:0] clamped_floor(input logic [30:0] floor);
    logic [30:0] clamped;
    clamped = floor;
    if (floor[30:23] == 8'd0) begin
      clamped[30:23] = 8'd1;
    end else if (floor[30:23] == 8'd255) begin
      clamped[30:23] = 8'd254;
    end
    return clamped;
  endfunction

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size);
    transfer_t transfers [$];
    void'(model_write(address, data, size));
    transfers.push_back(make_write(address, data, size));
    run_transfers(transfers);
  endtask

  task automatic read_check(input logic [11:0] address);
    transfer_t transfers [$];
    transfers.push_back(make_read(address, model_read(address), 1'b1));
    run_transfers(transfers);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    transfer_t transfers [$];
    transfers.push_back(make_read(address, 32'd0, 1'b0));
    run_transfers(transfers);
    data = last_read;
  endtask

  // poll STATUS until config_busy drops
  task automatic wait_config_idle(input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      read(ADDRESS_STATUS, status);
      if (!status[8]) begin
        return;
      end
      repeat (3) begin
        fabric_step();
      end
    end
    fail($sformatf("config_busy never dropped (%s)", what));
  endtask

  task automatic check_core_config(input string what);
    checks++;
    if (config_valid !== 1'b1) begin
      fail($sformatf("config_valid is %b (%s)", config_valid, what));
    end
    expect_value(32'(config_beams), 32'(model_beams), {"config_beams, ", what});
    expect_value(32'(config_floor), 32'(clamped_floor(model_floor)), {"config_floor, ", what});
  endtask

  task automatic check_status(input string what);
    logic [31:0] status;
    read(ADDRESS_STATUS, status);
    expect_value({status[31:16], 11'd0, status[4:0]}, {model_count, 11'd0, model_sticky}, {"STATUS, ", what});
  endtask

  // one pulse for each event set
  task automatic pulse_events(input logic [5:0] pulse);
    core_step();
    events = pulse;
    core_step();
    events = '0;
    model_sticky = model_sticky | pulse[4:0];
    if (pulse[5]) begin
      model_count = model_count + 16'd1;
    end
  endtask

  // protocol outputs in every cycle out of reset
  bit bus_started = 1'b0;

  always @(posedge fabric_clk) begin
    if (bus_started) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
    end
  end

  // a configuration seen by the core always has a normal floor
  always @(posedge core_clk) begin
    if (config_valid === 1'b1 && (config_floor[30:23] == 8'd0 || config_floor[30:23] == 8'd255)) begin
      fail($sformatf("core floor %h not clamped", config_floor));
    end
  end

  task automatic test_reset_values();
    logic [31:0] status;
    $display("ahb_registers_tb: reset values");
    read_check(ADDRESS_ID);
    read_check(ADDRESS_CONFIG);
    read_check(ADDRESS_FLOOR);
    read_check(ADDRESS_CONTROL);
    wait_config_idle("after reset");
    read(ADDRESS_STATUS, status);
    expect_value(status, 32'd0, "STATUS after reset");
    check_core_config("after reset");
  endtask

  task automatic test_word_writes();
    $display("ahb_registers_tb: word writes");
    for (int trial = 0; trial < 20; trial++) begin
      write(ADDRESS_CONFIG, $urandom, SIZE_WORD);
      read_check(ADDRESS_CONFIG);
      write(ADDRESS_FLOOR, $urandom, SIZE_WORD);
      read_check(ADDRESS_FLOOR);
    end
  endtask

  task automatic test_byte_writes();
    $display("ahb_registers_tb: byte and halfword writes");
    for (int trial = 0; trial < 8; trial++) begin
      for (int offset = 0; offset < 4; offset++) begin
        write(ADDRESS_FLOOR + 12'(offset), $urandom, SIZE_BYTE);
        read_check(ADDRESS_FLOOR);
        write(ADDRESS_CONFIG + 12'(offset), $urandom, SIZE_BYTE);
        read_check(ADDRESS_CONFIG);
      end
      for (int offset = 0; offset < 4; offset += 2) begin
        write(ADDRESS_FLOOR + 12'(offset), $urandom, SIZE_HALF);
        read_check(ADDRESS_FLOOR);
        write(ADDRESS_CONFIG + 12'(offset), $urandom, SIZE_HALF);
        read_check(ADDRESS_CONFIG);
      end
    end
  endtask

  // streams of back-to-back transfers, reads checked against the model
  task automatic test_back_to_back();
    logic [11:0] addresses [6] = '{ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_FLOOR, ADDRESS_CONTROL, 12'h014, 12'h400};
    $display("ahb_registers_tb: back-to-back transfers");
    for (int trial = 0; trial < 60; trial++) begin
      transfer_t transfers [$];
      int length;
      length = $urandom_range(8, 2);
      for (int index = 0; index < length; index++) begin
        logic [11:0] address;
        logic [2:0]  size;
        size = 3'($urandom_range(2));
        address = addresses[$urandom_range(5)];
        if (size == SIZE_BYTE) begin
          address = address + 12'($urandom_range(3));
        end else if (size == SIZE_HALF) begin
          address = address + 12'(2 * $urandom_range(1));
        end
        if ($urandom_range(1) == 0 && address[11:2] != ADDRESS_CONTROL[11:2]) begin
          logic [31:0] data;
          data = $urandom;
          void'(model_write(address, data, size));
          transfers.push_back(make_write(address, data, size));
        end else begin
          transfers.push_back(make_read({address[11:2], 2'b00}, model_read(address), 1'b1));
        end
      end
      // a write is always followed at once by a read of the same register
      transfers.push_back(make_write(ADDRESS_FLOOR + 12'd1, 32'h0000A500, SIZE_BYTE));
      void'(model_write(ADDRESS_FLOOR + 12'd1, 32'h0000A500, SIZE_BYTE));
      transfers.push_back(make_read(ADDRESS_FLOOR, model_read(ADDRESS_FLOOR), 1'b1));
      run_transfers(transfers);
    end
  endtask

  task automatic test_unmapped();
    logic [11:0] addresses [7] = '{12'h014, 12'h018, 12'h020, 12'h104, 12'h808, 12'hFFC, 12'h024};
    $display("ahb_registers_tb: unmapped and read-only addresses");
    for (int index = 0; index < 7; index++) begin
      write(addresses[index], $urandom, SIZE_WORD);
      read_check(addresses[index]);
      read_check(ADDRESS_CONFIG);
      read_check(ADDRESS_FLOOR);
    end
    write(ADDRESS_ID, $urandom, SIZE_WORD);
    read_check(ADDRESS_ID);
    write(ADDRESS_STATUS, 32'hFFFFFFFF, SIZE_WORD);
    wait_config_idle("after a STATUS write");
    check_status("after a STATUS write");
  endtask

  // idle, busy, deselected and stalled cycles take no transfer
  task automatic test_no_transfer();
    logic [2:0]  beams;
    logic [30:0] floor;
    $display("ahb_registers_tb: cycles without a transfer");
    beams = model_beams;
    floor = model_floor;
    for (int trial = 0; trial < 4; trial++) begin
      ahb_hsel = (trial != 0);
      ahb_htrans = (trial == 1) ? 2'b00 : 2'b01;
      ahb_hready = (trial != 3);
      if (trial == 3) begin
        ahb_htrans = 2'b10;
      end
      ahb_haddr = ADDRESS_CONFIG;
      ahb_hwrite = 1'b1;
      ahb_hsize = SIZE_WORD;
      fabric_step();
      ahb_hready = 1'b1;
      bus_idle();
      ahb_hwdata = {29'd0, ~beams};
      fabric_step();
    end
    read_check(ADDRESS_CONFIG);
    expect_value(32'(model_beams), 32'(beams), "CONFIG after no transfer");
    expect_value(32'(model_floor), 32'(floor), "PIVOT_FLOOR after no transfer");
  endtask

  task automatic test_config_to_core();
    logic [31:0] status;
    logic [30:0] floors [6] = '{31'h00123456, 31'h7F8ABCDE, 31'h3F800000, 31'h00000000, 31'h7FFFFFFF, 31'h4B000001};
    transfer_t   transfers [$];
    $display("ahb_registers_tb: configuration to the core");
    for (int index = 0; index < 6; index++) begin
      transfers.delete();
      void'(model_write(ADDRESS_CONFIG, 32'(index + 1), SIZE_WORD));
      transfers.push_back(make_write(ADDRESS_CONFIG, 32'(index + 1), SIZE_WORD));
      void'(model_write(ADDRESS_FLOOR, {1'b1, floors[index]}, SIZE_WORD));
      transfers.push_back(make_write(ADDRESS_FLOOR, {1'b1, floors[index]}, SIZE_WORD));
      transfers.push_back(make_read(ADDRESS_STATUS, 32'd0, 1'b0));
      run_transfers(transfers);
      checks++;
      if (!last_read[8]) begin
        fail("config_busy low right after a write");
      end
      wait_config_idle("after a configuration write");
      check_core_config($sformatf("floor %h", floors[index]));
    end
    read(ADDRESS_STATUS, status);
    expect_value(32'(status[8]), 32'd0, "config_busy when idle");
  endtask

  task automatic test_status_mirror();
    $display("ahb_registers_tb: status mirror");
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      pulse_events(6'(1) << bit_index);
      repeat (30) begin
        fabric_step();
      end
      check_status($sformatf("after event %0d", bit_index));
    end
    for (int count = 0; count < 300; count++) begin
      pulse_events(6'b100000);
    end
    repeat (30) begin
      fabric_step();
    end
    check_status("after PRBs");
  endtask

  task automatic test_clear();
    $display("ahb_registers_tb: clear_errors");
    pulse_events(6'b111111);
    repeat (30) begin
      fabric_step();
    end
    check_status("before clear");
    write(ADDRESS_CONTROL, 32'h00000100, SIZE_WORD);
    write(ADDRESS_CONTROL + 12'd1, 32'h00000100, SIZE_BYTE);
    write(ADDRESS_CONTROL, 32'h00000000, SIZE_WORD);
    wait_config_idle("after a CONTROL write without clear");
    check_status("after a CONTROL write without clear");
    write(ADDRESS_CONTROL, 32'h00000001, SIZE_BYTE);
    model_sticky = '0;
    wait_config_idle("after clear_errors");
    check_status("after clear_errors");
    pulse_events(6'b000101);
    repeat (30) begin
      fabric_step();
    end
    check_status("events after the clear");
    write(ADDRESS_CONTROL, 32'h00000001, SIZE_WORD);
    model_sticky = '0;
    wait_config_idle("after a second clear_errors");
    check_status("after a second clear_errors");
    check_core_config("after clears");
  endtask

  // core reset alone, anywhere in the transfers
  time        core_reset_rise = 0;
  logic [1:0] core_reset_delayed_q = '0;

  always @(posedge core_reset) begin
    core_reset_rise = $time;
  end

  // config_valid drops two cycles into a core reset
  always @(posedge core_clk) begin
    core_reset_delayed_q <= {core_reset_delayed_q[0], core_reset};
    if (core_reset_delayed_q === 2'b11 && core_reset === 1'b1 && config_valid !== 1'b0) begin
      fail("config_valid up during a core reset");
    end
  end

  task automatic test_core_reset();
    logic [31:0] status;
    int          reset_reads;
    $display("ahb_registers_tb: core reset in mid-transfer");
    reset_reads = 0;
    for (int trial = 0; trial < 36; trial++) begin
      int wait_cycles;
      int length;
      pulse_events(6'b110011);
      repeat (30) begin
        fabric_step();
      end
      check_status("before the core reset");
      core_reset_rise = 0;
      write(ADDRESS_CONFIG, $urandom, SIZE_WORD);
      write(ADDRESS_FLOOR, $urandom, SIZE_WORD);
      // from the request, sweep the reset across the transfer, or reset an idle link
      if (trial % 4 == 3) begin
        wait_config_idle("before a core reset");
      end else begin
        for (int poll = 0; poll < 20 && u_registers.config_request !== 1'b1; poll++) begin
          core_step();
        end
      end
      wait_cycles = trial % 12;
      length = $urandom_range(30, 2);
      fork
        begin
          repeat (wait_cycles) begin
            core_step();
          end
          core_rst_n = 1'b0;
          repeat (length) begin
            core_step();
          end
          core_rst_n = 1'b1;
        end
        begin
          // STATUS reads its reset value once the fabric has seen the reset
          for (int poll = 0; poll < 40 + wait_cycles; poll++) begin
            read(ADDRESS_STATUS, status);
            if (core_reset_rise != 0 && $time > core_reset_rise + 15000) begin
              reset_reads++;
              expect_value({status[31:16], 11'd0, status[4:0]}, 32'd0, "STATUS during and after a core reset");
            end
          end
        end
      join
      model_sticky = '0;
      model_count = '0;
      wait_config_idle("after a core reset");
      check_core_config("after a core reset");
      check_status("after a core reset");
      read_check(ADDRESS_CONFIG);
      read_check(ADDRESS_FLOOR);
    end
    $display("ahb_registers_tb: %0d STATUS reads during and after core resets", reset_reads);
  endtask

  // phases of the configuration transfer that the resets hit
  int core_reset_hits [4] = '{0, 0, 0, 0};
  int fabric_reset_hits [4] = '{0, 0, 0, 0};

  // each side's own view of the request and the acknowledge
  function automatic int core_phase();
    return int'({u_registers.u_core.u_config_receiver.request_sync, u_registers.config_acknowledge});
  endfunction

  function automatic int fabric_phase();
    return int'({u_registers.config_request, u_registers.u_config_sender.acknowledge_sync});
  endfunction

  always @(posedge u_registers.u_core.link_reset_q) begin
    if (bus_started) begin
      core_reset_hits[core_phase()]++;
    end
  end

  always @(negedge fabric_rst_n) begin
    fabric_reset_hits[fabric_phase()]++;
  end

  // The core holds request and no acknowledge for one cycle only, so that
  // phase is counted but not required of the core resets.
  task automatic check_hits(input string what, input int hits [4], input logic [3:0] required);
    $display("ahb_registers_tb: %s resets by configuration phase (request, acknowledge) 00:%0d 01:%0d 10:%0d 11:%0d",
             what, hits[0], hits[1], hits[2], hits[3]);
    for (int phase = 0; phase < 4; phase++) begin
      checks++;
      if (required[phase] && hits[phase] == 0) begin
        fail($sformatf("no %s reset in configuration phase %0d", what, phase));
      end
    end
  endtask

  // fabric reset alone, anywhere in the transfers
  bit watch_valid = 1'b0;

  always @(negedge config_valid) begin
    if (watch_valid) begin
      fail("config_valid fell on a fabric reset");
    end
  end

  task automatic test_fabric_reset();
    $display("ahb_registers_tb: fabric reset in mid-transfer");
    watch_valid = 1'b1;
    for (int trial = 0; trial < 32; trial++) begin
      pulse_events(6'(1) << (trial % 6));
      write(ADDRESS_CONFIG, $urandom, SIZE_WORD);
      write(ADDRESS_FLOOR, $urandom, SIZE_WORD);
      repeat (trial % 12) begin
        fabric_step();
      end
      fabric_rst_n = 1'b0;
      repeat ($urandom_range(3, 1)) begin
        fabric_step();
      end
      fabric_rst_n = 1'b1;
      model_beams = 3'd4;
      model_floor = 31'h3F800000;
      read_check(ADDRESS_CONFIG);
      read_check(ADDRESS_FLOOR);
      wait_config_idle("after a fabric reset");
      check_core_config("after a fabric reset");
      check_status("after a fabric reset");
    end
    watch_valid = 1'b0;
  endtask

  // a transfer in the first cycle after fabric_rst_n rises is taken
  task automatic test_first_cycle();
    transfer_t transfers [$];
    $display("ahb_registers_tb: transfer in the first cycle out of reset");
    for (int trial = 0; trial < 2; trial++) begin
      fabric_rst_n = 1'b0;
      fabric_step();
      fabric_step();
      model_beams = 3'd4;
      model_floor = 31'h3F800000;
      fabric_rst_n = 1'b1;
      transfers.delete();
      if (trial == 0) begin
        void'(model_write(ADDRESS_CONFIG, 32'd6, SIZE_WORD));
        transfers.push_back(make_write(ADDRESS_CONFIG, 32'd6, SIZE_WORD));
        transfers.push_back(make_read(ADDRESS_CONFIG, 32'd6, 1'b1));
      end else begin
        transfers.push_back(make_read(ADDRESS_ID, 32'h4D4D0001, 1'b1));
        transfers.push_back(make_read(ADDRESS_CONFIG, 32'd4, 1'b1));
      end
      run_transfers(transfers);
      wait_config_idle("after the first-cycle transfer");
      check_core_config("after the first-cycle transfer");
    end
  endtask

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    bus_idle();
    repeat (6) begin
      fabric_step();
    end
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    bus_started = 1'b1;
    test_reset_values();
    test_word_writes();
    test_byte_writes();
    test_back_to_back();
    test_unmapped();
    test_no_transfer();
    test_config_to_core();
    test_status_mirror();
    test_clear();
    test_core_reset();
    test_fabric_reset();
    test_first_cycle();
    check_hits("core", core_reset_hits, 4'b1011);
    check_hits("fabric", fabric_reset_hits, 4'b1111);
    $display("ahb_registers_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 500) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
