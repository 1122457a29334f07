// Scrambling bits of consecutive users from one Gold generator, queued ahead of the LLRs.
module demapper_scrambler (
  input  logic        clk,
  input  logic        reset,

  // USER REQUEST
  input  logic        scramble_valid,
  output logic        scramble_ready,
  input  logic [30:0] scramble_c_init,
  input  logic [12:0] scramble_bits,

  // BIT QUEUE
  output logic        bit_valid,
  output logic        bit_value,
  input  logic        bit_take,
  output logic        busy
);

  localparam int QUEUE_BITS = 32;
  localparam int STEP_BITS = 4;

  logic        gold_ready;
  logic [STEP_BITS-1:0] gold_bits;
  logic [12:0] feed_left;             // bits of the user still to queue
  logic        push;
  logic [2:0]  push_count;
  logic [QUEUE_BITS-1:0] queue;
  logic [5:0]  queue_count;
  logic [5:0]  kept;
  logic [QUEUE_BITS-1:0] queue_next;

  // GENERATOR
  // The next user's generator is positioned while the queue still holds the
  // tail of the current user, so the queue must cover the 16 positioning cycles.
  gold_sequence #(
    .BITS_PER_CYCLE (STEP_BITS)
  ) u_gold_sequence (
    .clk     (clk),
    .reset   (reset),
    .start   (scramble_valid && scramble_ready),
    .c_init  (scramble_c_init),
    .offset  (15'd0),
    .ready   (gold_ready),
    .advance (push),
    .bits    (gold_bits)
  );

  assign scramble_ready = (feed_left == '0);
  assign push = gold_ready && (feed_left != '0) && (queue_count <= 6'(QUEUE_BITS - STEP_BITS));
  assign push_count = (feed_left < 13'(STEP_BITS)) ? feed_left[2:0] : 3'(STEP_BITS);

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_left <= '0;
    end else if (scramble_valid && scramble_ready) begin
      feed_left <= scramble_bits;
    end else if (push) begin
      feed_left <= feed_left - {10'b0, push_count};
    end
  end

  // QUEUE
  assign kept = queue_count - {5'b0, bit_take};

  always_comb begin
    queue_next = bit_take ? {1'b0, queue[QUEUE_BITS-1:1]} : queue;
    for (int position = 0; position < QUEUE_BITS; position++) begin
      for (int k = 0; k < STEP_BITS; k++) begin
        if (push && 6'(position) == kept + 6'(k)) begin
          queue_next[position] = gold_bits[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    queue <= queue_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
    end else begin
      queue_count <= kept + (push ? {3'b0, push_count} : 6'd0);
    end
  end

  assign bit_valid = (queue_count != '0);
  assign bit_value = queue[0];
  assign busy = (feed_left != '0);

endmodule
