// Core-side register file, slot state machine and descriptor SRAM.
module control_registers
  import bluebottle_pkg::*;
#(
  parameter int ANTENNA_LANES = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        apb_reset,
  input  logic        scan_en,

  // APB HANDSHAKE
  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_write_data,
  output logic        acknowledge,
  output logic [31:0] response_read_data,
  output logic        response_error,
  output logic        slot_done_request,
  input  logic        slot_done_acknowledge,

  // SLOT CONTROL
  output logic        slot_ingesting,
  output logic        processing_start,
  input  logic        slot_done,
  output logic [7:0]  user_count,
  output logic [7:0]  slot_number,

  // STATUS INPUTS
  input  logic        ingest_close,
  input  logic        stream_open,
  input  logic        stream_open_next,
  output logic        stream_close,
  input  logic        drop_unarmed,
  input  logic        drop_user,
  input  logic        drop_region,
  input  logic [7:0]  users_fetched,
  input  logic [7:0]  users_done,
  input  logic        rejected_valid,
  input  logic [6:0]  rejected_user,
  input  logic [11:0] soft_buffer_level,

  // DESCRIPTOR READ PORTS
  input  logic        ingest_descriptor_read_valid,
  input  logic [7:0]  ingest_descriptor_read_address,
  input  logic        sequencer_descriptor_read_valid,
  input  logic [7:0]  sequencer_descriptor_read_address,
  output logic [63:0] descriptor_read_data
);

  localparam logic [7:0] VERSION = 8'd1;
  localparam int PROCESSING_CYCLES_WIDTH = 20;

  typedef enum logic [1:0] {
    SLOT_IDLE = 2'd0,
    SLOT_INGEST = 2'd1,
    SLOT_PROCESSING = 2'd2
  } slot_state_t;

  typedef enum logic [2:0] {
    ACCESS_WAIT_LOW,
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_CHECK,
    ACCESS_REGION,
    ACCESS_SRAM,
    ACCESS_SRAM_DATA,
    ACCESS_ACKNOWLEDGE
  } access_state_t;

  typedef enum logic [1:0] {
    SEND_WAIT_LOW,
    SEND_IDLE,
    SEND_WAIT_ACKNOWLEDGE
  } send_state_t;

  logic          gated_clk;
  logic          clock_enable;
  logic          request_synced;
  logic          slot_done_acknowledge_synced;
  logic          apb_ready;
  logic [1:0]    settle;
  logic          settled;

  slot_state_t   slot_state;
  access_state_t access_state;
  send_state_t   send_state;
  logic          slot_done_pending;

  // SYNCHRONIZERS
  // These run on the free clk so that a crossing is seen while the gate is
  // closed. Only their outputs feed the gate enable.
  bit_synchronizer u_request_synchronizer (
    .clk      (clk),
    .reset    (reset),
    .data_in  (request),
    .data_out (request_synced)
  );

  bit_synchronizer u_slot_done_acknowledge_synchronizer (
    .clk      (clk),
    .reset    (reset),
    .data_in  (slot_done_acknowledge),
    .data_out (slot_done_acknowledge_synced)
  );

  bit_synchronizer u_apb_ready_synchronizer (
    .clk      (clk),
    .reset    (reset),
    .data_in  (~apb_reset),
    .data_out (apb_ready)
  );

  // CLOCK GATE
  assign clock_enable = reset
                      | ~settled
                      | (slot_state != SLOT_IDLE)
                      | (access_state != ACCESS_IDLE)
                      | (send_state != SEND_IDLE)
                      | slot_done_pending
                      | request_synced
                      | drop_unarmed
                      | drop_user
                      | drop_region
                      | ingest_descriptor_read_valid
                      | sequencer_descriptor_read_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SETTLING AFTER RESET
  assign settled = settle[1];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // CAPTURED ACCESS
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic        abandoned;

  // Pure data, sampled only after the synchronized request is seen
  always_ff @(posedge gated_clk) begin
    if (access_state == ACCESS_IDLE && apb_ready && request_synced) begin
      access_write <= request_write;
      access_address <= request_address;
      access_write_data <= request_write_data;
    end
  end

  // ACCESS DECODE
  logic       register_space;
  logic       descriptor_space;
  logic [3:0] register_index;
  logic [6:0] descriptor_user;
  logic       descriptor_high;
  logic       descriptor_word1;
  logic       descriptor_write_allowed;
  logic       decode_error;
  logic       decode_commit;
  logic       decode_sram_read;
  logic       decode_staging;
  logic       staging_valid;         // a low half since the last commit
  logic [31:0] decode_read_data;
  logic       executing;
  logic       command_write;
  logic       command_refused;
  logic       command_arm;
  logic       command_close;
  logic       arm_load;
  logic       arm_accepted;
  logic       slot_config_write;
  logic       counter_clear_write;

  assign executing = access_state == ACCESS_EXECUTE;
  assign register_space = access_address[11:6] == 6'b0 && access_address[1:0] == 2'b0;
  assign descriptor_space = access_address[11] && access_address[1:0] == 2'b0;
  assign register_index = access_address[5:2];
  assign descriptor_user = access_address[10:4];
  assign descriptor_word1 = access_address[3];
  assign descriptor_high = access_address[2];
  assign descriptor_write_allowed = (slot_state == SLOT_IDLE)
                                 || (slot_state == SLOT_PROCESSING && {1'b0, descriptor_user} < users_fetched);

  logic [15:0] drop_unarmed_count;
  logic [15:0] drop_user_count;
  logic [15:0] drop_region_count;
  logic [PROCESSING_CYCLES_WIDTH-1:0] processing_cycles;
  logic [127:0] rejected_users;
  logic [7:0]  slot_config_count;
  logic [7:0]  slot_config_number;

  always_comb begin
    decode_error = 1'b0;
    decode_commit = 1'b0;
    decode_sram_read = 1'b0;
    decode_staging = 1'b0;
    decode_read_data = '0;
    command_write = 1'b0;
    slot_config_write = 1'b0;
    counter_clear_write = 1'b0;

    if (register_space && !access_write) begin
      case (register_index)
        4'h0: decode_read_data = {16'b0, VERSION, 6'b0, 2'(ANTENNA_LANES)};
        4'h1: decode_read_data = {16'b0, slot_config_number, slot_config_count};
        4'h3: decode_read_data = {8'b0, users_done, users_fetched, 5'b0, stream_open, slot_state};
        4'h6: decode_read_data = {16'b0, drop_unarmed_count};
        4'h7: decode_read_data = {16'b0, drop_user_count};
        4'h8: decode_read_data = {16'b0, drop_region_count};
        4'hA: decode_read_data = 32'(processing_cycles);
        4'hB: decode_read_data = {20'b0, soft_buffer_level};
        4'hC: decode_read_data = rejected_users[31:0];
        4'hD: decode_read_data = rejected_users[63:32];
        4'hE: decode_read_data = rejected_users[95:64];
        4'hF: decode_read_data = rejected_users[127:96];
        default: decode_read_data = '0;
      endcase
    end else if (register_space) begin
      case (register_index)
        4'h1: begin
          if (slot_state == SLOT_IDLE && access_write_data[7:0] <= 8'd128) begin
            slot_config_write = executing;
          end else begin
            decode_error = 1'b1;
          end
        end
        4'h2: command_write = 1'b1;
        4'h9: counter_clear_write = executing && access_write_data[0];
        default: decode_error = 1'b1;
      endcase
    end else if (descriptor_space && !access_write) begin
      if (slot_state == SLOT_IDLE) begin
        decode_sram_read = 1'b1;
      end else begin
        decode_error = 1'b1;
      end
    end else if (descriptor_space) begin
      if (!descriptor_write_allowed) begin
        decode_error = 1'b1;
      end else if (descriptor_high) begin
        if (staging_valid) begin
          decode_commit = 1'b1;
        end else begin
          decode_error = 1'b1;
        end
      end else begin
        decode_staging = executing;
      end
    end else begin
      decode_error = 1'b1;
    end
  end


  // COMMAND
  // stream_open_next comes from the RE ports late in the cycle, so it is
  // kept to the last gates before the slot state, the error bit and the
  // stream flag. The user count and slot number load on every ARM in idle,
  // refused or not, because nothing reads them until a slot is armed.
  assign command_refused = access_write_data[0] && (slot_state != SLOT_IDLE || stream_open_next);
  assign command_arm = executing && command_write && access_write_data[0] && !command_refused;
  assign command_close = executing && command_write && access_write_data[1] && !command_refused;
  assign arm_load = executing && command_write && access_write_data[0] && slot_state == SLOT_IDLE;
  assign stream_close = command_close;

  // RANGE CHECK
  descriptor_word0_t commit_word0;
  logic [31:0]       staging;
  logic              check_format;
  logic              check_symbols;
  logic              check_prbs;
  logic [5:0]        start_plus_count;
  logic [9:0]        start_prb_end;
  logic [9:0]        second_prb_end;
  logic              shape_ok;
  logic [8:0]        region_product;
  logic [9:0]        region_base;
  logic [11:0]       region_pairs;
  logic [12:0]       region_end;
  logic              descriptor_accepted;

  assign commit_word0 = {access_write_data, staging};
  assign start_plus_count = {2'b0, commit_word0.start_symbol} + {2'b0, commit_word0.symbol_count};
  assign start_prb_end = {1'b0, commit_word0.start_prb} + {5'b0, commit_word0.prb_count};
  assign second_prb_end = {1'b0, commit_word0.second_hop_prb} + {5'b0, commit_word0.prb_count};

  always_comb begin
    check_format = 1'b0;
    case (commit_word0.format)
      FORMAT_2: begin
        check_format = commit_word0.prb_count >= 5'd1
                    && commit_word0.prb_count <= 5'd16
                    && (commit_word0.symbol_count == 4'd2
                        || (commit_word0.symbol_count == 4'd1 && !commit_word0.hopping));
      end
      FORMAT_3: begin
        case (commit_word0.prb_count)
          5'd1, 5'd2, 5'd3, 5'd4, 5'd5, 5'd6, 5'd8, 5'd9, 5'd10, 5'd12, 5'd15, 5'd16: check_format = 1'b1;
          default: check_format = 1'b0;
        endcase
        check_format = check_format && commit_word0.symbol_count >= 4'd4 && commit_word0.symbol_count <= 4'd14;
      end
      FORMAT_4: begin
        check_format = commit_word0.prb_count == 5'd1
                    && commit_word0.symbol_count >= 4'd4
                    && commit_word0.symbol_count <= 4'd14
                    && (commit_word0.occ_length_4 || commit_word0.occ_index < 2'd2);
      end
      default: check_format = 1'b0;
    endcase
    check_format = check_format && commit_word0.group_hopping != 2'd3;
  end

  assign check_symbols = start_plus_count <= 6'd14;
  assign check_prbs = start_prb_end <= 10'd275 && (!commit_word0.hopping || second_prb_end <= 10'd275);

  // Region end in its own stage: 6 M N plus the base
  assign region_pairs = {region_product, 2'b0} + {1'b0, region_product, 1'b0};
  assign region_end = {3'b0, region_base} + {1'b0, region_pairs};

  always_ff @(posedge gated_clk) begin
    if (access_state == ACCESS_CHECK) begin
      shape_ok <= check_format && check_symbols && check_prbs;
      region_product <= commit_word0.prb_count * commit_word0.symbol_count;
      region_base <= commit_word0.grid_base;
    end
    if (access_state == ACCESS_REGION) begin
      descriptor_accepted <= shape_ok && region_end <= 13'd1024;
    end
  end

  // DESCRIPTOR SRAM
  logic        sram_busy;
  logic        sram_grant;
  logic        sram_chip_enable;
  logic        sram_write_enable;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;

  assign sram_busy = ingest_descriptor_read_valid || sequencer_descriptor_read_valid;
  assign sram_grant = access_state == ACCESS_SRAM && !sram_busy;
  assign sram_chip_enable = sram_busy || sram_grant;
  assign sram_write_enable = sram_grant && access_write;

  always_comb begin
    if (ingest_descriptor_read_valid) begin
      sram_address = ingest_descriptor_read_address;
    end else if (sequencer_descriptor_read_valid) begin
      sram_address = sequencer_descriptor_read_address;
    end else begin
      sram_address = access_address[10:3];
    end
  end

  always_comb begin
    sram_write_data = {access_write_data, staging};
    if (!descriptor_word1) begin
      sram_write_data[63] = descriptor_accepted;
    end
  end

  sram_256x64 u_descriptor_ram (
    .clk          (gated_clk),
    .chip_enable  (sram_chip_enable),
    .write_enable (sram_write_enable),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (descriptor_read_data)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      staging <= '0;
    end else if (decode_staging) begin
      staging <= access_write_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      staging_valid <= 1'b0;
    end else if (decode_staging) begin
      staging_valid <= 1'b1;
    end else if (sram_write_enable) begin
      staging_valid <= 1'b0;
    end
  end

  // ACCESS SEQUENCE
  // A raised acknowledge and its response are held through a core reset
  // until the request falls. The APB side may already have the acknowledge
  // in its synchronizer, and it takes the response on the edge after.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      access_state <= ACCESS_WAIT_LOW;
      abandoned <= 1'b0;
      if (!acknowledge) begin
        response_error <= 1'b0;
        response_read_data <= '0;
      end
    end else begin
      if (access_state != ACCESS_IDLE && access_state != ACCESS_WAIT_LOW && !request_synced) begin
        abandoned <= 1'b1;
      end

      case (access_state)
        // A request still high from before this reset is answered with an
        // error and never executed, unless it was answered before the reset.
        ACCESS_WAIT_LOW: begin
          if (settled && apb_ready && !request_synced) begin
            access_state <= ACCESS_IDLE;
            acknowledge <= 1'b0;
          end else if (settled && apb_ready && !acknowledge) begin
            access_state <= ACCESS_ACKNOWLEDGE;
            acknowledge <= 1'b1;
            response_error <= 1'b1;
            response_read_data <= '0;
          end
        end

        ACCESS_IDLE: begin
          abandoned <= 1'b0;
          if (apb_ready && request_synced) begin
            access_state <= ACCESS_EXECUTE;
          end
        end

        ACCESS_EXECUTE: begin
          response_error <= decode_error || (command_write && command_refused);
          response_read_data <= decode_read_data;
          if (decode_commit && !descriptor_word1) begin
            access_state <= ACCESS_CHECK;
          end else if (decode_commit || decode_sram_read) begin
            access_state <= ACCESS_SRAM;
          end else if (abandoned || !request_synced) begin
            access_state <= ACCESS_IDLE;
          end else begin
            access_state <= ACCESS_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end

        ACCESS_CHECK: begin
          access_state <= ACCESS_REGION;
        end

        ACCESS_REGION: begin
          access_state <= ACCESS_SRAM;
        end

        ACCESS_SRAM: begin
          if (sram_grant && access_write) begin
            if (abandoned || !request_synced) begin
              access_state <= ACCESS_IDLE;
            end else begin
              access_state <= ACCESS_ACKNOWLEDGE;
              acknowledge <= 1'b1;
            end
          end else if (sram_grant) begin
            access_state <= ACCESS_SRAM_DATA;
          end
        end

        ACCESS_SRAM_DATA: begin
          response_read_data <= descriptor_high ? descriptor_read_data[63:32] : descriptor_read_data[31:0];
          if (abandoned || !request_synced) begin
            access_state <= ACCESS_IDLE;
          end else begin
            access_state <= ACCESS_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end

        ACCESS_ACKNOWLEDGE: begin
          if (!request_synced) begin
            access_state <= ACCESS_IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // SLOT STATE
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      slot_state <= SLOT_IDLE;
      processing_start <= 1'b0;
      slot_config_count <= '0;
      slot_config_number <= '0;
      user_count <= '0;
      slot_number <= '0;
    end else begin
      processing_start <= 1'b0;

      if (slot_config_write) begin
        slot_config_count <= access_write_data[7:0];
        slot_config_number <= access_write_data[15:8];
      end

      case (slot_state)
        SLOT_IDLE: begin
          if (command_arm && command_close) begin
            slot_state <= SLOT_PROCESSING;
            processing_start <= 1'b1;
          end else if (command_arm) begin
            slot_state <= SLOT_INGEST;
          end
          if (arm_load) begin
            user_count <= slot_config_count;
            slot_number <= slot_config_number;
          end
        end

        SLOT_INGEST: begin
          if (ingest_close || command_close) begin
            slot_state <= SLOT_PROCESSING;
            processing_start <= 1'b1;
          end
        end

        SLOT_PROCESSING: begin
          if (slot_done) begin
            slot_state <= SLOT_IDLE;
          end
        end

        default: begin
          slot_state <= SLOT_IDLE;
        end
      endcase
    end
  end

  assign slot_ingesting = slot_state == SLOT_INGEST;

  // PROCESSING CYCLES
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      processing_cycles <= '0;
    end else if (processing_start) begin
      processing_cycles <= PROCESSING_CYCLES_WIDTH'(1);
    end else if (slot_state == SLOT_PROCESSING && !(&processing_cycles)) begin
      processing_cycles <= processing_cycles + 1'b1;
    end
  end

  // DROP COUNTERS
  // A clear and a drop in one cycle leave a count of one
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      drop_unarmed_count <= '0;
      drop_user_count <= '0;
      drop_region_count <= '0;
    end else begin
      if (counter_clear_write) begin
        drop_unarmed_count <= {15'b0, drop_unarmed};
        drop_user_count <= {15'b0, drop_user};
        drop_region_count <= {15'b0, drop_region};
      end else begin
        if (drop_unarmed && !(&drop_unarmed_count)) begin
          drop_unarmed_count <= drop_unarmed_count + 1'b1;
        end
        if (drop_user && !(&drop_user_count)) begin
          drop_user_count <= drop_user_count + 1'b1;
        end
        if (drop_region && !(&drop_region_count)) begin
          drop_region_count <= drop_region_count + 1'b1;
        end
      end
    end
  end

  // REJECTED USERS
  // Cleared a cycle after the ARM, to keep the RE ports off 128 clear
  // inputs. The sequencer cannot reject a user that early.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      arm_accepted <= 1'b0;
    end else begin
      arm_accepted <= command_arm;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset || arm_accepted) begin
      rejected_users <= '0;
    end else if (rejected_valid) begin
      rejected_users[rejected_user] <= 1'b1;
    end
  end

  // SLOT DONE CROSSING
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      send_state <= SEND_WAIT_LOW;
      slot_done_request <= 1'b0;
      slot_done_pending <= 1'b0;
    end else begin
      case (send_state)
        SEND_WAIT_LOW: begin
          if (settled && !slot_done_acknowledge_synced) begin
            send_state <= SEND_IDLE;
          end
        end

        SEND_IDLE: begin
          if (slot_done_pending && apb_ready && !slot_done_acknowledge_synced) begin
            send_state <= SEND_WAIT_ACKNOWLEDGE;
            slot_done_request <= 1'b1;
            slot_done_pending <= 1'b0;
          end
        end

        // An APB reset here loses the slot done, as it clears IRQ_STATUS
        SEND_WAIT_ACKNOWLEDGE: begin
          if (slot_done_acknowledge_synced || !apb_ready) begin
            send_state <= SEND_WAIT_LOW;
            slot_done_request <= 1'b0;
          end
        end

        default: begin
          send_state <= SEND_WAIT_LOW;
        end
      endcase

      if (slot_done && slot_state == SLOT_PROCESSING) begin
        slot_done_pending <= 1'b1;
      end
    end
  end

endmodule
