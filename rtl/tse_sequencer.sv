// Frame and command sequencer, step generator, line buffer and result drain.
module tse_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FRAMES AND COMMANDS
  input  logic         frame_ready,
  input  logic         frame_operate,
  input  logic         command_start,
  input  logic         command_finish,
  input  logic [14:0]  cond_mask,
  input  logic [79:0]  layer_shift,
  input  logic         south_done,          // last bin of the frame taken south
  output logic         active,
  output logic         coef_valid,
  output logic         norm_zero,
  output logic [1:0]   hist_valid,
  output logic         gru1_valid,
  output logic         gru2_valid,
  output logic         frame_done,
  output logic         enroll_counted,
  output logic         enroll_done,
  output logic         command_done,

  // WEIGHTS
  output logic         weight_ce,
  output logic [7:0]   weight_row,
  output logic [1:0]   weight_slice,

  // STEPS
  output logic         step_valid,
  output logic         step_clear,
  output logic         step_phase,
  output logic         step_last,
  output logic [7:0]   step_act,

  // ACTIVATION BANKS
  output logic         act_rd_ce,
  output logic         act_rd_bank,
  output logic [7:0]   act_rd_addr,
  output logic         act_wr_we,
  output logic         act_wr_bank,
  output logic [7:0]   act_wr_addr,
  output logic [127:0] act_wr_data,
  input  logic [127:0] act_rd_data,

  // AUX BANKS
  output logic         aux0_ce,
  output logic         aux0_we,
  output logic [7:0]   aux0_addr,
  output logic [63:0]  aux0_wdata,
  output logic         aux1_ce,
  output logic         aux1_we,
  output logic [7:0]   aux1_addr,
  output logic [63:0]  aux1_wdata,
  input  logic [63:0]  aux0_rdata,
  input  logic [63:0]  aux1_rdata,

  // MAC GROUPS
  input  logic         shadow_valid,
  input  logic [767:0] shadow,              // group g at [192g +: 192]

  // CONDITIONING ARRAY
  output logic         cond_valid,
  output logic [1:0]   cond_mode,
  output logic [3:0]   cond_shift,
  output logic [1:0]   cond_group,
  output logic [191:0] cond_acc,
  output logic [15:0]  cond_tag,
  output logic         coef_we,
  output logic [4:0]   coef_index,
  output logic [15:0]  coef_data,
  input  logic         cond_out_valid,
  input  logic [127:0] cond_out_data,
  input  logic [15:0]  cond_out_tag,

  // GATE UNIT
  output logic         gate_valid,
  output logic         gate_sig_only,
  output logic [15:0]  gate_tag,
  output logic [31:0]  gate_z,
  output logic [31:0]  gate_r,
  output logic [31:0]  gate_nx,
  output logic [31:0]  gate_nh,
  output logic [31:0]  gate_h,
  input  logic         gate_out_valid,
  input  logic [31:0]  gate_out_data,
  input  logic [15:0]  gate_out_tag,

  // MASK APPLIER
  output logic         apply_valid,
  output logic [31:0]  apply_bin,
  output logic [7:0]   apply_mask,
  output logic         apply_last,
  input  logic         apply_ready,

  // EMBEDDING
  output logic         pool_clear,
  output logic         pool_valid,
  output logic [1:0]   pool_group,
  output logic [63:0]  pool_data,
  output logic [4:0]   pool_index,
  input  logic [7:0]   pool_byte,
  output logic         proj_valid,
  output logic [1:0]   proj_pos,
  output logic [1:0]   proj_group,
  output logic [63:0]  proj_data,
  output logic         sums_clear,
  output logic         finish_start,
  input  logic         finish_done,
  input  logic         embed_norm_zero,
  input  logic         embed_busy
);

  // LAYER NUMBERS
  // 1 to 15 are the encoder layers, and layer n uses LAYER_SHIFT n - 1.
  localparam logic [4:0] LAYER_GRU1 = 5'd16;
  localparam logic [4:0] LAYER_GRU2 = 5'd17;
  localparam logic [4:0] LAYER_MASK = 5'd18;
  localparam logic [4:0] LAYER_PROJ = 5'd19;
  localparam logic [4:0] LAYER_COEF = 5'd20;

  // LOAD SOURCES
  localparam logic [1:0] SOURCE_ACT  = 2'd0;
  localparam logic [1:0] SOURCE_AUX0 = 2'd1;
  localparam logic [1:0] SOURCE_AUX1 = 2'd2;
  localparam logic [1:0] SOURCE_ZERO = 2'd3;

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_PREPARE,
    PHASE_LAYER,
    PHASE_COPY,
    PHASE_OUTPUT,
    PHASE_SOUTH,
    PHASE_EMBED,
    PHASE_SUMS,
    PHASE_FINISH
  } phase_t;

  typedef enum logic [1:0] {
    LAYER_START,
    LAYER_PROLOGUE,
    LAYER_RUN,
    LAYER_DRAIN
  } layer_state_t;

  typedef enum logic [1:0] {
    OUTPUT_READ,
    OUTPUT_WAIT,
    OUTPUT_CAPTURE,
    OUTPUT_SEND
  } output_state_t;

  phase_t        phase;
  layer_state_t  layer_state;
  output_state_t output_state;

  // ENGINE STATE
  logic        frame_op;
  logic        oldest;
  logic        pending_finish;
  logic [4:0]  layer;
  logic [2:0]  guard_count;

  // LAYER SHAPE
  logic        is_conv;
  logic        is_e1;
  logic        is_gru;
  logic        is_mask;
  logic        is_proj;
  logic        is_coef;
  logic        per_bin;
  logic [6:0]  position_last;
  logic [3:0]  segment_last;
  logic [6:0]  step_last_value;
  logic [9:0]  first_word;
  logic        in_bank;
  logic [3:0]  layer_shift_value;
  logic        conditioned;
  logic [31:0] cond_mask_wide;
  logic [127:0] layer_shift_wide;
  logic [4:0]  field_index;

  // STEP GENERATOR
  logic [6:0]  gen_pos;
  logic [3:0]  gen_seg;
  logic [6:0]  gen_step;
  logic [9:0]  gen_word;
  logic [1:0]  slot_base;
  logic        gen_done;
  logic        row_known;
  logic [7:0]  row_tag;
  logic [7:0]  issued;
  logic [7:0]  completed;
  logic        gru_room;
  logic        segment_start;
  logic        position_start;
  logic        position_end;
  logic        segment_end;
  logic        interlock_ok;
  logic        emit;
  logic [6:0]  select_index;
  logic        select_zero;
  logic [1:0]  select_slot;
  logic [4:0]  select_byte;

  logic        a_valid;
  logic        a_clear;
  logic        a_last;
  logic        a_phase;
  logic [1:0]  a_slice;
  logic [6:0]  a_index;
  logic        a_zero;
  logic        a_pool;
  logic        b_valid;
  logic        b_clear;
  logic        b_last;
  logic        b_phase;
  logic [1:0]  b_slice;
  logic [7:0]  b_act;

  // LINE BUFFER AND LOADER
  logic [11:0][63:0] line_octet;
  logic [15:0][63:0] octet_view;
  logic [3:0]        item_valid;
  logic [3:0][1:0]   item_source;
  logic [3:0][7:0]   item_row;
  logic [3:0][3:0]   item_octet;
  logic              items_set;
  logic [3:0]        set_valid;
  logic [3:0][1:0]   set_source;
  logic [3:0][7:0]   set_row;
  logic [3:0][3:0]   set_octet;
  logic [1:0]        pick;
  logic              pick_valid;
  logic              pick_grant;
  logic              flight1_valid;
  logic [1:0]        flight1_source;
  logic [3:0]        flight1_octet;
  logic              flight2_valid;
  logic [1:0]        flight2_source;
  logic [3:0]        flight2_octet;
  logic              loader_idle;
  logic [6:0]        target_bin;
  logic [7:0]        target_row;

  // DRAIN
  logic        drain_active;
  logic [1:0]  drain_group;
  logic [2:0]  drain_wait;
  logic [6:0]  drain_pos;
  logic [1:0]  drain_group_last;
  logic [6:0]  out_bin;
  logic [1:0]  out_group;
  logic [63:0] out_bytes;
  logic [63:0] pack_low;
  logic [3:0][63:0] gate_hold;
  logic        gate_second;
  logic [6:0]  gate_bin;
  logic [31:0] state_low;
  logic [55:0] mask_hold;
  logic [127:0] coef_hold;
  logic [1:0]  coef_group;
  logic [2:0]  coef_count;
  logic        coef_busy;

  // WRITEBACK REQUESTS
  logic        wb0_want;
  logic [7:0]  wb0_addr;
  logic [63:0] wb0_data;
  logic        wb1_want;
  logic [7:0]  wb1_addr;
  logic [63:0] wb1_data;
  logic        completion;

  // PREPARE, COPY AND OUTPUT
  logic [4:0]  move_row;
  logic [2:0]  move_step;
  logic [63:0] recent_row;
  logic [63:0] older_row;
  logic [63:0] copy_row;
  logic [63:0] raw_row;
  logic [63:0] mask_row;
  logic [6:0]  send_bin;
  logic        prepare_write;
  logic [1:0]  copy_slot;
  logic [2:0]  mask_select;
  logic [1:0]  prepare_bin;

  logic        layer_finished;
  logic        data_clk;

  // DATA CLOCK
  // The line buffer, the result and writeback data and the rows of the
  // prepare, copy and output phases load only while a frame or command is
  // in hand, or track inputs that nothing reads then, so their clock stops
  // while the sequencer is idle. It runs again in the cycle that leaves idle.
  tse_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (phase != PHASE_IDLE || frame_ready || command_start || command_finish || !rst_n),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  // LAYER SHAPE
  assign field_index      = layer - 5'd1;
  assign cond_mask_wide   = {17'd0, cond_mask};
  assign layer_shift_wide = {48'd0, layer_shift};

  always_comb begin
    is_conv = (layer >= 5'd1) && (layer <= 5'd15);
    is_e1   = (layer == 5'd1);
    is_gru  = (layer == LAYER_GRU1) || (layer == LAYER_GRU2);
    is_mask = (layer == LAYER_MASK);
    is_proj = (layer == LAYER_PROJ);
    is_coef = (layer == LAYER_COEF);
    per_bin = is_conv || is_gru || is_mask;

    position_last = 7'd127;
    if (is_proj) begin
      position_last = 7'd3;
    end else if (is_coef) begin
      position_last = 7'd0;
    end

    segment_last = 4'd0;
    if (is_conv) begin
      segment_last = 4'd2;
    end else if (is_gru) begin
      segment_last = 4'd1;
    end else if (is_coef) begin
      segment_last = 4'd15;
    end

    step_last_value = 7'd7;
    if (is_e1) begin
      step_last_value = 7'd5;
    end else if (is_conv || is_proj || (layer == LAYER_GRU1 && gen_seg == 4'd0)) begin
      step_last_value = 7'd31;
    end

    first_word = 10'd9 + 10'd48 * (10'(layer) - 10'd2);
    case (layer)
      5'd1:       first_word = 10'd0;
      LAYER_GRU1: first_word = 10'd681;
      LAYER_GRU2: first_word = 10'd721;
      LAYER_MASK: first_word = 10'd737;
      LAYER_PROJ: first_word = 10'd745;
      LAYER_COEF: first_word = 10'd873;
      default: ;
    endcase

    in_bank           = is_conv ? !layer[0] : 1'b1;
    layer_shift_value = layer_shift_wide[4 * field_index +: 4];
    conditioned       = is_conv && frame_op && coef_valid && cond_mask_wide[field_index];
  end

  // STEP SELECTION
  assign segment_start  = (gen_step == 7'd0);
  assign position_start = segment_start && (gen_seg == 4'd0);
  assign segment_end    = (gen_step == step_last_value);
  assign position_end   = segment_end && (gen_seg == segment_last);

  // A segment starts only with the loader idle. A GRU position also waits
  // until the position three before it has left the gate unit, because its
  // loads overwrite the state bytes that the gate unit reads. The room flag
  // is a cycle old, which only delays a start: issued changes at position
  // starts, at least 16 cycles apart, and completed only grows.
  always_ff @(posedge clk) begin
    gru_room <= (issued - completed <= 8'd2);
  end

  assign interlock_ok = !segment_start ||
                        (loader_idle && (!(is_gru && position_start) || gru_room));
  assign emit = (phase == PHASE_LAYER) && (layer_state == LAYER_RUN) && !gen_done && interlock_ok;

  always_comb begin
    select_slot = 2'd0;
    select_byte = gen_step[4:0];
    select_zero = 1'b0;
    if (is_conv) begin
      select_slot = modulo3(3'(slot_base) + 3'(gen_seg));
      if (is_e1 && gen_step >= 7'd2) begin
        select_byte = gen_step[4:0] + 5'd14;
      end
      select_zero = (gen_pos == 7'd0 && gen_seg == 4'd0) || (gen_pos == 7'd127 && gen_seg == 4'd2);
    end else if (is_gru && gen_seg == 4'd1) begin
      select_slot = 2'd2;
      select_byte = {gen_pos[1:0], gen_step[2:0]};
    end else if (is_gru || is_mask) begin
      select_slot = {1'b0, gen_pos[0]};
    end else if (is_coef) begin
      select_byte = {1'b0, gen_seg[0], gen_step[2:0]};
    end
    select_index = {select_slot, select_byte};
  end

  assign pool_index = gen_step[4:0];

  // GENERATOR COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_pos   <= 7'd0;
      gen_seg   <= 4'd0;
      gen_step  <= 7'd0;
      gen_word  <= 10'd0;
      slot_base <= 2'd0;
      gen_done  <= 1'b0;
      row_known <= 1'b0;
      row_tag   <= 8'd0;
      issued    <= 8'd0;
    end else if (phase == PHASE_LAYER && layer_state == LAYER_START) begin
      gen_pos   <= 7'd0;
      gen_seg   <= 4'd0;
      gen_step  <= 7'd0;
      gen_word  <= first_word;
      slot_base <= 2'd2;
      gen_done  <= 1'b0;
      row_known <= 1'b0;
      issued    <= 8'd0;
    end else if (emit) begin
      row_known <= 1'b1;
      row_tag   <= gen_word[9:2];
      if (position_start) begin
        issued <= issued + 8'd1;
      end

      if (!is_conv || gen_step[0]) begin
        gen_word <= gen_word + 10'd1;
      end
      if (position_end && per_bin) begin
        gen_word <= first_word;
      end

      if (segment_end) begin
        gen_step <= 7'd0;
        if (gen_seg == segment_last) begin
          gen_seg   <= 4'd0;
          slot_base <= modulo3(3'(slot_base) + 3'd1);
          if (gen_pos == position_last) begin
            gen_done <= 1'b1;
          end else begin
            gen_pos <= gen_pos + 7'd1;
          end
        end else begin
          gen_seg <= gen_seg + 4'd1;
        end
      end else begin
        gen_step <= gen_step + 7'd1;
      end
    end
  end

  // WEIGHT ROW READ
  // A bank row is read only when the step's word lies in another row than
  // the previous step's word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_ce <= 1'b0;
    end else begin
      weight_ce <= emit && (!row_known || row_tag != gen_word[9:2]);
    end
  end

  always_ff @(posedge clk) begin
    weight_row <= gen_word[9:2];
  end

  // STEP PIPELINE
  // Stage A holds the selection while the bank row is read, stage B the
  // byte from the line buffer while the row register loads, and stage C
  // (the root register) meets the row register at the group inputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid    <= 1'b0;
      b_valid    <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      a_valid    <= emit;
      b_valid    <= a_valid;
      step_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_clear      <= position_start;
    a_last       <= position_end;
    a_phase      <= is_conv && gen_step[0];
    a_slice      <= gen_word[1:0];
    a_index      <= select_index;
    a_zero       <= select_zero;
    a_pool       <= is_proj;
    b_clear      <= a_clear;
    b_last       <= a_last;
    b_phase      <= a_phase;
    b_slice      <= a_slice;
    step_clear   <= b_clear;
    step_last    <= b_last;
    step_phase   <= b_phase;
    weight_slice <= b_slice;
    step_act     <= b_act;
    if (a_zero) begin
      b_act <= 8'd0;
    end else if (a_pool) begin
      b_act <= pool_byte;
    end else begin
      b_act <= octet_view[a_index[6:3]][8 * a_index[2:0] +: 8];
    end
  end

  // LOAD ITEMS
  // A layer's first positions are loaded before it starts. Later loads are
  // issued at a segment start, for a position ahead, into slots that no
  // remaining step of the current position reads.
  always_comb begin
    items_set  = 1'b0;
    set_valid  = 4'b0000;
    set_source = '0;
    set_row    = '0;
    set_octet  = '0;
    target_bin = gen_pos + 7'd1;
    target_row = 8'd0;

    if (phase == PHASE_LAYER && layer_state == LAYER_START) begin
      items_set = 1'b1;
      if (is_conv) begin
        set_valid  = 4'b1111;
        set_source = {SOURCE_ACT, SOURCE_ACT, SOURCE_ACT, SOURCE_ACT};
        set_row    = {8'd3, 8'd2, 8'd1, 8'd0};
        set_octet  = {4'd6, 4'd4, 4'd2, 4'd0};
      end else if (layer == LAYER_GRU1) begin
        set_valid  = 4'b0111;
        set_source = {SOURCE_ZERO, gru1_valid ? SOURCE_AUX0 : SOURCE_ZERO, SOURCE_ACT, SOURCE_ACT};
        set_row    = {8'd0, 8'd128, 8'd1, 8'd0};
        set_octet  = {4'd0, 4'd8, 4'd2, 4'd0};
      end else if (layer == LAYER_GRU2) begin
        set_valid  = 4'b0011;
        set_source = {SOURCE_ZERO, SOURCE_ZERO, gru2_valid ? SOURCE_AUX1 : SOURCE_ZERO, SOURCE_AUX0};
        set_row    = {8'd0, 8'd0, 8'd0, 8'd128};
        set_octet  = {4'd0, 4'd0, 4'd8, 4'd0};
      end else if (is_mask) begin
        set_valid  = 4'b0001;
        set_source = {SOURCE_ZERO, SOURCE_ZERO, SOURCE_ZERO, SOURCE_AUX1};
        set_row    = {8'd0, 8'd0, 8'd0, 8'd0};
        set_octet  = {4'd0, 4'd0, 4'd0, 4'd0};
      end else if (is_coef) begin
        set_valid  = 4'b0001;
        set_source = {SOURCE_ZERO, SOURCE_ZERO, SOURCE_ZERO, SOURCE_AUX1};
        set_row    = {8'd0, 8'd0, 8'd0, 8'd128};
        set_octet  = {4'd0, 4'd0, 4'd0, 4'd0};
      end
    end else if (emit && segment_start) begin
      if (is_conv && gen_seg == 4'd1 && gen_pos <= 7'd125) begin
        items_set  = 1'b1;
        target_bin = gen_pos + 7'd2;
        set_valid  = 4'b0011;
        set_source = {SOURCE_ZERO, SOURCE_ZERO, SOURCE_ACT, SOURCE_ACT};
        set_row    = {8'd0, 8'd0, target_bin, 1'b1, target_bin, 1'b0};
        set_octet  = {4'd0, 4'd0, slot_base, 2'd2, slot_base, 2'd0};
      end else if (layer == LAYER_GRU1 && position_start && gen_pos <= 7'd126) begin
        items_set  = 1'b1;
        set_valid  = 4'b0111;
        set_source = {SOURCE_ZERO, gru1_valid ? SOURCE_AUX0 : SOURCE_ZERO, SOURCE_ACT, SOURCE_ACT};
        set_row    = {8'd0, 1'b1, target_bin, target_bin, 1'b1, target_bin, 1'b0};
        set_octet  = {4'd0, 2'b10, target_bin[1:0], 1'b0, target_bin[0], 2'd2, 1'b0, target_bin[0], 2'd0};
      end else if (layer == LAYER_GRU2 && position_start && gen_pos <= 7'd126) begin
        items_set  = 1'b1;
        set_valid  = 4'b0011;
        set_source = {SOURCE_ZERO, SOURCE_ZERO, gru2_valid ? SOURCE_AUX1 : SOURCE_ZERO, SOURCE_AUX0};
        set_row    = {8'd0, 8'd0, 1'b0, target_bin, 1'b1, target_bin};
        set_octet  = {4'd0, 4'd0, 2'b10, target_bin[1:0], 1'b0, target_bin[0], 2'd0};
      end else if (is_mask && gen_pos <= 7'd126) begin
        items_set  = 1'b1;
        set_valid  = 4'b0001;
        set_source = {SOURCE_ZERO, SOURCE_ZERO, SOURCE_ZERO, SOURCE_AUX1};
        set_row    = {8'd0, 8'd0, 8'd0, 1'b0, target_bin};
        set_octet  = {4'd0, 4'd0, 4'd0, 1'b0, target_bin[0], 2'd0};
      end else if (is_coef && gen_seg <= 4'd14) begin
        items_set  = 1'b1;
        target_row = 8'd129 + 8'(gen_seg);
        set_valid  = 4'b0001;
        set_source = {SOURCE_ZERO, SOURCE_ZERO, SOURCE_ZERO, SOURCE_AUX1};
        set_row    = {8'd0, 8'd0, 8'd0, target_row};
        set_octet  = {4'd0, 4'd0, 4'd0, 3'd0, ~gen_seg[0]};
      end
    end
  end

  // LOADER
  // Items go out one a cycle, lowest first. An aux read yields to a
  // writeback on the same bank, which cannot wait.
  always_comb begin
    pick       = 2'd0;
    pick_valid = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (item_valid[i]) begin
        pick       = 2'(i);
        pick_valid = 1'b1;
      end
    end
    pick_grant = pick_valid &&
                 !(item_source[pick] == SOURCE_AUX0 && wb0_want) &&
                 !(item_source[pick] == SOURCE_AUX1 && wb1_want);
  end

  assign loader_idle = (item_valid == 4'b0000) && !flight1_valid && !flight2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid    <= 4'b0000;
      flight1_valid <= 1'b0;
      flight2_valid <= 1'b0;
    end else begin
      if (items_set) begin
        item_valid <= set_valid;
      end else if (pick_grant) begin
        item_valid[pick] <= 1'b0;
      end
      flight1_valid <= pick_grant;
      flight2_valid <= flight1_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    if (items_set) begin
      item_source <= set_source;
      item_row    <= set_row;
      item_octet  <= set_octet;
    end
  end

  always_ff @(posedge clk) begin
    flight1_source <= item_source[pick];
    flight1_octet  <= item_octet[pick];
    flight2_source <= flight1_source;
    flight2_octet  <= flight1_octet;
  end

  // LINE BUFFER
  assign octet_view = {256'd0, line_octet};

  always_ff @(posedge data_clk) begin
    if (flight2_valid) begin
      case (flight2_source)
        SOURCE_ACT: begin
          line_octet[flight2_octet]        <= act_rd_data[63:0];
          line_octet[flight2_octet + 4'd1] <= act_rd_data[127:64];
        end
        SOURCE_AUX0: line_octet[flight2_octet] <= aux0_rdata;
        SOURCE_AUX1: line_octet[flight2_octet] <= aux1_rdata;
        default:     line_octet[flight2_octet] <= 64'd0;
      endcase
    end
  end

  // DRAIN
  // Finished accumulators leave the groups one group a cycle, or one every
  // eight cycles for the coefficient generator, whose results are written
  // one lane a cycle.
  assign drain_group_last = is_mask ? 2'd0 : 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_group  <= 2'd0;
      drain_wait   <= 3'd0;
      drain_pos    <= 7'd0;
      cond_valid   <= 1'b0;
    end else begin
      cond_valid <= 1'b0;
      if (phase == PHASE_LAYER && layer_state == LAYER_START) begin
        drain_pos <= 7'd0;
      end
      if (shadow_valid) begin
        drain_active <= 1'b1;
        drain_group  <= 2'd0;
        drain_wait   <= 3'd0;
      end else if (drain_active) begin
        if (drain_wait != 3'd0) begin
          drain_wait <= drain_wait - 3'd1;
        end else begin
          cond_valid <= 1'b1;
          if (drain_group == drain_group_last) begin
            drain_active <= 1'b0;
            drain_pos    <= drain_pos + 7'd1;
          end else begin
            drain_group <= drain_group + 2'd1;
            drain_wait  <= is_coef ? 3'd7 : 3'd0;
          end
        end
      end
    end
  end

  always_ff @(posedge data_clk) begin
    cond_acc <= shadow[192 * drain_group +: 192];
  end

  always_ff @(posedge clk) begin
    cond_group <= drain_group;
    cond_tag   <= {7'd0, drain_pos, drain_group};
    cond_shift <= layer_shift_value;
    cond_mode  <= is_coef ? 2'd2 : (conditioned ? 2'd1 : 2'd0);
  end

  // RESULTS
  assign out_bin   = cond_out_tag[8:2];
  assign out_group = cond_out_tag[1:0];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      out_bytes[8 * i +: 8] = cond_out_data[16 * i +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_wr_we     <= 1'b0;
      pool_valid    <= 1'b0;
      proj_valid    <= 1'b0;
      gate_valid    <= 1'b0;
      gate_second   <= 1'b0;
      coef_busy     <= 1'b0;
      coef_we       <= 1'b0;
    end else begin
      act_wr_we  <= (cond_out_valid && is_conv && out_group[0]) || prepare_write;
      pool_valid <= cond_out_valid && is_conv && layer == 5'd15 && !frame_op;
      proj_valid <= cond_out_valid && is_proj;
      gate_valid <= (cond_out_valid && ((is_gru && out_group == 2'd3) || is_mask)) || gate_second;
      gate_second <= cond_out_valid && is_gru && out_group == 2'd3;

      coef_we <= coef_busy;
      if (cond_out_valid && is_coef) begin
        coef_busy <= 1'b1;
      end else if (coef_count == 3'd7) begin
        coef_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    // encoder rows
    if (phase == PHASE_PREPARE) begin
      act_wr_bank <= 1'b0;
      act_wr_addr <= {move_row, prepare_bin, 1'b1};
    end else begin
      act_wr_bank <= layer[0];
      act_wr_addr <= {out_bin, out_group[1]};
    end

    // pooling and projection
    pool_group <= out_group;
    proj_pos   <= out_bin[1:0];
    proj_group <= out_group;

    // gate inputs
    if (cond_out_valid && (is_gru || is_mask)) begin
      gate_bin <= out_bin;
    end
    gate_sig_only <= is_mask;
    if (gate_second) begin
      gate_tag <= {8'd0, gate_bin, 1'b1};
    end else begin
      gate_tag <= {8'd0, out_bin, 1'b0};
    end

    // coefficients
    if (cond_out_valid && is_coef) begin
      coef_group <= out_group;
      coef_count <= 3'd0;
    end else if (coef_busy) begin
      coef_count <= coef_count + 3'd1;
    end
    coef_index <= {coef_group, coef_count};
    coef_data  <= coef_hold[16 * coef_count +: 16];
  end

  always_ff @(posedge data_clk) begin
    // encoder rows
    if (cond_out_valid && !out_group[0]) begin
      pack_low <= out_bytes;
    end
    if (phase == PHASE_PREPARE) begin
      act_wr_data <= {96'd0, older_row[16 * prepare_bin +: 16], recent_row[16 * prepare_bin +: 16]};
    end else begin
      act_wr_data <= {out_bytes, pack_low};
    end

    // pooling and projection
    pool_data <= out_bytes;
    proj_data <= out_bytes;

    // gate inputs
    if (cond_out_valid) begin
      gate_hold[out_group] <= out_bytes;
    end
    if (gate_second) begin
      gate_z  <= gate_hold[0][63:32];
      gate_r  <= gate_hold[1][63:32];
      gate_nx <= gate_hold[2][63:32];
      gate_nh <= gate_hold[3][63:32];
      gate_h  <= line_octet[{2'b10, gate_bin[1:0]}][63:32];
    end else begin
      gate_z  <= is_mask ? {24'd0, out_bytes[7:0]} : gate_hold[0][31:0];
      gate_r  <= gate_hold[1][31:0];
      gate_nx <= gate_hold[2][31:0];
      gate_nh <= out_bytes[31:0];
      gate_h  <= line_octet[{2'b10, out_bin[1:0]}][31:0];
    end

    // coefficients
    if (cond_out_valid && is_coef) begin
      coef_hold <= cond_out_data;
    end
  end

  // WRITEBACK
  always_comb begin
    wb0_want = 1'b0;
    wb0_addr = {1'b1, gate_out_tag[7:1]};
    wb0_data = {gate_out_data, state_low};
    wb1_want = 1'b0;
    wb1_addr = {1'b0, gate_out_tag[7:1]};
    wb1_data = {gate_out_data, state_low};
    completion = 1'b0;

    if (phase == PHASE_LAYER) begin
      if (layer == LAYER_GRU1 && gate_out_valid && gate_out_tag[0]) begin
        wb0_want   = 1'b1;
        completion = 1'b1;
      end
      if (layer == LAYER_GRU2 && gate_out_valid && gate_out_tag[0]) begin
        wb1_want   = 1'b1;
        completion = 1'b1;
      end
      if (is_mask && gate_out_valid) begin
        wb1_want   = (gate_out_tag[3:1] == 3'd7);
        wb1_addr   = {4'b1110, gate_out_tag[7:4]};
        wb1_data   = {gate_out_data[7:0], mask_hold};
        completion = 1'b1;
      end
      if (is_coef && coef_busy && coef_count <= 3'd1) begin
        wb1_want = 1'b1;
        wb1_addr = {5'b10010, coef_group, coef_count[0]};
        wb1_data = coef_count[0] ? coef_hold[127:64] : coef_hold[63:0];
      end
      if (is_coef && coef_busy && coef_count == 3'd7 && coef_group == 2'd3) begin
        completion = 1'b1;
      end
      if ((is_conv || is_proj) && cond_out_valid && out_group == 2'd3) begin
        completion = 1'b1;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (gate_out_valid && !gate_out_tag[0]) begin
      state_low <= gate_out_data;
    end
    if (gate_out_valid && is_mask) begin
      for (int slot = 0; slot < 7; slot++) begin
        if (gate_out_tag[3:1] == 3'(slot)) begin
          mask_hold[8 * slot +: 8] <= gate_out_data[7:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completed <= 8'd0;
    end else if (phase == PHASE_LAYER && layer_state == LAYER_START) begin
      completed <= 8'd0;
    end else if (completion) begin
      completed <= completed + 8'd1;
    end
  end

  assign layer_finished = gen_done && (completed == {1'b0, position_last} + 8'd1) && !coef_busy;

  // MEMORY REQUESTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_rd_ce <= 1'b0;
      aux0_ce   <= 1'b0;
      aux0_we   <= 1'b0;
      aux1_ce   <= 1'b0;
      aux1_we   <= 1'b0;
    end else begin
      act_rd_ce <= 1'b0;
      aux0_ce   <= 1'b0;
      aux0_we   <= 1'b0;
      aux1_ce   <= 1'b0;
      aux1_we   <= 1'b0;

      if (wb0_want) begin
        aux0_ce <= 1'b1;
        aux0_we <= 1'b1;
      end
      if (wb1_want) begin
        aux1_ce <= 1'b1;
        aux1_we <= 1'b1;
      end
      if (pick_grant) begin
        act_rd_ce <= (item_source[pick] == SOURCE_ACT);
        if (item_source[pick] == SOURCE_AUX0) begin
          aux0_ce <= 1'b1;
        end
        if (item_source[pick] == SOURCE_AUX1) begin
          aux1_ce <= 1'b1;
        end
      end

      if (phase == PHASE_PREPARE && move_step <= 3'd1) begin
        aux0_ce <= 1'b1;
      end
      if (phase == PHASE_COPY && move_step <= 3'd3) begin
        act_rd_ce <= 1'b1;
      end
      if (phase == PHASE_COPY && move_step == 3'd6) begin
        aux0_ce <= 1'b1;
        aux0_we <= 1'b1;
      end
      if (phase == PHASE_OUTPUT && output_state == OUTPUT_READ) begin
        aux0_ce <= 1'b1;
        aux1_ce <= (send_bin[2:0] == 3'd0);
      end
    end
  end

  always_ff @(posedge data_clk) begin
    aux0_wdata <= (phase == PHASE_COPY) ? copy_row : wb0_data;
    aux1_wdata <= wb1_data;
  end

  always_ff @(posedge clk) begin
    act_rd_bank <= in_bank;
    act_rd_addr <= item_row[pick];
    aux0_addr   <= wb0_want ? wb0_addr : item_row[pick];
    aux1_addr   <= wb1_want ? wb1_addr : item_row[pick];

    case (phase)
      PHASE_PREPARE: begin
        aux0_addr <= {2'b01, move_step[0] ? oldest : !oldest, move_row};
      end
      PHASE_COPY: begin
        act_rd_bank <= 1'b0;
        act_rd_addr <= {move_row, move_step[1:0], 1'b0};
        aux0_addr   <= {2'b01, oldest, move_row};
      end
      PHASE_OUTPUT: begin
        aux0_addr <= {2'b00, send_bin[6:1]};
        aux1_addr <= {4'b1110, send_bin[6:3]};
      end
      default: ;
    endcase
  end

  // PREPARE AND COPY
  // Prepare writes the two history frames as channels 8 and 9 of bank A,
  // through the act write port that the encoder results leave idle then.
  // Copy stores the current features over the oldest history slot.
  always_ff @(posedge data_clk) begin
    if (phase == PHASE_PREPARE && move_step == 3'd2) begin
      recent_row <= hist_valid[!oldest] ? aux0_rdata : 64'd0;
    end
    if (phase == PHASE_PREPARE && move_step == 3'd3) begin
      older_row <= hist_valid[oldest] ? aux0_rdata : 64'd0;
    end
    if (phase == PHASE_COPY && move_step >= 3'd2 && move_step <= 3'd5) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (copy_slot == 2'(slot)) begin
          copy_row[16 * slot +: 16] <= act_rd_data[15:0];
        end
      end
    end
  end

  assign copy_slot     = move_step[1:0] - 2'd2;
  assign prepare_write = (phase == PHASE_PREPARE) && move_step[2];
  assign prepare_bin   = move_step[1:0];

  // OUTPUT
  always_ff @(posedge data_clk) begin
    if (phase == PHASE_OUTPUT && output_state == OUTPUT_CAPTURE) begin
      raw_row <= aux0_rdata;
      if (send_bin[2:0] == 3'd0) begin
        mask_row <= aux1_rdata;
      end
    end
  end

  // PHASES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase          <= PHASE_IDLE;
      layer_state    <= LAYER_START;
      output_state   <= OUTPUT_READ;
      layer          <= 5'd1;
      frame_op       <= 1'b0;
      oldest         <= 1'b0;
      pending_finish <= 1'b0;
      guard_count    <= 3'd0;
      move_row       <= 5'd0;
      move_step      <= 3'd0;
      send_bin       <= 7'd0;
      apply_valid    <= 1'b0;
      coef_valid     <= 1'b0;
      norm_zero      <= 1'b0;
      hist_valid     <= 2'b00;
      gru1_valid     <= 1'b0;
      gru2_valid     <= 1'b0;
      frame_done     <= 1'b0;
      enroll_counted <= 1'b0;
      enroll_done    <= 1'b0;
      command_done   <= 1'b0;
      pool_clear     <= 1'b0;
      sums_clear     <= 1'b0;
      finish_start   <= 1'b0;
    end else begin
      frame_done     <= 1'b0;
      enroll_counted <= 1'b0;
      enroll_done    <= 1'b0;
      command_done   <= 1'b0;
      pool_clear     <= 1'b0;
      sums_clear     <= 1'b0;
      finish_start   <= 1'b0;

      case (phase)
        PHASE_IDLE: begin
          move_row  <= 5'd0;
          move_step <= 3'd0;
          send_bin  <= 7'd0;
          if (frame_ready) begin
            frame_op <= frame_operate;
            phase    <= PHASE_PREPARE;
          end else if (command_start || command_finish) begin
            // Both commands clear the history and state flags, and the
            // slot order restarts at slot 0.
            hist_valid     <= 2'b00;
            oldest         <= 1'b0;
            gru1_valid     <= 1'b0;
            gru2_valid     <= 1'b0;
            pending_finish <= command_finish;
            guard_count    <= 3'd0;
            if (command_start) begin
              sums_clear <= 1'b1;
              phase      <= PHASE_SUMS;
            end else begin
              finish_start <= 1'b1;
              phase        <= PHASE_FINISH;
            end
          end
        end

        PHASE_PREPARE: begin
          move_step <= move_step + 3'd1;
          if (move_step == 3'd7) begin
            move_row <= move_row + 5'd1;
            if (move_row == 5'd31) begin
              layer       <= 5'd1;
              layer_state <= LAYER_START;
              phase       <= PHASE_LAYER;
            end
          end
        end

        PHASE_COPY: begin
          move_step <= move_step + 3'd1;
          if (move_step == 3'd6) begin
            move_step <= 3'd0;
            move_row  <= move_row + 5'd1;
            if (move_row == 5'd31) begin
              hist_valid[oldest] <= 1'b1;
              oldest             <= !oldest;
              layer              <= 5'd2;
              layer_state        <= LAYER_START;
              phase              <= PHASE_LAYER;
            end
          end
        end

        PHASE_LAYER: begin
          case (layer_state)
            LAYER_START: begin
              pool_clear  <= (layer == 5'd15) && !frame_op;
              layer_state <= LAYER_PROLOGUE;
            end

            LAYER_PROLOGUE: begin
              if (loader_idle) begin
                layer_state <= LAYER_RUN;
              end
            end

            LAYER_RUN: begin
              if (gen_done) begin
                layer_state <= LAYER_DRAIN;
              end
            end

            default: begin
              if (layer_finished) begin
                layer_state <= LAYER_START;
                move_row    <= 5'd0;
                move_step   <= 3'd0;
                guard_count <= 3'd0;
                if (layer == 5'd1) begin
                  phase <= PHASE_COPY;
                end else if (layer == 5'd15) begin
                  layer <= frame_op ? LAYER_GRU1 : LAYER_PROJ;
                end else if (layer == LAYER_GRU1) begin
                  gru1_valid <= 1'b1;
                  layer      <= LAYER_GRU2;
                end else if (layer == LAYER_GRU2) begin
                  gru2_valid <= 1'b1;
                  layer      <= LAYER_MASK;
                end else if (is_mask) begin
                  output_state <= OUTPUT_READ;
                  phase        <= PHASE_OUTPUT;
                end else if (is_proj) begin
                  phase <= PHASE_EMBED;
                end else if (is_coef) begin
                  coef_valid   <= 1'b1;
                  norm_zero    <= 1'b0;
                  enroll_done  <= 1'b1;
                  command_done <= 1'b1;
                  phase        <= PHASE_IDLE;
                end else begin
                  layer <= layer + 5'd1;
                end
              end
            end
          endcase
        end

        PHASE_OUTPUT: begin
          case (output_state)
            OUTPUT_READ: begin
              output_state <= OUTPUT_WAIT;
            end

            OUTPUT_WAIT: begin
              output_state <= OUTPUT_CAPTURE;
            end

            OUTPUT_CAPTURE: begin
              output_state <= OUTPUT_SEND;
            end

            default: begin
              if (!apply_valid) begin
                apply_valid <= 1'b1;
              end else if (apply_ready) begin
                send_bin <= send_bin + 7'd1;
                if (send_bin == 7'd127) begin
                  apply_valid <= 1'b0;
                  phase       <= PHASE_SOUTH;
                end else if (send_bin[0]) begin
                  apply_valid  <= 1'b0;
                  output_state <= OUTPUT_READ;
                end
              end
            end
          endcase
        end

        PHASE_SOUTH: begin
          if (south_done) begin
            frame_done <= 1'b1;
            phase      <= PHASE_IDLE;
          end
        end

        PHASE_EMBED: begin
          // The embedding extractor raises busy a cycle after its input.
          if (guard_count != 3'd3) begin
            guard_count <= guard_count + 3'd1;
          end else if (!embed_busy) begin
            enroll_counted <= 1'b1;
            phase          <= PHASE_IDLE;
          end
        end

        PHASE_SUMS: begin
          if (guard_count != 3'd3) begin
            guard_count <= guard_count + 3'd1;
          end else if (!embed_busy) begin
            if (pending_finish) begin
              finish_start <= 1'b1;
              phase        <= PHASE_FINISH;
            end else begin
              command_done <= 1'b1;
              phase        <= PHASE_IDLE;
            end
          end
        end

        default: begin
          if (finish_done) begin
            if (embed_norm_zero) begin
              coef_valid   <= 1'b0;
              norm_zero    <= 1'b1;
              enroll_done  <= 1'b1;
              command_done <= 1'b1;
              phase        <= PHASE_IDLE;
            end else begin
              layer       <= LAYER_COEF;
              layer_state <= LAYER_START;
              phase       <= PHASE_LAYER;
            end
          end
        end
      endcase
    end
  end

  assign active = (phase != PHASE_IDLE);

  // APPLIER INPUT
  // After a transfer the next bin of the pair is presented at once.
  assign mask_select = apply_valid ? send_bin[2:0] + 3'd1 : send_bin[2:0];

  always_ff @(posedge clk) begin
    if (phase == PHASE_OUTPUT && (!apply_valid || apply_ready)) begin
      apply_bin  <= (apply_valid ? !send_bin[0] : send_bin[0]) ? raw_row[63:32] : raw_row[31:0];
      apply_mask <= mask_row[8 * mask_select +: 8];
      apply_last <= apply_valid ? (send_bin == 7'd126) : (send_bin == 7'd127);
    end
  end

  function automatic logic [1:0] modulo3(input logic [2:0] value);
    modulo3 = (value >= 3'd3) ? 2'(value - 3'd3) : value[1:0];
  endfunction

endmodule
