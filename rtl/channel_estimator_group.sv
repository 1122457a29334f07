// Shared group stage: estimate words from the rounded shares and group-sum power, one value a cycle.
module channel_estimator_group #(
  parameter int ANTENNA_LANES = 2
) (
  input  logic                               clk,
  input  logic                               reset,

  // LANE SUMS
  input  logic [ANTENNA_LANES-1:0]           sum_valid,
  input  logic [ANTENNA_LANES-1:0][1:0]      sum_step,
  input  logic [ANTENNA_LANES-1:0]           sum_odd,
  input  logic [ANTENNA_LANES-1:0][17:0]     sum_i,       // shifted and clamped
  input  logic [ANTENNA_LANES-1:0][17:0]     sum_q,
  input  logic [ANTENNA_LANES-1:0]           group_valid,
  input  logic [ANTENNA_LANES-1:0][1:0]      group_step,
  input  logic [ANTENNA_LANES-1:0]           group_end,
  input  logic [ANTENNA_LANES-1:0]           group_parity,
  input  logic [ANTENNA_LANES-1:0][21:0]     group_i,
  input  logic [ANTENNA_LANES-1:0][21:0]     group_q,

  // ESTIMATE WORDS
  output logic                               word_valid,
  output logic                               word_index,    // antennas 2 and 3
  output logic [63:0]                        word_data,

  // GROUP POWER
  output logic                               term_valid,    // |group sum|^2 of I or Q
  output logic [1:0]                         term_antenna,
  output logic                               term_parity,
  output logic [41:0]                        term,
  output logic                               power_end      // the user's last term is in
);

  localparam logic [17:0] THIRD = 18'd174763;  // ceil(2^19 / 3), exact for u < 3 * 2^16

  // HOLDING REGISTERS
  logic [17:0]        held_sum [4][2];
  logic signed [21:0] held_group [4][2];
  logic               held_odd;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < ANTENNA_LANES; lane++) begin
      logic [1:0] sum_antenna;
      logic [1:0] group_antenna;
      sum_antenna = 2'(sum_step[lane] * 2'(ANTENNA_LANES) + 2'(lane));
      group_antenna = 2'(group_step[lane] * 2'(ANTENNA_LANES) + 2'(lane));
      if (sum_valid[lane]) begin
        held_sum[sum_antenna][0] <= sum_i[lane];
        held_sum[sum_antenna][1] <= sum_q[lane];
      end
      if (group_valid[lane]) begin
        held_group[group_antenna][0] <= group_i[lane];
        held_group[group_antenna][1] <= group_q[lane];
      end
    end
    if (sum_valid[0] && sum_step[0] == 2'd0) begin
      held_odd <= sum_odd[0];
    end
  end

  // WORDS OF 4-RE GROUPS
  // Their shares need no division, so a word leaves as soon as both of its
  // antennas are held. This keeps their words in the writer queue for as
  // short a time as possible.
  logic early_valid;
  logic early_index;
  logic early_next;
  logic early_next_index;

  always_comb begin
    early_next = 1'b0;
    early_next_index = 1'b0;
    for (int lane = 0; lane < ANTENNA_LANES; lane++) begin
      logic [1:0] sum_antenna;
      sum_antenna = 2'(sum_step[lane] * 2'(ANTENNA_LANES) + 2'(lane));
      if (sum_valid[lane] && !sum_odd[lane] && sum_antenna[0]) begin
        early_next = 1'b1;
        early_next_index = sum_antenna[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      early_valid <= 1'b0;
    end else begin
      early_valid <= early_next;
    end
  end

  always_ff @(posedge clk) begin
    early_index <= early_next_index;
  end

  // SEQUENCE
  // A run starts with antenna 0's group sum and reads antenna a at counts 2a
  // and 2a + 1. Later antennas land before their turn and groups are at
  // least eight cycles apart, so no value is overwritten before it is read.
  logic       run_start;
  logic       running;
  logic [2:0] count;
  logic       run_end;
  logic       run_odd;
  logic       run_parity;

  assign run_start = group_valid[0] && group_step[0] == 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      count <= '0;
      run_end <= 1'b0;
    end else begin
      if (run_start) begin
        running <= 1'b1;
        count <= '0;
      end else if (running) begin
        count <= count + 3'd1;
        if (count == 3'd7) begin
          running <= 1'b0;
        end
      end
      if (run_start) begin
        run_end <= group_end[0];
      end else if (group_valid[0] && group_end[0]) begin
        run_end <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_start) begin
      run_odd <= held_odd;
      run_parity <= group_parity[0];
    end
  end

  // SELECT
  logic               select_valid;
  logic [2:0]         select_index;
  logic               select_last;
  logic               select_parity;
  logic               select_odd;
  logic [17:0]        select_sum;
  logic signed [21:0] select_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    select_index <= count;
    select_last <= count == 3'd7 && run_end;
    select_parity <= run_parity;
    select_odd <= run_odd;
    select_sum <= held_sum[count[2:1]][count[0]];
    select_group <= held_group[count[2:1]][count[0]];
  end

  // ROUNDED SHARE, DIVIDE BY 3
  // Only groups of 12 REs divide by 3. The constant multiply takes two
  // stages: its two bytes of the constant, then their sum.
  logic        part_valid;
  logic [2:0]  part_index;
  logic [27:0] part_high;
  logic [25:0] part_low;

  always_ff @(posedge clk) begin
    if (reset) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= select_valid && select_odd;
    end
  end

  always_ff @(posedge clk) begin
    part_index <= select_index;
    part_high <= select_sum * THIRD[17:8];
    part_low <= select_sum * THIRD[7:0];
  end

  logic        third_valid;
  logic [2:0]  third_index;
  logic [35:0] third;

  always_ff @(posedge clk) begin
    if (reset) begin
      third_valid <= 1'b0;
    end else begin
      third_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    third_index <= part_index;
    third <= {part_high, 8'b0} + 36'(part_low);
  end

  // WORDS OF 12-RE GROUPS
  // Shares leave the division antenna by antenna, I before Q, so a word is
  // complete with every fourth one. They come in eight consecutive cycles,
  // so the holding register shifts every cycle without an enable. floor(u /
  // 3) is at most 65535, so subtracting 2^15 flips its top bit.
  logic [15:0] share;
  logic [47:0] share_held;

  assign share = {~third[34], third[33:19]};

  always_ff @(posedge clk) begin
    share_held <= {share, share_held[47:16]};
  end

  // WORD OUT
  // Groups of the two sizes are far enough apart that their words never
  // meet.
  assign word_valid = early_valid || (third_valid && third_index[1:0] == 2'd3);
  assign word_index = early_valid ? early_index : third_index[2];
  assign word_data = early_valid ? {held_sum[{early_index, 1'b1}][1][15:0], held_sum[{early_index, 1'b1}][0][15:0],
                                    held_sum[{early_index, 1'b0}][1][15:0], held_sum[{early_index, 1'b0}][0][15:0]}
                                 : {share, share_held};

  // GROUP SQUARES
  logic               square_valid;
  logic [1:0]         square_antenna;
  logic               square_last;
  logic               square_parity;
  logic signed [27:0] square_high;
  logic signed [22:0] square_cross;
  logic        [15:0] square_low;

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_antenna <= select_index[2:1];
    square_last <= select_last;
    square_parity <= select_parity;
    square_high <= $signed(select_group[21:8]) * $signed(select_group[21:8]);
    square_cross <= $signed(select_group[21:8]) * $signed({1'b0, select_group[7:0]});
    square_low <= select_group[7:0] * select_group[7:0];
  end

  logic term_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
      power_end <= 1'b0;
    end else begin
      term_valid <= square_valid;
      power_end <= term_valid && term_last;
    end
  end

  always_ff @(posedge clk) begin
    term_antenna <= square_antenna;
    term_last <= square_last;
    term_parity <= square_parity;
    term <= 42'((44'(square_high) <<< 16) + (44'(square_cross) <<< 9) + 44'(square_low));
  end

endmodule
