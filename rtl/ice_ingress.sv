// Input port registers and skid buffer of the write stream.
module ice_ingress (
  input  logic clk,
  input  logic reset,
  input  logic lanes_running,           // lanes out of reset, and the port opens an edge later
  input  logic hold,                    // a table write waits for a cycle without a transfer
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [7:0] s_axis_tid,
  input  logic s_axis_tlast,
  output logic head_valid,
  output logic [127:0] head_data,       // AES byte order
  output logic [7:0] head_id,
  output logic head_last,
  input  logic head_pop,
  output logic back_valid,              // port register behind a full skid register
  output logic [7:0] back_id
);

  // PORT REGISTER
  logic port_valid;
  logic [127:0] port_data;
  logic [7:0] port_id;
  logic port_last;
  logic ready_q;

  // Byte k of the beat goes to bits [127-8k -: 8].
  logic [127:0] reversed_data;

  always_comb
    for (int k = 0; k < 16; k++)
      reversed_data[127 - 8 * k -: 8] = s_axis_tdata[8 * k +: 8];

  always_ff @(posedge clk)
    if (ready_q & s_axis_tvalid) begin
      port_data <= reversed_data;
      port_id <= s_axis_tid;
      port_last <= s_axis_tlast;
    end

  // SKID REGISTER
  logic skid_valid;
  logic [127:0] skid_data;
  logic [7:0] skid_id;
  logic skid_last;
  logic skid_load;
  logic skid_valid_next;

  assign skid_load = ready_q & port_valid & ~head_pop;
  assign skid_valid_next = skid_valid ? ~head_pop : skid_load;

  always_ff @(posedge clk)
    if (skid_load) begin
      skid_data <= port_data;
      skid_id <= port_id;
      skid_last <= port_last;
    end

  always_ff @(posedge clk)
    if (reset) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (ready_q)
        port_valid <= s_axis_tvalid;
      else if (~skid_valid & head_pop)
        port_valid <= 1'b0;
      skid_valid <= skid_valid_next;
      ready_q <= lanes_running & ~skid_valid_next & ~hold;
    end

  assign s_axis_tready = ready_q;

  // HEAD
  assign head_valid = skid_valid | port_valid;
  assign head_data = skid_valid ? skid_data : port_data;
  assign head_id = skid_valid ? skid_id : port_id;
  assign head_last = skid_valid ? skid_last : port_last;

  // SECOND BEAT
  assign back_valid = skid_valid & port_valid;
  assign back_id = port_id;

endmodule
