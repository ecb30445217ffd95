// Our own behavioural model of the kit's AND-OR gate, written from its function for our simulations (sign-off has its own)
module AO22x1_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
