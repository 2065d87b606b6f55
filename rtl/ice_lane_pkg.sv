// Block descriptors, stage summaries and op decoding inside a lane.
package ice_lane_pkg;

  import ice_pkg::*;

  // SIZES
  localparam int QUEUE_DEPTH = 8;
  localparam int RESPONSE_DEPTH = 6;        // output register included
  localparam int CONTEXT_BUFFER_DEPTH = 4;
  localparam int LOOP_STAGES = 2 * ROUND_UNITS;
  localparam logic [2:0] LAST_PASS_128 = 3'd4;
  localparam logic [2:0] LAST_PASS_256 = 3'd6;

  // BLOCK INPUT AND SIDE VALUE
  typedef enum logic [1:0] {
    INPUT_DATA,
    INPUT_DATA_TWEAK,                       // data xor ctx1 high half
    INPUT_DATA_MAC,                         // data xor ctx0 high half
    INPUT_COUNTER                           // ctx0 low half
  } input_select_e;

  typedef enum logic [2:0] {
    SIDE_ZERO,
    SIDE_DATA,
    SIDE_TWEAK,                             // ctx1 high half, the XTS tweak or S0
    SIDE_COUNTER,
    SIDE_NEXT_COUNTER
  } side_select_e;

  // ISSUED BLOCK
  typedef struct packed {
    logic loop;                             // runs through the AES loop
    logic key_write;
    logic key_read;                         // reads the odd key back, first block of an even key
    logic [5:0] slot;                       // lane slot, or the round key number of a key write
    logic [2:0] key;
    logic aes256;
    logic [ROB_INDEX_BITS-1:0] rob;
    logic response;
    logic read0;
    logic read1;
    logic entry_write0;                     // CCM A0 sets the counter
    logic entry_write1;                     // XTS data stores the next tweak
    logic exit_write0;
    logic exit_write1;
    input_select_e input_select;
    side_select_e side_select;
    logic [127:0] data;
  } block_t;

  // STAGE SUMMARY FOR THE ISSUE RULES
  typedef struct packed {
    logic valid;
    logic last;
    logic aes256;
    logic [2:0] key;
    logic [5:0] slot;
    logic exit_write0;
    logic exit_write1;
  } stage_status_t;

  // POSITION RECORD, READ BACK AT THE LOOP EXIT
  typedef struct packed {
    logic response;
    logic [ROB_INDEX_BITS-1:0] rob;
    logic [5:0] slot;
    logic exit_write0;
    logic exit_write1;
  } exit_info_t;

  function automatic logic two_blocks(logic [3:0] op, logic [3:0] key_number);
    logic even_key;
    even_key = op == OP_KEY && key_number != 4'd0 && !key_number[0];
    return even_key || op == OP_CCM_DATA || op == OP_CCM_DATA_FINAL;
  endfunction

  // A CCM data op issues its counter block first and its MAC block second. An even round
  // key other than key 0 issues a block that reads its word, then one that writes it.
  function automatic block_t decode_block(lane_req_t request, logic second);
    block_t block;
    block = '0;
    block.slot = request.flow;
    block.key = request.key;
    block.aes256 = request.aes256;
    block.rob = request.rob;
    block.data = request.data;
    block.input_select = INPUT_DATA;
    block.side_select = SIDE_ZERO;

    case (request.op)
      OP_KEY: begin
        block.key_write = 1'b1;
        block.key_read = two_blocks(request.op, request.flow[3:0]) && !second;
      end

      OP_XTS_TWEAK: begin
        block.loop = 1'b1;
        block.exit_write1 = 1'b1;
      end

      OP_XTS_DATA: begin
        block.loop = 1'b1;
        block.read1 = 1'b1;
        block.entry_write1 = 1'b1;
        block.response = 1'b1;
        block.input_select = INPUT_DATA_TWEAK;
        block.side_select = SIDE_TWEAK;
      end

      OP_CCM_A0: begin
        block.loop = 1'b1;
        block.entry_write0 = 1'b1;
        block.exit_write1 = 1'b1;
      end

      OP_CCM_B0: begin
        block.loop = 1'b1;
        block.read0 = 1'b1;
        block.exit_write0 = 1'b1;
        block.side_select = SIDE_COUNTER;
      end

      OP_CCM_B0_FINAL: begin
        block.loop = 1'b1;
        block.read1 = 1'b1;
        block.response = 1'b1;
        block.side_select = SIDE_TWEAK;
      end

      OP_CCM_AAD: begin
        block.loop = 1'b1;
        block.read0 = 1'b1;
        block.exit_write0 = 1'b1;
        block.input_select = INPUT_DATA_MAC;
        block.side_select = SIDE_COUNTER;
      end

      OP_CCM_AAD_FINAL: begin
        block.loop = 1'b1;
        block.read0 = 1'b1;
        block.read1 = 1'b1;
        block.response = 1'b1;
        block.input_select = INPUT_DATA_MAC;
        block.side_select = SIDE_TWEAK;
      end

      OP_CCM_DATA,
      OP_CCM_DATA_FINAL: begin
        block.loop = 1'b1;
        block.read0 = 1'b1;
        if (!second) begin
          block.response = 1'b1;
          block.input_select = INPUT_COUNTER;
          block.side_select = SIDE_DATA;
        end else if (request.op == OP_CCM_DATA) begin
          block.exit_write0 = 1'b1;
          block.input_select = INPUT_DATA_MAC;
          block.side_select = SIDE_NEXT_COUNTER;
        end else begin
          block.read1 = 1'b1;
          block.response = 1'b1;
            block.rob = request.rob + 1'b1;
          block.input_select = INPUT_DATA_MAC;
          block.side_select = SIDE_TWEAK;
        end
      end

      default: begin
      end
    endcase

    return block;
  endfunction

endpackage
