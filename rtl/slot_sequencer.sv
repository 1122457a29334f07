// Walks the slot's users in order, screens their descriptors and issues jobs to the estimator.
module slot_sequencer
  import bluebottle_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        processing_start,
  input  logic [7:0]  user_count,

  // DESCRIPTOR READ
  output logic        descriptor_read_valid,
  output logic [7:0]  descriptor_read_address,
  input  logic [63:0] descriptor_read_data,

  // JOBS
  output logic        job_valid,
  input  logic        job_ready,
  output logic [6:0]  job_user,
  output descriptor_t job_descriptor,
  input  logic        user_done,

  // PROGRESS
  output logic [7:0]  users_fetched,
  output logic [7:0]  users_done,
  output logic        rejected_valid,
  output logic [6:0]  rejected_user,
  output logic        slot_done
);

  typedef enum logic [3:0] {
    WALK_IDLE,
    WALK_READ_WORD0,
    WALK_READ_WORD1,
    WALK_CAPTURE,
    WALK_BITS,
    WALK_PRODUCT,
    WALK_COMPARE,
    WALK_DECIDE,
    WALK_FINISH
  } walk_state_t;

  walk_state_t       walk_state;
  logic [7:0]        walk_user;
  logic [7:0]        accepted_count;
  logic              last_user;
  logic              job_free;
  logic              candidate_accepted;
  descriptor_word0_t word0;
  descriptor_word1_t word1;
  logic              gated_clk;
  logic              clock_enable;

  // CLOCK GATE
  assign clock_enable = reset
                      | processing_start
                      | (walk_state != WALK_IDLE)
                      | job_valid
                      | user_done
                      | rejected_valid
                      | slot_done
                      | descriptor_read_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CODED BITS OF THE CANDIDATE
  // Bits a data symbol carries, then times the data symbols, in two stages
  logic [8:0]  symbol_bits;
  logic [3:0]  dmrs_symbols;
  logic [3:0]  data_symbols;
  logic [8:0]  stage_symbol_bits;
  logic [3:0]  stage_data_symbols;
  logic [12:0] total_bits;

  always_comb begin
    case (word0.format)
      FORMAT_2: symbol_bits = {word0.prb_count, 4'b0};
      FORMAT_3: begin
        if (word0.pi2bpsk) begin
          symbol_bits = {1'b0, word0.prb_count, 3'b0} + {2'b0, word0.prb_count, 2'b0};
        end else begin
          symbol_bits = {word0.prb_count, 4'b0} + {1'b0, word0.prb_count, 3'b0};
        end
      end
      default: begin
        case ({word0.occ_length_4, word0.pi2bpsk})
          2'b00: symbol_bits = 9'd12;
          2'b01: symbol_bits = 9'd6;
          2'b10: symbol_bits = 9'd6;
          default: symbol_bits = 9'd3;
        endcase
      end
    endcase
  end

  always_comb begin
    if (word0.format == FORMAT_2) begin
      dmrs_symbols = 4'd0;
    end else if (word0.symbol_count == 4'd4) begin
      dmrs_symbols = word0.hopping ? 4'd2 : 4'd1;
    end else if (word0.additional_dmrs && word0.symbol_count >= 4'd10) begin
      dmrs_symbols = 4'd4;
    end else begin
      dmrs_symbols = 4'd2;
    end
  end

  assign data_symbols = word0.symbol_count - dmrs_symbols;

  always_ff @(posedge gated_clk) begin
    if (walk_state == WALK_BITS) begin
      stage_symbol_bits <= symbol_bits;
      stage_data_symbols <= data_symbols;
    end
    if (walk_state == WALK_PRODUCT) begin
      total_bits <= stage_symbol_bits * stage_data_symbols;
    end
    if (walk_state == WALK_COMPARE) begin
      candidate_accepted <= word0.accepted && word1.part1_bits <= total_bits;
    end
  end

  // WALK
  assign last_user = walk_user + 8'd1 >= user_count;
  assign job_free = !job_valid || job_ready;

  always_ff @(posedge gated_clk) begin
    if (walk_state == WALK_READ_WORD1) begin
      word0 <= descriptor_read_data;
    end
    if (walk_state == WALK_CAPTURE) begin
      word1 <= descriptor_read_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      walk_state <= WALK_IDLE;
      walk_user <= '0;
      accepted_count <= '0;
      users_fetched <= '0;
      descriptor_read_valid <= 1'b0;
      descriptor_read_address <= '0;
      rejected_valid <= 1'b0;
      rejected_user <= '0;
      slot_done <= 1'b0;
    end else begin
      rejected_valid <= 1'b0;
      slot_done <= 1'b0;

      case (walk_state)
        WALK_IDLE: begin
          if (processing_start) begin
            walk_user <= '0;
            accepted_count <= '0;
            users_fetched <= '0;
            if (user_count == 8'd0) begin
              walk_state <= WALK_FINISH;
            end else begin
              walk_state <= WALK_READ_WORD0;
              descriptor_read_valid <= 1'b1;
              descriptor_read_address <= 8'd0;
            end
          end
        end

        WALK_READ_WORD0: begin
          walk_state <= WALK_READ_WORD1;
          descriptor_read_address <= {walk_user[6:0], 1'b1};
        end

        WALK_READ_WORD1: begin
          walk_state <= WALK_CAPTURE;
          descriptor_read_valid <= 1'b0;
        end

        WALK_CAPTURE: begin
          walk_state <= WALK_BITS;
          users_fetched <= walk_user + 8'd1;
        end

        WALK_BITS: begin
          walk_state <= WALK_PRODUCT;
        end

        WALK_PRODUCT: begin
          walk_state <= WALK_COMPARE;
        end

        WALK_COMPARE: begin
          walk_state <= WALK_DECIDE;
        end

        WALK_DECIDE: begin
          if (!candidate_accepted || job_free) begin
            if (!candidate_accepted) begin
              rejected_valid <= 1'b1;
              rejected_user <= walk_user[6:0];
            end else begin
              accepted_count <= accepted_count + 8'd1;
            end
            walk_user <= walk_user + 8'd1;
            if (last_user) begin
              walk_state <= WALK_FINISH;
            end else begin
              walk_state <= WALK_READ_WORD0;
              descriptor_read_valid <= 1'b1;
              descriptor_read_address <= {walk_user[6:0] + 7'd1, 1'b0};
            end
          end
        end

        WALK_FINISH: begin
          if (!job_valid && users_done == accepted_count) begin
            walk_state <= WALK_IDLE;
            slot_done <= 1'b1;
          end
        end

        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase
    end
  end

  // JOB REGISTER
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      job_valid <= 1'b0;
    end else if (walk_state == WALK_DECIDE && candidate_accepted && job_free) begin
      job_valid <= 1'b1;
    end else if (job_ready) begin
      job_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (walk_state == WALK_DECIDE && candidate_accepted && job_free) begin
      job_user <= walk_user[6:0];
      job_descriptor <= {word1, word0};
    end
  end

  // COMPLETION
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      users_done <= '0;
    end else if (walk_state == WALK_IDLE && processing_start) begin
      users_done <= '0;
    end else if (user_done) begin
      users_done <= users_done + 8'd1;
    end
  end

endmodule
