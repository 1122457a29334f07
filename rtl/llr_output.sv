// Soft-buffer ring and its drain to the LLR AXI4-Stream output.
module llr_output
  import bluebottle_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        scan_en,

  // RING WRITES
  input  logic        soft_write_valid,
  input  logic [10:0] soft_write_address,
  input  logic [38:0] soft_write_data,
  input  logic [11:0] soft_commit_pointer,
  output logic [11:0] soft_read_pointer,
  output logic [11:0] soft_buffer_level,

  // LLR STREAM
  output logic        llr_tvalid,
  input  logic        llr_tready,
  output logic [35:0] llr_tdata,
  output logic [11:0] llr_tuser,
  output logic        llr_tlast
);

  localparam int PREFETCH_WORDS = 4;

  logic        gated_clk;
  logic        busy;
  logic [11:0] fetch_pointer;         // next ring word to read
  logic        beat_valid;            // llr_tvalid before the reset gate

  // CLOCK GATE
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy || reset || soft_write_valid || (soft_commit_pointer != fetch_pointer)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // RING READS
  // Reads take the cycles that the demapper leaves free, up to the prefetch depth.
  logic        read_issue;
  logic        read_pending;
  logic [38:0] read_data;
  logic [2:0]  prefetch_count;

  assign read_issue = (fetch_pointer != soft_commit_pointer) && !soft_write_valid
                   && ({1'b0, prefetch_count} + {3'b0, read_pending} < 4'(PREFETCH_WORDS));

  sram_2048x39 u_soft_buffer_ram (
    .clk          (gated_clk),
    .chip_enable  (soft_write_valid || read_issue),
    .write_enable (soft_write_valid),
    .address      (soft_write_valid ? soft_write_address : fetch_pointer[10:0]),
    .write_data   (soft_write_data),
    .read_data    (read_data)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fetch_pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (read_issue) begin
        fetch_pointer <= fetch_pointer + 12'd1;
      end
    end
  end

  // PREFETCH QUEUE
  logic [38:0] prefetch [PREFETCH_WORDS];
  logic [1:0]  prefetch_write;
  logic [1:0]  prefetch_read;
  logic [38:0] head;
  logic        head_valid;
  logic        head_header;
  logic        take_header;
  logic        take_beat;
  logic        take;

  assign head = prefetch[prefetch_read];
  assign head_valid = (prefetch_count != '0);
  assign head_header = (head[38:36] == CODE_HEADER);
  assign take_header = head_valid && head_header;
  assign take_beat = head_valid && !head_header && (!beat_valid || llr_tready);
  assign take = take_header || take_beat;

  always_ff @(posedge gated_clk) begin
    if (read_pending) begin
      prefetch[prefetch_write] <= read_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      prefetch_write <= '0;
      prefetch_read <= '0;
      prefetch_count <= '0;
      soft_read_pointer <= '0;
    end else begin
      if (read_pending) begin
        prefetch_write <= prefetch_write + 2'd1;
      end
      if (take) begin
        prefetch_read <= prefetch_read + 2'd1;
        soft_read_pointer <= soft_read_pointer + 12'd1;
      end
      prefetch_count <= prefetch_count + {2'b0, read_pending} - {2'b0, take};
    end
  end

  // FIELD STATE
  logic [6:0]  field_user;
  logic [1:0]  field_tag;
  logic [12:0] field_left;           // LLRs of the field not yet sent
  logic        field_last_beat;

  assign field_last_beat = (field_left <= 13'd6);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      field_user <= '0;
      field_tag <= '0;
      field_left <= '0;
    end else if (take_header) begin
      field_user <= head[6:0];
      field_tag <= head[8:7];
      field_left <= head[21:9];
    end else if (take_beat) begin
      field_left <= field_last_beat ? 13'd0 : field_left - 13'd6;
    end
  end

  // OUTPUT BEAT
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else if (take_beat) begin
      beat_valid <= 1'b1;
    end else if (llr_tready) begin
      beat_valid <= 1'b0;
    end
  end

  // Masked by reset so that llr_tvalid drops in the first reset cycle, with the
  // synchronizer's edge, not one cycle later
  assign llr_tvalid = beat_valid && !port_reset;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      llr_tdata <= '0;
      llr_tuser <= '0;
      llr_tlast <= 1'b0;
    end else if (take_beat) begin
      llr_tdata <= head[35:0];
      llr_tuser <= {field_last_beat ? field_left[2:0] : 3'd6, field_tag, field_user};
      llr_tlast <= field_last_beat;
    end
  end

  assign soft_buffer_level = soft_commit_pointer - soft_read_pointer;
  assign busy = beat_valid || head_valid || read_pending;

endmodule
