// Testbench of ingest and the grid write path against the model's beat script.
module ingest_tb;

  localparam int WRITE_LATENCY = 5;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  // RE INPUT
  logic         re_tvalid = 1'b0;
  logic         re_tready;
  logic [255:0] re_tdata = '0;
  logic [22:0]  re_tuser = '0;
  logic         re_tlast = 1'b0;

  // SLOT CONTROL
  // Behaves as the control registers do: ingest_close ends the slot at the next edge
  logic       slot_ingesting = 1'b0;
  logic [7:0] user_count = '0;
  logic       arm_request = 1'b0;
  logic [7:0] arm_count = '0;
  logic       close_request = 1'b0;
  logic       ingest_close;
  logic       stream_open;
  logic       stream_open_next;
  logic       drop_unarmed;
  logic       drop_user;
  logic       drop_region;

  always @(posedge clk) begin
    if (reset) begin
      slot_ingesting <= 1'b0;
      user_count <= '0;
    end else if (arm_request) begin
      slot_ingesting <= 1'b1;
      user_count <= arm_count;
    end else if (ingest_close || close_request) begin
      slot_ingesting <= 1'b0;
    end
  end

  // DESCRIPTOR SRAM
  logic        descriptor_read_valid;
  logic [7:0]  descriptor_read_address;
  logic [63:0] descriptor_read_data;
  logic [63:0] descriptor_table [256];

  always @(posedge clk) begin
    if (descriptor_read_valid) begin
      descriptor_read_data <= descriptor_table[descriptor_read_address];
    end
  end

  // UNITS
  logic         grid_write_valid;
  logic [9:0]   grid_write_pair;
  logic [255:0] grid_write_data;
  logic         combiner_grid_read_ready;
  logic         combiner_grid_data_valid;
  logic [255:0] combiner_grid_data;
  logic         estimator_grid_read_ready;
  logic         estimator_grid_data_valid;
  logic [255:0] estimator_grid_data;

  ingest u_ingest (
    .clk                     (clk),
    .reset                   (reset),
    .port_reset                  (reset),
    .scan_en                 (1'b0),
    .re_tvalid               (re_tvalid),
    .re_tready               (re_tready),
    .re_tdata                (re_tdata),
    .re_tuser                (re_tuser),
    .re_tlast                (re_tlast),
    .slot_ingesting          (slot_ingesting),
    .user_count              (user_count),
    .ingest_close            (ingest_close),
    .stream_close            (close_request),
    .stream_open             (stream_open),
    .stream_open_next        (stream_open_next),
    .drop_unarmed            (drop_unarmed),
    .drop_user               (drop_user),
    .drop_region             (drop_region),
    .descriptor_read_valid   (descriptor_read_valid),
    .descriptor_read_address (descriptor_read_address),
    .descriptor_read_data    (descriptor_read_data),
    .grid_write_valid        (grid_write_valid),
    .grid_write_pair         (grid_write_pair),
    .grid_write_data         (grid_write_data)
  );

  grid_memory u_grid_memory (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (1'b0),
    .grid_write_valid          (grid_write_valid),
    .grid_write_pair           (grid_write_pair),
    .grid_write_data           (grid_write_data),
    .combiner_grid_read_valid  (1'b0),
    .combiner_grid_read_ready  (combiner_grid_read_ready),
    .combiner_grid_read_pair   (10'b0),
    .combiner_grid_data_valid  (combiner_grid_data_valid),
    .combiner_grid_data        (combiner_grid_data),
    .estimator_grid_read_valid (1'b0),
    .estimator_grid_read_ready (estimator_grid_read_ready),
    .estimator_grid_read_pair  (10'b0),
    .estimator_grid_data_valid (estimator_grid_data_valid),
    .estimator_grid_data       (estimator_grid_data)
  );

  // CHECKING
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %0t: %s", $time, message);
      end
    end
  endtask

  // EXPECTED OUTCOMES
  typedef struct {
    int           outcome;
    logic [9:0]   pair;
    logic [255:0] data;
    longint       accepted_cycle;
  } expected_t;

  expected_t expected [$];
  longint    cycle = 0;
  int        outcome_counts [4] = '{0, 0, 0, 0};
  int        close_pulses = 0;
  int        arms = 0;
  int        refused_arms = 0;
  int        stream_beats [2] = '{0, 0};
  int        expected_closes = 0;
  logic [255:0] expected_grid [1024];
  bit        expected_written [1024];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Every beat leaves the pipeline as exactly one write or one drop
  always @(negedge clk) begin
    int outcome;
    expected_t head;
    if (!reset) begin
      check(32'(grid_write_valid) + 32'(drop_unarmed) + 32'(drop_user) + 32'(drop_region) <= 1,
            "more than one outcome in a cycle");
      outcome = grid_write_valid ? 0 : drop_unarmed ? 1 : drop_user ? 2 : drop_region ? 3 : -1;
      if (outcome >= 0) begin
        outcome_counts[outcome]++;
        if (expected.size() == 0) begin
          check(0, "outcome without a beat");
        end else begin
          head = expected.pop_front();
          check(outcome == head.outcome, $sformatf("outcome %0d, expected %0d", outcome, head.outcome));
          if (outcome == 0 && head.outcome == 0) begin
            check(grid_write_pair == head.pair, $sformatf("pair %0d, expected %0d", grid_write_pair, head.pair));
            check(grid_write_data == head.data, "grid write data");
            // The bank takes the write at the next edge
            check(cycle + 1 - head.accepted_cycle <= 64'(WRITE_LATENCY),
                  $sformatf("write %0d cycles after acceptance", cycle + 1 - head.accepted_cycle));
          end
        end
      end
      if (ingest_close) begin
        close_pulses++;
      end
    end
  end

  // SCRIPT REPLAY
  task automatic idle_cycle();
    re_tvalid = 1'b0;
    re_tlast = 1'b0;
    arm_request = 1'b0;
    close_request = 1'b0;
    @(negedge clk);
  endtask

  task automatic replay(input string path);
    int file;
    string line;
    string kind;
    int user;
    logic [63:0] word;
    int count;
    logic [22:0] tuser;
    int last;
    logic [255:0] data;
    int outcome;
    logic [9:0] pair;
    int stream;
    expected_t entry;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    void'($fgets(line, file));
    while ($fgets(line, file) != 0) begin
      void'($sscanf(line, "%s", kind));
      case (kind)
        "D": begin
          void'($sscanf(line, "D %h %h", user, word));
          descriptor_table[2 * user] = word;
        end
        "A": begin
          void'($sscanf(line, "A %h", count));
          re_tvalid = 1'b0;
          check(!stream_open_next, "ARM in the script with the stream open");
          arm_request = 1'b1;
          arm_count = 8'(count);
          @(negedge clk);
          arm_request = 1'b0;
          arms++;
        end
        // The control registers refuse this ARM, so the slot stays idle
        "R": begin
          re_tvalid = 1'b0;
          check(stream_open && stream_open_next, "refused ARM in the script with the stream closed");
          refused_arms++;
        end
        "C": begin
          re_tvalid = 1'b0;
          close_request = 1'b1;
          @(negedge clk);
          close_request = 1'b0;
        end
        "G": begin
          void'($sscanf(line, "G %h", count));
          repeat (count) idle_cycle();
        end
        "B": begin
          void'($sscanf(line, "B %h %d %h %d %h %d", tuser, last, data, outcome, pair, stream));
          re_tvalid = 1'b1;
          re_tuser = tuser;
          re_tlast = last[0];
          re_tdata = data;
          entry.outcome = outcome;
          entry.pair = pair;
          entry.data = data;
          entry.accepted_cycle = cycle + 1;
          expected.push_back(entry);
          if (last != 0 && outcome != 1) begin
            expected_closes++;
          end
          if (outcome == 0) begin
            expected_grid[pair] = data;
            expected_written[pair] = 1'b1;
          end
          #0.1;
          check(stream_open_next == stream[0], $sformatf("stream_open_next %0d with the beat, expected %0d", stream_open_next, stream));
          @(negedge clk);
          check(stream_open == stream[0], $sformatf("stream open %0d after the beat, expected %0d", stream_open, stream));
          stream_beats[stream]++;
        end
        default: begin
        end
      endcase
    end
    $fclose(file);
    repeat (10) idle_cycle();
  endtask

  // STREAM FLAG AGAINST CLOSE
  // A beat and a CLOSE in one cycle: the beat comes first, so the stream ends
  task automatic test_stream_close();
    re_tuser = '0;
    re_tvalid = 1'b1;
    re_tlast = 1'b0;
    expect_unarmed();
    @(negedge clk);
    check(stream_open, "open after a beat without re_tlast");
    expect_unarmed();
    close_request = 1'b1;
    #0.1;
    check(stream_open_next, "stream_open_next ignores CLOSE");
    @(negedge clk);
    close_request = 1'b0;
    re_tvalid = 1'b0;
    check(!stream_open, "closed by CLOSE with a beat in the same cycle");
    @(negedge clk);
    check(!stream_open, "closed stays closed without beats");

    // re_tlast alone closes, and a CLOSE of a closed stream does nothing
    re_tvalid = 1'b1;
    expect_unarmed();
    @(negedge clk);
    re_tlast = 1'b1;
    expect_unarmed();
    @(negedge clk);
    re_tvalid = 1'b0;
    re_tlast = 1'b0;
    check(!stream_open, "closed by re_tlast");
    close_request = 1'b1;
    @(negedge clk);
    close_request = 1'b0;
    check(!stream_open, "CLOSE of a closed stream");
    repeat (8) @(negedge clk);
  endtask

  task automatic expect_unarmed();
    expected_t entry;
    entry.outcome = 1;
    entry.accepted_cycle = cycle + 1;
    expected.push_back(entry);
  endtask

  // RESET IN MID-TRAFFIC
  task automatic test_reset_mid_traffic();
    int unarmed_before;
    expected_t entry;
    arm_request = 1'b1;
    arm_count = 8'd128;
    @(negedge clk);
    arm_request = 1'b0;
    re_tvalid = 1'b1;
    re_tuser = '0;
    re_tlast = 1'b0;
    repeat (3) @(negedge clk);
    reset = 1'b1;
    #0.1;
    check(!re_tready, "re_tready low in reset");
    repeat (4) @(negedge clk);
    check(!re_tready, "re_tready low in reset");
    check(!stream_open && !stream_open_next, "stream closed by reset");
    check(!grid_write_valid && !drop_unarmed && !drop_user && !drop_region, "outputs idle in reset");
    expected.delete();
    reset = 1'b0;
    #0.1;
    check(re_tready, "re_tready high after reset");
    // First cycle after reset: no slot, so the beat is counted as unarmed
    unarmed_before = outcome_counts[1];
    entry.outcome = 1;
    entry.accepted_cycle = cycle + 1;
    expected.push_back(entry);
    @(negedge clk);
    re_tvalid = 1'b0;
    repeat (8) @(negedge clk);
    check(outcome_counts[1] == unarmed_before + 1, "beat after reset counted once as unarmed");
  endtask

  initial begin
    string vectors;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "tests/cases/ingest/beats.txt";
    end
    repeat (3) @(negedge clk);
    reset = 1'b0;
    #0.1;
    check(re_tready, "re_tready after reset");
    replay(vectors);

    check(expected.size() == 0, $sformatf("%0d beats without an outcome", expected.size()));
    check(close_pulses == expected_closes, $sformatf("%0d closes, expected %0d", close_pulses, expected_closes));
    for (int pair = 0; pair < 1024; pair++) begin
      if (expected_written[pair]) begin
        case (pair % 4)
          0: check(u_grid_memory.g_bank[0].u_grid_bank.u_macro.memory[pair / 4] == expected_grid[pair], $sformatf("bank word of pair %0d", pair));
          1: check(u_grid_memory.g_bank[1].u_grid_bank.u_macro.memory[pair / 4] == expected_grid[pair], $sformatf("bank word of pair %0d", pair));
          2: check(u_grid_memory.g_bank[2].u_grid_bank.u_macro.memory[pair / 4] == expected_grid[pair], $sformatf("bank word of pair %0d", pair));
          default: check(u_grid_memory.g_bank[3].u_grid_bank.u_macro.memory[pair / 4] == expected_grid[pair], $sformatf("bank word of pair %0d", pair));
        endcase
      end
    end
    $display("outcomes: %0d written, %0d unarmed, %0d user, %0d region; %0d closes",
             outcome_counts[0], outcome_counts[1], outcome_counts[2], outcome_counts[3], close_pulses);
    $display("stream: %0d beats leave it open, %0d closed; %0d arms, %0d refused",
             stream_beats[1], stream_beats[0], arms, refused_arms);
    check(refused_arms > 0 && stream_beats[0] > 0 && stream_beats[1] > 0, "stream cases not reached");

    test_stream_close();

    test_reset_mid_traffic();

    if (errors == 0) begin
      $display("PASS ingest");
    end else begin
      $display("FAIL ingest: %0d errors", errors);
    end
    $finish;
  end

endmodule
