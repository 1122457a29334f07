// Channel estimator: per-PRB, per-hop channel estimates and per-antenna noise from the DMRS.
module channel_estimator
  import bluebottle_pkg::*;
#(
  parameter int ANTENNA_LANES = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // JOBS
  input  logic             job_valid,
  output logic             job_ready,
  input  logic [6:0]       job_user,
  input  descriptor_t      job_descriptor,

  // GRID
  output logic             grid_read_valid,
  input  logic             grid_read_ready,
  output logic [9:0]       grid_read_pair,
  input  logic             grid_data_valid,
  input  logic [255:0]     grid_data,

  // DMRS REFERENCES
  output logic             dmrs_start_valid,
  input  logic             dmrs_start_ready,
  output descriptor_t      dmrs_start_descriptor,
  output logic [3:0]       dmrs_start_symbol,
  input  logic             reference_valid,
  output logic             reference_ready,
  input  logic [15:0]      reference_i,
  input  logic [15:0]      reference_q,
  input  logic             reference_last,

  // HANDOFF TO THE COMBINER
  output logic             handoff_valid,
  input  logic             handoff_ready,
  output logic [6:0]       handoff_user,
  output descriptor_t      handoff_descriptor,
  output logic [6:0]       handoff_estimate_base,
  output logic [3:0][31:0] handoff_noise,

  // ESTIMATE MEMORY
  input  logic             estimate_read_valid,
  input  logic [6:0]       estimate_read_address,
  output logic [63:0]      estimate_read_data,
  input  logic             estimate_release,
  input  logic [6:0]       estimate_release_words
);

  localparam int STEPS = 4 / ANTENNA_LANES;
  localparam int EVEN_PLACES = ANTENNA_LANES;      // RE buffer, with two odd places
  localparam int FORMAT2_PLACES = 2 * ANTENNA_LANES;
  localparam int QUEUE_DEPTH = 2 + 2 * ANTENNA_LANES;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  // CLOCK GATE
  logic gated_clk;
  logic busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | reset | job_valid | estimate_read_valid | estimate_release),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ESTIMATE RING
  logic [7:0] free_words;
  logic [6:0] ring_base;
  logic [6:0] job_words;
  logic       job_accept;
  logic       tail_load;
  logic       issue_go;
  logic       issue_end;
  logic       job_parity;                  // alternates from user to user

  typedef enum logic [2:0] {
    JOB_EMPTY,
    JOB_LAYOUT,
    JOB_BASES,
    JOB_RUN,
    JOB_DONE
  } job_state_t;

  job_state_t job_state;

  assign job_words = job_descriptor.word0.hopping ? {job_descriptor.word0.prb_count, 2'b00}
                                                  : {1'b0, job_descriptor.word0.prb_count, 1'b0};
  assign job_ready = !reset && (job_state == JOB_EMPTY || tail_load) && {1'b0, job_words} <= free_words;
  assign job_accept = job_valid && job_ready;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      free_words <= 8'd128;
      ring_base <= '0;
      job_parity <= 1'b0;
    end else begin
      free_words <= free_words - (job_accept ? {1'b0, job_words} : 8'd0)
                  + (estimate_release ? {1'b0, estimate_release_words} : 8'd0);
      if (job_accept) begin
        ring_base <= ring_base + job_words;
        job_parity <= !job_parity;
      end
    end
  end

  // JOB
  logic [6:0]        job_user_q;
  descriptor_t       job_descriptor_q;
  descriptor_word0_t job_word;
  logic [6:0]        job_base;
  logic              job_format2;
  logic [4:0]        job_prbs;
  logic [3:0]        job_positions [4];
  logic [1:0]        job_count_log2;      // DMRS symbols of the user
  logic [2:0]        job_count;
  logic [1:0]        job_exponent;        // log2 of DMRS symbols a hop
  logic [13:0]       job_divisor;
  logic [6:0]        job_second_hop_base;

  assign job_word = job_descriptor_q.word0;
  assign job_count = 3'd1 << job_count_log2;

  // DMRS layout, from the allocation's first symbol
  logic [3:0] layout_positions [4];
  logic [1:0] layout_count_log2;

  always_comb begin
    layout_positions[0] = 4'd0;
    layout_positions[1] = 4'd1;
    layout_positions[2] = 4'd0;
    layout_positions[3] = 4'd0;
    layout_count_log2 = 2'd1;
    if (job_word.format == FORMAT_2) begin
      layout_count_log2 = job_word.symbol_count == 4'd2 ? 2'd1 : 2'd0;
    end else begin
      case (job_word.symbol_count)
        4'd4: begin
          if (job_word.hopping) begin
            layout_positions[1] = 4'd2;
          end else begin
            layout_positions[0] = 4'd1;
            layout_count_log2 = 2'd0;
          end
        end
        4'd5: begin
          layout_positions[1] = 4'd3;
        end
        4'd6, 4'd7: begin
          layout_positions[0] = 4'd1;
          layout_positions[1] = 4'd4;
        end
        4'd8: begin
          layout_positions[0] = 4'd1;
          layout_positions[1] = 4'd5;
        end
        4'd9: begin
          layout_positions[0] = 4'd1;
          layout_positions[1] = 4'd6;
        end
        default: begin
          if (job_word.additional_dmrs) begin
            layout_count_log2 = 2'd2;
            layout_positions[0] = 4'd1;
            case (job_word.symbol_count)
              4'd10: begin
                layout_positions[1] = 4'd3;
                layout_positions[2] = 4'd6;
                layout_positions[3] = 4'd8;
              end
              4'd11: begin
                layout_positions[1] = 4'd3;
                layout_positions[2] = 4'd6;
                layout_positions[3] = 4'd9;
              end
              4'd12: begin
                layout_positions[1] = 4'd4;
                layout_positions[2] = 4'd7;
                layout_positions[3] = 4'd10;
              end
              4'd13: begin
                layout_positions[1] = 4'd4;
                layout_positions[2] = 4'd7;
                layout_positions[3] = 4'd11;
              end
              default: begin
                layout_positions[1] = 4'd5;
                layout_positions[2] = 4'd8;
                layout_positions[3] = 4'd12;
              end
            endcase
          end else begin
            case (job_word.symbol_count)
              4'd10, 4'd11: begin
                layout_positions[0] = 4'd2;
                layout_positions[1] = 4'd7;
              end
              4'd12: begin
                layout_positions[0] = 4'd2;
                layout_positions[1] = 4'd8;
              end
              4'd13: begin
                layout_positions[0] = 4'd2;
                layout_positions[1] = 4'd9;
              end
              default: begin
                layout_positions[0] = 4'd3;
                layout_positions[1] = 4'd10;
              end
            endcase
          end
        end
      endcase
    end
  end

  // Job state
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      job_state <= JOB_EMPTY;
    end else begin
      case (job_state)
        JOB_EMPTY: begin
          if (job_accept) begin
            job_state <= JOB_LAYOUT;
          end
        end
        JOB_LAYOUT: begin
          job_state <= JOB_BASES;
        end
        JOB_BASES: begin
          job_state <= JOB_RUN;
        end
        JOB_RUN: begin
          if (issue_go && issue_end) begin
            job_state <= JOB_DONE;
          end
        end
        JOB_DONE: begin
          if (job_accept) begin
            job_state <= JOB_LAYOUT;
          end else if (tail_load) begin
            job_state <= JOB_EMPTY;
          end
        end
        default: begin
          job_state <= JOB_EMPTY;
        end
      endcase
    end
  end

  // Job registers
  logic [13:0]      layout_divisor;
  logic [1:0][12:0] residual_bias;      // floor(D / 2) of the users of each parity

  always_comb begin
    if (job_word.format == FORMAT_2) begin
      layout_divisor = 14'({job_word.prb_count, 3'b000} + {job_word.prb_count, 2'b00}) << layout_count_log2;
    end else begin
      layout_divisor = 14'({job_word.prb_count, 7'b0} + {job_word.prb_count, 2'b00}) << layout_count_log2;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (job_accept) begin
      job_user_q <= job_user;
      job_descriptor_q <= job_descriptor;
      job_base <= ring_base;
    end
    if (job_state == JOB_LAYOUT) begin
      job_format2 <= job_word.format == FORMAT_2;
      job_prbs <= job_word.prb_count;
      job_positions <= layout_positions;
      job_count_log2 <= layout_count_log2;
      job_exponent <= layout_count_log2 - {1'b0, job_word.hopping};
      job_divisor <= layout_divisor;
      residual_bias[job_parity] <= layout_divisor[13:1];
    end
    if (job_state == JOB_BASES) begin
      job_second_hop_base <= job_base + {1'b0, job_prbs, 1'b0};
    end
  end

  // DMRS STARTS
  // Starts go out from the layout cycle on, ahead of the first grid read.
  logic [2:0] start_index;
  logic       start_pending;

  assign start_pending = (job_state == JOB_LAYOUT || job_state == JOB_BASES || job_state == JOB_RUN)
                      && start_index != 3'd1 << layout_count_log2;
  assign dmrs_start_valid = !reset && start_pending;
  assign dmrs_start_descriptor = job_descriptor_q;
  assign dmrs_start_symbol = job_word.start_symbol + layout_positions[start_index[1:0]];

  always_ff @(posedge gated_clk) begin
    if (job_accept) begin
      start_index <= '0;
    end else if (dmrs_start_valid && dmrs_start_ready) begin
      start_index <= start_index + 3'd1;
    end
  end

  // GRID READS
  // The RE buffer, the reads in flight and the request waiting for the grid
  // share four RE places, so read data always has room when it arrives.
  logic [2:0] read_symbol;
  logic [4:0] read_prb;
  logic [2:0] read_pair;
  logic [9:0] read_prb_base;
  logic [2:0] read_offset;
  logic       read_pair_last;
  logic       reads_left;
  logic [1:0] in_flight;
  logic [2:0] read_cost;
  logic [2:0] buffer_count;
  logic       buffer_pop;
  logic [3:0] places_used;
  logic [3:0] places;
  logic       request_load;
  logic       request_transfer;
  logic       request_valid;

  always_comb begin
    read_offset = read_pair;
    read_pair_last = read_pair == 3'd5;
    if (job_format2) begin
      case (read_pair)
        3'd0: read_offset = 3'd0;
        3'd1: read_offset = 3'd2;
        3'd2: read_offset = 3'd3;
        default: read_offset = 3'd5;
      endcase
      read_pair_last = read_pair == 3'd3;
    end
  end

  assign read_cost = job_format2 ? 3'd1 : 3'd2;
  assign places = job_format2 ? 4'(FORMAT2_PLACES) : 4'(EVEN_PLACES + 2);
  assign reads_left = job_state == JOB_RUN && read_symbol != job_count;
  assign grid_read_valid = request_valid && !reset;
  assign request_transfer = grid_read_valid && grid_read_ready;
  assign places_used = 4'(buffer_count) + 4'(job_format2 ? {1'b0, in_flight} : {in_flight, 1'b0})
                     + (request_valid ? 4'(read_cost) : 4'd0) - 4'(buffer_pop);
  assign request_load = !reset && reads_left && (!request_valid || grid_read_ready)
                     && places_used + 4'(read_cost) <= places;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      in_flight <= '0;
    end else begin
      if (request_load) begin
        request_valid <= 1'b1;
      end else if (request_transfer) begin
        request_valid <= 1'b0;
      end
      in_flight <= in_flight + 2'(request_transfer) - 2'(grid_data_valid);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (request_load) begin
      grid_read_pair <= read_prb_base + 10'(read_offset);
    end
  end

  // Pair base of the next DMRS symbol, one multiplier for all of them. A
  // symbol takes at least four requests, so the base is ready in time.
  logic [1:0] base_symbol;
  logic [8:0] base_product;
  logic [9:0] symbol_base;
  logic [9:0] next_symbol_base;

  assign base_symbol = job_state == JOB_BASES ? 2'd0 : read_symbol[1:0] + 2'd1;
  assign base_product = job_positions[base_symbol] * job_prbs;
  assign symbol_base = job_word.grid_base + 10'({base_product, 2'b00} + {base_product, 1'b0});

  always_ff @(posedge gated_clk) begin
    next_symbol_base <= symbol_base;
  end

  always_ff @(posedge gated_clk) begin
    if (job_state == JOB_BASES) begin
      read_symbol <= '0;
      read_prb <= '0;
      read_pair <= '0;
      read_prb_base <= symbol_base;
    end else if (request_load) begin
      read_pair <= read_pair + 3'd1;
      if (read_pair_last) begin
        read_pair <= '0;
        read_prb <= read_prb + 5'd1;
        read_prb_base <= read_prb_base + 10'd6;
        if (read_prb == job_prbs - 5'd1) begin
          read_prb <= '0;
          read_symbol <= read_symbol + 3'd1;
          read_prb_base <= next_symbol_base;
        end
      end
    end
  end

  // RE BUFFER
  // Even and odd REs have places of their own, so each place has one source
  // half of the grid word. Format 2 keeps only the DMRS RE of each pair: the
  // odd one of pairs 0 and 3 of a PRB, the even one of pairs 2 and 5. Either
  // way a user's REs alternate between the halves. At L = 1 one even place is
  // enough, because a pair is requested only once the even RE before it has
  // issued.
  logic [127:0] even_buffer [EVEN_PLACES];
  logic [127:0] odd_buffer [2];
  logic         even_write;
  logic         odd_write;
  logic         even_read;
  logic         odd_read;
  logic         head_odd;
  logic         arrival_odd;
  logic         write_even;
  logic         write_odd;
  logic [127:0] buffer_head;

  assign write_even = grid_data_valid && (!job_format2 || arrival_odd);
  assign write_odd = grid_data_valid && (!job_format2 || !arrival_odd);
  assign buffer_head = head_odd ? odd_buffer[odd_read] : even_buffer[even_read];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      buffer_count <= '0;
      even_write <= 1'b0;
      odd_write <= 1'b0;
      even_read <= 1'b0;
      odd_read <= 1'b0;
      head_odd <= 1'b0;
      arrival_odd <= 1'b0;
    end else begin
      buffer_count <= buffer_count + (grid_data_valid ? read_cost : 3'd0) - 3'(buffer_pop);
      if (write_even && EVEN_PLACES == 2) begin
        even_write <= !even_write;
      end
      if (write_odd) begin
        odd_write <= !odd_write;
      end
      if (grid_data_valid) begin
        arrival_odd <= !arrival_odd;
      end else if (job_state == JOB_BASES) begin
        arrival_odd <= 1'b0;
      end
      if (buffer_pop) begin
        head_odd <= !head_odd;
        if (head_odd) begin
          odd_read <= !odd_read;
        end else if (EVEN_PLACES == 2) begin
          even_read <= !even_read;
        end
      end else if (job_state == JOB_BASES) begin
        head_odd <= job_format2;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_even) begin
      even_buffer[even_write] <= grid_data[127:0];
    end
    if (write_odd) begin
      odd_buffer[odd_write] <= grid_data[255:128];
    end
  end

  // ISSUE
  logic [2:0] issue_symbol;
  logic [4:0] issue_prb;
  logic [3:0] issue_re;
  logic [1:0] issue_step;
  logic [6:0] issue_word_address;
  logic       issue_step_last;
  logic       issue_re_last;
  logic       issue_prb_last;
  logic       issue_symbol_last;
  logic       issue_prb_start;
  logic       issue_reserve;
  logic       issue_second_hop_next;
  logic       issue_first_in_hop;
  logic [7:0] pending_words;
  logic       tail_full;
  logic       handoff_full;

  assign issue_step_last = issue_step == 2'(STEPS - 1);
  assign issue_re_last = issue_re == (job_format2 ? 4'd3 : 4'd11);
  assign issue_prb_last = issue_prb == job_prbs - 5'd1;
  assign issue_symbol_last = issue_symbol == job_count - 3'd1;
  assign issue_prb_start = issue_re == 4'd0 && issue_step == 2'd0;
  assign issue_reserve = issue_re_last && issue_step == 2'd0;
  assign issue_first_in_hop = issue_symbol == 3'd0
                           || (job_word.hopping && issue_symbol == {1'b0, job_count[2:1]});
  assign issue_second_hop_next = job_word.hopping && issue_symbol + 3'd1 >= {1'b0, job_count[2:1]};
  assign issue_end = issue_step_last && issue_re_last && issue_prb_last && issue_symbol_last;

  assign issue_go = !reset
                 && job_state == JOB_RUN
                 && buffer_count != 3'd0
                 && reference_valid
                 && (!issue_reserve || pending_words <= 8'(QUEUE_DEPTH - 2));

  assign reference_ready = issue_go && issue_step_last;
  assign buffer_pop = issue_go && issue_step_last;

  always_ff @(posedge gated_clk) begin
    if (job_state == JOB_BASES) begin
      issue_symbol <= '0;
      issue_prb <= '0;
      issue_re <= '0;
      issue_step <= '0;
      issue_word_address <= job_base;
    end else if (issue_go) begin
      issue_step <= issue_step + 2'd1;
      if (issue_step_last) begin
        issue_step <= '0;
        issue_re <= issue_re + 4'd1;
        if (issue_re_last) begin
          issue_re <= '0;
          issue_prb <= issue_prb + 5'd1;
          issue_word_address <= issue_word_address + 7'd2;
          if (issue_prb_last) begin
            issue_prb <= '0;
            issue_symbol <= issue_symbol + 3'd1;
            issue_word_address <= issue_second_hop_next ? job_second_hop_base : job_base;
          end
        end
      end
    end
  end

  // LANES
  logic [ANTENNA_LANES-1:0]                       lane_sum_valid;
  logic [ANTENNA_LANES-1:0][1:0]                  lane_sum_step;
  logic [ANTENNA_LANES-1:0]                       lane_sum_odd;
  logic [ANTENNA_LANES-1:0][17:0]                 lane_sum_i;
  logic [ANTENNA_LANES-1:0][17:0]                 lane_sum_q;
  logic [ANTENNA_LANES-1:0]                       lane_group_valid;
  logic [ANTENNA_LANES-1:0][1:0]                  lane_group_step;
  logic [ANTENNA_LANES-1:0]                       lane_group_end;
  logic [ANTENNA_LANES-1:0]                       lane_group_parity;
  logic [ANTENNA_LANES-1:0][21:0]                 lane_group_i;
  logic [ANTENNA_LANES-1:0][21:0]                 lane_group_q;
  logic [ANTENNA_LANES-1:0][1:0][STEPS-1:0][49:0] lane_residual;
  logic                                           term_valid;
  logic [1:0]                                     term_antenna;
  logic                                           term_parity;
  logic [41:0]                                    term;
  logic [15:0]                                    lane_reference_i;
  logic [16:0]                                    lane_reference_sum;
  logic [16:0]                                    lane_reference_difference;

  // One set of reference registers serves every lane
  always_ff @(posedge gated_clk) begin
    lane_reference_i <= reference_i;
    lane_reference_sum <= 17'(signed'(reference_i)) + 17'(signed'(reference_q));
    lane_reference_difference <= 17'(signed'(reference_i)) - 17'(signed'(reference_q));
  end

  for (genvar lane = 0; lane < ANTENNA_LANES; lane++) begin : g_lane
    logic [1:0]  antenna;
    logic [31:0] received;

    assign antenna = 2'(issue_step * 2'(ANTENNA_LANES) + 2'(lane));
    assign received = buffer_head[{antenna, 5'd0} +: 32];

    channel_estimator_lane #(
      .STEPS (STEPS)
    ) u_lane (
      .clk                  (gated_clk),
      .reset                (reset),
      .issue_valid          (issue_go),
      .issue_step           (issue_step),
      .issue_first          (issue_re == 4'd0),
      .issue_last           (issue_re_last),
      .issue_end            (issue_end),
      .issue_start          (issue_re == 4'd0 && issue_prb == 5'd0 && issue_symbol == 3'd0),
      .issue_exponent       (job_exponent),
      .issue_odd            (!job_format2),
      .issue_parity         (job_parity),
      .received_i           (received[15:0]),
      .received_q           (received[31:16]),
      .reference_i          (lane_reference_i),
      .reference_sum        (lane_reference_sum),
      .reference_difference (lane_reference_difference),
      .sum_valid            (lane_sum_valid[lane]),
      .sum_step             (lane_sum_step[lane]),
      .sum_odd              (lane_sum_odd[lane]),
      .sum_i                (lane_sum_i[lane]),
      .sum_q                (lane_sum_q[lane]),
      .group_valid          (lane_group_valid[lane]),
      .group_step           (lane_group_step[lane]),
      .group_end            (lane_group_end[lane]),
      .group_parity         (lane_group_parity[lane]),
      .group_i              (lane_group_i[lane]),
      .group_q              (lane_group_q[lane]),
      .term_valid           (term_valid && 2'(term_antenna % ANTENNA_LANES) == 2'(lane)),
      .term_step            (2'(term_antenna / ANTENNA_LANES)),
      .term_parity          (term_parity),
      .term                 (term),
      .residual_bias        (residual_bias),
      .residual             (lane_residual[lane])
    );
  end

  // GROUP STAGE
  logic        word_valid;
  logic        word_index;
  logic [63:0] word_data;
  logic        group_power_end;

  channel_estimator_group #(
    .ANTENNA_LANES (ANTENNA_LANES)
  ) u_group (
    .clk          (gated_clk),
    .reset        (reset),
    .sum_valid    (lane_sum_valid),
    .sum_step     (lane_sum_step),
    .sum_odd      (lane_sum_odd),
    .sum_i        (lane_sum_i),
    .sum_q        (lane_sum_q),
    .group_valid  (lane_group_valid),
    .group_step   (lane_group_step),
    .group_end    (lane_group_end),
    .group_parity (lane_group_parity),
    .group_i      (lane_group_i),
    .group_q      (lane_group_q),
    .word_valid   (word_valid),
    .word_index   (word_index),
    .word_data    (word_data),
    .term_valid   (term_valid),
    .term_antenna (term_antenna),
    .term_parity  (term_parity),
    .term         (term),
    .power_end    (group_power_end)
  );

  // PRB RECORDS
  // One record a PRB-symbol, written when its first RE issues and read when
  // its second word is assembled.
  typedef struct packed {
    logic [6:0] address;
    logic       accumulate;
    logic       user_last;
  } prb_record_t;

  prb_record_t record_memory [4];
  logic [1:0]  record_write_pointer;
  logic [1:0]  record_read_pointer;
  prb_record_t record_head;
  logic        record_push;
  logic        record_pop;

  assign record_push = issue_go && issue_prb_start;
  assign record_head = record_memory[record_read_pointer];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      record_write_pointer <= '0;
      record_read_pointer <= '0;
    end else begin
      if (record_push) begin
        record_write_pointer <= record_write_pointer + 2'd1;
      end
      if (record_pop) begin
        record_read_pointer <= record_read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (record_push) begin
      record_memory[record_write_pointer].address <= issue_word_address;
      record_memory[record_write_pointer].accumulate <= !issue_first_in_hop;
      record_memory[record_write_pointer].user_last <= issue_prb_last && issue_symbol_last;
    end
  end

  assign record_pop = word_valid && word_index;

  // UPDATE QUEUE
  typedef struct packed {
    logic [6:0]  address;
    logic [63:0] data;
    logic        accumulate;
    logic        user_last;
  } update_t;

  update_t    queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write_pointer;
  logic [QUEUE_BITS-1:0] queue_read_pointer;
  logic [QUEUE_BITS:0]   queue_count;
  update_t    queue_head;
  logic       queue_pop;

  assign queue_head = queue[queue_read_pointer];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (word_valid) begin
        queue_write_pointer <= queue_write_pointer == QUEUE_BITS'(QUEUE_DEPTH - 1) ? '0 : queue_write_pointer + 1'b1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer == QUEUE_BITS'(QUEUE_DEPTH - 1) ? '0 : queue_read_pointer + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS + 1)'(word_valid) - (QUEUE_BITS + 1)'(queue_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (word_valid) begin
      queue[queue_write_pointer].address <= record_head.address + 7'(word_index);
      queue[queue_write_pointer].data <= word_data;
      queue[queue_write_pointer].accumulate <= record_head.accumulate;
      queue[queue_write_pointer].user_last <= record_head.user_last && word_index;
    end
  end

  // ESTIMATE WRITER
  // Later DMRS symbols of a hop add their share to the word already written:
  // read, then write the saturated sum of the read data in the next cycle.
  // A combiner read in that cycle sends the writer back to read again.
  logic          writer_merge;
  logic [63:0]   writer_merged;
  logic          writer_read;
  logic          writer_write;
  logic [63:0]   writer_data;
  logic [1:0]    users_written;

  always_comb begin
    for (int half = 0; half < 4; half++) begin
      logic signed [16:0] total;
      total = 17'(signed'(estimate_read_data[16*half +: 16])) + 17'(signed'(queue_head.data[16*half +: 16]));
      writer_merged[16*half +: 16] = total[15:0];
      if (total > 17'sd32767) begin
        writer_merged[16*half +: 16] = 16'h7FFF;
      end
      if (total < -17'sd32768) begin
        writer_merged[16*half +: 16] = 16'h8000;
      end
    end
  end

  assign writer_read = !writer_merge && queue_count != '0 && queue_head.accumulate && !estimate_read_valid;
  assign writer_write = !estimate_read_valid
                     && ((!writer_merge && queue_count != '0 && !queue_head.accumulate) || writer_merge);
  assign writer_data = writer_merge ? writer_merged : queue_head.data;
  assign queue_pop = writer_write;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      writer_merge <= 1'b0;
    end else begin
      writer_merge <= writer_read;
    end
  end

  sram_128x64 u_estimate_ram (
    .clk          (gated_clk),
    .chip_enable  (estimate_read_valid || writer_read || writer_write),
    .write_enable (writer_write),
    .address      (estimate_read_valid ? estimate_read_address : queue_head.address),
    .write_data   (writer_data),
    .read_data    (estimate_read_data)
  );

  // Words reserved from a PRB's first RE until written
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pending_words <= '0;
    end else begin
      pending_words <= pending_words + (issue_go && issue_reserve ? 8'd2 : 8'd0) - 8'(queue_pop);
    end
  end

  // TAIL
  // The user that has finished issuing and waits for the noise dividers. Its
  // successor can finish too before it leaves, so arrivals are counted.
  logic        tail_transfer;
  logic [1:0]  tail_arrivals;
  logic [6:0]  tail_user;
  descriptor_t tail_descriptor;
  logic [6:0]  tail_base;
  logic [13:0] tail_divisor;
  logic        tail_parity;

  assign tail_transfer = tail_full && (tail_arrivals != 2'd0 || group_power_end) && !handoff_full;
  assign tail_load = job_state == JOB_DONE && (!tail_full || tail_transfer);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      tail_full <= 1'b0;
      tail_arrivals <= '0;
    end else begin
      if (tail_load) begin
        tail_full <= 1'b1;
      end else if (tail_transfer) begin
        tail_full <= 1'b0;
      end
      tail_arrivals <= tail_arrivals + 2'(group_power_end) - 2'(tail_transfer);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tail_load) begin
      tail_user <= job_user_q;
      tail_descriptor <= job_descriptor_q;
      tail_base <= job_base;
      tail_divisor <= job_divisor;
      tail_parity <= job_parity;
    end
  end

  // NOISE
  logic [3:0]  noise_done;
  logic [13:0] noise_divisor;
  logic [15:0] noise_divisor_three;

  always_ff @(posedge gated_clk) begin
    if (tail_transfer) begin
      noise_divisor <= tail_divisor;
      noise_divisor_three <= {2'b0, tail_divisor} + {1'b0, tail_divisor, 1'b0};
    end
  end

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_noise
    channel_estimator_noise u_noise (
      .clk           (gated_clk),
      .reset         (reset),
      .load          (tail_transfer),
      .residual      (lane_residual[antenna % ANTENNA_LANES][tail_parity][antenna / ANTENNA_LANES]),
      .load_divisor  (tail_divisor),
      .divisor       (noise_divisor),
      .divisor_three (noise_divisor_three),
      .done          (noise_done[antenna]),
      .noise         (handoff_noise[antenna])
    );
  end

  // HANDOFF
  logic handoff_transfer;

  assign handoff_valid = !reset && handoff_full && noise_done == 4'hF && users_written != 2'd0;
  assign handoff_transfer = handoff_valid && handoff_ready;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      handoff_full <= 1'b0;
      users_written <= '0;
    end else begin
      if (tail_transfer) begin
        handoff_full <= 1'b1;
      end else if (handoff_transfer) begin
        handoff_full <= 1'b0;
      end
      users_written <= users_written + 2'(queue_pop && queue_head.user_last) - 2'(handoff_transfer);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tail_transfer) begin
      handoff_user <= tail_user;
      handoff_descriptor <= tail_descriptor;
      handoff_estimate_base <= tail_base;
    end
  end

  // BUSY
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= job_accept || job_state != JOB_EMPTY || tail_full || handoff_full || pending_words != 8'd0;
    end
  end

endmodule
