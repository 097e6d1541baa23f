// Anticipator count against the normalizer window

module anticipator_window #(
  parameter int WINDOW_LOW = 74
) (
  input  logic [76:0] operand_x,
  input  logic [76:0] operand_y,
  input  logic        carry_in,
  output logic        window_held
);

  logic [6:0]   count;
  logic [76:0]  sign_sum;
  logic         reachable;
  logic         negative;
  logic [76:0]  total;
  logic [153:0] placed;

  leading_zero_anticipator u_anticipator (
    .operand_x(operand_x),
    .operand_y(operand_y),
    .count(count)
  );

  // form the sum that F3 normalizes, with the pair inverted when negative
  assign sign_sum = operand_x + operand_y;

  // The F1 stage places a product below 2^49 and an addend below 2^75, complemented with a carry-in
  // of 1 for a subtraction, so every pair that it can send lies in these ranges.
  assign reachable = carry_in ? (sign_sum >= 77'h18000000000000000000 || sign_sum < 77'h2000000000000)
                              : sign_sum < 77'h8000002000000000000;
  assign negative = sign_sum[76];
  assign total = (operand_x ^ {77{negative}}) + (operand_y ^ {77{negative}}) + {76'd0, carry_in};

  // The count must bring the leading one into bits 76 to WINDOW_LOW and shift none out.
  assign placed = {77'd0, total} << count;
  assign window_held = !reachable || total == 77'd0 || (placed[153:77] == 77'd0 && placed[76:WINDOW_LOW] != '0);

endmodule
