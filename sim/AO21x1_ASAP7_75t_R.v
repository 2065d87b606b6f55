// Behavioural model of a kit cell that the scan guard instantiates, for simulations outside sign-off.
module AO21x1_ASAP7_75t_R (
  input A1,
  input A2,
  input B,
  output Y
);

  assign Y = (A1 & A2) | B;

endmodule
