// Weight engines sharing the estimate port and one reciprocal.
module combiner_weights #(
  parameter int SLOTS = 2,
  parameter int ATTRIBUTE_WIDTH = 23,
  parameter bit INTERLEAVED = 1'b0
) (
  input  logic                       clk,
  input  logic                       reset,

  // JOBS
  input  logic                       job_valid,
  output logic                       job_ready,
  input  logic [1:0]                 job_slot,
  input  logic [6:0]                 job_estimate_address,
  input  logic [3:0][15:0]           job_ratio,
  input  logic [5:0]                 job_common,
  input  logic                       job_last_of_user,
  input  logic [6:0]                 job_release_words,
  input  logic [ATTRIBUTE_WIDTH-1:0] job_attributes,

  // NOISE RECIPROCALS
  input  logic                       noise_valid,
  output logic                       noise_ready,
  input  logic [31:0]                noise_value,       // nonzero
  output logic                       noise_result_valid,
  output logic [15:0]                noise_result_mantissa,
  output logic [5:0]                 noise_result_exponent,

  // ESTIMATES
  output logic                       estimate_read_valid,
  output logic [6:0]                 estimate_read_address,
  input  logic [63:0]                estimate_read_data,
  output logic                       estimate_release,
  output logic [6:0]                 estimate_release_words,

  // SLOT WRITES
  input  logic                       slot_release,
  output logic                       start_valid,
  output logic [1:0]                 start_slot,
  output logic [ATTRIBUTE_WIDTH-1:0] start_attributes,
  output logic [15:0]                gain,
  output logic [5:0]                 output_shift,
  output logic                       weight_valid,
  output logic [1:0]                 weight_slot,
  output logic [1:0]                 weight_antenna,
  output logic [15:0]                weight_i,
  output logic [15:0]                weight_q
);

  // One interleaved engine serves both slots, or else every slot has a
  // sequential engine of its own.
  localparam int ENGINES = INTERLEAVED ? 1 : SLOTS;

  // PHASE
  // Sequential engine e issues, reads and writes only on cycles of phase e,
  // so the engines share the estimate port and the slot write port without a
  // conflict.
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else begin
      phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
    end
  end

  // SLOT OCCUPANCY
  logic [3:0]       occupied;
  logic [1:0]       release_slot;
  logic [ENGINES-1:0] engine_start;
  logic [1:0]       engine_start_slot [ENGINES];

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
      release_slot <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (start_valid && start_slot == 2'(slot)) begin
          occupied[slot] <= 1'b1;
        end else if (slot_release && release_slot == 2'(slot)) begin
          occupied[slot] <= 1'b0;
        end
      end
      if (slot_release) begin
        release_slot <= release_slot == 2'(SLOTS - 1) ? 2'd0 : release_slot + 2'd1;
      end
    end
  end

  // RECIPROCAL
  // Denominators go in job order and before noise values.
  logic [ENGINES-1:0] divide_valid;
  logic [49:0]      divide_value [ENGINES];
  logic [1:0]       divide_turn;
  logic             turn_valid;
  logic             reciprocal_valid;
  logic             reciprocal_ready;
  logic [49:0]      reciprocal_value;
  logic [2:0]       reciprocal_tag;
  logic             result_valid;
  logic [15:0]      result_mantissa;
  logic [5:0]       result_exponent;
  logic [2:0]       result_tag;

  assign turn_valid = divide_valid[divide_turn];
  assign reciprocal_valid = turn_valid | noise_valid;
  assign reciprocal_value = turn_valid ? divide_value[divide_turn] : {2'b00, noise_value, 16'd0};
  assign reciprocal_tag = turn_valid ? {1'b0, divide_turn} : 3'b100;
  assign noise_ready = reciprocal_ready && !turn_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      divide_turn <= '0;
    end else if (turn_valid && reciprocal_ready) begin
      divide_turn <= divide_turn == 2'(ENGINES - 1) ? 2'd0 : divide_turn + 2'd1;
    end
  end

  reciprocal #(
    .TAG_WIDTH (3)
  ) u_reciprocal (
    .clk          (clk),
    .reset        (reset),
    .in_valid     (reciprocal_valid),
    .in_ready     (reciprocal_ready),
    .in_value     (reciprocal_value),
    .in_tag       (reciprocal_tag),
    .out_valid    (result_valid),
    .out_mantissa (result_mantissa),
    .out_exponent (result_exponent),
    .out_tag      (result_tag)
  );

  assign noise_result_valid = result_valid & result_tag[2];
  assign noise_result_mantissa = result_mantissa;
  assign noise_result_exponent = result_exponent;

  // ENGINES
  logic [ENGINES-1:0] engine_read_valid;
  logic [6:0]         engine_read_address [ENGINES];
  logic [ENGINES-1:0] engine_release;
  logic [6:0]         engine_release_words [ENGINES];
  logic [15:0]        engine_gain [ENGINES];
  logic [5:0]         engine_shift [ENGINES];
  logic [ENGINES-1:0] engine_weight_valid;
  logic [1:0]         engine_weight_slot [ENGINES];
  logic [1:0]         engine_weight_antenna [ENGINES];
  logic [15:0]        engine_weight_i [ENGINES];
  logic [15:0]        engine_weight_q [ENGINES];
  logic [ATTRIBUTE_WIDTH-1:0] engine_attributes [ENGINES];

  if (INTERLEAVED) begin : g_interleaved
    combiner_interleaved_engine #(
      .ATTRIBUTE_WIDTH (ATTRIBUTE_WIDTH)
    ) u_engine (
      .clk                  (clk),
      .reset                (reset),
      .job_valid            (job_valid),
      .job_ready            (job_ready),
      .job_slot             (job_slot),
      .job_estimate_address (job_estimate_address),
      .job_ratio            (job_ratio),
      .job_common           (job_common),
      .job_last_of_user     (job_last_of_user),
      .job_release_words    (job_release_words),
      .job_attributes       (job_attributes),
      .read_valid           (engine_read_valid[0]),
      .read_address         (engine_read_address[0]),
      .read_data            (estimate_read_data),
      .release_valid        (engine_release[0]),
      .release_words        (engine_release_words[0]),
      .divide_valid         (divide_valid[0]),
      .divide_ready         (reciprocal_ready),
      .divide_value         (divide_value[0]),
      .inverse_valid        (result_valid && !result_tag[2]),
      .inverse_mantissa     (result_mantissa),
      .inverse_exponent     (result_exponent),
      .slot_occupied        (occupied),
      .start                (engine_start[0]),
      .start_slot           (engine_start_slot[0]),
      .start_attributes     (engine_attributes[0]),
      .gain                 (engine_gain[0]),
      .output_shift         (engine_shift[0]),
      .weight_valid         (engine_weight_valid[0]),
      .weight_slot          (engine_weight_slot[0]),
      .weight_antenna       (engine_weight_antenna[0]),
      .weight_i             (engine_weight_i[0]),
      .weight_q             (engine_weight_q[0])
    );
  end else begin : g_sequential
    logic [ENGINES-1:0] engine_idle;

    assign job_ready = engine_idle[job_slot] && phase == job_slot;

    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
      logic issue;

      assign issue = job_valid && job_ready && job_slot == 2'(engine);
      assign engine_start_slot[engine] = 2'(engine);
      assign engine_weight_slot[engine] = 2'(engine);

      always_ff @(posedge clk) begin
        if (issue) begin
          engine_attributes[engine] <= job_attributes;
        end
      end

      combiner_engine #(
        .INDEX (engine)
      ) u_engine (
        .clk                  (clk),
        .reset                (reset),
        .phase                (phase),
        .job_issue            (issue),
        .idle                 (engine_idle[engine]),
        .job_estimate_address (job_estimate_address),
        .job_ratio            (job_ratio),
        .job_common           (job_common),
        .job_last_of_user     (job_last_of_user),
        .job_release_words    (job_release_words),
        .read_valid           (engine_read_valid[engine]),
        .read_address         (engine_read_address[engine]),
        .read_data            (estimate_read_data),
        .release_valid        (engine_release[engine]),
        .release_words        (engine_release_words[engine]),
        .divide_valid         (divide_valid[engine]),
        .divide_ready         (reciprocal_ready && divide_turn == 2'(engine)),
        .divide_value         (divide_value[engine]),
        .inverse_valid        (result_valid && result_tag == 3'(engine)),
        .inverse_mantissa     (result_mantissa),
        .inverse_exponent     (result_exponent),
        .slot_free            (!occupied[engine]),
        .start                (engine_start[engine]),
        .gain                 (engine_gain[engine]),
        .output_shift         (engine_shift[engine]),
        .weight_valid         (engine_weight_valid[engine]),
        .weight_antenna       (engine_weight_antenna[engine]),
        .weight_i             (engine_weight_i[engine]),
        .weight_q             (engine_weight_q[engine])
      );
    end
  end

  // SHARED PORTS
  // At most one engine drives each of these on any cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      estimate_read_valid <= 1'b0;
    end else begin
      estimate_read_valid <= |engine_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (engine_read_valid[engine]) begin
        estimate_read_address <= engine_read_address[engine];
      end
    end
  end

  always_comb begin
    estimate_release = |engine_release;
    estimate_release_words = engine_release_words[0];
    start_valid = |engine_start;
    start_slot = engine_start_slot[0];
    start_attributes = engine_attributes[0];
    gain = engine_gain[0];
    output_shift = engine_shift[0];
    weight_valid = |engine_weight_valid;
    weight_slot = engine_weight_slot[0];
    weight_antenna = engine_weight_antenna[0];
    weight_i = engine_weight_i[0];
    weight_q = engine_weight_q[0];
    for (int engine = 1; engine < ENGINES; engine++) begin
      if (engine_release[engine]) begin
        estimate_release_words = engine_release_words[engine];
      end
      if (engine_start[engine]) begin
        start_slot = engine_start_slot[engine];
        start_attributes = engine_attributes[engine];
        gain = engine_gain[engine];
        output_shift = engine_shift[engine];
      end
      if (engine_weight_valid[engine]) begin
        weight_slot = engine_weight_slot[engine];
        weight_antenna = engine_weight_antenna[engine];
        weight_i = engine_weight_i[engine];
        weight_q = engine_weight_q[engine];
      end
    end
  end

endmodule
