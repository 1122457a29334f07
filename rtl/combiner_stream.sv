// Grid reads, antenna multiply-accumulate and the sample stream of the combiner.
module combiner_stream
  import bluebottle_pkg::*;
#(
  parameter int ANTENNA_LANES = 2,
  parameter int SLOTS = 4
) (
  input  logic         clk,
  input  logic         reset,

  // SLOT WRITES
  input  logic         issue_valid,
  input  logic [1:0]   issue_slot,
  input  logic [9:0]   issue_pair_base,
  input  logic [1:0]   issue_format,
  input  logic [4:0]   issue_prb_count,
  input  logic         issue_occ_length_4,
  input  logic [1:0]   issue_occ_index,
  input  logic         issue_first_of_user,
  input  logic         issue_last_of_symbol,
  input  logic         issue_last_of_user,
  input  logic         gain_valid,
  input  logic [1:0]   gain_slot,
  input  logic [15:0]  gain,
  input  logic         shift_valid,
  input  logic [1:0]   shift_slot,
  input  logic [5:0]   output_shift,
  input  logic         weight_valid,
  input  logic [1:0]   weight_slot,
  input  logic [1:0]   weight_antenna,
  input  logic [15:0]  weight_i,
  input  logic [15:0]  weight_q,
  output logic         slot_release,
  input  logic         context_accepted,

  // GRID
  output logic         grid_read_valid,
  input  logic         grid_read_ready,
  output logic [9:0]   grid_read_pair,
  input  logic         grid_data_valid,
  input  logic [255:0] grid_data,

  // SAMPLES
  output logic         sample_valid,
  input  logic         sample_ready,
  output logic [15:0]  sample_i,
  output logic [15:0]  sample_q,
  output logic [15:0]  sample_gain,
  output logic         sample_last_symbol,
  output logic         sample_last_user,
  output logic [1:0]   sample_format,
  output logic [4:0]   sample_prb_count,
  output logic         sample_occ_length_4,
  output logic [1:0]   sample_occ_index,

  output logic         busy
);

  // Three REs cover the grid latency at one RE every four cycles
  localparam int DEPTH = ANTENNA_LANES == 1 ? 3 : 4;
  // Samples in the pipeline and the output queue at the full rate
  localparam int OUTPUTS = ANTENNA_LANES == 1 ? 3 : 6;
  localparam int GROUPS = 4 / ANTENNA_LANES;

  // Per-RE flags that travel with the pipeline; the rest stays in the slot
  typedef struct packed {
    logic       first;
    logic       last;
    logic [1:0] slot;
    logic       last_symbol;
    logic       last_user;
    logic       prb_end;
  } flags_t;

  typedef struct packed {
    logic [15:0] gain;
    logic        last_symbol;
    logic        last_user;
    logic [1:0]  format;
    logic [4:0]  prb_count;
    logic        occ_length_4;
    logic [1:0]  occ_index;
  } attributes_t;

  function automatic logic [1:0] wrap(input logic [1:0] index, input logic [1:0] step);
    logic [2:0] sum;
    sum = 3'(index) + 3'(step);
    return sum >= 3'(DEPTH) ? 2'(sum - 3'(DEPTH)) : 2'(sum);
  endfunction

  function automatic logic [1:0] pair_mask(input logic [1:0] format, input logic [2:0] pair);
    logic [1:0] mask;
    mask = 2'b11;
    if (format == FORMAT_2) begin
      case (pair)
        3'd0: mask = 2'b01;
        3'd2: mask = 2'b10;
        3'd3: mask = 2'b01;
        3'd5: mask = 2'b10;
        default: mask = 2'b11;
      endcase
    end
    return mask;
  endfunction

  // SLOT TABLE
  logic             slot_ready          [SLOTS];
  logic [9:0]       slot_pair_base      [SLOTS];
  logic [1:0]       slot_format         [SLOTS];
  logic [4:0]       slot_prb_count      [SLOTS];
  logic             slot_occ_length_4   [SLOTS];
  logic [1:0]       slot_occ_index      [SLOTS];
  logic             slot_first_of_user  [SLOTS];
  logic             slot_last_of_symbol [SLOTS];
  logic             slot_last_of_user   [SLOTS];
  logic [15:0]      slot_gain           [SLOTS];
  logic [5:0]       slot_shift          [SLOTS];
  logic [3:0][15:0] slot_weight_i       [SLOTS];
  logic [3:0][15:0] slot_weight_q       [SLOTS];

  logic [1:0] read_slot;
  logic       read_take;

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      slot_pair_base[issue_slot] <= issue_pair_base;
      slot_format[issue_slot] <= issue_format;
      slot_prb_count[issue_slot] <= issue_prb_count;
      slot_occ_length_4[issue_slot] <= issue_occ_length_4;
      slot_occ_index[issue_slot] <= issue_occ_index;
      slot_first_of_user[issue_slot] <= issue_first_of_user;
      slot_last_of_symbol[issue_slot] <= issue_last_of_symbol;
      slot_last_of_user[issue_slot] <= issue_last_of_user;
    end
    if (gain_valid) begin
      slot_gain[gain_slot] <= gain;
    end
    if (shift_valid) begin
      slot_shift[shift_slot] <= output_shift;
    end
    if (weight_valid) begin
      slot_weight_i[weight_slot][weight_antenna] <= weight_i;
      slot_weight_q[weight_slot][weight_antenna] <= weight_q;
    end
  end

  // A slot is ready from its last weight until its first pair is requested
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_ready[slot] <= 1'b0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (weight_valid && weight_antenna == 2'd3 && weight_slot == 2'(slot)) begin
          slot_ready[slot] <= 1'b1;
        end else if (read_take && read_slot == 2'(slot)) begin
          slot_ready[slot] <= 1'b0;
        end
      end
    end
  end

  // PAIR REQUESTS
  // A slot is released only after its PRB has left the pipeline, so the
  // reader takes the pair base and format from the slot for every pair.
  logic [2:0] pair_index;
  logic [2:0] reserved;
  logic [2:0] context_credit;
  logic       reading;
  logic [9:0] next_pair_base;
  logic [1:0] next_mask;
  logic [2:0] next_count;
  logic       starting_user;
  logic       pair_available;
  logic       request_load;
  logic [1:0] request_mask;
  logic       request_last;
  logic       re_pop;

  assign next_pair_base = slot_pair_base[read_slot];
  assign next_mask = pair_mask(slot_format[read_slot], pair_index);
  assign next_count = 3'(next_mask[0]) + 3'(next_mask[1]);
  assign starting_user = !reading && slot_first_of_user[read_slot];
  assign pair_available = reading || (slot_ready[read_slot] && (!starting_user || context_credit != 3'd0));
  assign request_load = (!grid_read_valid || grid_read_ready) && pair_available && reserved + next_count <= 3'(DEPTH);
  assign read_take = request_load && !reading;

  always_ff @(posedge clk) begin
    if (reset) begin
      grid_read_valid <= 1'b0;
      read_slot <= '0;
      pair_index <= '0;
      reading <= 1'b0;
    end else if (request_load) begin
      grid_read_valid <= 1'b1;
      if (pair_index == 3'd5) begin
        read_slot <= read_slot == 2'(SLOTS - 1) ? 2'd0 : read_slot + 2'd1;
      end
      pair_index <= pair_index == 3'd5 ? 3'd0 : pair_index + 3'd1;
      reading <= pair_index != 3'd5;
    end else if (grid_read_ready) begin
      grid_read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      grid_read_pair <= next_pair_base + 10'(pair_index);
      request_mask <= next_mask;
      request_last <= pair_index == 3'd5;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (request_load ? next_count : 3'd0) - 3'(re_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      context_credit <= '0;
    end else begin
      context_credit <= context_credit + 3'(context_accepted) - 3'(request_load && starting_user);
    end
  end

  // PAIRS IN FLIGHT
  logic [1:0] flight_mask [2];
  logic [1:0] flight_last;

  always_ff @(posedge clk) begin
    flight_mask[0] <= request_mask;
    flight_mask[1] <= flight_mask[0];
    flight_last <= {flight_last[0], request_last};
  end

  // RE QUEUE
  logic [127:0] queue_data    [DEPTH];
  logic         queue_last    [DEPTH];
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic [2:0]   queue_count;
  logic         both_res;
  logic [127:0] first_re;
  logic         first_last;

  assign both_res = flight_mask[1] == 2'b11;
  assign first_re = flight_mask[1][0] ? grid_data[127:0] : grid_data[255:128];
  assign first_last = flight_last[1] && flight_mask[1] == 2'b10;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (grid_data_valid && queue_write == 2'(entry)) begin
        queue_data[entry] <= first_re;
        queue_last[entry] <= first_last;
      end else if (grid_data_valid && both_res && wrap(queue_write, 2'd1) == 2'(entry)) begin
        queue_data[entry] <= grid_data[255:128];
        queue_last[entry] <= flight_last[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (grid_data_valid) begin
        queue_write <= wrap(queue_write, both_res ? 2'd2 : 2'd1);
      end
      if (re_pop) begin
        queue_read <= wrap(queue_read, 2'd1);
      end
      queue_count <= queue_count + (grid_data_valid ? (both_res ? 3'd2 : 3'd1) : 3'd0) - 3'(re_pop);
    end
  end

  // ANTENNA GROUPS
  // The multiply-accumulate reads the weights from the slot itself. The slot
  // is released once the PRB's last sample leaves the output shift, so every
  // later stage can still read its shift and gain there. The pipeline never
  // stalls: an RE starts only with a free place in the output queue.
  logic [2:0] credit;
  logic [1:0] group;
  logic [1:0] mac_slot;
  logic       mac_take;
  logic       last_group;
  logic       prb_end;

  assign mac_take = queue_count != 3'd0 && (group != 2'd0 || credit != 3'd0);
  assign last_group = group == 2'(GROUPS - 1);
  assign re_pop = mac_take && last_group;
  assign prb_end = queue_last[queue_read] && last_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      group <= '0;
      mac_slot <= '0;
    end else if (mac_take) begin
      group <= last_group ? 2'd0 : group + 2'd1;
      if (prb_end) begin
        mac_slot <= mac_slot == 2'(SLOTS - 1) ? 2'd0 : mac_slot + 2'd1;
      end
    end
  end

  // OPERANDS
  logic                      operand_valid;
  flags_t                    operand_flags;
  logic signed [15:0]        operand_y_i [ANTENNA_LANES];
  logic signed [15:0]        operand_y_q [ANTENNA_LANES];
  logic signed [15:0]        operand_w_i [ANTENNA_LANES];
  logic signed [15:0]        operand_w_q [ANTENNA_LANES];

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= mac_take;
    end
  end

  always_ff @(posedge clk) begin
    operand_flags.first <= group == 2'd0;
    operand_flags.last <= last_group;
    operand_flags.slot <= mac_slot;
    operand_flags.last_symbol <= queue_last[queue_read] && slot_last_of_symbol[mac_slot];
    operand_flags.last_user <= queue_last[queue_read] && slot_last_of_user[mac_slot];
    operand_flags.prb_end <= prb_end;
    for (int lane = 0; lane < ANTENNA_LANES; lane++) begin
      operand_y_i[lane] <= queue_data[queue_read][32 * (ANTENNA_LANES * group + lane) +: 16];
      operand_y_q[lane] <= queue_data[queue_read][32 * (ANTENNA_LANES * group + lane) + 16 +: 16];
      operand_w_i[lane] <= slot_weight_i[mac_slot][ANTENNA_LANES * group + lane];
      operand_w_q[lane] <= slot_weight_q[mac_slot][ANTENNA_LANES * group + lane];
    end
  end

  // PARTIAL PRODUCTS
  // Each 16x16 product is split at bit 8 of the received value, and the two
  // products of a component are added by halves in the first stage. The
  // second stage adds the halves of every lane at once.
  logic signed [25:0] low_i  [ANTENNA_LANES];
  logic signed [24:0] high_i [ANTENNA_LANES];
  logic signed [25:0] low_q  [ANTENNA_LANES];
  logic signed [24:0] high_q [ANTENNA_LANES];
  logic               partial_valid;
  flags_t             partial_flags;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < ANTENNA_LANES; lane++) begin
      low_i[lane] <= 26'(operand_w_i[lane] * $signed({1'b0, operand_y_i[lane][7:0]}))
                   + 26'(operand_w_q[lane] * $signed({1'b0, operand_y_q[lane][7:0]}));
      high_i[lane] <= 25'(operand_w_i[lane] * $signed(operand_y_i[lane][15:8]))
                    + 25'(operand_w_q[lane] * $signed(operand_y_q[lane][15:8]));
      low_q[lane] <= 26'(operand_w_i[lane] * $signed({1'b0, operand_y_q[lane][7:0]}))
                   - 26'(operand_w_q[lane] * $signed({1'b0, operand_y_i[lane][7:0]}));
      high_q[lane] <= 25'(operand_w_i[lane] * $signed(operand_y_q[lane][15:8]))
                    - 25'(operand_w_q[lane] * $signed(operand_y_i[lane][15:8]));
    end
    partial_flags <= operand_flags;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  // LANE SUM
  logic signed [33:0] lane_sum_i;
  logic signed [33:0] lane_sum_q;

  always_comb begin
    lane_sum_i = '0;
    lane_sum_q = '0;
    for (int lane = 0; lane < ANTENNA_LANES; lane++) begin
      lane_sum_i = lane_sum_i + (34'(high_i[lane]) <<< 8) + 34'(low_i[lane]);
      lane_sum_q = lane_sum_q + (34'(high_q[lane]) <<< 8) + 34'(low_q[lane]);
    end
  end

  logic               sum_valid;
  flags_t             sum_flags;
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_flags <= partial_flags;
    sum_i <= lane_sum_i;
    sum_q <= lane_sum_q;
  end

  // ACCUMULATE
  logic               total_valid;
  flags_t             total_flags;
  logic signed [33:0] total_i;
  logic signed [33:0] total_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= sum_valid && sum_flags.last;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      total_flags <= sum_flags;
      total_i <= (sum_flags.first ? 34'sd0 : total_i) + sum_i;
      total_q <= (sum_flags.first ? 34'sd0 : total_q) + sum_q;
    end
  end

  // OUTPUT SHIFT
  // The shifted value is clipped to 18 bits, which leaves the rounded and
  // saturated sample unchanged.
  logic signed [46:0] wide_i;
  logic signed [46:0] wide_q;
  logic               shifted_valid;
  flags_t             shifted_flags;
  logic signed [17:0] shifted_i;
  logic signed [17:0] shifted_q;

  function automatic logic signed [17:0] clip(input logic signed [46:0] value);
    if (value > 47'sd131071) begin
      return 18'sd131071;
    end else if (value < -47'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  assign wide_i = $signed({total_i, 13'd0}) >>> slot_shift[total_flags.slot];
  assign wide_q = $signed({total_q, 13'd0}) >>> slot_shift[total_flags.slot];

  always_ff @(posedge clk) begin
    if (reset) begin
      shifted_valid <= 1'b0;
    end else begin
      shifted_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    shifted_flags <= total_flags;
    shifted_i <= clip(wide_i);
    shifted_q <= clip(wide_q);
  end

  // ROUND AND SATURATE
  logic signed [17:0] rounded_i;
  logic signed [17:0] rounded_q;
  logic [15:0]        result_i;
  logic [15:0]        result_q;
  attributes_t        result_attributes;

  assign rounded_i = (shifted_i >>> 1) + $signed({17'd0, shifted_i[0]});
  assign rounded_q = (shifted_q >>> 1) + $signed({17'd0, shifted_q[0]});

  always_comb begin
    result_i = rounded_i[15:0];
    if (rounded_i > 18'sd32767) begin
      result_i = 16'h7FFF;
    end else if (rounded_i < -18'sd32768) begin
      result_i = 16'h8000;
    end
    result_q = rounded_q[15:0];
    if (rounded_q > 18'sd32767) begin
      result_q = 16'h7FFF;
    end else if (rounded_q < -18'sd32768) begin
      result_q = 16'h8000;
    end
  end

  assign result_attributes.gain = slot_gain[shifted_flags.slot];
  assign result_attributes.last_symbol = shifted_flags.last_symbol;
  assign result_attributes.last_user = shifted_flags.last_user;
  assign result_attributes.format = slot_format[shifted_flags.slot];
  assign result_attributes.prb_count = slot_prb_count[shifted_flags.slot];
  assign result_attributes.occ_length_4 = slot_occ_length_4[shifted_flags.slot];
  assign result_attributes.occ_index = slot_occ_index[shifted_flags.slot];

  // OUTPUT QUEUE
  // Entry 0 drives the sample port. Every sample has a place reserved from
  // the cycle its RE starts, so a result is never refused.
  logic [15:0]  output_i          [OUTPUTS];
  logic [15:0]  output_q          [OUTPUTS];
  attributes_t  output_attributes [OUTPUTS];
  logic [2:0]   output_count;
  logic         output_pop;
  logic [2:0]   output_write;
  attributes_t  sample_attributes;

  assign output_pop = sample_valid && sample_ready;
  assign output_write = output_count - 3'(output_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      output_count <= '0;
      credit <= 3'(OUTPUTS);
      slot_release <= 1'b0;
    end else begin
      output_count <= output_count + 3'(shifted_valid) - 3'(output_pop);
      credit <= credit - 3'(mac_take && group == 2'd0) + 3'(output_pop);
      slot_release <= shifted_valid && shifted_flags.prb_end;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < OUTPUTS; entry++) begin
      if (shifted_valid && output_write == 3'(entry)) begin
        output_i[entry] <= result_i;
        output_q[entry] <= result_q;
        output_attributes[entry] <= result_attributes;
      end else if (output_pop && entry < OUTPUTS - 1) begin
        output_i[entry] <= output_i[entry+1];
        output_q[entry] <= output_q[entry+1];
        output_attributes[entry] <= output_attributes[entry+1];
      end
    end
  end

  assign sample_valid = output_count != 3'd0;
  assign sample_i = output_i[0];
  assign sample_q = output_q[0];
  assign sample_attributes = output_attributes[0];

  assign sample_gain = sample_attributes.gain;
  assign sample_last_symbol = sample_attributes.last_symbol;
  assign sample_last_user = sample_attributes.last_user;
  assign sample_format = sample_attributes.format;
  assign sample_prb_count = sample_attributes.prb_count;
  assign sample_occ_length_4 = sample_attributes.occ_length_4;
  assign sample_occ_index = sample_attributes.occ_index;

  assign busy = grid_read_valid | reading | (reserved != 3'd0) | operand_valid | partial_valid | sum_valid
              | total_valid | shifted_valid | sample_valid;

endmodule
