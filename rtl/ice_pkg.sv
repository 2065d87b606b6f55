// Shared sizes, op codes and field layouts of Caraway-ICE.
package ice_pkg;

  // SIZES
  localparam int ROUND_UNITS = 2;       // two units keep the CBC-MAC loop within 32 cycles
  localparam int LANES = 4;
  localparam int FLOWS = 256;
  localparam int LANE_SLOTS = 64;
  localparam int KEY_SLOTS = 8;
  localparam int ROB_ENTRIES = 512;
  localparam int ROB_INDEX_BITS = 9;

  // RING NODE
  localparam logic [3:0] RING_NODE_ID = 4'h1;

  localparam logic [15:0] RING_ADDR_FLOW = 16'h0000;       // 0x0000 to 0x00ff, one a flow
  localparam logic [15:0] RING_ADDR_KEY_DATA = 16'h0100;   // 0x0100 to 0x0103
  localparam logic [15:0] RING_ADDR_KEY_COMMIT = 16'h0104;
  localparam logic [15:0] RING_ADDR_TABLE_READ = 16'h0105;
  localparam logic [15:0] RING_ADDR_STATUS = 16'h0106;
  localparam logic [15:0] RING_ADDR_READ_DATA = 16'h0107;

  // LANE OPS
  typedef enum logic [3:0] {
    OP_KEY = 4'h0,
    OP_XTS_TWEAK = 4'h1,
    OP_XTS_DATA = 4'h2,
    OP_CCM_A0 = 4'h3,
    OP_CCM_B0 = 4'h4,
    OP_CCM_AAD = 4'h5,
    OP_CCM_DATA = 4'h6,
    OP_CCM_B0_FINAL = 4'hc,
    OP_CCM_AAD_FINAL = 4'hd,
    OP_CCM_DATA_FINAL = 4'he
  } lane_op_e;

  // REQUEST BUS
  typedef struct packed {
    logic [3:0] op;
    logic [5:0] flow;                   // lane slot, or round key number for OP_KEY
    logic [2:0] key;
    logic aes256;
    logic [ROB_INDEX_BITS-1:0] rob;
    logic [127:0] data;
  } lane_req_t;                         // 151 bits

  // FLOW TABLE ENTRY
  typedef struct packed {
    logic [2:0] tweak_key;
    logic [2:0] data_key;
    logic [5:0] slot;
    logic [1:0] lane;
    logic aes256;
    logic ccm;
  } flow_entry_t;                       // ring write data bits [16:1]; bit 0 is the enable

  // SRAM CONTROLS OF A SCAN GUARD
  typedef struct packed {
    logic block;                        // read data 0 and chip enable low
    logic scrub_enable;
    logic scrub_write;
    logic [7:0] scrub_address;          // a 64-word SRAM takes the low six bits
  } sram_guard_t;

endpackage
