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

  localparam int DEPTH = 4;
  localparam int GROUPS = 4 / ANTENNA_LANES;

  typedef struct packed {
    logic [15:0] gain;
    logic [5:0]  shift;
    logic        last_symbol;
    logic        last_user;
    logic [1:0]  format;
    logic [4:0]  prb_count;
    logic        occ_length_4;
    logic [1:0]  occ_index;
  } attributes_t;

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
  // The reader copies the slot's pair base and format with its first pair,
  // so the slot can be reissued while the rest of the PRB is requested.
  logic [2:0] pair_index;
  logic [2:0] reserved;
  logic [2:0] context_credit;
  logic       reading;
  logic [9:0] reading_pair_base;
  logic [1:0] reading_format;
  logic [9:0] next_pair_base;
  logic [1:0] next_mask;
  logic [2:0] next_count;
  logic       starting_user;
  logic       pair_available;
  logic       request_load;
  logic [1:0] request_mask;
  logic       request_first;
  logic       request_last;
  logic       re_pop;

  assign next_pair_base = reading ? reading_pair_base : slot_pair_base[read_slot];
  assign next_mask = pair_mask(reading ? reading_format : slot_format[read_slot], pair_index);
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
      read_slot <= read_take ? read_slot + 2'd1 : read_slot;
      pair_index <= pair_index == 3'd5 ? 3'd0 : pair_index + 3'd1;
      reading <= pair_index != 3'd5;
    end else if (grid_read_ready) begin
      grid_read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      reading_pair_base <= slot_pair_base[read_slot];
      reading_format <= slot_format[read_slot];
    end
    if (request_load) begin
      grid_read_pair <= next_pair_base + 10'(pair_index);
      request_mask <= next_mask;
      request_first <= pair_index == 3'd0;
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
  logic [1:0] flight_first;
  logic [1:0] flight_last;

  always_ff @(posedge clk) begin
    flight_mask[0] <= request_mask;
    flight_mask[1] <= flight_mask[0];
    flight_first <= {flight_first[0], request_first};
    flight_last <= {flight_last[0], request_last};
  end

  // RE QUEUE
  logic [127:0] queue_data    [DEPTH];
  logic         queue_first   [DEPTH];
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
        queue_first[entry] <= flight_first[1];
        queue_last[entry] <= first_last;
      end else if (grid_data_valid && both_res && queue_write + 2'd1 == 2'(entry)) begin
        queue_data[entry] <= grid_data[255:128];
        queue_first[entry] <= 1'b0;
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
        queue_write <= queue_write + (both_res ? 2'd2 : 2'd1);
      end
      if (re_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + (grid_data_valid ? (both_res ? 3'd2 : 3'd1) : 3'd0) - 3'(re_pop);
    end
  end

  // ANTENNA GROUPS
  logic       advance;
  logic [1:0] group;
  logic [1:0] mac_slot;
  logic       mac_take;
  logic       last_group;
  logic       prb_start;

  assign mac_take = advance && queue_count != 3'd0;
  assign last_group = group == 2'(GROUPS - 1);
  assign re_pop = mac_take && last_group;
  assign prb_start = queue_first[queue_read] && group == 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      group <= '0;
      mac_slot <= '0;
      slot_release <= 1'b0;
    end else begin
      slot_release <= mac_take && prb_start;
      if (mac_take) begin
        group <= last_group ? 2'd0 : group + 2'd1;
      end
      if (mac_take && prb_start) begin
        mac_slot <= mac_slot + 2'd1;
      end
    end
  end

  // CURRENT PRB
  // The first group of a PRB takes its weights from the slot and keeps a copy,
  // which frees the slot for the next job 16 cycles earlier at L = 2.
  attributes_t      slot_attributes;
  attributes_t      current_attributes;
  logic             current_last_of_symbol;
  logic             current_last_of_user;
  logic [3:0][15:0] current_weight_i;
  logic [3:0][15:0] current_weight_q;
  logic [3:0][15:0] select_weight_i;
  logic [3:0][15:0] select_weight_q;
  attributes_t      select_attributes;
  logic             select_last_of_symbol;
  logic             select_last_of_user;

  assign slot_attributes.gain = slot_gain[mac_slot];
  assign slot_attributes.shift = slot_shift[mac_slot];
  assign slot_attributes.last_symbol = 1'b0;
  assign slot_attributes.last_user = 1'b0;
  assign slot_attributes.format = slot_format[mac_slot];
  assign slot_attributes.prb_count = slot_prb_count[mac_slot];
  assign slot_attributes.occ_length_4 = slot_occ_length_4[mac_slot];
  assign slot_attributes.occ_index = slot_occ_index[mac_slot];

  assign select_weight_i = prb_start ? slot_weight_i[mac_slot] : current_weight_i;
  assign select_weight_q = prb_start ? slot_weight_q[mac_slot] : current_weight_q;
  assign select_attributes = prb_start ? slot_attributes : current_attributes;
  assign select_last_of_symbol = prb_start ? slot_last_of_symbol[mac_slot] : current_last_of_symbol;
  assign select_last_of_user = prb_start ? slot_last_of_user[mac_slot] : current_last_of_user;

  always_ff @(posedge clk) begin
    if (mac_take && prb_start) begin
      current_weight_i <= slot_weight_i[mac_slot];
      current_weight_q <= slot_weight_q[mac_slot];
      current_attributes <= slot_attributes;
      current_last_of_symbol <= slot_last_of_symbol[mac_slot];
      current_last_of_user <= slot_last_of_user[mac_slot];
    end
  end

  // OPERANDS
  logic                      operand_valid;
  logic                      operand_first;
  logic                      operand_last;
  attributes_t               operand_attributes;
  logic signed [15:0]        operand_y_i [ANTENNA_LANES];
  logic signed [15:0]        operand_y_q [ANTENNA_LANES];
  logic signed [15:0]        operand_w_i [ANTENNA_LANES];
  logic signed [15:0]        operand_w_q [ANTENNA_LANES];

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else if (advance) begin
      operand_valid <= mac_take;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      operand_first <= group == 2'd0;
      operand_last <= last_group;
      operand_attributes <= select_attributes;
      operand_attributes.last_symbol <= queue_last[queue_read] && select_last_of_symbol;
      operand_attributes.last_user <= queue_last[queue_read] && select_last_of_user;
      for (int lane = 0; lane < ANTENNA_LANES; lane++) begin
        operand_y_i[lane] <= queue_data[queue_read][32 * (ANTENNA_LANES * group + lane) +: 16];
        operand_y_q[lane] <= queue_data[queue_read][32 * (ANTENNA_LANES * group + lane) + 16 +: 16];
        operand_w_i[lane] <= select_weight_i[ANTENNA_LANES * group + lane];
        operand_w_q[lane] <= select_weight_q[ANTENNA_LANES * group + lane];
      end
    end
  end

  // LANE PRODUCTS
  logic signed [31:0] product_ii [ANTENNA_LANES];
  logic signed [31:0] product_qq [ANTENNA_LANES];
  logic signed [31:0] product_iq [ANTENNA_LANES];
  logic signed [31:0] product_qi [ANTENNA_LANES];

  for (genvar lane = 0; lane < ANTENNA_LANES; lane++) begin : g_lane
    combiner_multiplier u_ii (
      .clk     (clk),
      .enable  (advance),
      .a       (operand_w_i[lane]),
      .b       (operand_y_i[lane]),
      .product (product_ii[lane])
    );

    combiner_multiplier u_qq (
      .clk     (clk),
      .enable  (advance),
      .a       (operand_w_q[lane]),
      .b       (operand_y_q[lane]),
      .product (product_qq[lane])
    );

    combiner_multiplier u_iq (
      .clk     (clk),
      .enable  (advance),
      .a       (operand_w_i[lane]),
      .b       (operand_y_q[lane]),
      .product (product_iq[lane])
    );

    combiner_multiplier u_qi (
      .clk     (clk),
      .enable  (advance),
      .a       (operand_w_q[lane]),
      .b       (operand_y_i[lane]),
      .product (product_qi[lane])
    );
  end

  logic [1:0]  product_valid;
  logic [1:0]  product_first;
  logic [1:0]  product_last;
  attributes_t product_attributes [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= '0;
    end else if (advance) begin
      product_valid <= {product_valid[0], operand_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      product_first <= {product_first[0], operand_first};
      product_last <= {product_last[0], operand_last};
      product_attributes[0] <= operand_attributes;
      product_attributes[1] <= product_attributes[0];
    end
  end

  // LANE SUM
  logic signed [33:0] lane_sum_i;
  logic signed [33:0] lane_sum_q;

  always_comb begin
    lane_sum_i = '0;
    lane_sum_q = '0;
    for (int lane = 0; lane < ANTENNA_LANES; lane++) begin
      lane_sum_i = lane_sum_i + 34'(product_ii[lane]) + 34'(product_qq[lane]);
      lane_sum_q = lane_sum_q + 34'(product_iq[lane]) - 34'(product_qi[lane]);
    end
  end

  logic               sum_valid;
  logic               sum_first;
  logic               sum_last;
  attributes_t        sum_attributes;
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= product_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sum_first <= product_first[1];
      sum_last <= product_last[1];
      sum_attributes <= product_attributes[1];
      sum_i <= lane_sum_i;
      sum_q <= lane_sum_q;
    end
  end

  // ACCUMULATE
  logic               total_valid;
  attributes_t        total_attributes;
  logic signed [33:0] total_i;
  logic signed [33:0] total_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      total_valid <= 1'b0;
    end else if (advance) begin
      total_valid <= sum_valid && sum_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && sum_valid) begin
      total_attributes <= sum_attributes;
      total_i <= (sum_first ? 34'sd0 : total_i) + sum_i;
      total_q <= (sum_first ? 34'sd0 : total_q) + sum_q;
    end
  end

  // OUTPUT SHIFT
  logic               shifted_valid;
  attributes_t        shifted_attributes;
  logic signed [46:0] shifted_i;
  logic signed [46:0] shifted_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      shifted_valid <= 1'b0;
    end else if (advance) begin
      shifted_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      shifted_attributes <= total_attributes;
      shifted_i <= $signed({total_i, 13'd0}) >>> total_attributes.shift;
      shifted_q <= $signed({total_q, 13'd0}) >>> total_attributes.shift;
    end
  end

  // ROUND AND SATURATE
  logic signed [47:0] rounded_i;
  logic signed [47:0] rounded_q;
  logic [15:0]        result_i;
  logic [15:0]        result_q;

  assign rounded_i = (48'(shifted_i) + 48'sd1) >>> 1;
  assign rounded_q = (48'(shifted_q) + 48'sd1) >>> 1;

  always_comb begin
    result_i = rounded_i[15:0];
    if (rounded_i > 48'sd32767) begin
      result_i = 16'h7FFF;
    end else if (rounded_i < -48'sd32768) begin
      result_i = 16'h8000;
    end
    result_q = rounded_q[15:0];
    if (rounded_q > 48'sd32767) begin
      result_q = 16'h7FFF;
    end else if (rounded_q < -48'sd32768) begin
      result_q = 16'h8000;
    end
  end

  // SKID BUFFER
  logic        spare_valid;
  logic [15:0] spare_i;
  logic [15:0] spare_q;
  attributes_t spare_attributes;
  attributes_t sample_attributes;
  logic        result_valid;

  assign advance = ~spare_valid;
  assign result_valid = shifted_valid && advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (spare_valid) begin
      if (sample_ready) begin
        spare_valid <= 1'b0;
      end
    end else if (result_valid) begin
      sample_valid <= 1'b1;
      spare_valid <= sample_valid && !sample_ready;
    end else if (sample_ready) begin
      sample_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_valid) begin
      if (sample_ready) begin
        sample_i <= spare_i;
        sample_q <= spare_q;
        sample_attributes <= spare_attributes;
      end
    end else if (result_valid) begin
      if (!sample_valid || sample_ready) begin
        sample_i <= result_i;
        sample_q <= result_q;
        sample_attributes <= shifted_attributes;
      end else begin
        spare_i <= result_i;
        spare_q <= result_q;
        spare_attributes <= shifted_attributes;
      end
    end
  end

  assign sample_gain = sample_attributes.gain;
  assign sample_last_symbol = sample_attributes.last_symbol;
  assign sample_last_user = sample_attributes.last_user;
  assign sample_format = sample_attributes.format;
  assign sample_prb_count = sample_attributes.prb_count;
  assign sample_occ_length_4 = sample_attributes.occ_length_4;
  assign sample_occ_index = sample_attributes.occ_index;

  assign busy = grid_read_valid | reading | (reserved != 3'd0) | operand_valid | (|product_valid) | sum_valid
              | total_valid | shifted_valid | sample_valid | spare_valid;

endmodule
