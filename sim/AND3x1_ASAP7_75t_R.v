// Behavioural model of a kit cell that the scan guard instantiates, for simulations outside sign-off.
module AND3x1_ASAP7_75t_R (
  input A,
  input B,
  input C,
  output Y
);

  assign Y = A & B & C;

endmodule
