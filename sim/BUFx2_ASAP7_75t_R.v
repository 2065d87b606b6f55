// Behavioural model of a kit cell that the scan guard instantiates, for simulations outside sign-off.
module BUFx2_ASAP7_75t_R (
  input A,
  output Y
);

  assign Y = A;

endmodule
