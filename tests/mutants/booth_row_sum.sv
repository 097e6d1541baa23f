// Sum of the Booth rows

module booth_row_sum (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [75:0] row_sum
);

  logic [75:0] row_first;
  logic [75:0] row_second;
  logic [75:0] row_third;

  booth_multiplier u_multiplier (
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .row_first(row_first),
    .row_second(row_second),
    .row_third(row_third)
  );

  assign row_sum = row_first + row_second + row_third;

endmodule
