// AND2x2_ASAP7_75t_L simulation model

module AND2x2_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A & B;

endmodule
