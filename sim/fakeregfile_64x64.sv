// fakeregfile_64x64 simulation model

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];
  logic        read_address_known;
  logic        write_address_known;
  logic        collision;

  assign read_address_known = ((^raddr_in) !== 1'bx);
  assign write_address_known = ((^waddr_in) !== 1'bx);

  // spoil a read when a write may land on its row
  assign collision = (wen_in !== 1'b0) && ((waddr_in == raddr_in) !== 1'b0);

  // read, holding the output while ren_in is low
  always_ff @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      if (ren_in === 1'b1 && read_address_known && !collision) begin
        rdata_out <= memory[raddr_in];
      end else begin
        rdata_out <= 'x;
      end
    end
  end

  // write through the bit mask
  always_ff @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if (!write_address_known) begin
        for (int row = 0; row < 64; row++) begin
          memory[row] <= 'x;
        end
      end else if (wen_in === 1'b1) begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end else begin
        memory[waddr_in] <= 'x;
      end
    end
  end

endmodule
