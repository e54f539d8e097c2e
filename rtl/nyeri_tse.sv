// Nyeri-TSE target-speaker extraction engine, one arrayable block.
module nyeri_tse (
  // COMPUTE CLOCK AND RESET
  input  logic        clk,
  input  logic        rst_n,

  // WEST SPECTRUM INPUT
  input  logic        west_valid,
  input  logic        west_last,
  input  logic [31:0] west_data,

  // EAST SPECTRUM OUTPUT
  output logic        east_valid,
  output logic        east_last,
  output logic [31:0] east_data,

  // SOUTH RESULT STREAM
  output logic        south_valid,
  output logic        south_last,
  output logic [31:0] south_data,
  input  logic        south_ready,

  // REGISTER PORT
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        reg_irq,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic         rst_direct_n;
  logic         rst_sync_n;
  logic         south_rst_direct_n;
  logic         south_rst_sync_n;
  logic         ctrl_rst_direct_n;
  logic         ctrl_rst_sync_n;

  // REGISTER CROSSING
  logic         cross_req;
  logic         cross_we;
  logic [13:0]  cross_addr;
  logic [31:0]  cross_wdata;
  logic         cross_ack;
  logic [31:0]  cross_rdata;
  logic         compute_up;
  logic         irq_level;

  // CONFIGURATION AND STATUS
  logic [1:0]   mode;
  logic [3:0]   feat_shift;
  logic [14:0]  cond_mask;
  logic [79:0]  layer_shift;
  logic         engine_active;
  logic         engine_busy;
  logic         coef_valid;
  logic         norm_zero;
  logic [1:0]   hist_valid;
  logic         gru1_valid;
  logic         gru2_valid;
  logic         command_start;
  logic         command_finish;
  logic         command_done;
  logic         frame_done;
  logic         enroll_counted;
  logic         enroll_done;

  // INPUT STAGE
  logic         mid_valid;
  logic         mid_last;
  logic [31:0]  mid_data;
  logic         frame_accept;
  logic         frame_end;
  logic         frame_ready;
  logic         frame_operate;
  logic         receiving;
  logic         armed;
  logic         error_short;
  logic         error_long;
  logic         error_drop;
  logic         in_act_we;
  logic [7:0]   in_act_addr;
  logic [127:0] in_act_wdata;
  logic         in_aux_we;
  logic [7:0]   in_aux_addr;
  logic [63:0]  in_aux_wdata;

  // WEIGHTS
  logic         seq_weight_ce;
  logic [7:0]   seq_weight_row;
  logic [1:0]   weight_slice;
  logic         csr_weight_ce;
  logic         csr_weight_we;
  logic [1:0]   csr_weight_bank;
  logic [7:0]   csr_weight_row;
  logic [2:0]   csr_weight_part;
  logic [255:0] staging;
  logic [255:0] weight;
  logic [31:0]  csr_weight_rdata;

  // ACTIVATIONS AND AUX
  logic         act_rd_ce;
  logic         act_rd_bank;
  logic [7:0]   act_rd_addr;
  logic         act_wr_we;
  logic         act_wr_bank;
  logic [7:0]   act_wr_addr;
  logic [127:0] act_wr_data;
  logic [127:0] act_rd_data;
  logic         seq_aux0_ce;
  logic         seq_aux0_we;
  logic [7:0]   seq_aux0_addr;
  logic [63:0]  seq_aux0_wdata;
  logic         seq_aux1_ce;
  logic         seq_aux1_we;
  logic [7:0]   seq_aux1_addr;
  logic [63:0]  seq_aux1_wdata;
  logic         csr_aux_ce;
  logic         csr_aux_bank;
  logic [7:0]   csr_aux_row;
  logic [63:0]  aux0_rdata;
  logic [63:0]  aux1_rdata;

  // MAC ARRAY
  logic         step_valid;
  logic         step_clear;
  logic         step_phase;
  logic         step_last;
  logic [7:0]   step_act;
  logic [3:0]   shadow_valid;
  logic [767:0] shadow;

  // CONDITIONING AND GATES
  logic         cond_valid;
  logic [1:0]   cond_mode;
  logic [3:0]   cond_shift;
  logic [1:0]   cond_group;
  logic [191:0] cond_acc;
  logic [15:0]  cond_tag;
  logic         coef_we;
  logic [4:0]   coef_index;
  logic [15:0]  coef_data;
  logic         cond_out_valid;
  logic [127:0] cond_out_data;
  logic [15:0]  cond_out_tag;
  logic         gate_valid;
  logic         gate_sig_only;
  logic [15:0]  gate_tag;
  logic [31:0]  gate_z;
  logic [31:0]  gate_r;
  logic [31:0]  gate_nx;
  logic [31:0]  gate_nh;
  logic [31:0]  gate_h;
  logic         gate_out_valid;
  logic [31:0]  gate_out_data;
  logic [15:0]  gate_out_tag;

  // OUTPUT
  logic         apply_valid;
  logic         apply_ready;
  logic [31:0]  apply_bin;
  logic [7:0]   apply_mask;
  logic [7:0]   mask_floor;
  logic         apply_last;
  logic         south_done;

  // EMBEDDING
  logic         pool_clear;
  logic         pool_valid;
  logic [1:0]   pool_group;
  logic [63:0]  pool_data;
  logic [4:0]   pool_index;
  logic [7:0]   pool_byte;
  logic         proj_valid;
  logic [1:0]   proj_pos;
  logic [1:0]   proj_group;
  logic [63:0]  proj_data;
  logic         sums_clear;
  logic         finish_start;
  logic         finish_done;
  logic         embed_norm_zero;
  logic         embed_busy;
  logic         embed_aux_ce;
  logic         embed_aux_we;
  logic [7:0]   embed_aux_addr;
  logic [63:0]  embed_aux_wdata;

  // RESET SYNCHRONIZERS
  tse_reset_sync u_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rst_direct_n (rst_direct_n),
    .rst_sync_n   (rst_sync_n)
  );

  // The south stream has a synchronizer of its own beside its pins, because
  // the direct output gates south_valid within the output budget.
  tse_reset_sync u_south_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rst_direct_n (south_rst_direct_n),
    .rst_sync_n   (south_rst_sync_n)
  );

  tse_reset_sync u_ctrl_reset_sync (
    .clk          (ctrl_clk),
    .rst_n        (ctrl_rst_n),
    .test_mode    (test_mode),
    .rst_direct_n (ctrl_rst_direct_n),
    .rst_sync_n   (ctrl_rst_sync_n)
  );

  // REGISTER PORT
  tse_regport u_regport (
    .ctrl_clk     (ctrl_clk),
    .rst_direct_n (ctrl_rst_direct_n),
    .rst_n        (ctrl_rst_sync_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .reg_irq      (reg_irq),
    .cross_req    (cross_req),
    .cross_we     (cross_we),
    .cross_addr   (cross_addr),
    .cross_wdata  (cross_wdata),
    .cross_ack    (cross_ack),
    .cross_rdata  (cross_rdata),
    .compute_up   (compute_up),
    .irq_level    (irq_level)
  );

  tse_csr u_csr (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .rst_direct_n       (rst_direct_n),
    .scan_en            (scan_en),
    .cross_req          (cross_req),
    .cross_we           (cross_we),
    .cross_addr         (cross_addr),
    .cross_wdata        (cross_wdata),
    .cross_ack          (cross_ack),
    .cross_rdata        (cross_rdata),
    .compute_up         (compute_up),
    .irq_level          (irq_level),
    .mode               (mode),
    .feat_shift         (feat_shift),
    .mask_floor         (mask_floor),
    .cond_mask          (cond_mask),
    .layer_shift        (layer_shift),
    .busy               (engine_busy),
    .frame_accept       (frame_accept),
    .receiving          (receiving),
    .armed              (armed),
    .coef_valid         (coef_valid),
    .norm_zero          (norm_zero),
    .hist_valid         (hist_valid),
    .gru1_valid         (gru1_valid),
    .gru2_valid         (gru2_valid),
    .error_short        (error_short),
    .error_long         (error_long),
    .error_drop         (error_drop),
    .frame_end          (frame_end),
    .frame_done         (frame_done),
    .enroll_counted     (enroll_counted),
    .enroll_done        (enroll_done),
    .command_done       (command_done),
    .command_start      (command_start),
    .command_finish     (command_finish),
    .weight_ce          (csr_weight_ce),
    .weight_we          (csr_weight_we),
    .weight_bank        (csr_weight_bank),
    .weight_row         (csr_weight_row),
    .weight_part        (csr_weight_part),
    .staging            (staging),
    .weight_rdata       (csr_weight_rdata),
    .aux_ce             (csr_aux_ce),
    .aux_bank           (csr_aux_bank),
    .aux_row            (csr_aux_row),
    .aux0_rdata         (aux0_rdata),
    .aux1_rdata         (aux1_rdata)
  );

  assign engine_busy = engine_active || receiving;

  // STREAMS
  tse_stream_in u_stream_in (
    .clk           (clk),
    .rst_direct_n  (rst_direct_n),
    .rst_n         (rst_sync_n),
    .west_valid    (west_valid),
    .west_last     (west_last),
    .west_data     (west_data),
    .mid_valid     (mid_valid),
    .mid_last      (mid_last),
    .mid_data      (mid_data),
    .mode          (mode),
    .feat_shift    (feat_shift),
    .engine_active (engine_active),
    .frame_accept  (frame_accept),
    .frame_end     (frame_end),
    .frame_ready   (frame_ready),
    .frame_operate (frame_operate),
    .receiving     (receiving),
    .armed         (armed),
    .error_short   (error_short),
    .error_long    (error_long),
    .error_drop    (error_drop),
    .act_we        (in_act_we),
    .act_addr      (in_act_addr),
    .act_wdata     (in_act_wdata),
    .aux_we        (in_aux_we),
    .aux_addr      (in_aux_addr),
    .aux_wdata     (in_aux_wdata)
  );

  tse_stream_out u_stream_out (
    .clk        (clk),
    .mid_valid  (mid_valid),
    .mid_last   (mid_last),
    .mid_data   (mid_data),
    .east_valid (east_valid),
    .east_last  (east_last),
    .east_data  (east_data)
  );

  // SEQUENCER
  tse_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .scan_en            (scan_en),
    .frame_ready        (frame_ready),
    .frame_operate      (frame_operate),
    .command_start      (command_start),
    .command_finish     (command_finish),
    .cond_mask          (cond_mask),
    .layer_shift        (layer_shift),
    .south_done         (south_done),
    .active             (engine_active),
    .coef_valid         (coef_valid),
    .norm_zero          (norm_zero),
    .hist_valid         (hist_valid),
    .gru1_valid         (gru1_valid),
    .gru2_valid         (gru2_valid),
    .frame_done         (frame_done),
    .enroll_counted     (enroll_counted),
    .enroll_done        (enroll_done),
    .command_done       (command_done),
    .weight_ce          (seq_weight_ce),
    .weight_row         (seq_weight_row),
    .weight_slice       (weight_slice),
    .step_valid         (step_valid),
    .step_clear         (step_clear),
    .step_phase         (step_phase),
    .step_last          (step_last),
    .step_act           (step_act),
    .act_rd_ce          (act_rd_ce),
    .act_rd_bank        (act_rd_bank),
    .act_rd_addr        (act_rd_addr),
    .act_wr_we          (act_wr_we),
    .act_wr_bank        (act_wr_bank),
    .act_wr_addr        (act_wr_addr),
    .act_wr_data        (act_wr_data),
    .act_rd_data        (act_rd_data),
    .aux0_ce            (seq_aux0_ce),
    .aux0_we            (seq_aux0_we),
    .aux0_addr          (seq_aux0_addr),
    .aux0_wdata         (seq_aux0_wdata),
    .aux1_ce            (seq_aux1_ce),
    .aux1_we            (seq_aux1_we),
    .aux1_addr          (seq_aux1_addr),
    .aux1_wdata         (seq_aux1_wdata),
    .aux0_rdata         (aux0_rdata),
    .aux1_rdata         (aux1_rdata),
    .shadow_valid       (shadow_valid[0]),
    .shadow             (shadow),
    .cond_valid         (cond_valid),
    .cond_mode          (cond_mode),
    .cond_shift         (cond_shift),
    .cond_group         (cond_group),
    .cond_acc           (cond_acc),
    .cond_tag           (cond_tag),
    .coef_we            (coef_we),
    .coef_index         (coef_index),
    .coef_data          (coef_data),
    .cond_out_valid     (cond_out_valid),
    .cond_out_data      (cond_out_data),
    .cond_out_tag       (cond_out_tag),
    .gate_valid         (gate_valid),
    .gate_sig_only      (gate_sig_only),
    .gate_tag           (gate_tag),
    .gate_z             (gate_z),
    .gate_r             (gate_r),
    .gate_nx            (gate_nx),
    .gate_nh            (gate_nh),
    .gate_h             (gate_h),
    .gate_out_valid     (gate_out_valid),
    .gate_out_data      (gate_out_data),
    .gate_out_tag       (gate_out_tag),
    .apply_valid        (apply_valid),
    .apply_bin          (apply_bin),
    .apply_mask         (apply_mask),
    .apply_last         (apply_last),
    .apply_ready        (apply_ready),
    .pool_clear         (pool_clear),
    .pool_valid         (pool_valid),
    .pool_group         (pool_group),
    .pool_data          (pool_data),
    .pool_index         (pool_index),
    .pool_byte          (pool_byte),
    .proj_valid         (proj_valid),
    .proj_pos           (proj_pos),
    .proj_group         (proj_group),
    .proj_data          (proj_data),
    .sums_clear         (sums_clear),
    .finish_start       (finish_start),
    .finish_done        (finish_done),
    .embed_norm_zero    (embed_norm_zero),
    .embed_busy         (embed_busy)
  );

  // MEMORIES
  tse_weight_mem u_weight_mem (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .seq_ce    (seq_weight_ce),
    .seq_row   (seq_weight_row),
    .seq_slice (weight_slice),
    .csr_ce    (csr_weight_ce),
    .csr_we    (csr_weight_we),
    .csr_bank  (csr_weight_bank),
    .csr_row   (csr_weight_row),
    .csr_part  (csr_weight_part),
    .staging   (staging),
    .weight    (weight),
    .csr_rdata (csr_weight_rdata)
  );

  tse_act_mem u_act_mem (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_we    (in_act_we),
    .in_addr  (in_act_addr),
    .in_wdata (in_act_wdata),
    .rd_ce    (act_rd_ce),
    .rd_bank  (act_rd_bank),
    .rd_addr  (act_rd_addr),
    .wr_we    (act_wr_we),
    .wr_bank  (act_wr_bank),
    .wr_addr  (act_wr_addr),
    .wr_wdata (act_wr_data),
    .rd_data  (act_rd_data)
  );

  tse_aux_mem u_aux_mem (
    .clk         (clk),
    .scan_en     (scan_en),
    .in_we       (in_aux_we),
    .in_addr     (in_aux_addr),
    .in_wdata    (in_aux_wdata),
    .seq0_ce     (seq_aux0_ce),
    .seq0_we     (seq_aux0_we),
    .seq0_addr   (seq_aux0_addr),
    .seq0_wdata  (seq_aux0_wdata),
    .seq1_ce     (seq_aux1_ce),
    .seq1_we     (seq_aux1_we),
    .seq1_addr   (seq_aux1_addr),
    .seq1_wdata  (seq_aux1_wdata),
    .embed_busy  (embed_busy),
    .embed_ce    (embed_aux_ce),
    .embed_we    (embed_aux_we),
    .embed_addr  (embed_aux_addr),
    .embed_wdata (embed_aux_wdata),
    .csr_ce      (csr_aux_ce),
    .csr_bank    (csr_aux_bank),
    .csr_addr    (csr_aux_row),
    .aux0_rdata  (aux0_rdata),
    .aux1_rdata  (aux1_rdata)
  );

  // MAC GROUPS
  for (genvar g = 0; g < 4; g++) begin : g_group
    tse_mac_group #(
      .GROUP (g)
    ) u_group (
      .clk          (clk),
      .rst_n        (rst_sync_n),
      .scan_en      (scan_en),
      .step_valid   (step_valid),
      .step_clear   (step_clear),
      .step_phase   (step_phase),
      .step_last    (step_last),
      .step_act     (step_act),
      .step_weight  (weight[64 * g +: 64]),
      .shadow_valid (shadow_valid[g]),
      .shadow       (shadow[192 * g +: 192])
    );
  end

  // CONDITIONING ARRAY
  tse_cond_array u_cond_array (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (cond_valid),
    .in_mode    (cond_mode),
    .in_shift   (cond_shift),
    .in_group   (cond_group),
    .in_acc     (cond_acc),
    .in_tag     (cond_tag),
    .coef_we    (coef_we),
    .coef_index (coef_index),
    .coef_data  (coef_data),
    .out_valid  (cond_out_valid),
    .out_data   (cond_out_data),
    .out_tag    (cond_out_tag)
  );

  // GATE UNIT
  tse_gate_unit u_gate_unit (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .in_valid    (gate_valid),
    .in_sig_only (gate_sig_only),
    .in_tag      (gate_tag),
    .in_z        (gate_z),
    .in_r        (gate_r),
    .in_nx       (gate_nx),
    .in_nh       (gate_nh),
    .in_h        (gate_h),
    .out_valid   (gate_out_valid),
    .out_data    (gate_out_data),
    .out_tag     (gate_out_tag)
  );

  // MASK APPLIER
  tse_mask_applier u_mask_applier (
    .clk          (clk),
    .rst_n        (south_rst_sync_n),
    .rst_direct_n (south_rst_direct_n),
    .scan_en      (scan_en),
    .in_valid     (apply_valid),
    .in_ready     (apply_ready),
    .in_bin       (apply_bin),
    .in_mask      (apply_mask),
    .in_floor     (mask_floor),
    .in_last      (apply_last),
    .south_valid  (south_valid),
    .south_last   (south_last),
    .south_data   (south_data),
    .south_ready  (south_ready)
  );

  assign south_done = south_valid && south_ready && south_last;

  // EMBEDDING
  tse_embed u_embed (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .pool_clear   (pool_clear),
    .pool_valid   (pool_valid),
    .pool_group   (pool_group),
    .pool_data    (pool_data),
    .pool_index   (pool_index),
    .pool_byte    (pool_byte),
    .proj_valid   (proj_valid),
    .proj_pos     (proj_pos),
    .proj_group   (proj_group),
    .proj_data    (proj_data),
    .sums_clear   (sums_clear),
    .finish_start (finish_start),
    .finish_done  (finish_done),
    .norm_zero    (embed_norm_zero),
    .busy         (embed_busy),
    .aux_ce       (embed_aux_ce),
    .aux_we       (embed_aux_we),
    .aux_addr     (embed_aux_addr),
    .aux_wdata    (embed_aux_wdata),
    .aux_rdata    (aux1_rdata)
  );

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = 8'd0;

endmodule
