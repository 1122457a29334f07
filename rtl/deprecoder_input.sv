// Sample intake: word writes into the symbol ring, symbol records, gain means and the bypass.
module deprecoder_input #(
  parameter int RECORDS = 8,
  parameter int BYPASS_DEPTH = 16,
  parameter int ORDER_DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic [15:0] sample_gain,
  input  logic        sample_last_symbol,
  input  logic        sample_last_user,
  input  logic [1:0]  sample_format,
  input  logic [4:0]  sample_prb_count,
  input  logic        sample_occ_length_4,
  input  logic [1:0]  sample_occ_index,

  // Ring writes, never refused
  output logic [1:0]  write_request,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,

  // Symbols for the engine
  output logic        job_valid,
  input  logic        job_ready,
  output logic [6:0]  job_base,
  output logic [4:0]  job_prb_count,

  // Oldest symbol, for the read-out
  output logic        record_valid,
  output logic [6:0]  record_base,
  output logic [4:0]  record_prb_count,
  output logic        record_format_4,
  output logic        record_occ_length_4,
  output logic [1:0]  record_occ_index,
  output logic        record_last_user,
  output logic [15:0] record_gain,
  input  logic        record_release,

  // Format 2 samples and the user order
  output logic [49:0] bypass_head,
  output logic        bypass_empty,
  input  logic        bypass_pop,
  output logic        order_head,          // 1: the oldest open user takes the bypass
  output logic        order_empty,
  input  logic        order_pop,

  output logic        busy
);

  import bluebottle_pkg::*;

  localparam int RECORD_BITS = $clog2(RECORDS);
  localparam int RING_WORDS = 128;

  function automatic logic [28:0] gain_reciprocal(input logic [4:0] prb_count);
    case (prb_count)
      5'd1: return 29'd357913942;
      5'd2: return 29'd178956971;
      5'd3: return 29'd119304648;
      5'd4: return 29'd89478486;
      5'd5: return 29'd71582789;
      5'd6: return 29'd59652324;
      5'd8: return 29'd44739243;
      5'd9: return 29'd39768216;
      5'd10: return 29'd35791395;
      5'd12: return 29'd29826162;
      5'd15: return 29'd23860930;
      default: return 29'd22369622;
    endcase
  endfunction

  // ACCEPTANCE
  logic       transform;
  logic [4:0] prb_count;
  logic [3:0] column;           // sample within the row
  logic [3:0] row;
  logic       user_open;
  logic       row_pair_start;
  logic [8:0] ring_used;
  logic [6:0] ring_tail;
  logic [6:0] row_pair_base;
  logic [RECORD_BITS:0] record_count;
  logic       bypass_full;
  logic       order_full;
  logic       accept;
  logic       gain_busy;

  assign transform = sample_format != FORMAT_2;
  assign prb_count = sample_format == FORMAT_4 ? 5'd1 : sample_prb_count;
  assign row_pair_start = column == 4'd0 && !row[0];

  always_comb begin
    sample_ready = 1'b0;
    if (!reset && (user_open || !order_full)) begin
      if (!transform) begin
        sample_ready = !bypass_full;
      end else begin
        sample_ready = 1'b1;
        if (row_pair_start && ring_used > 9'(RING_WORDS - 6)) begin
          sample_ready = 1'b0;
        end
        if (column == 4'd0 && row == 4'd0 && record_count == (RECORD_BITS + 1)'(RECORDS)) begin
          sample_ready = 1'b0;
        end
        // The gain mean of the previous symbol takes 16 cycles, which only a
        // combiner faster than two cycles a sample can outrun.
        if (sample_last_symbol && gain_busy) begin
          sample_ready = 1'b0;
        end
      end
    end
  end

  assign accept = sample_valid && sample_ready;

  // POSITION IN THE SYMBOL
  always_ff @(posedge clk) begin
    if (reset) begin
      column <= '0;
      row <= '0;
      user_open <= 1'b0;
    end else if (accept) begin
      user_open <= !sample_last_user;
      if (transform) begin
        if (sample_last_symbol) begin
          column <= '0;
          row <= '0;
        end else if (column == 4'd11) begin
          column <= '0;
          row <= row + 4'd1;
        end else begin
          column <= column + 4'd1;
        end
      end
    end
  end

  // RING WRITES
  logic [15:0] held_i;
  logic [15:0] held_q;

  always_ff @(posedge clk) begin
    if (accept && transform && !column[0]) begin
      held_i <= sample_i;
      held_q <= sample_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_request <= 2'b00;
    end else begin
      write_request <= 2'b00;
      if (accept && transform && column[0]) begin
        write_request <= row[0] ? 2'b10 : 2'b01;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && transform && column[0]) begin
      write_data <= {sample_q, sample_i, held_q, held_i};
      write_address <= row_pair_base + 7'(column[3:1]);
    end
  end

  // RING SPACE
  logic [8:0] ring_released;

  assign ring_released = record_release ? 9'(record_prb_count[4:1] + 4'(record_prb_count[0])) * 9'd6 : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_used <= '0;
      ring_tail <= '0;
      row_pair_base <= '0;
    end else begin
      if (accept && transform && row_pair_start) begin
        ring_used <= ring_used + 9'd6 - ring_released;
        ring_tail <= ring_tail + 7'd6;
        row_pair_base <= ring_tail;
      end else begin
        ring_used <= ring_used - ring_released;
      end
    end
  end

  // GAIN SUM
  logic [23:0] gain_sum;
  logic [23:0] gain_total;

  assign gain_total = (column == 4'd0 && row == 4'd0 ? 24'd0 : gain_sum) + 24'(sample_gain);

  always_ff @(posedge clk) begin
    if (accept && transform) begin
      gain_sum <= gain_total;
    end
  end

  // SYMBOL RECORDS
  logic [RECORD_BITS-1:0] gain_pointer;
  logic [3:0]  gain_step;
  logic [23:0] gain_operand;
  logic [29:0] gain_multiplier;
  logic [53:0] gain_product;
  logic        gain_done;
  logic [15:0] gain_mean;
  logic [53:0] gain_rounded;      // bits 31:0 are dropped
  logic [6:0]  records_base [RECORDS];
  logic [4:0]  records_prb_count [RECORDS];
  logic        records_format_4 [RECORDS];
  logic        records_occ_length_4 [RECORDS];
  logic [1:0]  records_occ_index [RECORDS];
  logic        records_last_user [RECORDS];
  logic [15:0] records_gain [RECORDS];
  logic [RECORDS-1:0] records_gain_valid;
  logic [RECORD_BITS-1:0] write_pointer;
  logic [RECORD_BITS-1:0] job_pointer;
  logic [RECORD_BITS-1:0] read_pointer;
  logic [RECORD_BITS:0]   job_count;
  logic [6:0]  symbol_base;
  logic        symbol_end;

  assign symbol_end = accept && transform && sample_last_symbol;

  always_ff @(posedge clk) begin
    if (accept && transform && column == 4'd0 && row == 4'd0) begin
      symbol_base <= ring_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_end) begin
      records_base[write_pointer] <= symbol_base;
      records_prb_count[write_pointer] <= prb_count;
      records_format_4[write_pointer] <= sample_format == FORMAT_4;
      records_occ_length_4[write_pointer] <= sample_occ_length_4;
      records_occ_index[write_pointer] <= sample_occ_index;
      records_last_user[write_pointer] <= sample_last_user;
    end
    if (gain_done) begin
      records_gain[gain_pointer] <= gain_mean;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      job_pointer <= '0;
      read_pointer <= '0;
      record_count <= '0;
      job_count <= '0;
      records_gain_valid <= '0;
    end else begin
      if (symbol_end) begin
        write_pointer <= write_pointer + 1'b1;
        records_gain_valid[write_pointer] <= 1'b0;
      end
      if (gain_done) begin
        records_gain_valid[gain_pointer] <= 1'b1;
      end
      if (job_valid && job_ready) begin
        job_pointer <= job_pointer + 1'b1;
      end
      if (record_release) begin
        read_pointer <= read_pointer + 1'b1;
      end
      record_count <= record_count + (RECORD_BITS + 1)'(symbol_end) - (RECORD_BITS + 1)'(record_release);
      job_count <= job_count + (RECORD_BITS + 1)'(symbol_end) - (RECORD_BITS + 1)'(job_valid && job_ready);
    end
  end

  assign job_valid = job_count != '0;
  assign job_base = records_base[job_pointer];
  assign job_prb_count = records_prb_count[job_pointer];

  assign record_valid = record_count != '0 && records_gain_valid[read_pointer];
  assign record_base = records_base[read_pointer];
  assign record_prb_count = records_prb_count[read_pointer];
  assign record_format_4 = records_format_4[read_pointer];
  assign record_occ_length_4 = records_occ_length_4[read_pointer];
  assign record_occ_index = records_occ_index[read_pointer];
  assign record_last_user = records_last_user[read_pointer];
  assign record_gain = records_gain[read_pointer];

  // GAIN MEAN
  // Sum times ceil(2^32 / N), two multiplier bits a cycle from the top.

  assign gain_rounded = gain_product + 54'h0_0000_8000_0000;
  assign gain_mean = |gain_rounded[53:48] ? 16'hFFFF : gain_rounded[47:32];

  always_ff @(posedge clk) begin
    if (reset) begin
      gain_busy <= 1'b0;
      gain_done <= 1'b0;
      gain_step <= '0;
    end else begin
      gain_done <= 1'b0;
      if (symbol_end) begin
        gain_busy <= 1'b1;
        gain_step <= '0;
      end else if (gain_busy) begin
        gain_step <= gain_step + 4'd1;
        if (gain_step == 4'd14) begin
          gain_busy <= 1'b0;
          gain_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_end) begin
      gain_pointer <= write_pointer;
      gain_operand <= gain_total;
      gain_multiplier <= {1'b0, gain_reciprocal(prb_count)};
      gain_product <= '0;
    end else if (gain_busy) begin
      gain_product <= (gain_product << 2) + 54'(gain_operand) * 54'(gain_multiplier[29:28]);
      gain_multiplier <= gain_multiplier << 2;
    end
  end

  // BYPASS AND USER ORDER

  deprecoder_fifo #(.WIDTH(50), .DEPTH(BYPASS_DEPTH)) u_bypass (
    .clk       (clk),
    .reset     (reset),
    .push      (accept && !transform),
    .push_data ({sample_last_user, sample_last_symbol, sample_gain, sample_q, sample_i}),
    .pop       (bypass_pop),
    .head      (bypass_head),
    .empty     (bypass_empty),
    .full      (bypass_full),
    .count     ()
  );

  deprecoder_fifo #(.WIDTH(1), .DEPTH(ORDER_DEPTH)) u_order (
    .clk       (clk),
    .reset     (reset),
    .push      (accept && !user_open),
    .push_data (!transform),
    .pop       (order_pop),
    .head      (order_head),
    .empty     (order_empty),
    .full      (order_full),
    .count     ()
  );

  assign busy = |write_request || record_count != '0 || gain_busy || gain_done
             || !bypass_empty || !order_empty;

endmodule
