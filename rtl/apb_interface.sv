// APB3 slave that carries register accesses to the core and holds the slot-done interrupt.
module apb_interface (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        apb_port_reset,
  input  logic        core_reset,
  input  logic        scan_en,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq_slot_done,

  // CORE HANDSHAKE
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] response_read_data,
  input  logic        response_error,
  input  logic        slot_done_request,
  output logic        slot_done_acknowledge
);

  localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h010;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h014;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_REQUEST,
    ACCESS_RESPOND
  } access_state_t;

  access_state_t access_state;
  logic [1:0]    settle;                // loaded with ones after reset
  logic          settled;
  logic          acknowledge_synced;
  logic          slot_done_synced;
  logic          core_ready;
  logic          local_access;
  logic          irq_status;
  logic          irq_enable;
  logic          irq_status_next;
  logic          irq_enable_next;
  logic          slot_done_take;
  logic          gated_clk;
  logic          clock_enable;
  logic          ready_register;
  logic          irq_register;

  // SYNCHRONIZERS
  // These run on the free pclk so that a crossing is seen while the gate is
  // closed. Only their outputs feed the gate enable.
  bit_synchronizer u_acknowledge_synchronizer (
    .clk      (pclk),
    .reset    (apb_reset),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  bit_synchronizer u_slot_done_synchronizer (
    .clk      (pclk),
    .reset    (apb_reset),
    .data_in  (slot_done_request),
    .data_out (slot_done_synced)
  );

  // Reads as core in reset until two pclk edges after the APB reset, so
  // core accesses wait for settled before they look at it.
  bit_synchronizer u_core_ready_synchronizer (
    .clk      (pclk),
    .reset    (apb_reset),
    .data_in  (~core_reset),
    .data_out (core_ready)
  );

  // CLOCK GATE
  assign clock_enable = apb_reset
                      | apb_psel
                      | (access_state != ACCESS_IDLE)
                      | ~settled
                      | (slot_done_synced != slot_done_acknowledge);

  clock_gate u_clock_gate (
    .clk         (pclk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SETTLING AFTER RESET
  assign settled = settle[1];

  always_ff @(posedge gated_clk) begin
    if (apb_reset) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // HELD ACCESS
  // Pure data: the core samples these only while request is high. An access
  // starts on apb_psel alone, and apb_penable is not needed because no
  // response can come before the second cycle of the access phase.
  always_ff @(posedge gated_clk) begin
    if (access_state == ACCESS_IDLE && apb_psel) begin
      request_write <= apb_pwrite;
      request_address <= apb_paddr;
      request_write_data <= apb_pwdata;
    end
  end

  assign local_access = (request_address == IRQ_STATUS_ADDRESS) || (request_address == IRQ_ENABLE_ADDRESS);

  // ACCESS SEQUENCE
  always_ff @(posedge gated_clk) begin
    if (apb_reset) begin
      access_state <= ACCESS_IDLE;
      request <= 1'b0;
      ready_register <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (apb_psel) begin
            access_state <= ACCESS_DECODE;
          end
        end

        ACCESS_DECODE: begin
          if (local_access) begin
            access_state <= ACCESS_RESPOND;
            ready_register <= 1'b1;
            if (!request_write && request_address == IRQ_STATUS_ADDRESS) begin
              apb_prdata <= {31'b0, irq_status};
            end
            if (!request_write && request_address == IRQ_ENABLE_ADDRESS) begin
              apb_prdata <= {31'b0, irq_enable};
            end
          end else if (settled && !core_ready) begin
            access_state <= ACCESS_RESPOND;
            ready_register <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (settled && !acknowledge_synced) begin
            access_state <= ACCESS_REQUEST;
            request <= 1'b1;
          end
        end

        // A core reset seen here does not abandon the request. This side
        // sees the reset two cycles late, when the core may already have
        // left it and executed the request, so only the core can tell. It
        // answers a request that is still high when it leaves reset with an
        // error and without executing it.
        ACCESS_REQUEST: begin
          if (acknowledge_synced) begin
            access_state <= ACCESS_RESPOND;
            request <= 1'b0;
            ready_register <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata <= response_error ? 32'b0 : response_read_data;
          end
        end

        ACCESS_RESPOND: begin
          access_state <= ACCESS_IDLE;
          ready_register <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata <= '0;
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // RESET MASK
  // The registers clear one edge after the synchronized reset rises, so the
  // two outputs are masked with it to be low from the reset's first cycle.
  assign apb_pready = ready_register && !apb_port_reset;
  assign irq_slot_done = irq_register && !apb_port_reset;

  // INTERRUPT REGISTERS
  assign slot_done_take = slot_done_synced && !slot_done_acknowledge;

  always_comb begin
    irq_status_next = irq_status;
    irq_enable_next = irq_enable;
    if (access_state == ACCESS_DECODE && request_write && request_address == IRQ_STATUS_ADDRESS && request_write_data[0]) begin
      irq_status_next = 1'b0;
    end
    if (access_state == ACCESS_DECODE && request_write && request_address == IRQ_ENABLE_ADDRESS) begin
      irq_enable_next = request_write_data[0];
    end
    if (slot_done_take) begin
      irq_status_next = 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (apb_reset) begin
      irq_status <= 1'b0;
      irq_enable <= 1'b0;
      irq_register <= 1'b0;
      slot_done_acknowledge <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq_register <= irq_status_next && irq_enable_next;
      if (slot_done_take) begin
        slot_done_acknowledge <= 1'b1;
      end else if (!slot_done_synced) begin
        slot_done_acknowledge <= 1'b0;
      end
    end
  end

endmodule
