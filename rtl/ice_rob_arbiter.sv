// Round-robin choice of one lane among four for a reorder bank.
module ice_rob_arbiter (
  input  logic clk,
  input  logic reset,
  input  logic enable,
  input  logic [3:0] request,
  output logic [3:0] grant
);

  logic [1:0] last_grant;

  // The lane after the last one granted comes first.
  always_comb begin
    logic [1:0] candidate;
    logic found;

    grant = '0;
    found = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      candidate = last_grant + 2'(k);
      if (~found & request[candidate]) begin
        grant[candidate] = 1'b1;
        found = 1'b1;
      end
    end
    if (~enable)
      grant = '0;
  end

  always_ff @(posedge clk)
    if (reset)
      last_grant <= '0;
    else if (|grant)
      for (int n = 0; n < 4; n++)
        if (grant[n])
          last_grant <= 2'(n);

endmodule
