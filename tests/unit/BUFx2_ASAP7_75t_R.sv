// Behavioural model of the kit's buffer for the unit testbenches.
module BUFx2_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
