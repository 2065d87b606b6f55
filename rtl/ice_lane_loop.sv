// Iterative AES loop of a lane, two round units in a ring of four stages.
module ice_lane_loop
  import ice_pkg::*;
  import ice_lane_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  // new block from the second entry stage
  input  stage_status_t new_status,
  input  logic [127:0] new_state,
  input  logic [127:0] new_side,
  input  exit_info_t new_info,

  // key store
  output logic key_read_enable,
  output logic [5:0] key_read_address,
  output logic unit0_second_valid,
  output logic unit1_first_valid,
  input  logic [ROUND_UNITS-1:0][127:0] unit_key,

  // issue
  output stage_status_t [LOOP_STAGES-1:0] stage_status,
  output logic position_free,

  // exit stage
  output logic exit_valid,
  output logic [127:0] exit_state,
  output logic [127:0] exit_side,
  output exit_info_t exit_info,

  output logic pending
);

  localparam int POSITION_BITS = $clog2(LOOP_STAGES);

  function automatic logic last_pass(logic [2:0] pass, logic aes256);
    return pass == (aes256 ? LAST_PASS_256 : LAST_PASS_128);
  endfunction

  // RING STAGES
  logic [LOOP_STAGES-1:0] valid_q;
  stage_status_t [LOOP_STAGES-1:0] status_q;
  logic [LOOP_STAGES-1:0][2:0] pass_q;
  stage_status_t status_next;
  logic [2:0] pass_next;
  logic continuing;

  assign continuing = valid_q[LOOP_STAGES-1] && !status_q[LOOP_STAGES-1].last;

  always_comb begin
    status_next = status_q[LOOP_STAGES-1];
    pass_next = pass_q[LOOP_STAGES-1] + 3'd1;
    if (new_status.valid) begin
      status_next = new_status;
      pass_next = 3'd0;
    end
    status_next.valid = new_status.valid || continuing;
    status_next.last = last_pass(pass_next, status_next.aes256);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LOOP_STAGES-2:0], status_next.valid};
    end
  end

  always_ff @(posedge clk) begin
    if (status_next.valid) begin
      status_q[0] <= status_next;
      pass_q[0] <= pass_next;
    end
    for (int stage = 1; stage < LOOP_STAGES; stage++) begin
      if (valid_q[stage-1]) begin
        status_q[stage] <= status_q[stage-1];
        pass_q[stage] <= pass_q[stage-1];
      end
    end
  end

  always_comb begin
    for (int stage = 0; stage < LOOP_STAGES; stage++) begin
      stage_status[stage] = status_q[stage];
      stage_status[stage].valid = valid_q[stage];
    end
  end

  assign position_free = !valid_q[1] || status_q[1].last;

  // ROUND UNITS
  logic [ROUND_UNITS-1:0][127:0] unit_output;

  for (genvar unit = 0; unit < ROUND_UNITS; unit++) begin : g_unit
    logic [127:0] unit_input;
    logic load;

    if (unit == 0) begin : g_first
      assign unit_input = new_status.valid ? new_state : unit_output[ROUND_UNITS-1];
      assign load = status_next.valid;
    end else begin : g_next
      assign unit_input = unit_output[unit-1];
      assign load = valid_q[2 * unit - 1];
    end

    ice_round u_round (
      .clk(clk),
      .input_enable(load),
      .middle_enable(valid_q[2 * unit]),
      .state_in(unit_input),
      .final_round(unit == ROUND_UNITS - 1 && status_q[2 * unit + 1].last),
      .round_key(unit_key[unit]),
      .state_out(unit_output[unit])
    );
  end

  // KEY READS
  // The word of a pass is read in the cycle before the block enters unit 0.
  assign key_read_enable = new_status.valid || continuing;
  assign key_read_address = new_status.valid ? {new_status.key, 3'd0} : {status_q[LOOP_STAGES-1].key, pass_next};
  assign unit0_second_valid = valid_q[1];
  assign unit1_first_valid = valid_q[2];

  // RECORD CLOCK
  // The position records and the exit stage load only when a block enters or leaves.
  logic leaving;
  logic record_enable;
  logic record_clk;

  assign leaving = valid_q[LOOP_STAGES-1] && status_q[LOOP_STAGES-1].last;
  assign record_enable = reset || new_status.valid || leaving || exit_valid;

  ice_clock_gate u_record_gate (
    .clk(clk),
    .enable(record_enable),
    .test_enable(test_enable),
    .gated_clk(record_clk)
  );

  // POSITION RECORDS
  // A block keeps its ring position for all passes, so its exit record and side value are
  // written once at entry and read back when it leaves, a whole number of turns later.
  logic [POSITION_BITS-1:0] position;
  logic [POSITION_BITS-1:0] position_index;
  logic [127:0] position_side [LOOP_STAGES];
  exit_info_t position_info [LOOP_STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      position <= '0;
    end else begin
      position <= position + 1'b1;
    end
  end

  assign position_index = position + 1'b1;

  always_ff @(posedge record_clk) begin
    if (new_status.valid) begin
      position_side[position_index] <= new_side;
      position_info[position_index] <= new_info;
    end
  end

  // EXIT STAGE
  always_ff @(posedge record_clk) begin
    if (reset) begin
      exit_valid <= 1'b0;
    end else begin
      exit_valid <= leaving;
    end
  end

  // The read index is a register that moves in the cycle before a block leaves. Read
  // selects qualified with leaving alone were factored out again in synthesis, which left
  // the 128-bit read following the free-running position counter.
  logic leaving_next;
  logic [POSITION_BITS-1:0] exit_index;

  assign leaving_next = valid_q[LOOP_STAGES-2] && status_q[LOOP_STAGES-2].last;

  always_ff @(posedge clk) begin
    if (leaving_next) begin
      exit_index <= position_index + 1'b1;
    end
  end

  always_ff @(posedge record_clk) begin
    if (leaving) begin
      exit_state <= unit_output[ROUND_UNITS-1];
      exit_side <= position_side[exit_index];
      exit_info <= position_info[exit_index];
    end
  end

  assign pending = |valid_q || exit_valid;

  // CHECKS
`ifndef SYNTHESIS
  // The checks start after the first reset, since a random start state breaks them before it.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed) begin
      if (!reset) begin
        assert (!(new_status.valid && continuing))
          else $error("new block meets a block on its next pass");
      end
      if (leaving) begin
        assert (exit_index == position_index)
          else $error("exit read index differs from the leaving block's position");
      end
      if (!record_enable) begin
        assert (!reset && !new_status.valid && !leaving && !exit_valid)
          else $error("loop record loads while the record clock is closed");
      end
    end
  end
`endif

endmodule
