// Scan flush driver: enters test, shifts random bits through every chain and checks each comes out after the chain's length.
module ice_scan_flush #(
  parameter int CHAINS = 4,
  parameter int ENTRY_CYCLES = 2051        // the interface's entry, after which every chain must shift
) (
  output logic scan_clk,
  output logic scan_mode,
  output logic scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real HALF_PERIOD_NS = 5.0;    // 100 MHz scan clock
  localparam int EXTRA_CYCLES = 256;

  int length [CHAINS];
  bit inverted [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  bit applied [CHAINS][$];
  int longest;
  int errors;

  // CHAIN FIGURES
  // +scan_chains=L0:P0,L1:P1,... gives each chain's flop count and its polarity (1 where scan_out inverts).
  function automatic void read_chains();
    string text;
    int chain;
    int field;
    int value;
    if (!$value$plusargs("scan_chains=%s", text)) begin
      $display("SCAN FAIL no +scan_chains given");
      $finish;
    end
    chain = 0;
    field = 0;
    value = 0;
    for (int i = 0; i <= text.len(); i++) begin
      byte character;
      character = (i < text.len()) ? text.getc(i) : ",";
      if (character >= "0" && character <= "9") begin
        value = value * 10 + (character - "0");
      end else if (character == ":" && field == 0) begin
        if (chain < CHAINS)
          length[chain] = value;
        field = 1;
        value = 0;
      end else if (character == "," && field == 1) begin
        if (chain < CHAINS)
          inverted[chain] = (value != 0);
        chain++;
        field = 0;
        value = 0;
      end else begin
        $display("SCAN FAIL cannot read +scan_chains=%s", text);
        $finish;
      end
    end
    if (chain != CHAINS) begin
      $display("SCAN FAIL +scan_chains gives %0d chains, the design has %0d", chain, CHAINS);
      $finish;
    end
  endfunction

  // ENTRY AND SHIFT
  initial begin
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    read_chains();
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1) begin
        $display("SCAN FAIL chain %0d has no flops", c);
        $finish;
      end
      if (length[c] > longest)
        longest = length[c];
    end

    // scan_mode is low for a few cycles first, as in functional use, since only a low clears the
    // guard's entry count.
    repeat (8) begin
      #(HALF_PERIOD_NS * 1ns);
      scan_clk = 1'b1;
      #(HALF_PERIOD_NS * 1ns);
      scan_clk = 1'b0;
    end
    scan_mode = 1'b1;
    repeat (ENTRY_CYCLES) begin
      #(HALF_PERIOD_NS * 1ns);
      scan_clk = 1'b1;
      #(HALF_PERIOD_NS * 1ns);
      scan_clk = 1'b0;
    end

    scan_en = 1'b1;
    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = 1'($urandom);
        applied[c].push_back(scan_in[c]);
      end
      #(HALF_PERIOD_NS * 1ns);
      scan_clk = 1'b1;
      #(HALF_PERIOD_NS * 1ns);
      scan_clk = 1'b0;

      // After edge n the last flop holds the bit applied before edge n - length + 1.
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c] - 1) begin
          compared[c]++;
          if (scan_out[c] !== (applied[c][cycle - length[c] + 1] ^ inverted[c]))
            mismatches[c]++;
        end
      end
    end

    // VERDICT
    errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0s, %0d mismatches in %0d bits", c, length[c],
               inverted[c] ? "inverted" : "true", mismatches[c], compared[c]);
      if (mismatches[c] != 0)
        errors++;
    end
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d chains", errors);
    $finish;
  end

endmodule
