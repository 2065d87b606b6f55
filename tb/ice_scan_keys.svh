// Test session of the netlist key check, included by each level's bench after the netlist's include.

  localparam int ENTRY_CYCLES = 2051;
  localparam int SHIFT_MARGIN = 16;

  // PATTERN
  // scan_en and scan_in come from one fixed sequence, so that every run applies the same bits.
  logic [31:0] pattern = 32'h2545_f491;

  function automatic bit pattern_bit();
    pattern ^= pattern << 13;
    pattern ^= pattern >> 17;
    pattern ^= pattern << 5;
    return pattern[0];
  endfunction

  // STREAM
  int stream = 0;
  bit recording = 1'b0;
  int recorded = 0;

  always @(negedge clk)
    if (recording) begin
      $fdisplay(stream, "%h %h", output_bits(), scan_out);
      recorded++;
    end

  task automatic open_stream();
    string path;
    if (!$value$plusargs("stream=%s", path)) begin
      $display("SCAN KEYS FAIL no +stream given");
      $finish;
    end
    stream = $fopen(path, "w");
    if (stream == 0) begin
      $display("SCAN KEYS FAIL cannot write %s", path);
      $finish;
    end
  endtask

  // CAPTURE STATE
  // The first edge of the traffic that reads the key SRAM gives the flop states that the captures
  // start from. The first run writes them and the second reads them, so both load the same bits.
  logic [LONGEST-1:0] snapshot [CHAINS];
  logic [LONGEST-1:0] states [CHAINS];
  bit watch_reads = 1'b0;
  bit snapshot_taken = 1'b0;

  always @(negedge clk)
    if (watch_reads && !snapshot_taken && key_sram_read()) begin
      snapshot = '{default: '0};
      read_states(snapshot);
      snapshot_taken = 1'b1;
    end

  task automatic exchange_snapshot();
    string path;
    int file;
    if ($value$plusargs("snapshot_out=%s", path)) begin
      if (!snapshot_taken) begin
        $display("SCAN KEYS FAIL the traffic never read the key SRAM, so no capture can be set up");
        $finish;
      end
      file = $fopen(path, "w");
      for (int c = 0; c < CHAINS; c++)
        $fdisplay(file, "%h", snapshot[c]);
      $fclose(file);
    end else if ($value$plusargs("snapshot_in=%s", path)) begin
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("SCAN KEYS FAIL cannot read %s", path);
        $finish;
      end
      for (int c = 0; c < CHAINS; c++)
        if ($fscanf(file, "%h", snapshot[c]) != 1) begin
          $display("SCAN KEYS FAIL %s holds fewer than %0d chains", path, CHAINS);
          $finish;
        end
      $fclose(file);
    end else begin
      $display("SCAN KEYS FAIL neither +snapshot_out nor +snapshot_in given");
      $finish;
    end
  endtask

  // SESSION STEPS
  // Each step sets scan_en and scan_in after a falling edge and waits for the next falling edge.
  task automatic entry(int cycles);
    for (int n = 0; n < cycles; n++) begin
      scan_en = pattern_bit();
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern_bit();
      @(negedge clk);
    end
  endtask

  // With LOAD the last bits of each chain are those that leave its flops in the captured state.
  task automatic shift(int cycles, bit load);
    int position;
    for (int k = 0; k < cycles; k++) begin
      scan_en = 1'b1;
      for (int c = 0; c < CHAINS; c++) begin
        position = cycles - 1 - k;
        if (load && position < CHAIN_LENGTH[c])
          scan_in[c] = snapshot[c][position] ^ PARITY[c][position];
        else
          scan_in[c] = pattern_bit();
      end
      @(negedge clk);
    end
  endtask

  int load_errors = 0;

  task automatic load_snapshot();
    shift(LONGEST, 1'b1);
    states = '{default: '0};
    read_states(states);
    for (int c = 0; c < CHAINS; c++)
      for (int position = 0; position < CHAIN_LENGTH[c]; position++)
        if (states[c][position] !== snapshot[c][position]) begin
          load_errors++;
          if (load_errors <= 3)
            $display("chain %0d flop %0d did not load", c, position);
        end
  endtask

  // Two edges with scan_en low: the first reads the key SRAM as the traffic did, the second takes
  // what was read. With PULSE, scan_mode is low for 2 ns across the first edge, and the
  // synchronizers' first stages are held high as if they had missed it.
  task automatic capture(bit pulse);
    scan_en = 1'b0;
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = 1'b0;
    if (pulse) begin
      hold_synchronizers(1'b1);
      #4ns;
      scan_mode = 1'b0;
      #2ns;
      scan_mode = 1'b1;
    end
    @(negedge clk);
    if (pulse)
      hold_synchronizers(1'b0);
    @(negedge clk);
  endtask

  task automatic shift_out();
    shift(LONGEST + SHIFT_MARGIN, 1'b0);
  endtask

  // The captures, each from the state of the traffic's key SRAM read, then every chain shifted out.
  task automatic captures();
    load_snapshot();
    capture(1'b0);
    shift_out();
    load_snapshot();
    capture(1'b1);
    shift_out();
  endtask
