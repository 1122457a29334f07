// MMSE antenna combiner: per-PRB weights, then one symbol and one gain per data RE.
module combiner
  import bluebottle_pkg::*;
#(
  parameter int ANTENNA_LANES = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [7:0]       slot_number,

  // HANDOFF
  input  logic             handoff_valid,
  output logic             handoff_ready,
  input  logic [6:0]       handoff_user,
  input  descriptor_t      handoff_descriptor,
  input  logic [6:0]       handoff_estimate_base,
  input  logic [3:0][31:0] handoff_noise,

  // ESTIMATES
  output logic             estimate_read_valid,
  output logic [6:0]       estimate_read_address,
  input  logic [63:0]      estimate_read_data,
  output logic             estimate_release,
  output logic [6:0]       estimate_release_words,

  // GRID
  output logic             grid_read_valid,
  input  logic             grid_read_ready,
  output logic [9:0]       grid_read_pair,
  input  logic             grid_data_valid,
  input  logic [255:0]     grid_data,

  // SAMPLES
  output logic             sample_valid,
  input  logic             sample_ready,
  output logic [15:0]      sample_i,
  output logic [15:0]      sample_q,
  output logic [15:0]      sample_gain,
  output logic             sample_last_symbol,
  output logic             sample_last_user,
  output logic [1:0]       sample_format,
  output logic [4:0]       sample_prb_count,
  output logic             sample_occ_length_4,
  output logic [1:0]       sample_occ_index,

  // CONTEXT
  output logic             context_valid,
  input  logic             context_ready,
  output logic [6:0]       context_user,
  output descriptor_t      context_descriptor,
  output logic [7:0]       context_slot_number
);

  localparam int SLOTS = 3;
  localparam int CONTEXTS = 3;
  localparam int ATTRIBUTE_WIDTH = 23;

  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_NOISE,
    SETUP_COMMON,
    SETUP_SHIFT,
    SETUP_RATIO,
    SETUP_READY
  } setup_state_t;

  // Descriptor fields that the walker uses
  typedef struct packed {
    logic [9:0] grid_base;
    logic       additional_dmrs;
    logic [1:0] occ_index;
    logic       occ_length_4;
    logic       hopping;
    logic [3:0] symbol_count;
    logic [4:0] prb_count;
    logic [1:0] format;
  } user_fields_t;

  // DMRS symbols of formats 3 and 4, from the allocation's first symbol
  function automatic logic [13:0] dmrs_mask(input user_fields_t word);
    logic [13:0] mask;
    mask = '0;
    if (word.format != FORMAT_2) begin
      case (word.symbol_count)
        4'd4: mask = word.hopping ? 14'b00_0000_0000_0101 : 14'b00_0000_0000_0010;
        4'd5: mask = 14'b00_0000_0000_1001;
        4'd6: mask = 14'b00_0000_0001_0010;
        4'd7: mask = 14'b00_0000_0001_0010;
        4'd8: mask = 14'b00_0000_0010_0010;
        4'd9: mask = 14'b00_0000_0100_0010;
        4'd10: mask = word.additional_dmrs ? 14'b00_0001_0100_1010 : 14'b00_0000_1000_0100;
        4'd11: mask = word.additional_dmrs ? 14'b00_0010_0100_1010 : 14'b00_0000_1000_0100;
        4'd12: mask = word.additional_dmrs ? 14'b00_0100_1001_0010 : 14'b00_0001_0000_0100;
        4'd13: mask = word.additional_dmrs ? 14'b00_1000_1001_0010 : 14'b00_0010_0000_0100;
        4'd14: mask = word.additional_dmrs ? 14'b01_0001_0010_0010 : 14'b00_0100_0000_1000;
        default: mask = '0;
      endcase
    end
    return mask;
  endfunction

  // CLOCK GATE
  logic busy;
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | reset | handoff_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // HANDOFF AND CONTEXT
  setup_state_t      setup_state;
  user_fields_t      setup_word;
  logic [6:0]        setup_estimate_base;
  logic              handoff_accept;
  logic              noise_taken;
  logic [2:0]        noise_issued;

  // Contexts queue up so that the next users' intake and weights run while the
  // demapper still holds an earlier context. Every queued context belongs to
  // the slot in process, because the next slot is armed only after slot done,
  // so one slot number serves the whole queue.
  logic [6:0]  queue_user           [CONTEXTS];
  descriptor_t queue_descriptor     [CONTEXTS];
  logic [1:0]  context_count;
  logic [1:0]  context_write;
  logic        context_transfer;

  // The handoff is held until its fourth noise value enters the reciprocal,
  // so the noise values are read from the port and never stored.
  assign handoff_ready = !reset && setup_state == SETUP_NOISE && noise_issued == 3'd3 && noise_taken;
  assign handoff_accept = handoff_valid && handoff_ready;
  assign context_valid = context_count != 2'd0;
  assign context_transfer = context_valid && context_ready;
  assign context_write = context_count - 2'(context_transfer);
  assign context_user = queue_user[0];
  assign context_descriptor = queue_descriptor[0];

  always_ff @(posedge gated_clk) begin
    if (handoff_accept) begin
      context_slot_number <= slot_number;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      context_count <= '0;
    end else begin
      context_count <= context_count + 2'(handoff_accept) - 2'(context_transfer);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < CONTEXTS; entry++) begin
      if (handoff_accept && context_write == 2'(entry)) begin
        queue_user[entry] <= handoff_user;
        queue_descriptor[entry] <= handoff_descriptor;
      end else if (context_transfer && entry < CONTEXTS - 1) begin
        queue_user[entry] <= queue_user[entry+1];
        queue_descriptor[entry] <= queue_descriptor[entry+1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (handoff_accept) begin
      setup_word.grid_base <= handoff_descriptor.word0.grid_base;
      setup_word.additional_dmrs <= handoff_descriptor.word0.additional_dmrs;
      setup_word.occ_index <= handoff_descriptor.word0.occ_index;
      setup_word.occ_length_4 <= handoff_descriptor.word0.occ_length_4;
      setup_word.hopping <= handoff_descriptor.word0.hopping;
      setup_word.symbol_count <= handoff_descriptor.word0.symbol_count;
      setup_word.prb_count <= handoff_descriptor.word0.prb_count;
      setup_word.format <= handoff_descriptor.word0.format;
      setup_estimate_base <= handoff_estimate_base;
    end
  end

  // NOISE RECIPROCALS
  logic             noise_valid;
  logic             noise_ready;
  logic [31:0]      noise_value;
  logic             noise_result_valid;
  logic [15:0]      noise_result_mantissa;
  logic [5:0]       noise_result_exponent;
  logic [31:0]      noise_selected;
  logic [1:0]       noise_collected;
  logic [3:0][15:0] setup_mantissa;           // reciprocals, then ratios in place
  logic [3:0][15:0] ratio_value;
  logic [3:0][5:0]  setup_exponent;
  logic [5:0]       setup_common;
  logic             walker_take;

  assign noise_valid = setup_state == SETUP_NOISE && !noise_issued[2];
  // A noise of zero is taken as one LSB
  assign noise_selected = handoff_noise[noise_issued[1:0]];
  assign noise_value = {noise_selected[31:1], noise_selected[0] | ~|noise_selected};
  assign noise_taken = noise_valid && noise_ready;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      setup_state <= SETUP_IDLE;
      noise_issued <= '0;
      noise_collected <= '0;
    end else begin
      case (setup_state)
        SETUP_IDLE: begin
          if (handoff_valid && context_count != 2'(CONTEXTS)) begin
            setup_state <= SETUP_NOISE;
          end
          noise_issued <= '0;
          noise_collected <= '0;
        end
        SETUP_NOISE: begin
          if (noise_taken) begin
            noise_issued <= noise_issued + 3'd1;
          end
          if (noise_result_valid) begin
            noise_collected <= noise_collected + 2'd1;
            if (noise_collected == 2'd3) begin
              setup_state <= SETUP_COMMON;
            end
          end
        end
        SETUP_COMMON: begin
          setup_state <= SETUP_SHIFT;
        end
        SETUP_SHIFT: begin
          setup_state <= SETUP_RATIO;
        end
        SETUP_RATIO: begin
          setup_state <= SETUP_READY;
        end
        default: begin
          if (walker_take) begin
            setup_state <= SETUP_IDLE;
          end
        end
      endcase
    end
  end

  logic [5:0] common_low;
  logic [5:0] common_high;

  assign common_low = setup_exponent[0] < setup_exponent[1] ? setup_exponent[0] : setup_exponent[1];
  assign common_high = setup_exponent[2] < setup_exponent[3] ? setup_exponent[2] : setup_exponent[3];

  always_ff @(posedge gated_clk) begin
    if (noise_result_valid) begin
      setup_mantissa[noise_collected] <= noise_result_mantissa;
      setup_exponent[noise_collected] <= noise_result_exponent;
    end
    if (setup_state == SETUP_RATIO) begin
      setup_mantissa <= ratio_value;
    end
    if (setup_state == SETUP_COMMON) begin
      setup_common <= common_low < common_high ? common_low : common_high;
    end
  end

  // RATIOS TO THE SMALLEST NOISE
  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_ratio
    logic [5:0]  distance;
    logic [4:0]  ratio_shift;
    logic [16:0] ratio_scaled;
    logic [16:0] ratio_rounded;

    assign distance = setup_exponent[antenna] - setup_common;
    assign ratio_scaled = {setup_mantissa[antenna], 1'b0} >> ratio_shift;
    assign ratio_rounded = ratio_scaled + 17'd1;
    assign ratio_value[antenna] = ratio_rounded[16:1];

    always_ff @(posedge gated_clk) begin
      if (setup_state == SETUP_SHIFT) begin
        ratio_shift <= distance > 6'd17 ? 5'd17 : distance[4:0];
      end
    end
  end

  // WALKER
  logic              walker_valid;
  user_fields_t      walker_word;
  logic [6:0]        walker_estimate_base;
  logic [3:0][15:0]  walker_ratio;
  logic [5:0]        walker_common;
  logic [3:0]        walker_half;
  logic [6:0]        walker_six_prb;
  logic [6:0]        walker_release_words;
  logic [3:0]        walker_symbol;
  logic [4:0]        walker_prb;
  logic [9:0]        walker_row_pair;
  logic [9:0]        walker_prb_pair;
  logic              walker_first;

  assign walker_take = setup_state == SETUP_READY && !walker_valid;

  always_ff @(posedge gated_clk) begin
    if (walker_take) begin
      walker_word <= setup_word;
      walker_estimate_base <= setup_estimate_base;
      walker_ratio <= setup_mantissa;
      walker_common <= setup_common;
      walker_six_prb <= 7'(setup_word.prb_count) * 7'd6;
    end
  end

  // JOBS
  logic       job_valid;
  logic       job_ready;
  logic       job_issue;
  logic [1:0] job_slot;
  logic [3:0] outstanding;
  logic       slot_release;
  logic       walker_dmrs_symbol;
  logic       walker_hop;
  logic       walker_last_prb;
  logic       walker_last_symbol;
  logic [5:0] walker_estimate_index;
  logic [6:0] job_estimate_address;

  assign walker_half = walker_word.hopping ? walker_word.symbol_count >> 1 : walker_word.symbol_count;
  assign walker_release_words = walker_word.hopping ? {walker_word.prb_count, 2'b00} : {1'b0, walker_word.prb_count, 1'b0};
  assign walker_dmrs_symbol = dmrs_mask(walker_word)[walker_symbol];
  assign walker_hop = walker_word.hopping && walker_symbol >= walker_half;
  assign walker_last_prb = walker_prb == walker_word.prb_count - 5'd1;
  assign walker_last_symbol = walker_symbol == walker_word.symbol_count - 4'd1;
  assign walker_estimate_index = (walker_hop ? 6'(walker_word.prb_count) : 6'd0) + 6'(walker_prb);
  assign job_estimate_address = walker_estimate_base + {walker_estimate_index, 1'b0};
  assign job_valid = walker_valid && !walker_dmrs_symbol;
  assign job_issue = job_valid && job_ready;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      walker_valid <= 1'b0;
      job_slot <= '0;
      outstanding <= '0;
    end else begin
      if (walker_take) begin
        walker_valid <= 1'b1;
      end else if (job_issue && walker_last_prb && walker_last_symbol) begin
        walker_valid <= 1'b0;
      end
      if (job_issue) begin
        job_slot <= job_slot == 2'(SLOTS - 1) ? 2'd0 : job_slot + 2'd1;
      end
      outstanding <= outstanding + 4'(job_issue) - 4'(slot_release);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (walker_take) begin
      walker_symbol <= '0;
      walker_prb <= '0;
      walker_row_pair <= setup_word.grid_base;
      walker_prb_pair <= setup_word.grid_base;
      walker_first <= 1'b1;
    end else if (walker_valid && walker_dmrs_symbol) begin
      walker_symbol <= walker_symbol + 4'd1;
      walker_row_pair <= walker_row_pair + 10'(walker_six_prb);
      walker_prb_pair <= walker_row_pair + 10'(walker_six_prb);
    end else if (job_issue) begin
      walker_first <= 1'b0;
      if (walker_last_prb) begin
        walker_prb <= '0;
        walker_symbol <= walker_symbol + 4'd1;
        walker_row_pair <= walker_row_pair + 10'(walker_six_prb);
        walker_prb_pair <= walker_row_pair + 10'(walker_six_prb);
      end else begin
        walker_prb <= walker_prb + 5'd1;
        walker_prb_pair <= walker_prb_pair + 10'd6;
      end
    end
  end

  // WEIGHTS
  logic                       start_valid;
  logic [1:0]                 start_slot;
  logic [ATTRIBUTE_WIDTH-1:0] job_attributes;
  logic [ATTRIBUTE_WIDTH-1:0] start_attributes;
  logic [15:0] gain;
  logic [5:0]  output_shift;
  logic        weight_valid;
  logic [1:0]  weight_slot;
  logic [1:0]  weight_antenna;
  logic [15:0] weight_i;
  logic [15:0] weight_q;

  assign job_attributes = {walker_prb_pair, walker_word.format, walker_word.prb_count, walker_word.occ_length_4,
                           walker_word.occ_index, walker_first, walker_last_prb, walker_last_prb && walker_last_symbol};

  combiner_weights #(
    .SLOTS           (SLOTS),
    .ATTRIBUTE_WIDTH (ATTRIBUTE_WIDTH),
    .INTERLEAVED     (ANTENNA_LANES == 1)
  ) u_weights (
    .clk                    (gated_clk),
    .reset                  (reset),
    .job_valid              (job_valid),
    .job_ready              (job_ready),
    .job_slot               (job_slot),
    .job_estimate_address   (job_estimate_address),
    .job_ratio              (walker_ratio),
    .job_common             (walker_common),
    .job_last_of_user       (walker_last_prb && walker_last_symbol),
    .job_release_words      (walker_release_words),
    .job_attributes         (job_attributes),
    .noise_valid            (noise_valid),
    .noise_ready            (noise_ready),
    .noise_value            (noise_value),
    .noise_result_valid     (noise_result_valid),
    .noise_result_mantissa  (noise_result_mantissa),
    .noise_result_exponent  (noise_result_exponent),
    .estimate_read_valid    (estimate_read_valid),
    .estimate_read_address  (estimate_read_address),
    .estimate_read_data     (estimate_read_data),
    .estimate_release       (estimate_release),
    .estimate_release_words (estimate_release_words),
    .slot_release           (slot_release),
    .start_valid            (start_valid),
    .start_slot             (start_slot),
    .start_attributes       (start_attributes),
    .gain                   (gain),
    .output_shift           (output_shift),
    .weight_valid           (weight_valid),
    .weight_slot            (weight_slot),
    .weight_antenna         (weight_antenna),
    .weight_i               (weight_i),
    .weight_q               (weight_q)
  );

  // STREAM
  logic stream_busy;

  combiner_stream #(
    .ANTENNA_LANES (ANTENNA_LANES),
    .SLOTS         (SLOTS)
  ) u_stream (
    .clk                  (gated_clk),
    .reset                (reset),
    .issue_valid          (start_valid),
    .issue_slot           (start_slot),
    .issue_pair_base      (start_attributes[22:13]),
    .issue_format         (start_attributes[12:11]),
    .issue_prb_count      (start_attributes[10:6]),
    .issue_occ_length_4   (start_attributes[5]),
    .issue_occ_index      (start_attributes[4:3]),
    .issue_first_of_user  (start_attributes[2]),
    .issue_last_of_symbol (start_attributes[1]),
    .issue_last_of_user   (start_attributes[0]),
    .gain_valid           (start_valid),
    .gain_slot            (start_slot),
    .gain                 (gain),
    .shift_valid          (start_valid),
    .shift_slot           (start_slot),
    .output_shift         (output_shift),
    .weight_valid         (weight_valid),
    .weight_slot          (weight_slot),
    .weight_antenna       (weight_antenna),
    .weight_i             (weight_i),
    .weight_q             (weight_q),
    .slot_release         (slot_release),
    .context_accepted     (context_transfer),
    .grid_read_valid      (grid_read_valid),
    .grid_read_ready      (grid_read_ready),
    .grid_read_pair       (grid_read_pair),
    .grid_data_valid      (grid_data_valid),
    .grid_data            (grid_data),
    .sample_valid         (sample_valid),
    .sample_ready         (sample_ready),
    .sample_i             (sample_i),
    .sample_q             (sample_q),
    .sample_gain          (sample_gain),
    .sample_last_symbol   (sample_last_symbol),
    .sample_last_user     (sample_last_user),
    .sample_format        (sample_format),
    .sample_prb_count     (sample_prb_count),
    .sample_occ_length_4  (sample_occ_length_4),
    .sample_occ_index     (sample_occ_index),
    .busy                 (stream_busy)
  );

  // BUSY
  // The accepted handoff counts at once, because the state it starts is not
  // visible until the next edge and the gate would close behind it.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= handoff_accept || setup_state != SETUP_IDLE || walker_valid || outstanding != 4'd0 || context_valid
              || stream_busy;
    end
  end

endmodule
