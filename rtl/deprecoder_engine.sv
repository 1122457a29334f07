// Inverse DFT engine: register-file batches loaded from and stored to the symbol ring.
module deprecoder_engine #(
  parameter int BANKS = 3
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             job_valid,
  output logic             job_ready,
  input  logic [6:0]       job_base,
  input  logic [4:0]       job_prb_count,
  output logic             symbol_done,

  output logic [1:0]       ram_request,
  output logic             ram_write,
  output logic [6:0]       ram_address,
  output logic [1:0][63:0] ram_write_data,
  input  logic [1:0]       ram_grant,
  input  logic [1:0][63:0] ram_read_data,

  output logic             busy
);

  localparam int SUB_BANKS = 5;
  localparam int SUB_ENTRIES = 7;
  localparam int BANK_BITS = BANKS > 1 ? $clog2(BANKS) : 1;
  localparam int ADDRESS_WIDTH = BANK_BITS + 6;

  localparam logic [2:0] BANK_EMPTY = 3'd0;
  localparam logic [2:0] BANK_LOADING = 3'd1;
  localparam logic [2:0] BANK_LOADED = 3'd2;
  localparam logic [2:0] BANK_COMPUTING = 3'd3;
  localparam logic [2:0] BANK_DONE = 3'd4;

  // FACTOR TABLES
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

  function automatic logic [2:0] column_pairs(input logic [4:0] prb_count);
    case (prb_count)
      5'd1, 5'd2: return 3'd6;
      5'd3: return 3'd3;
      5'd4, 5'd5, 5'd6, 5'd8: return 3'd2;
      default: return 3'd1;
    endcase
  endfunction

  // Distance between the columns of a first-pass batch. It is 2 or 3 modulo 5,
  // so the four samples of a load fall in four different sub-banks.
  function automatic logic [5:0] column_stride(input logic [4:0] prb_count);
    case (prb_count)
      5'd2: return 6'd2;
      5'd3: return 6'd3;
      5'd4, 5'd5, 5'd6: return 6'd7;
      5'd8: return 6'd8;
      5'd15, 5'd16: return 6'd17;
      default: return 6'd12;
    endcase
  endfunction

  // Entry e of a bank lives in sub-bank e mod 5 at row e div 5. Every butterfly
  // reads points spaced 1 or Q apart, Q below 5, so its lanes never share a sub-bank.
  function automatic logic [2:0] sub_bank(input logic [5:0] entry);
    return 3'(entry % 6'd5);
  endfunction

  function automatic logic [2:0] sub_row(input logic [5:0] entry);
    return 3'(entry / 6'd5);
  endfunction

  // Register-file position of output k of a two-stage DFT: Q (k mod P) + k div P
  function automatic logic [5:0] position(input logic [2:0] first, input logic [2:0] second,
                                          input logic [3:0] index);
    logic [5:0] wide;
    logic [5:0] factor;
    wide = 6'(index);
    factor = 6'(second);
    case (first)
      3'd2: return factor * (wide % 6'd2) + wide / 6'd2;
      3'd3: return factor * (wide % 6'd3) + wide / 6'd3;
      3'd4: return factor * (wide % 6'd4) + wide / 6'd4;
      3'd5: return factor * (wide % 6'd5) + wide / 6'd5;
      default: return wide;
    endcase
  endfunction

  // REGISTER FILE
  // Each bank is five sub-banks of seven samples, each with one read and one
  // write port on either side, joined to the lanes by crossbars.
  logic [31:0] register_file [BANKS][SUB_BANKS][SUB_ENTRIES];

  // BANK STATE
  logic [BANKS-1:0][2:0] bank_state;
  logic [BANK_BITS-1:0]  load_bank;
  logic [BANK_BITS-1:0]  compute_bank;
  logic [BANK_BITS-1:0]  store_bank;

  // Batch description, written when the batch is loaded
  logic [BANKS-1:0][6:0] bank_base;
  logic [BANKS-1:0][4:0] bank_prb_count;
  logic [BANKS-1:0]      bank_second_pass;
  logic [BANKS-1:0][2:0] bank_index;        // first column pair, or row pair
  logic [BANKS-1:0][3:0] bank_vectors;
  logic [BANKS-1:0]      bank_last;

  function automatic logic [BANK_BITS-1:0] next_bank(input logic [BANK_BITS-1:0] bank);
    if (32'(bank) == BANKS - 1) begin
      return '0;
    end
    return bank + 1'b1;
  endfunction

  // NEXT BATCH TO LOAD
  logic       job_loaded;      // a job is being loaded
  logic [6:0] next_base;
  logic [4:0] next_prb_count;
  logic       next_second_pass;
  logic [2:0] next_index;
  logic [2:0] next_pairs;
  logic [3:0] next_rows;       // row pairs of the symbol
  logic       next_last;
  logic [3:0] next_vectors;
  logic       barrier_clear;
  logic       load_possible;

  assign next_pairs = column_pairs(next_prb_count);
  assign next_rows = 4'((next_prb_count + 5'd1) >> 1);
  assign next_last = next_second_pass && 4'(next_index) == next_rows - 4'd1;
  assign next_vectors = next_second_pass ? (5'({next_index, 1'b1}) < next_prb_count ? 4'd2 : 4'd1)
                                         : {next_pairs, 1'b0};
  // The second pass waits until every column of the first is stored back
  assign barrier_clear = !next_second_pass || next_index != 3'd0 || next_prb_count == 5'd1
                      || bank_state == '0;
  assign load_possible = job_loaded && barrier_clear && bank_state[load_bank] == BANK_EMPTY;
  assign job_ready = !job_loaded;

  // PORT SEQUENCER
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_LOAD,
    PORT_STORE
  } port_state_t;

  port_state_t port_state;
  logic [3:0]  step_row;       // row pair within a column pair, or word of a row
  logic [2:0]  step_pair;      // column pair within the batch
  logic [5:0]  step_vector_base;
  logic [6:0]  port_base;
  logic [4:0]  port_prb_count;
  logic [5:0]  port_stride;
  logic        port_second_pass;
  logic [2:0]  port_index;
  logic [2:0]  port_pairs;
  logic [3:0]  port_rows;
  logic        port_last;
  logic [2:0]  port_first;
  logic [2:0]  port_second;
  logic        step_final;
  logic        row_pair_odd;   // the second row of the pair exists

  assign port_first = port_second_pass ? 3'd3 : radix_first(port_prb_count);
  assign port_second = port_second_pass ? 3'd4 : radix_second(port_prb_count);
  assign row_pair_odd = port_second_pass ? 5'({port_index, 1'b1}) < port_prb_count
                                         : 5'({step_row, 1'b1}) < port_prb_count;

  always_comb begin
    if (port_second_pass) begin
      step_final = step_row == 4'd5;
    end else begin
      step_final = step_row == port_rows - 4'd1 && step_pair == port_pairs - 3'd1;
    end
  end

  // Word address in the ring: six words a row pair
  always_comb begin
    if (port_second_pass) begin
      ram_address = port_base + 7'({port_index, 2'b00} + {port_index, 1'b0}) + 7'(step_row);
    end else begin
      ram_address = port_base + 7'({step_row, 2'b00} + {step_row, 1'b0}) + 7'(port_index + step_pair);
    end
  end

  assign ram_write = port_state == PORT_STORE;

  // A step needs one or both macros. Each macro's word is moved when that macro is
  // free, so a read-out on one macro does not hold up the other.
  logic [1:0] step_macros;
  logic [1:0] step_moved;
  logic [1:0] step_granted;
  logic       step_complete;

  always_comb begin
    step_macros = 2'b00;
    if (port_state != PORT_IDLE) begin
      step_macros[0] = 1'b1;
      step_macros[1] = port_state == PORT_STORE && port_second_pass ? 1'b1 : row_pair_odd;
    end
  end

  assign ram_request = step_macros & ~step_moved;
  assign step_granted = ram_request & ram_grant;
  assign step_complete = port_state != PORT_IDLE && (step_macros & ~(step_moved | step_granted)) == 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_moved <= 2'b00;
    end else if (step_complete) begin
      step_moved <= 2'b00;
    end else begin
      step_moved <= step_moved | step_granted;
    end
  end

  // Store data: a row pair of two columns, or two output pairs of a row pair.
  // The entries of the next step are kept in registers, so the SRAM write data
  // comes straight from the register-file read.
  function automatic logic [3:0][5:0] store_entries(input logic second_pass, input logic [2:0] first,
                                                    input logic [2:0] second, input logic [5:0] stride,
                                                    input logic [5:0] vector_base, input logic [3:0] row);
    logic [5:0]      first_row;
    logic [5:0]      second_row;
    logic [3:0][5:0] entries;
    if (second_pass) begin
      first_row = position(3'd3, 3'd4, {row[2:0], 1'b0});
      second_row = position(3'd3, 3'd4, {row[2:0], 1'b1});
      entries[0] = first_row;
      entries[1] = first_row + 6'd12;
      entries[2] = second_row;
      entries[3] = second_row + 6'd12;
    end else begin
      first_row = position(first, second, {row[2:0], 1'b0});
      second_row = position(first, second, {row[2:0], 1'b1});
      entries[0] = vector_base + first_row;
      entries[1] = vector_base + stride + first_row;
      entries[2] = vector_base + second_row;
      entries[3] = vector_base + stride + second_row;
    end
    return entries;
  endfunction

  logic [3:0][5:0] store_entry;
  logic [3:0]      store_next_row;
  logic [5:0]      store_next_base;

  always_comb begin
    store_next_row = step_row + 4'd1;
    store_next_base = step_vector_base;
    if (!port_second_pass && step_row == port_rows - 4'd1) begin
      store_next_row = '0;
      store_next_base = step_vector_base + {port_stride[4:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (port_state == PORT_IDLE) begin
      store_entry <= store_entries(bank_second_pass[store_bank], radix_first(bank_prb_count[store_bank]),
                                   radix_second(bank_prb_count[store_bank]),
                                   column_stride(bank_prb_count[store_bank]), '0, '0);
    end else if (step_complete) begin
      store_entry <= store_entries(port_second_pass, port_first, port_second, port_stride,
                                   store_next_base, store_next_row);
    end
  end

  // Store reads: each sub-bank has one read port for each macro's word, because
  // the two words of a step may share a sub-bank. With one bank, stores and
  // butterflies never read in the same cycle, so the first word takes the
  // butterfly's port.
  logic [1:0][SUB_BANKS-1:0][2:0]  store_row;
  logic [SUB_BANKS-1:0][31:0]      shared_sample;
  logic [1:0][SUB_BANKS-1:0][31:0] store_sample;
  logic [3:0][31:0]                store_data;

  always_comb begin
    store_row = '0;
    for (int entry = 0; entry < 4; entry++) begin
      store_row[entry / 2][sub_bank(store_entry[entry])] = sub_row(store_entry[entry]);
    end
  end

  always_comb begin
    for (int word = 0; word < 2; word++) begin
      for (int sub = 0; sub < SUB_BANKS; sub++) begin
        if (BANKS == 1 && word == 0) begin
          store_sample[word][sub] = shared_sample[sub];
        end else begin
          store_sample[word][sub] = register_file[store_bank][sub][store_row[word][sub]];
        end
      end
    end
    for (int entry = 0; entry < 4; entry++) begin
      store_data[entry] = store_sample[entry / 2][sub_bank(store_entry[entry])];
    end
    ram_write_data[0] = {store_data[1], store_data[0]};
    ram_write_data[1] = {store_data[3], store_data[2]};
  end

  // Load return, one cycle after the read
  logic [1:0]           return_valid;
  logic [3:0][5:0]      return_entry;
  logic [BANK_BITS-1:0] return_bank;
  logic                 return_final;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 2'b00;
      return_final <= 1'b0;
    end else begin
      return_valid <= port_state == PORT_LOAD ? step_granted : 2'b00;
      return_final <= port_state == PORT_LOAD && step_complete && step_final;
    end
  end

  always_ff @(posedge clk) begin
    return_bank <= load_bank;
    if (port_second_pass) begin
      return_entry[0] <= 6'({step_row, 1'b0});
      return_entry[1] <= 6'({step_row, 1'b1});
      return_entry[2] <= 6'({step_row, 1'b0}) + 6'd12;
      return_entry[3] <= 6'({step_row, 1'b1}) + 6'd12;
    end else begin
      return_entry[0] <= step_vector_base + 6'({step_row, 1'b0});
      return_entry[1] <= step_vector_base + port_stride + 6'({step_row, 1'b0});
      return_entry[2] <= step_vector_base + 6'({step_row, 1'b1});
      return_entry[3] <= step_vector_base + port_stride + 6'({step_row, 1'b1});
    end
  end

  // Port state and step counters
  always_ff @(posedge clk) begin
    if (reset) begin
      port_state <= PORT_IDLE;
      step_row <= '0;
      step_pair <= '0;
      step_vector_base <= '0;
      load_bank <= '0;
      store_bank <= '0;
      job_loaded <= 1'b0;
      next_second_pass <= 1'b0;
      next_index <= '0;
      symbol_done <= 1'b0;
    end else begin
      symbol_done <= 1'b0;

      if (job_valid && job_ready) begin
        job_loaded <= 1'b1;
        next_second_pass <= job_prb_count == 5'd1;
        next_index <= '0;
      end

      case (port_state)
        PORT_IDLE: begin
          step_row <= '0;
          step_pair <= '0;
          step_vector_base <= '0;
          if (bank_state[store_bank] == BANK_DONE) begin
            port_state <= PORT_STORE;
          end else if (load_possible) begin
            port_state <= PORT_LOAD;
            if (next_last) begin
              job_loaded <= 1'b0;
            end
            if (next_second_pass) begin
              next_index <= next_index + 3'd1;
            end else if (next_index + next_pairs == 3'd6) begin
              next_second_pass <= 1'b1;
              next_index <= '0;
            end else begin
              next_index <= next_index + next_pairs;
            end
          end
        end
        default: begin
          if (step_complete) begin
            if (step_final) begin
              port_state <= PORT_IDLE;
              if (port_state == PORT_LOAD) begin
                load_bank <= next_bank(load_bank);
              end else begin
                store_bank <= next_bank(store_bank);
                symbol_done <= port_last;
              end
            end else if (port_second_pass) begin
              step_row <= step_row + 4'd1;
            end else if (step_row == port_rows - 4'd1) begin
              step_row <= '0;
              step_pair <= step_pair + 3'd1;
              step_vector_base <= step_vector_base + {port_stride[4:0], 1'b0};
            end else begin
              step_row <= step_row + 4'd1;
            end
          end
        end
      endcase
    end
  end

  // Port context: the batch being loaded or stored
  always_ff @(posedge clk) begin
    if (port_state == PORT_IDLE) begin
      if (bank_state[store_bank] == BANK_DONE) begin
        port_base <= bank_base[store_bank];
        port_prb_count <= bank_prb_count[store_bank];
        port_second_pass <= bank_second_pass[store_bank];
        port_index <= bank_index[store_bank];
        port_pairs <= column_pairs(bank_prb_count[store_bank]);
        port_stride <= column_stride(bank_prb_count[store_bank]);
        port_rows <= 4'((bank_prb_count[store_bank] + 5'd1) >> 1);
        port_last <= bank_last[store_bank];
      end else begin
        port_base <= next_base;
        port_prb_count <= next_prb_count;
        port_second_pass <= next_second_pass;
        port_index <= next_index;
        port_pairs <= next_pairs;
        port_stride <= column_stride(next_prb_count);
        port_rows <= next_rows;
        port_last <= next_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      next_base <= job_base;
      next_prb_count <= job_prb_count;
    end
  end

  always_ff @(posedge clk) begin
    if (port_state == PORT_IDLE && bank_state[store_bank] != BANK_DONE && load_possible) begin
      bank_base[load_bank] <= next_base;
      bank_prb_count[load_bank] <= next_prb_count;
      bank_second_pass[load_bank] <= next_second_pass;
      bank_index[load_bank] <= next_index;
      bank_vectors[load_bank] <= next_vectors;
      bank_last[load_bank] <= next_last;
    end
  end

  // COMPUTE SEQUENCER
  // Stage A of the loaded batches runs in order. Once a vector's stage A is
  // issued, its stage B waits as a job until those results are written back,
  // and a ready job goes before stage A, so the wait is filled with the next
  // batch's stage A.
  localparam int JOBS = 6;
  localparam int TAG_WIDTH = 1;          // last butterfly of the batch
  localparam int WRITE_BACK = 10;        // issue to register-file write, in cycles

  // Stage A context
  logic                 first_active;
  logic [BANK_BITS-1:0] first_bank;
  logic [4:0]           first_prb_count;
  logic                 first_second_pass;
  logic [2:0]           first_radix;           // P
  logic [2:0]           first_stride;          // Q
  logic [3:0]           first_vectors;
  logic [2:0]           first_row_pair;
  logic [5:0]           vector_stride;
  logic [3:0]           vector;
  logic [5:0]           vector_base;
  logic [2:0]           first_butterfly;
  logic [4:0][5:0]      first_entry;
  logic [7:0]           first_twiddle_offset;
  logic [3:0]           row_index;             // k1 of the second pass
  logic                 first_last_butterfly;
  logic                 first_last_vector;
  logic                 first_issue;
  logic                 stage_b_follows;

  // Stage B jobs, oldest at index 0
  logic [JOBS-1:0]                      job_valid_flags;
  logic [JOBS-1:0][BANK_BITS-1:0]       job_bank;
  logic [JOBS-1:0][4:0]                 job_prb_count_queue;
  logic [JOBS-1:0]                      job_second_pass;
  logic [JOBS-1:0][2:0]                 job_radix;            // Q
  logic [JOBS-1:0][2:0]                 job_butterflies;      // P
  logic [JOBS-1:0][5:0]                 job_vector_base;
  logic [JOBS-1:0]                      job_last;
  logic [JOBS-1:0][3:0]                 job_timer;
  logic [2:0]                           second_butterfly;
  logic [4:0][5:0]                      second_entry;
  logic                                 second_issue;
  logic                                 second_last_butterfly;
  logic                                 job_push;
  logic                                 job_pop;
  logic                                 issue;

  assign stage_b_follows = first_stride > 3'd1;
  assign first_last_butterfly = first_butterfly == first_stride - 3'd1;
  assign first_last_vector = vector == first_vectors - 4'd1;
  assign second_last_butterfly = second_butterfly == job_butterflies[0] - 3'd1;

  // head_ready is the head job's readiness, registered a cycle ahead so that
  // the choice between the two stages stays off the register-file read path
  logic head_ready;

  assign second_issue = head_ready;
  assign first_issue = first_active && !second_issue && !job_valid_flags[JOBS-1];
  assign issue = first_issue || second_issue;
  assign job_push = first_issue && first_last_butterfly && stage_b_follows;
  assign job_pop = second_issue && second_last_butterfly;

  // Stage A sequencing
  always_ff @(posedge clk) begin
    if (reset) begin
      first_active <= 1'b0;
      compute_bank <= '0;
      vector <= '0;
      first_butterfly <= '0;
    end else if (!first_active) begin
      vector <= '0;
      first_butterfly <= '0;
      if (bank_state[compute_bank] == BANK_LOADED) begin
        first_active <= 1'b1;
        compute_bank <= next_bank(compute_bank);
      end
    end else if (first_issue) begin
      if (first_last_butterfly) begin
        first_butterfly <= '0;
        if (first_last_vector) begin
          first_active <= 1'b0;
        end else begin
          vector <= vector + 4'd1;
        end
      end else begin
        first_butterfly <= first_butterfly + 3'd1;
      end
    end
  end

  // Stage A context, offsets and lane entries (vector_base + Q l + j)
  always_ff @(posedge clk) begin
    if (!first_active) begin
      first_bank <= compute_bank;
      first_prb_count <= bank_prb_count[compute_bank];
      first_second_pass <= bank_second_pass[compute_bank];
      first_radix <= bank_second_pass[compute_bank] ? 3'd3 : radix_first(bank_prb_count[compute_bank]);
      first_stride <= bank_second_pass[compute_bank] ? 3'd4 : radix_second(bank_prb_count[compute_bank]);
      first_vectors <= bank_vectors[compute_bank];
      first_row_pair <= bank_index[compute_bank];
      vector_stride <= bank_second_pass[compute_bank] ? 6'd12 : column_stride(bank_prb_count[compute_bank]);
      vector_base <= '0;
      first_twiddle_offset <= '0;
      for (int lane = 0; lane < 5; lane++) begin
        first_entry[lane] <= 6'((bank_second_pass[compute_bank] ? 3'd4 : radix_second(bank_prb_count[compute_bank]))
                                * 3'(lane));
      end
    end else if (first_issue) begin
      if (first_last_butterfly) begin
        first_twiddle_offset <= '0;
        vector_base <= vector_base + vector_stride;
        for (int lane = 0; lane < 5; lane++) begin
          first_entry[lane] <= vector_base + vector_stride + 6'(first_stride * 3'(lane));
        end
      end else begin
        first_twiddle_offset <= first_twiddle_offset + 8'(row_index);
        for (int lane = 0; lane < 5; lane++) begin
          first_entry[lane] <= first_entry[lane] + 6'd1;
        end
      end
    end
  end

  assign row_index = {first_row_pair, 1'b0} + vector;

  // Stage B job queue: timers count down, a pop shifts the queue, a push
  // lands behind the last job
  logic [$clog2(JOBS+1)-1:0] job_count;
  logic [$clog2(JOBS+1)-1:0] job_free;

  always_comb begin
    job_count = '0;
    for (int slot = 0; slot < JOBS; slot++) begin
      job_count = job_count + ($clog2(JOBS+1))'(job_valid_flags[slot]);
    end
    job_free = job_count - ($clog2(JOBS+1))'(job_pop);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_ready <= 1'b0;
    end else if (job_pop) begin
      head_ready <= job_valid_flags[1] && job_timer[1] <= 4'd1;
    end else begin
      head_ready <= job_valid_flags[0] && job_timer[0] <= 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      job_valid_flags <= '0;
      second_butterfly <= '0;
    end else begin
      for (int slot = 0; slot < JOBS; slot++) begin
        if (job_pop) begin
          if (slot < JOBS - 1) begin
            job_valid_flags[slot] <= job_valid_flags[slot + 1];
          end else begin
            job_valid_flags[slot] <= 1'b0;
          end
        end
        if (job_push && ($clog2(JOBS+1))'(slot) == job_free) begin
          job_valid_flags[slot] <= 1'b1;
        end
      end
      if (second_issue) begin
        second_butterfly <= second_last_butterfly ? '0 : second_butterfly + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < JOBS; slot++) begin
      if (job_pop && slot < JOBS - 1) begin
        job_timer[slot] <= job_timer[slot + 1] == 4'd0 ? 4'd0 : job_timer[slot + 1] - 4'd1;
        job_bank[slot] <= job_bank[slot + 1];
        job_prb_count_queue[slot] <= job_prb_count_queue[slot + 1];
        job_second_pass[slot] <= job_second_pass[slot + 1];
        job_radix[slot] <= job_radix[slot + 1];
        job_butterflies[slot] <= job_butterflies[slot + 1];
        job_vector_base[slot] <= job_vector_base[slot + 1];
        job_last[slot] <= job_last[slot + 1];
      end else if (!job_pop) begin
        job_timer[slot] <= job_timer[slot] == 4'd0 ? 4'd0 : job_timer[slot] - 4'd1;
      end
      if (job_push && ($clog2(JOBS+1))'(slot) == job_free) begin
        job_timer[slot] <= 4'(WRITE_BACK - 1);
        job_bank[slot] <= first_bank;
        job_prb_count_queue[slot] <= first_prb_count;
        job_second_pass[slot] <= first_second_pass;
        job_radix[slot] <= first_stride;
        job_butterflies[slot] <= first_radix;
        job_vector_base[slot] <= vector_base;
        job_last[slot] <= first_last_vector;
      end
    end
  end

  // Stage B lane entries (vector_base + l + Q j) of the job at the head
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 5; lane++) begin
      if (job_pop) begin
        if (job_valid_flags[1]) begin
          second_entry[lane] <= job_vector_base[1] + 6'(lane);
        end else begin
          second_entry[lane] <= vector_base + 6'(lane);
        end
      end else if (second_issue) begin
        second_entry[lane] <= second_entry[lane] + 6'(job_radix[0]);
      end else if (job_push && !job_valid_flags[0]) begin
        second_entry[lane] <= vector_base + 6'(lane);
      end
    end
  end

  // ISSUE
  // The outer twiddle of pass two's stage A needs three twiddled lanes, so its
  // inputs are issued on lanes 1 to 3 and lane 0 never carries a twiddle.
  logic [TAG_WIDTH-1:0]          result_tag;
  logic                          result_valid;
  logic [4:0]                    result_enable;
  logic [4:0][ADDRESS_WIDTH-1:0] result_address;
  logic [4:0][31:0]              result_data;
  logic                          butterfly_busy;
  logic                          issue_valid;
  logic [2:0]                    issue_radix;
  logic                          issue_shift;
  logic [4:0]                    issue_prb_count;
  logic [4:0][31:0]              issue_data;
  logic [3:1][7:0]               issue_index;
  logic [4:0][ADDRESS_WIDTH-1:0] issue_address;
  logic [TAG_WIDTH-1:0]          issue_tag;
  logic                          shift_lanes;
  logic [BANK_BITS-1:0]          read_bank;
  logic [2:0]                    read_radix;
  logic [4:0][5:0]               lane_entry;
  logic [4:0][5:0]               read_entry;
  logic [4:0]                    lane_active;
  logic [SUB_BANKS-1:0][2:0]     compute_row;
  logic [SUB_BANKS-1:0][31:0]    compute_sample;
  logic [7:0]                    second_step;

  assign shift_lanes = !second_issue && first_second_pass;
  assign read_bank = second_issue ? job_bank[0] : first_bank;
  assign read_radix = second_issue ? job_radix[0] : first_radix;
  assign lane_entry = second_issue ? second_entry : first_entry;
  assign second_step = (job_second_pass[0] ? 8'(job_prb_count_queue[0]) : 8'd12) * 8'(second_butterfly);

  // Compute reads: each lane's sub-bank row, then the crossbar back to the lanes
  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      if (shift_lanes) begin
        read_entry[lane] = lane > 0 ? lane_entry[lane - 1] : lane_entry[0];
        lane_active[lane] = lane > 0 && lane < 4;
      end else begin
        read_entry[lane] = lane_entry[lane];
        lane_active[lane] = 3'(lane) < read_radix;
      end
    end
    compute_row = '0;
    for (int lane = 0; lane < 5; lane++) begin
      if (lane_active[lane]) begin
        compute_row[sub_bank(read_entry[lane])] = sub_row(read_entry[lane]);
      end
    end
    if (BANKS == 1 && port_state == PORT_STORE) begin
      compute_row = store_row[0];
    end
    for (int sub = 0; sub < SUB_BANKS; sub++) begin
      compute_sample[sub] = register_file[read_bank][sub][compute_row[sub]];
    end
  end

  assign shared_sample = compute_sample;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    issue_radix <= read_radix;
    issue_shift <= shift_lanes;
    issue_prb_count <= second_issue ? job_prb_count_queue[0] : first_prb_count;
    issue_tag[0] <= second_issue ? second_last_butterfly && job_last[0]
                                 : first_last_butterfly && first_last_vector && !stage_b_follows;
    for (int lane = 0; lane < 5; lane++) begin
      issue_address[lane] <= {read_bank, lane_entry[lane]};
      issue_data[lane] <= compute_sample[sub_bank(read_entry[lane])];
    end
    for (int lane = 1; lane < 4; lane++) begin
      if (second_issue) begin
        issue_index[lane] <= 8'(second_step * 8'(lane));
      end else if (first_second_pass) begin
        issue_index[lane] <= 8'({row_index, 2'b00} * 8'(lane - 1)) + first_twiddle_offset;
      end else begin
        issue_index[lane] <= '0;
      end
    end
  end

  deprecoder_butterfly #(.TAG_WIDTH(TAG_WIDTH), .ADDRESS_WIDTH(ADDRESS_WIDTH)) u_butterfly (
    .clk             (clk),
    .reset           (reset),
    .issue_valid     (issue_valid),
    .issue_radix     (issue_radix),
    .issue_shift     (issue_shift),
    .issue_prb_count (issue_prb_count),
    .issue_data      (issue_data),
    .issue_index     (issue_index),
    .issue_address   (issue_address),
    .issue_tag       (issue_tag),
    .result_valid    (result_valid),
    .result_enable   (result_enable),
    .result_address  (result_address),
    .result_data     (result_data),
    .result_tag      (result_tag),
    .busy            (butterfly_busy)
  );

  // REGISTER FILE WRITES
  // Butterfly results and load returns reach each sub-bank through a crossbar,
  // at most one of each a cycle, and never to the same bank.
  logic [SUB_BANKS-1:0]       result_write;
  logic [SUB_BANKS-1:0][2:0]  result_row;
  logic [SUB_BANKS-1:0][31:0] result_sample;
  logic [BANK_BITS-1:0]       result_bank;
  logic [SUB_BANKS-1:0]       return_write;
  logic [SUB_BANKS-1:0][2:0]  return_row;
  logic [SUB_BANKS-1:0][31:0] return_sample;
  logic [3:0][31:0]           return_data;

  assign result_bank = result_address[0][ADDRESS_WIDTH-1:6];
  assign return_data = {ram_read_data[1][63:32], ram_read_data[1][31:0],
                        ram_read_data[0][63:32], ram_read_data[0][31:0]};

  always_comb begin
    result_write = '0;
    result_row = '0;
    result_sample = '0;
    for (int lane = 0; lane < 5; lane++) begin
      if (result_valid && result_enable[lane]) begin
        result_write[sub_bank(result_address[lane][5:0])] = 1'b1;
        result_row[sub_bank(result_address[lane][5:0])] = sub_row(result_address[lane][5:0]);
        result_sample[sub_bank(result_address[lane][5:0])] = result_data[lane];
      end
    end
    return_write = '0;
    return_row = '0;
    return_sample = '0;
    for (int entry = 0; entry < 4; entry++) begin
      if (return_valid[entry / 2]) begin
        return_write[sub_bank(return_entry[entry])] = 1'b1;
        return_row[sub_bank(return_entry[entry])] = sub_row(return_entry[entry]);
        return_sample[sub_bank(return_entry[entry])] = return_data[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int sub = 0; sub < SUB_BANKS; sub++) begin
        for (int row = 0; row < SUB_ENTRIES; row++) begin
          if (result_write[sub] && BANK_BITS'(bank) == result_bank && result_row[sub] == 3'(row)) begin
            register_file[bank][sub][row] <= result_sample[sub];
          end else if (return_write[sub] && BANK_BITS'(bank) == return_bank && return_row[sub] == 3'(row)) begin
            register_file[bank][sub][row] <= return_sample[sub];
          end
        end
      end
    end
  end

  // BANK STATE UPDATES
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_state <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (port_state == PORT_IDLE && bank_state[store_bank] != BANK_DONE && load_possible
            && BANK_BITS'(bank) == load_bank) begin
          bank_state[bank] <= BANK_LOADING;
        end
        if (return_final && BANK_BITS'(bank) == return_bank) begin
          bank_state[bank] <= BANK_LOADED;
        end
        if (!first_active && bank_state[compute_bank] == BANK_LOADED
            && BANK_BITS'(bank) == compute_bank) begin
          bank_state[bank] <= BANK_COMPUTING;
        end
        if (result_valid && result_tag[0] && BANK_BITS'(bank) == result_bank) begin
          bank_state[bank] <= BANK_DONE;
        end
        if (port_state == PORT_STORE && step_complete && step_final && BANK_BITS'(bank) == store_bank) begin
          bank_state[bank] <= BANK_EMPTY;
        end
      end
    end
  end

  assign busy = port_state != PORT_IDLE || first_active || job_valid_flags != '0 || bank_state != '0
             || return_valid != 2'b00 || butterfly_busy || job_loaded || symbol_done;

endmodule
