// Compute-domain registers, counters, weight staging and register windows.
module tse_csr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_direct_n,
  input  logic         scan_en,

  input  logic         cross_req,          // ctrl clock domain
  input  logic         cross_we,           // ctrl clock domain, held
  input  logic [13:0]  cross_addr,         // ctrl clock domain, held
  input  logic [31:0]  cross_wdata,        // ctrl clock domain, held
  output logic         cross_ack,
  output logic [31:0]  cross_rdata,
  output logic         compute_up,
  output logic         irq_level,

  output logic [1:0]   mode,
  output logic [3:0]   feat_shift,
  output logic [7:0]   mask_floor,
  output logic [14:0]  cond_mask,
  output logic [79:0]  layer_shift,        // field n at [4n +: 4]

  input  logic         busy,
  input  logic         frame_accept,
  input  logic         receiving,
  input  logic         armed,
  input  logic         coef_valid,
  input  logic         norm_zero,
  input  logic [1:0]   hist_valid,
  input  logic         gru1_valid,
  input  logic         gru2_valid,

  input  logic         error_short,
  input  logic         error_long,
  input  logic         error_drop,
  input  logic         frame_end,
  input  logic         frame_done,
  input  logic         enroll_counted,
  input  logic         enroll_done,
  input  logic         command_done,

  output logic         command_start,
  output logic         command_finish,

  output logic         weight_ce,
  output logic         weight_we,
  output logic [1:0]   weight_bank,
  output logic [7:0]   weight_row,
  output logic [2:0]   weight_part,
  output logic [255:0] staging,
  input  logic [31:0]  weight_rdata,

  output logic         aux_ce,
  output logic         aux_bank,
  output logic [7:0]   aux_row,
  input  logic [63:0]  aux0_rdata,
  input  logic [63:0]  aux1_rdata
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_EXEC,
    ACCESS_WAIT,
    ACCESS_DONE
  } access_state_t;

  access_state_t state;

  logic        request;
  logic        seen_low;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        access_we;
  logic [13:0] access_addr;
  logic [31:0] access_wdata;
  logic [1:0]  wait_count;
  logic        wait_weight;
  logic        aux_half;

  logic [2:0]  irq_enable;
  logic [2:0]  irq_status;
  logic [31:0] frames_done;
  logic [15:0] enroll_frames;
  logic [15:0] err_short;
  logic [15:0] err_long;
  logic [15:0] err_drop;
  logic [15:0] err_busy;
  logic [19:0] latency_count;
  logic [19:0] last_latency;
  logic        clear_pending;

  logic        exec;
  logic        in_weight;
  logic        in_aux;
  logic        guarded;
  logic        refused;
  logic        write_ok;
  logic        read_ok;
  logic        clear_now;
  logic [2:0]  irq_event;
  logic [31:0] register_value;
  logic        staging_write;
  logic        staging_enable;
  logic        staging_clk;

  // REQUEST SYNCHRONIZER
  tse_sync u_request_sync (
    .clk (clk),
    .d   (cross_req),
    .q   (request)
  );

  // ACCESS DECODE
  assign exec      = (state == ACCESS_EXEC);
  assign in_weight = access_addr[13];
  assign in_aux    = (access_addr[13:10] == 4'b0100);
  assign guarded   = in_weight || in_aux ||
                     (access_we && (access_addr == 14'h0011 || access_addr == 14'h0014 ||
                                    access_addr == 14'h0015 || access_addr == 14'h0016 ||
                                    (access_addr >= 14'h0020 && access_addr <= 14'h0033)));
  // A frame taken in this very cycle already counts as busy.
  assign refused   = exec && guarded && (busy || frame_accept);
  assign write_ok  = exec && access_we && !refused;
  assign read_ok   = exec && !access_we && !refused;

  // HANDSHAKE
  // After a reset, no request is served until the request has been seen
  // low, so a request left over from before the reset is never performed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= ACCESS_IDLE;
      seen_low    <= 1'b0;
      ack_q       <= 1'b0;
      weight_ce   <= 1'b0;
      weight_we   <= 1'b0;
      aux_ce      <= 1'b0;
      wait_count  <= 2'd0;
      wait_weight <= 1'b0;
    end else begin
      weight_ce <= 1'b0;
      weight_we <= 1'b0;
      aux_ce    <= 1'b0;
      if (!request) begin
        seen_low <= 1'b1;
      end

      case (state)
        // No access starts once the direct reset has fallen, two edges
        // before the synchronous reset acts.
        ACCESS_IDLE: begin
          if (request && seen_low && rst_direct_n) begin
            state <= ACCESS_EXEC;
          end
        end

        ACCESS_EXEC: begin
          state <= ACCESS_DONE;
          if (write_ok && in_weight && access_addr[2:0] == 3'd7) begin
            weight_ce <= 1'b1;
            weight_we <= 1'b1;
          end
          if (read_ok && in_weight) begin
            weight_ce   <= 1'b1;
            wait_count  <= 2'd3;
            wait_weight <= 1'b1;
            state       <= ACCESS_WAIT;
          end
          if (read_ok && in_aux) begin
            aux_ce      <= 1'b1;
            wait_count  <= 2'd1;
            wait_weight <= 1'b0;
            state       <= ACCESS_WAIT;
          end
        end

        ACCESS_WAIT: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= ACCESS_DONE;
          end
        end

        default: begin
          ack_q <= 1'b1;
          if (ack_q && !request) begin
            ack_q <= 1'b0;
            state <= ACCESS_IDLE;
          end
        end
      endcase

      // The direct reset also clears these two synchronously. With clk
      // stopped through a reset, or a reset shorter than a cycle, it ends
      // before the synchronous reset has acted, and the forced outputs
      // would otherwise return for a cycle.
      if (!rst_direct_n) begin
        ack_q    <= 1'b0;
        seen_low <= 1'b0;
      end
    end
  end

  // READ DATA
  // The read data has no reset. A compute reset just after the acknowledge
  // has left drops the acknowledge at once, but the port may already have
  // sampled it and must then take the data of its own read.
  always_ff @(posedge clk) begin
    if (state == ACCESS_EXEC) begin
      rdata_q <= read_ok ? register_value : 32'd0;
    end else if (state == ACCESS_WAIT && wait_count == 2'd0) begin
      if (wait_weight) begin
        rdata_q <= weight_rdata;
      end else if (aux_bank) begin
        rdata_q <= aux_half ? aux1_rdata[63:32] : aux1_rdata[31:0];
      end else begin
        rdata_q <= aux_half ? aux0_rdata[63:32] : aux0_rdata[31:0];
      end
    end
  end

  // The access is captured only after the synchronized request, while the
  // control side holds it stable.
  always_ff @(posedge clk) begin
    if (state == ACCESS_IDLE && request && seen_low) begin
      access_we    <= cross_we;
      access_addr  <= cross_addr;
      access_wdata <= cross_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (exec) begin
      weight_bank <= access_addr[12:11];
      weight_row  <= access_addr[10:3];
      weight_part <= access_addr[2:0];
      aux_bank    <= access_addr[9];
      aux_row     <= access_addr[8:1];
      aux_half    <= access_addr[0];
    end
  end

  // The direct reset drops the acknowledge at once, even with clk stopped.
  assign cross_ack   = ack_q && rst_direct_n;
  assign cross_rdata = rdata_q;
  assign compute_up  = seen_low && rst_direct_n;

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode        <= 2'd0;
      irq_enable  <= 3'd0;
      feat_shift  <= 4'd0;
      mask_floor  <= 8'd0;
      cond_mask   <= 15'd0;
      layer_shift <= 80'd0;
    end else if (write_ok) begin
      if (access_addr == 14'h0010) begin
        mode       <= access_wdata[1:0];
        irq_enable <= access_wdata[10:8];
      end
      if (access_addr == 14'h0014) begin
        feat_shift <= access_wdata[3:0];
      end
      if (access_addr == 14'h0015) begin
        cond_mask <= access_wdata[14:0];
      end
      if (access_addr == 14'h0016) begin
        mask_floor <= access_wdata[7:0];
      end
      for (int n = 0; n < 20; n++) begin
        if (access_addr == 14'h0020 + 14'(n)) begin
          layer_shift[4 * n +: 4] <= access_wdata[3:0];
        end
      end
    end
  end

  // COMMANDS
  assign command_start  = write_ok && (access_addr == 14'h0011) && access_wdata[0];
  assign command_finish = write_ok && (access_addr == 14'h0011) && access_wdata[1];
  assign clear_now      = (write_ok && (access_addr == 14'h0011) && access_wdata[2] &&
                           !access_wdata[0] && !access_wdata[1]) ||
                          (clear_pending && command_done);

  // CLEAR_ERRORS waits for a START or FINISH written with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (write_ok && (access_addr == 14'h0011) && access_wdata[2] &&
                 (access_wdata[0] || access_wdata[1])) begin
      clear_pending <= 1'b1;
    end else if (command_done) begin
      clear_pending <= 1'b0;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_short <= 16'd0;
      err_long  <= 16'd0;
      err_drop  <= 16'd0;
      err_busy  <= 16'd0;
    end else if (clear_now) begin
      err_short <= 16'd0;
      err_long  <= 16'd0;
      err_drop  <= 16'd0;
      err_busy  <= 16'd0;
    end else begin
      err_short <= saturating_add(err_short, error_short);
      err_long  <= saturating_add(err_long, error_long);
      err_drop  <= saturating_add(err_drop, error_drop);
      err_busy  <= saturating_add(err_busy, refused);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_done   <= 32'd0;
      enroll_frames <= 16'd0;
    end else begin
      if (frame_done) begin
        frames_done <= frames_done + 32'd1;
      end
      if (command_start) begin
        enroll_frames <= 16'd0;
      end else begin
        enroll_frames <= saturating_add(enroll_frames, enroll_counted);
      end
    end
  end

  // LATENCY
  // The count is 1 two cycles after the last bin was on the west port, and
  // frame_done follows the south transfer by one cycle, so the count then
  // equals the distance from that port cycle to the transfer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_count <= 20'd0;
      last_latency  <= 20'd0;
    end else begin
      if (frame_end) begin
        latency_count <= 20'd1;
      end else if (latency_count != 20'hfffff) begin
        latency_count <= latency_count + 20'd1;
      end
      if (frame_done) begin
        last_latency <= latency_count;
      end
    end
  end

  // INTERRUPTS
  assign irq_event = {error_short || error_long || error_drop || refused, enroll_done, frame_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 3'd0;
      irq_level  <= 1'b0;
    end else begin
      if (write_ok && access_addr == 14'h0013) begin
        irq_status <= (irq_status & ~access_wdata[2:0]) | irq_event;
      end else begin
        irq_status <= irq_status | irq_event;
      end
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // READ DATA
  always_comb begin
    register_value = 32'd0;
    case (access_addr)
      14'h0010: register_value = {21'd0, irq_enable, 6'd0, mode};
      14'h0012: register_value = {23'd0, armed, gru2_valid, gru1_valid, hist_valid, norm_zero,
                                  coef_valid, receiving, busy};
      14'h0013: register_value = {29'd0, irq_status};
      14'h0014: register_value = {28'd0, feat_shift};
      14'h0015: register_value = {17'd0, cond_mask};
      14'h0016: register_value = {24'd0, mask_floor};
      14'h0018: register_value = frames_done;
      14'h0019: register_value = {16'd0, enroll_frames};
      14'h001a: register_value = {16'd0, err_short};
      14'h001b: register_value = {16'd0, err_long};
      14'h001c: register_value = {16'd0, err_drop};
      14'h001d: register_value = {16'd0, err_busy};
      14'h001e: register_value = {12'd0, last_latency};
      default: begin
        for (int n = 0; n < 20; n++) begin
          if (access_addr == 14'h0020 + 14'(n)) begin
            register_value = {28'd0, layer_shift[4 * n +: 4]};
          end
        end
      end
    endcase
  end

  // WEIGHT STAGING
  assign staging_write  = write_ok && in_weight;
  assign staging_enable = staging_write || !rst_n;

  tse_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_enable),
    .test_enable (scan_en),
    .gclk        (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!rst_n) begin
      staging <= 256'd0;
    end else if (staging_write) begin
      for (int part = 0; part < 8; part++) begin
        if (access_addr[2:0] == 3'(part)) begin
          staging[32 * part +: 32] <= access_wdata;
        end
      end
    end
  end

  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic increment);
    if (increment && value != 16'hffff) begin
      saturating_add = value + 16'd1;
    end else begin
      saturating_add = value;
    end
  endfunction

endmodule
