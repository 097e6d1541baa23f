// fakeram7_64x256 simulation model

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];
  logic         address_known;

  assign address_known = ((^addr_in) !== 1'bx);

  // read, holding the output while ce_in is low
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in === 1'b1 && we_in === 1'b0) begin
        rd_out <= memory[addr_in];
      end else begin
        rd_out <= 'x;
      end
    end
  end

  // write, corrupting whatever an unknown enable or address may reach
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (!address_known) begin
        for (int row = 0; row < 64; row++) begin
          memory[row] <= 'x;
        end
      end else if (ce_in === 1'b1 && we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else begin
        memory[addr_in] <= 'x;
      end
    end
  end

endmodule
