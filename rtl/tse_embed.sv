// Enrollment pooling, summation and serial embedding normalization.
module tse_embed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // POOLING
  input  logic        pool_clear,
  input  logic        pool_valid,
  input  logic [1:0]  pool_group,
  input  logic [63:0] pool_data,
  input  logic [4:0]  pool_index,
  output logic [7:0]  pool_byte,

  // PROJECTION
  input  logic        proj_valid,
  input  logic [1:0]  proj_pos,
  input  logic [1:0]  proj_group,
  input  logic [63:0] proj_data,

  // COMMANDS
  input  logic        sums_clear,
  input  logic        finish_start,
  output logic        finish_done,
  output logic        norm_zero,
  output logic        busy,

  // AUX 1 PORT
  output logic        aux_ce,
  output logic        aux_we,
  output logic [7:0]  aux_addr,
  output logic [63:0] aux_wdata,
  input  logic [63:0] aux_rdata
);

  localparam logic [7:0] EMBED_ROW = 8'd128;
  localparam logic [7:0] SUMS_ROW = 8'd160;

  typedef enum logic [4:0] {
    IDLE,
    CLEAR,
    SQUARE_READ,
    SQUARE_WAIT,
    SQUARE_LOAD,
    SQUARE_STEP,
    ROOT_CHECK,
    ROOT_STEP,
    NORMALIZE,
    DIVIDE,
    EMBED_READ,
    EMBED_WAIT,
    EMBED_STEP,
    EMBED_PUT,
    EMBED_WRITE,
    ZERO_WRITE,
    DONE
  } state_t;

  logic        work_clk;
  logic        work_enable;
  logic        read_clk;
  logic        read_enable;

  logic [15:0] pool_sum [32];
  logic [1:0]  pool_select;
  logic [15:0] pool_current [8];
  logic [14:0] pool_pick;

  logic [63:0] queue_data [4];
  logic [3:0]  queue_base [4];            // projection position and group
  logic [2:0]  queue_count;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [1:0]  queue_row;
  logic        queue_filled;
  logic        queue_issue;
  logic        queue_release;

  logic        rmw_read_valid;
  logic [5:0]  rmw_read_row;
  logic [15:0] rmw_read_pair;
  logic        rmw_return_valid;
  logic [5:0]  rmw_return_row;
  logic [15:0] rmw_return_pair;
  logic        rmw_update_valid;
  logic [5:0]  rmw_update_row;
  logic [15:0] rmw_update_pair;
  logic        rmw_idle;

  logic        read_return;
  logic [63:0] row_data;
  logic [31:0] sum_low;
  logic [31:0] sum_high;

  state_t      state;
  logic        clear_pending;
  logic        finish_pending;
  logic        sums_valid;
  logic [5:0]  row_count;
  logic        half;
  logic [5:0]  step;
  logic [31:0] value;

  logic [69:0] square_acc;
  logic [62:0] multiplicand;
  logic [69:0] square_addend;
  logic [35:0] remainder;
  logic [34:0] root;
  logic [38:0] root_trial;
  logic [4:0]  norm_shift;                // k
  logic [17:0] divide_candidate;
  logic [17:0] divide_trial;
  logic [30:0] reciprocal;                // rs
  logic [31:0] scaled;
  logic [5:0]  scaled_index;
  logic        scaled_bit;
  logic        scaled_negate;
  logic [31:0] scaled_addend;
  logic [7:0]  embed_byte;

  // CLOCK GATES
  assign work_enable = proj_valid | sums_clear | finish_start | busy | finish_done | ~rst_n;
  assign read_enable = read_return | ~rst_n;

  tse_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_enable),
    .test_enable (scan_en),
    .gclk        (work_clk)
  );

  tse_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  // POOLING
  // Pool reads and pool updates share the group multiplexer, because the
  // projection reads the pooled values only after the last pool update.
  assign pool_select = pool_valid ? pool_group : pool_index[4:3];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      pool_current[lane] = pool_sum[{pool_select, 3'(lane)}];
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_pool
    logic        pool_clk;
    logic        pool_enable;
    logic [15:0] group_sum [8];

    assign pool_enable = pool_clear | (pool_valid & (pool_group == group)) | ~rst_n;

    tse_clock_gate u_pool_gate (
      .clk         (clk),
      .enable      (pool_enable),
      .test_enable (scan_en),
      .gclk        (pool_clk)
    );

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      always_ff @(posedge pool_clk) begin
        if (pool_clear) begin
          group_sum[lane] <= '0;
        end else begin
          group_sum[lane] <= pool_current[lane] + {{8{pool_data[8*lane+7]}}, pool_data[8*lane +: 8]};
        end
      end

      assign pool_sum[8*group + lane] = group_sum[lane];
    end
  end

  // A sum of 128 bytes rounded by 2^7 always fits 8 bits.
  assign pool_pick = pool_current[pool_index[2:0]][14:0];

  always_ff @(posedge clk) begin
    pool_byte <= pool_pick[14:7] + {7'd0, pool_pick[6] & (pool_pick[7] | (|pool_pick[5:0]))};
  end

  // PROJECTION QUEUE
  for (genvar entry = 0; entry < 4; entry++) begin : g_queue
    logic        entry_clk;
    logic        entry_enable;
    logic [67:0] entry_data;

    assign entry_enable = (proj_valid & (queue_write == entry)) | ~rst_n;

    tse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {proj_pos, proj_group, proj_data};
    end

    assign queue_base[entry] = entry_data[67:64];
    assign queue_data[entry] = entry_data[63:0];
  end

  assign queue_filled = queue_count != 3'd0;
  assign queue_issue = queue_filled & (state == IDLE) & ~rmw_update_valid;
  assign queue_release = queue_issue & (queue_row == 2'd3);

  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_write <= '0;
      queue_read <= '0;
      queue_row <= '0;
    end else begin
      queue_count <= queue_count + {2'd0, proj_valid} - {2'd0, queue_release};
      if (proj_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_issue) begin
        queue_row <= queue_row + 2'd1;
      end
      if (queue_release) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  // Sums are read two a row and written back three cycles later, so a full
  // projection position drains in 32 cycles and the queue never overflows
  // at the sequencer's rate of one position in at least 32 cycles.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !proj_valid || queue_count != 3'd4 || queue_release);

  // READ-MODIFY-WRITE OF THE SUMS
  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      rmw_read_valid <= 1'b0;
      rmw_return_valid <= 1'b0;
      rmw_update_valid <= 1'b0;
    end else begin
      rmw_read_valid <= queue_issue;
      rmw_return_valid <= rmw_read_valid;
      rmw_update_valid <= rmw_return_valid;
    end
  end

  always_ff @(posedge work_clk) begin
    rmw_read_row <= {queue_base[queue_read], queue_row};
    rmw_read_pair <= queue_data[queue_read][16*queue_row +: 16];
    rmw_return_row <= rmw_read_row;
    rmw_return_pair <= rmw_read_pair;
    rmw_update_row <= rmw_return_row;
    rmw_update_pair <= rmw_return_pair;
  end

  assign rmw_idle = ~queue_filled & ~rmw_read_valid & ~rmw_return_valid & ~rmw_update_valid;

  assign sum_low = saturating_add(row_data[31:0], rmw_update_pair[7:0]);
  assign sum_high = saturating_add(row_data[63:32], rmw_update_pair[15:8]);

  // ROW CAPTURE
  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      read_return <= 1'b0;
    end else begin
      read_return <= aux_ce & ~aux_we;
    end
  end

  always_ff @(posedge read_clk) begin
    row_data <= aux_rdata;
  end

  // FINISH SEQUENCE
  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      clear_pending <= 1'b0;
      finish_pending <= 1'b0;
      sums_valid <= 1'b0;
      finish_done <= 1'b0;
      norm_zero <= 1'b0;
    end else begin
      finish_done <= 1'b0;
      if (sums_clear) begin
        clear_pending <= 1'b1;
      end
      if (finish_start) begin
        finish_pending <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (rmw_idle && clear_pending) begin
            clear_pending <= 1'b0;
            state <= CLEAR;
          end else if (rmw_idle && finish_pending) begin
            finish_pending <= 1'b0;
            if (sums_valid) begin
              state <= SQUARE_READ;
            end else begin
              state <= ZERO_WRITE;
            end
          end
        end
        CLEAR: begin
          if (row_count == 6'd63) begin
            sums_valid <= 1'b1;
            state <= IDLE;
          end
        end
        SQUARE_READ: begin
          state <= SQUARE_WAIT;
        end
        SQUARE_WAIT: begin
          if (read_return) begin
            state <= SQUARE_LOAD;
          end
        end
        SQUARE_LOAD: begin
          state <= SQUARE_STEP;
        end
        SQUARE_STEP: begin
          if (step == 6'd31 && !half) begin
            state <= SQUARE_LOAD;
          end else if (step == 6'd31 && row_count == 6'd63) begin
            state <= ROOT_CHECK;
          end else if (step == 6'd31) begin
            state <= SQUARE_READ;
          end
        end
        ROOT_CHECK: begin
          if (square_acc == '0) begin
            state <= ZERO_WRITE;
          end else begin
            state <= ROOT_STEP;
          end
        end
        ROOT_STEP: begin
          if (step == 6'd34) begin
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          if (root[34:16] == '0) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (step == 6'd0) begin
            state <= EMBED_READ;
          end
        end
        EMBED_READ: begin
          state <= EMBED_WAIT;
        end
        EMBED_WAIT: begin
          if (read_return) begin
            state <= EMBED_STEP;
          end
        end
        EMBED_STEP: begin
          if (step == 6'd0) begin
            state <= EMBED_PUT;
          end
        end
        EMBED_PUT: begin
          if (!half) begin
            state <= EMBED_STEP;
          end else if (row_count[1:0] == 2'd3) begin
            state <= EMBED_WRITE;
          end else begin
            state <= EMBED_READ;
          end
        end
        EMBED_WRITE: begin
          if (row_count == 6'd63) begin
            norm_zero <= 1'b0;
            state <= DONE;
          end else begin
            state <= EMBED_READ;
          end
        end
        ZERO_WRITE: begin
          if (row_count == 6'd15) begin
            norm_zero <= 1'b1;
            state <= DONE;
          end
        end
        DONE: begin
          finish_done <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Row, half and step counters
  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      row_count <= '0;
      half <= 1'b0;
      step <= '0;
    end else begin
      case (state)
        IDLE: begin
          row_count <= '0;
          half <= 1'b0;
        end
        CLEAR: begin
          row_count <= row_count + 6'd1;
        end
        SQUARE_LOAD: begin
          step <= '0;
        end
        SQUARE_STEP: begin
          step <= step + 6'd1;
          if (step == 6'd31) begin
            half <= ~half;
            if (half) begin
              row_count <= row_count + 6'd1;
            end
          end
        end
        ROOT_CHECK: begin
          step <= '0;
          row_count <= '0;
        end
        ROOT_STEP: begin
          step <= step + 6'd1;
        end
        NORMALIZE: begin
          step <= 6'd30;
        end
        DIVIDE: begin
          step <= step - 6'd1;
        end
        EMBED_WAIT: begin
          step <= 6'd17;
        end
        EMBED_STEP: begin
          step <= step - 6'd1;
        end
        EMBED_PUT: begin
          step <= 6'd17;
          half <= ~half;
          if (half && row_count[1:0] != 2'd3) begin
            row_count <= row_count + 6'd1;
          end
        end
        EMBED_WRITE: begin
          row_count <= row_count + 6'd1;
        end
        ZERO_WRITE: begin
          row_count <= row_count + 6'd1;
        end
        default: begin
        end
      endcase
    end
  end

  assign busy = (state != IDLE) | clear_pending | finish_pending | ~rmw_idle | aux_ce;

  // SUM OF SQUARES
  // Each square is a shift-add over the 32 bits of the sum, with the sign
  // bit's partial product subtracted, into a 70-bit accumulator.
  assign value = half ? row_data[63:32] : row_data[31:0];
  assign square_addend = {{7{multiplicand[62]}}, multiplicand} & {70{value[step[4:0]]}};

  always_ff @(posedge work_clk) begin
    case (state)
      IDLE: begin
        square_acc <= '0;
      end
      SQUARE_LOAD: begin
        multiplicand <= {{31{value[31]}}, value};
      end
      SQUARE_STEP: begin
        multiplicand <= {multiplicand[61:0], 1'b0};
        if (step == 6'd31) begin
          square_acc <= square_acc - square_addend;
        end else begin
          square_acc <= square_acc + square_addend;
        end
      end
      ROOT_STEP: begin
        square_acc <= {square_acc[67:0], 2'b00};
      end
      default: begin
      end
    endcase
  end

  // SQUARE ROOT, NORMALIZATION AND RECIPROCAL
  // One root bit a cycle, then k right shifts to 16 bits, then one
  // quotient bit a cycle of 2^30 / d.
  assign root_trial = {1'b0, remainder, square_acc[69:68]} - {2'b00, root, 2'b01};
  assign divide_candidate = {1'b0, remainder[15:0], step == 6'd30};
  assign divide_trial = divide_candidate - {2'b00, root[15:0]};

  // The remainder never exceeds twice the root, so 36 bits hold it.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    state != ROOT_STEP || root_trial[38] || root_trial[37:36] == 2'b00);

  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      norm_shift <= '0;
    end else if (state == ROOT_CHECK) begin
      norm_shift <= '0;
    end else if (state == NORMALIZE && root[34:16] != '0) begin
      norm_shift <= norm_shift + 5'd1;
    end
  end

  always_ff @(posedge work_clk) begin
    case (state)
      ROOT_CHECK: begin
        remainder <= '0;
        root <= '0;
      end
      ROOT_STEP: begin
        if (root_trial[38]) begin
          remainder <= {remainder[33:0], square_acc[69:68]};
          root <= {root[33:0], 1'b0};
        end else begin
          remainder <= root_trial[35:0];
          root <= {root[33:0], 1'b1};
        end
      end
      NORMALIZE: begin
        remainder <= '0;
        if (root[34:16] != '0) begin
          root <= {1'b0, root[34:1]};
        end
      end
      DIVIDE: begin
        if (divide_trial[17]) begin
          remainder <= {19'd0, divide_candidate[16:0]};
          reciprocal <= {reciprocal[29:0], 1'b0};
        end else begin
          remainder <= {19'd0, divide_trial[16:0]};
          reciprocal <= {reciprocal[29:0], 1'b1};
        end
      end
      default: begin
      end
    endcase
  end

  // EMBEDDING
  // (sum >> k) * rs, most significant bit first over the 18 bits that the
  // shifted sum can occupy, then rounded by 2^23 and saturated.
  assign scaled_index = step + {1'b0, norm_shift};
  assign scaled_bit = (scaled_index > 6'd31) ? value[31] : value[scaled_index[4:0]];
  assign scaled_negate = step == 6'd17;
  assign scaled_addend = ({1'b0, reciprocal} & {32{scaled_bit}}) ^ {32{scaled_negate}};
  assign embed_byte = round_embed(scaled);

  always_ff @(posedge work_clk) begin
    case (state)
      EMBED_WAIT: begin
        scaled <= '0;
      end
      EMBED_STEP: begin
        scaled <= {scaled[30:0], 1'b0} + scaled_addend + {31'd0, scaled_negate};
      end
      EMBED_PUT: begin
        scaled <= '0;
      end
      default: begin
      end
    endcase
  end

  // AUX 1 COMMANDS
  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      aux_ce <= 1'b0;
      aux_we <= 1'b0;
    end else begin
      aux_ce <= 1'b0;
      aux_we <= 1'b0;
      if (rmw_update_valid) begin
        aux_ce <= 1'b1;
        aux_we <= 1'b1;
      end else if (queue_issue) begin
        aux_ce <= 1'b1;
      end else if (state == CLEAR || state == ZERO_WRITE || state == EMBED_WRITE) begin
        aux_ce <= 1'b1;
        aux_we <= 1'b1;
      end else if (state == SQUARE_READ || state == EMBED_READ) begin
        aux_ce <= 1'b1;
      end
    end
  end

  always_ff @(posedge work_clk) begin
    if (rmw_update_valid) begin
      aux_addr <= SUMS_ROW + {2'd0, rmw_update_row};
      aux_wdata <= {sum_high, sum_low};
    end else if (queue_issue) begin
      aux_addr <= SUMS_ROW + {2'd0, queue_base[queue_read], queue_row};
    end else begin
      case (state)
        CLEAR: begin
          aux_addr <= SUMS_ROW + {2'd0, row_count};
          aux_wdata <= '0;
        end
        SQUARE_READ: begin
          aux_addr <= SUMS_ROW + {2'd0, row_count};
        end
        EMBED_READ: begin
          aux_addr <= SUMS_ROW + {2'd0, row_count};
        end
        EMBED_PUT: begin
          for (int slot = 0; slot < 8; slot++) begin
            if ({row_count[1:0], half} == 3'(slot)) begin
              aux_wdata[8 * slot +: 8] <= embed_byte;
            end
          end
        end
        EMBED_WRITE: begin
          aux_addr <= EMBED_ROW + {4'd0, row_count[5:2]};
        end
        ZERO_WRITE: begin
          aux_addr <= EMBED_ROW + {4'd0, row_count[3:0]};
          aux_wdata <= '0;
        end
        default: begin
        end
      endcase
    end
  end

  function automatic logic [31:0] saturating_add(input logic [31:0] sum, input logic [7:0] term);
    logic [32:0] total;
    total = {sum[31], sum} + {{25{term[7]}}, term};
    if (total[32] == total[31]) begin
      return total[31:0];
    end else if (total[32]) begin
      return 32'h80000000;
    end else begin
      return 32'h7fffffff;
    end
  endfunction

  // sat8(rne(x, 23))
  function automatic logic [7:0] round_embed(input logic [31:0] x);
    logic [9:0] rounded;
    rounded = {x[31], x[31:23]} + {9'd0, x[22] & (x[23] | (|x[21:0]))};
    if (rounded[9:7] == 3'b000 || rounded[9:7] == 3'b111) begin
      return rounded[7:0];
    end else if (rounded[9]) begin
      return 8'h80;
    end else begin
      return 8'h7f;
    end
  endfunction

endmodule
