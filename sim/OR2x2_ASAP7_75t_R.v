// Behavioural model of a kit cell that the scan guard instantiates, for simulations outside sign-off.
module OR2x2_ASAP7_75t_R (
  input A,
  input B,
  output Y
);

  assign Y = A | B;

endmodule
