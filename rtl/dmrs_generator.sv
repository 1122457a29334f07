// DMRS reference generator for PUCCH formats 2, 3 and 4.
module dmrs_generator
  import bluebottle_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [7:0]  slot_number,

  // START
  input  logic        dmrs_start_valid,
  output logic        dmrs_start_ready,
  input  descriptor_t dmrs_start_descriptor,
  input  logic [3:0]  dmrs_start_symbol,

  // REFERENCES
  output logic        reference_valid,
  input  logic        reference_ready,
  output logic [15:0] reference_i,
  output logic [15:0] reference_q,
  output logic        reference_last
);

  // CLOCK GATE
  logic gated_clk;
  logic setup_busy;
  logic stream_busy;

  clock_gate u_clock_gate (
    .clk                    (clk),
    .enable                 (setup_busy | stream_busy | reset | dmrs_start_valid),
    .test_enable            (scan_en),
    .gated_clk              (gated_clk)
  );

  // GOLD SEQUENCE
  logic             gold_start;
  logic             gold_target;
  logic [30:0]      gold_c_init;
  logic [14:0]      gold_offset;
  logic [1:0]       gold_ready;
  logic [1:0][1:0]  gold_bits;
  logic [1:0]       setup_advance;
  logic [1:0]       stream_advance;
  logic [1:0]       gold_streaming;

  gold_sequence_pair #(
    .BITS_PER_CYCLE         (2)
  ) u_gold (
    .clk                    (gated_clk),
    .reset                  (reset),
    .start                  (gold_start),
    .target                 (gold_target),
    .c_init                 (gold_c_init),
    .offset                 (gold_offset),
    .ready                  (gold_ready),
    .advance                (setup_advance | stream_advance),
    .bits                   (gold_bits)
  );

  // SET-UP
  logic        context_valid;
  logic        context_take;
  logic        context_format2;
  logic        context_gold;
  logic        context_table;
  logic        context_two_prb;
  logic [8:0]  context_last;
  logic [4:0]  context_group;
  logic [7:0]  context_prime;
  logic [11:0] context_denominator;
  logic [9:0]  context_shift_turns;
  logic [11:0] context_shift_fraction;
  logic [9:0]  context_root_turns;
  logic [11:0] context_root_fraction;

  dmrs_generator_setup u_setup (
    .clk                    (gated_clk),
    .reset                  (reset),
    .slot_number            (slot_number),
    .start_valid            (dmrs_start_valid),
    .start_ready            (dmrs_start_ready),
    .start_descriptor       (dmrs_start_descriptor),
    .start_symbol           (dmrs_start_symbol),
    .gold_start             (gold_start),
    .gold_target            (gold_target),
    .gold_c_init            (gold_c_init),
    .gold_offset            (gold_offset),
    .gold_ready             (gold_ready),
    .gold_bits              (gold_bits),
    .gold_advance           (setup_advance),
    .gold_streaming         (gold_streaming),
    .context_valid          (context_valid),
    .context_take           (context_take),
    .context_format2        (context_format2),
    .context_gold           (context_gold),
    .context_table          (context_table),
    .context_two_prb        (context_two_prb),
    .context_last           (context_last),
    .context_group          (context_group),
    .context_prime          (context_prime),
    .context_denominator    (context_denominator),
    .context_shift_turns    (context_shift_turns),
    .context_shift_fraction (context_shift_fraction),
    .context_root_turns     (context_root_turns),
    .context_root_fraction  (context_root_fraction),
    .busy                   (setup_busy)
  );

  // STREAM
  dmrs_generator_stream u_stream (
    .clk                    (gated_clk),
    .reset                  (reset),
    .context_valid          (context_valid),
    .context_take           (context_take),
    .context_format2        (context_format2),
    .context_gold           (context_gold),
    .context_table          (context_table),
    .context_two_prb        (context_two_prb),
    .context_last           (context_last),
    .context_group          (context_group),
    .context_prime          (context_prime),
    .context_denominator    (context_denominator),
    .context_shift_turns    (context_shift_turns),
    .context_shift_fraction (context_shift_fraction),
    .context_root_turns     (context_root_turns),
    .context_root_fraction  (context_root_fraction),
    .gold_bits              (gold_bits),
    .gold_advance           (stream_advance),
    .gold_streaming         (gold_streaming),
    .reference_valid        (reference_valid),
    .reference_ready        (reference_ready),
    .reference_i            (reference_i),
    .reference_q            (reference_q),
    .reference_last         (reference_last),
    .busy                   (stream_busy)
  );

endmodule
