// In-order read-out of transformed symbols: output scale and format 4 despreading.
module deprecoder_readout #(
  parameter int DEPTH = 8,
  parameter bit SWEEP_MAP = 1'b0      // address map of the sweep engine
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        symbol_ready,        // a transformed symbol is waiting
  input  logic        record_valid,
  input  logic [6:0]  record_base,
  input  logic [4:0]  record_prb_count,
  input  logic        record_format_4,
  input  logic        record_occ_length_4,
  input  logic [1:0]  record_occ_index,
  input  logic        record_last_user,
  input  logic [15:0] record_gain,
  output logic        record_release,

  output logic [1:0]  read_request,
  output logic [6:0]  read_address,
  input  logic        read_grant,
  input  logic [1:0][63:0] ram_read_data,

  output logic [49:0] output_head,
  output logic        output_empty,
  input  logic        output_pop,

  output logic        busy
);

  // Output scale 2^S / sqrt(12 M) at 2^14, S the butterfly stages of both passes
  function automatic logic [15:0] output_scale(input logic [4:0] prb_count);
    case (prb_count)
      5'd1: return 16'd18919;
      5'd2: return 16'd26755;
      5'd3: return 16'd21845;
      5'd4: return 16'd18919;
      5'd5: return 16'd16921;
      5'd6: return 16'd30894;
      5'd8: return 16'd26755;
      5'd9: return 16'd25225;
      5'd10: return 16'd23930;
      5'd12: return 16'd21845;
      5'd15: return 16'd19539;
      default: return 16'd18919;
    endcase
  endfunction

  // READ SEQUENCE
  // Format 3: k2 outer, row pair inner. Format 4: symbol m outer, cover block inner.
  logic       active;
  logic [3:0] outer;
  logic [2:0] inner;
  logic [3:0] step_outer;
  logic [2:0] step_inner;
  logic [3:0] next_outer;
  logic [2:0] next_inner;
  logic       read_macro;
  logic [3:0] row_pairs;
  logic [3:0] position;          // k2 of the word
  logic [2:0] block_length;      // 12 / SF
  logic       pair;              // the word carries two samples
  logic       last_read;
  logic       spacing;           // one idle cycle after a paired read
  logic [$clog2(DEPTH+1)-1:0] in_flight;
  logic [$clog2(DEPTH+1)-1:0] fifo_count;
  logic       credit;
  logic       read_issue;

  assign row_pairs = 4'((record_prb_count + 5'd1) >> 1);
  assign block_length = record_occ_length_4 ? 3'd3 : 3'd6;

  always_comb begin
    if (record_format_4) begin
      position = 4'(outer) + (record_occ_length_4 ? 4'(inner) * 4'd3 : 4'(inner) * 4'd6);
      pair = 1'b0;
      last_read = outer == 4'(block_length) - 4'd1 && inner == (record_occ_length_4 ? 3'd3 : 3'd1);
    end else begin
      position = outer;
      pair = 5'({inner, 1'b1}) < record_prb_count;
      last_read = outer == 4'd11 && 4'(inner) == row_pairs - 4'd1;
    end
  end

  assign read_request = active && credit && !spacing ? (read_macro ? 2'b10 : 2'b01) : 2'b00;
  assign credit = 32'(in_flight) + 32'(fifo_count) + 2 <= DEPTH;
  assign read_issue = |read_request && read_grant;
  assign record_release = read_issue && last_read;

  // Count after a read
  always_comb begin
    step_outer = outer;
    step_inner = inner + 3'd1;
    if (record_format_4 ? inner == (record_occ_length_4 ? 3'd3 : 3'd1) : 4'(inner) == row_pairs - 4'd1) begin
      step_outer = outer + 4'd1;
      step_inner = '0;
    end
  end

  always_comb begin
    next_outer = outer;
    next_inner = inner;
    if (!active) begin
      next_outer = '0;
      next_inner = '0;
    end else if (read_issue && !last_read) begin
      next_outer = step_outer;
      next_inner = step_inner;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      outer <= '0;
      inner <= '0;
      spacing <= 1'b0;
    end else begin
      spacing <= read_issue && pair;
      outer <= next_outer;
      inner <= next_inner;
      if (!active) begin
        active <= symbol_ready && record_valid;
      end else if (read_issue && last_read) begin
        active <= 1'b0;
      end
    end
  end

  // READ ADDRESS
  // Bank engine: X(2b + M k2) and X(2b + 1 + M k2) sit in macro k2 mod 2 at
  // base + 6 b + k2 div 2. Sweep engine: with kA = k2 mod 3 and kB = k2 div 3,
  // they sit in word 2 kA + (kB mod 2) of row pos(2b) for kB below 2, else of
  // row pos(2b + 1), or of the spare row M when 2b + 1 = M. The sweep address
  // is registered from the next count, so the macro pins see a register.
  if (SWEEP_MAP) begin : g_sweep_map
    function automatic logic [2:0] radix_first(input logic [4:0] prb_count);
      case (prb_count)
        5'd2, 5'd6, 5'd8: return 3'd2;
        5'd3, 5'd9, 5'd12: return 3'd3;
        5'd4, 5'd16: return 3'd4;
        5'd5, 5'd10, 5'd15: return 3'd5;
        default: return 3'd1;
      endcase
    endfunction

    function automatic logic [2:0] radix_second(input logic [4:0] prb_count);
      case (prb_count)
        5'd10: return 3'd2;
        5'd6, 5'd9, 5'd15: return 3'd3;
        5'd8, 5'd12, 5'd16: return 3'd4;
        default: return 3'd1;
      endcase
    endfunction

    function automatic logic [3:0] row_position(input logic [2:0] first, input logic [2:0] second,
                                                input logic [3:0] k1);
      case (first)
        3'd2: return 4'(second) * (k1 % 4'd2) + k1 / 4'd2;
        3'd3: return 4'(second) * (k1 % 4'd3) + k1 / 4'd3;
        3'd4: return 4'(second) * (k1 % 4'd4) + k1 / 4'd4;
        3'd5: return 4'(second) * (k1 % 4'd5) + k1 / 4'd5;
        default: return k1;
      endcase
    endfunction

    // Address and macro of the word at count (outer, inner)
    function automatic logic [7:0] sweep_word(input logic [3:0] count_outer, input logic [2:0] count_inner);
      logic [3:0] k2;
      logic [1:0] k_a;
      logic [1:0] k_b;
      logic [3:0] k1;
      logic [3:0] row;
      if (record_format_4) begin
        k2 = count_outer + (record_occ_length_4 ? 4'(count_inner) * 4'd3 : 4'(count_inner) * 4'd6);
      end else begin
        k2 = count_outer;
      end
      k_a = 2'(k2 % 4'd3);
      k_b = 2'(k2 / 4'd3);
      k1 = {record_format_4 ? 3'd0 : count_inner, k_b[1]};
      if (5'(k1) == record_prb_count) begin
        row = k1;
      end else begin
        row = row_position(radix_first(record_prb_count), radix_second(record_prb_count), k1);
      end
      return {row[0], record_base + 7'({row[3:1], 2'b00}) + 7'({row[3:1], 1'b0}) + 7'({k_a, k_b[0]})};
    endfunction

    logic [6:0] sweep_address;
    logic       sweep_macro;

    // The grant only picks between the held and the stepped word, to keep it
    // off the address arithmetic
    always_ff @(posedge clk) begin
      if (!active) begin
        {sweep_macro, sweep_address} <= sweep_word('0, '0);
      end else if (read_issue && !last_read) begin
        {sweep_macro, sweep_address} <= sweep_word(step_outer, step_inner);
      end
    end

    assign read_address = sweep_address;
    assign read_macro = sweep_macro;
  end else begin : g_bank_map
    assign read_address = record_base + (record_format_4 ? 7'd0 : 7'({inner, 2'b00}) + 7'({inner, 1'b0}))
                        + 7'(position[3:1]);
    assign read_macro = position[0];
  end

  // WORD CAPTURE
  // The macro holds its read data only until the next access, so it is taken at once.
  logic        capture_valid;
  logic        capture_macro;
  logic        capture_pair;
  logic        capture_last;
  logic [63:0] word;
  logic        word_pair;
  logic        word_valid;
  logic        word_last;
  logic        second_half;

  typedef struct packed {
    logic        format_4;
    logic [1:0]  power;          // j power of the cover conjugate
    logic        block_first;
    logic        block_last;
    logic        occ_length_4;
    logic        last_user;
    logic [15:0] gain;
    logic [15:0] scale;
  } sample_info_t;

  sample_info_t capture_info;
  sample_info_t word_info;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      word_valid <= 1'b0;
      second_half <= 1'b0;
    end else begin
      capture_valid <= read_issue;
      if (capture_valid) begin
        word_valid <= 1'b1;
        second_half <= 1'b0;
      end else if (word_valid && word_pair && !second_half) begin
        second_half <= 1'b1;
      end else begin
        word_valid <= 1'b0;
        second_half <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_macro <= read_macro;
    capture_pair <= pair;
    capture_last <= last_read;
    capture_info.format_4 <= record_format_4;
    capture_info.power <= record_occ_length_4 ? 2'(record_occ_index * inner[1:0])
                                              : {record_occ_index[0] & inner[0], 1'b0};
    capture_info.block_first <= inner == 3'd0;
    capture_info.block_last <= inner == (record_occ_length_4 ? 3'd3 : 3'd1);
    capture_info.occ_length_4 <= record_occ_length_4;
    capture_info.last_user <= record_last_user;
    capture_info.gain <= record_gain;
    capture_info.scale <= output_scale(record_prb_count);
    if (capture_valid) begin
      word <= ram_read_data[capture_macro];
      word_pair <= capture_pair;
      word_last <= capture_last;
      word_info <= capture_info;
    end
  end

  // SCALE PRODUCTS
  logic               feed_valid;
  logic signed [15:0] feed_re;
  logic signed [15:0] feed_im;
  logic               feed_last;
  sample_info_t       feed_info;

  assign feed_valid = word_valid;
  assign feed_re = second_half ? word[47:32] : word[15:0];
  assign feed_im = second_half ? word[63:48] : word[31:16];
  assign feed_last = word_last && (second_half || !word_pair);
  assign feed_info = word_info;

  logic               partial_valid;
  logic signed [24:0] partial_low_re;
  logic signed [24:0] partial_low_im;
  logic signed [23:0] partial_high_re;
  logic signed [23:0] partial_high_im;
  logic               partial_last;
  sample_info_t       partial_info;

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= feed_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_low_re <= feed_re * $signed({1'b0, feed_info.scale[7:0]});
    partial_low_im <= feed_im * $signed({1'b0, feed_info.scale[7:0]});
    partial_high_re <= feed_re * $signed(feed_info.scale[15:8]);
    partial_high_im <= feed_im * $signed(feed_info.scale[15:8]);
    partial_last <= feed_last;
    partial_info <= feed_info;
  end

  logic               product_valid;
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;
  logic               product_last;
  sample_info_t       product_info;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_re <= (32'(partial_high_re) <<< 8) + 32'(partial_low_re);
    product_im <= (32'(partial_high_im) <<< 8) + 32'(partial_low_im);
    product_last <= partial_last;
    product_info <= partial_info;
  end

  // ROUNDING
  function automatic logic signed [15:0] saturate(input logic signed [32:0] value);
    if (value > 33'sd32767) begin
      return 16'sd32767;
    end
    if (value < -33'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  logic               scaled_valid;
  logic signed [15:0] scaled_re;
  logic signed [15:0] scaled_im;
  logic               scaled_last;
  sample_info_t       scaled_info;

  always_ff @(posedge clk) begin
    if (reset) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    scaled_re <= saturate((33'(product_re) + 33'sd8192) >>> 14);
    scaled_im <= saturate((33'(product_im) + 33'sd8192) >>> 14);
    scaled_last <= product_last;
    scaled_info <= product_info;
  end

  // DESPREADING
  logic signed [17:0] rotated_re;
  logic signed [17:0] rotated_im;
  logic signed [17:0] block_re;
  logic signed [17:0] block_im;
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;

  always_comb begin
    case (scaled_info.power)
      2'd0: begin
        rotated_re = 18'(scaled_re);
        rotated_im = 18'(scaled_im);
      end
      2'd1: begin
        rotated_re = -18'(scaled_im);
        rotated_im = 18'(scaled_re);
      end
      2'd2: begin
        rotated_re = -18'(scaled_re);
        rotated_im = -18'(scaled_im);
      end
      default: begin
        rotated_re = 18'(scaled_im);
        rotated_im = -18'(scaled_re);
      end
    endcase
  end

  assign sum_re = (scaled_info.block_first ? 18'sd0 : block_re) + rotated_re;
  assign sum_im = (scaled_info.block_first ? 18'sd0 : block_im) + rotated_im;

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      block_re <= sum_re;
      block_im <= sum_im;
    end
  end

  // OUTPUT FIFO
  logic        push;
  logic [15:0] push_re;
  logic [15:0] push_im;

  assign push = scaled_valid && (!scaled_info.format_4 || scaled_info.block_last);

  always_comb begin
    if (!scaled_info.format_4) begin
      push_re = scaled_re;
      push_im = scaled_im;
    end else if (scaled_info.occ_length_4) begin
      push_re = 16'((sum_re + 18'sd2) >>> 2);
      push_im = 16'((sum_im + 18'sd2) >>> 2);
    end else begin
      push_re = 16'((sum_re + 18'sd1) >>> 1);
      push_im = 16'((sum_im + 18'sd1) >>> 1);
    end
  end

  deprecoder_fifo #(.WIDTH(50), .DEPTH(DEPTH)) u_output (
    .clk       (clk),
    .reset     (reset),
    .push      (push),
    .push_data ({scaled_last && scaled_info.last_user, scaled_last, scaled_info.gain, push_im, push_re}),
    .pop       (output_pop),
    .head      (output_head),
    .empty     (output_empty),
    .full      (),
    .count     (fifo_count)
  );

  // Outputs still in the pipeline, counted against the FIFO depth
  logic [1:0] issued_outputs;
  logic       block_end;

  assign block_end = inner == (record_occ_length_4 ? 3'd3 : 3'd1);
  assign issued_outputs = record_format_4 ? {1'b0, block_end} : (pair ? 2'd2 : 2'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + (read_issue ? ($clog2(DEPTH+1))'(issued_outputs) : '0)
                             - (push ? ($clog2(DEPTH+1))'(1) : '0);
    end
  end

  assign busy = active || capture_valid || word_valid || partial_valid || product_valid
             || scaled_valid || !output_empty;

endmodule
