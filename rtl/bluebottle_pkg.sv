// Shared types and constants of the PUCCH demodulator.
package bluebottle_pkg;

  // SIZES
  localparam int USERS = 128;
  localparam int GRID_PAIRS = 1024;
  localparam int SLOT_SYMBOLS = 14;

  // FORMAT CODES
  localparam logic [1:0] FORMAT_2 = 2'd0;
  localparam logic [1:0] FORMAT_3 = 2'd1;
  localparam logic [1:0] FORMAT_4 = 2'd2;

  // GROUP HOPPING CODES
  localparam logic [1:0] HOPPING_NEITHER = 2'd0;
  localparam logic [1:0] HOPPING_GROUP = 2'd1;
  localparam logic [1:0] HOPPING_SEQUENCE = 2'd2;

  // UCI FIELD TAGS
  localparam logic [1:0] FIELD_HARQ_SR = 2'd0;
  localparam logic [1:0] FIELD_CSI1 = 2'd1;
  localparam logic [1:0] FIELD_CSI2 = 2'd2;

  // SOFT BUFFER WORD CODES
  localparam logic [2:0] CODE_DATA = 3'b001;
  localparam logic [2:0] CODE_HEADER = 3'b111;

  // DESCRIPTOR WORD 0
  typedef struct packed {
    logic        accepted;          // [63] range check result, written by hardware
    logic [11:0] spare;             // [62:51]
    logic [1:0]  group_hopping;     // [50:49]
    logic [9:0]  grid_base;         // [48:39] first subcarrier pair of the region
    logic [1:0]  occ_index;         // [38:37]
    logic        occ_length_4;      // [36] 0: length 2, 1: length 4
    logic        pi2bpsk;           // [35]
    logic        additional_dmrs;   // [34]
    logic [8:0]  second_hop_prb;    // [33:25]
    logic        hopping;           // [24]
    logic [3:0]  symbol_count;      // [23:20]
    logic [3:0]  start_symbol;      // [19:16]
    logic [4:0]  prb_count;         // [15:11]
    logic [8:0]  start_prb;         // [10:2]
    logic [1:0]  format;            // [1:0]
  } descriptor_word0_t;

  // DESCRIPTOR WORD 1
  typedef struct packed {
    logic [7:0]  spare;             // [63:56]
    logic        part1_is_harq;     // [55]
    logic [12:0] part1_bits;        // [54:42]
    logic [15:0] dmrs_id;           // [41:26]
    logic [9:0]  data_id;           // [25:16]
    logic [15:0] rnti;              // [15:0]
  } descriptor_word1_t;

  typedef struct packed {
    descriptor_word1_t word1;
    descriptor_word0_t word0;
  } descriptor_t;

endpackage
