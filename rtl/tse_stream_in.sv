// West input stage: pass-through, frame check, features and raw bins.
module tse_stream_in (
  input  logic         clk,
  input  logic         rst_direct_n,
  input  logic         rst_n,

  input  logic         west_valid,
  input  logic         west_last,
  input  logic [31:0]  west_data,

  output logic         mid_valid,
  output logic         mid_last,
  output logic [31:0]  mid_data,

  input  logic [1:0]   mode,
  input  logic [3:0]   feat_shift,
  input  logic         engine_active,    // sequencer computing, sending or running a command

  output logic         frame_accept,     // bin 0 of a frame is taken in this cycle
  output logic         frame_end,        // the last bin of a complete frame is in this cycle
  output logic         frame_ready,      // every bin of that frame is written
  output logic         frame_operate,
  output logic         receiving,
  output logic         armed,
  output logic         error_short,
  output logic         error_long,
  output logic         error_drop,

  output logic         act_we,
  output logic [7:0]   act_addr,
  output logic [127:0] act_wdata,
  output logic         aux_we,
  output logic [7:0]   aux_addr,
  output logic [63:0]  aux_wdata
);

  logic        west_valid_q;
  logic        west_last_q;
  logic [31:0] west_data_q;

  logic [6:0]  bin_count;
  logic        taking;
  logic [2:0]  ready_pipe;
  logic        first_bin;
  logic        take;
  logic        complete;
  logic        idle;

  logic [31:0] raw_low;

  logic        feature_valid;
  logic [6:0]  feature_bin;
  logic [15:0] real_quotient;
  logic [15:0] imag_quotient;
  logic        real_up;
  logic        imag_up;

  // PASS-THROUGH
  // West and middle registers have no reset, like the east register.
  always_ff @(posedge clk) begin
    west_valid_q <= west_valid;
    west_last_q  <= west_last;
    west_data_q  <= west_data;
    mid_valid    <= west_valid_q;
    mid_last     <= west_last_q;
    mid_data     <= west_data_q;
  end

  // FRAME CHECK
  assign idle         = !engine_active && !taking && (ready_pipe == 3'b000);
  assign first_bin    = armed && west_valid_q && (bin_count == 7'd0);
  assign frame_accept = first_bin && idle && (mode == 2'd1 || mode == 2'd2);
  // No bin is taken once the direct reset has fallen, two edges before the
  // synchronous reset acts. The raw-bin and feature writes follow take, and
  // their addresses have no reset, so an edge that the fall catches writes
  // a bin to its own row or not at all.
  assign take         = rst_direct_n && (first_bin ? frame_accept : taking);
  assign complete     = armed && west_valid_q && west_last_q && (bin_count == 7'd127);
  assign frame_end    = complete && take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      bin_count     <= 7'd0;
      taking        <= 1'b0;
      frame_operate <= 1'b0;
      ready_pipe    <= 3'b000;
      error_short   <= 1'b0;
      error_long    <= 1'b0;
      error_drop    <= 1'b0;
    end else begin
      error_short <= 1'b0;
      error_long  <= 1'b0;
      error_drop  <= first_bin && !frame_accept;
      ready_pipe  <= {ready_pipe[1:0], frame_end};

      if (frame_accept) begin
        frame_operate <= (mode == 2'd2);
      end

      if (!armed) begin
        if (west_valid_q && west_last_q) begin
          armed <= 1'b1;
        end
      end else if (west_valid_q) begin
        if (west_last_q) begin
          error_short <= take && (bin_count != 7'd127);
          bin_count   <= 7'd0;
          taking      <= 1'b0;
        end else if (bin_count == 7'd127) begin
          error_long <= take;
          armed      <= 1'b0;
          bin_count  <= 7'd0;
          taking     <= 1'b0;
        end else begin
          bin_count <= bin_count + 7'd1;
          taking    <= take;
        end
      end
    end
  end

  assign frame_ready = ready_pipe[2];
  assign receiving   = taking || (ready_pipe != 3'b000);

  // RAW BINS
  // Two bins make one aux row, because the macro has no write mask.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aux_we <= 1'b0;
    end else begin
      aux_we <= take && west_valid_q && bin_count[0];
    end
  end

  always_ff @(posedge clk) begin
    if (west_valid_q && !bin_count[0]) begin
      raw_low <= west_data_q;
    end
    aux_addr  <= {2'b00, bin_count[6:1]};
    aux_wdata <= {west_data_q, raw_low};
  end

  // FEATURE CONVERSION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feature_valid <= 1'b0;
      act_we        <= 1'b0;
    end else begin
      feature_valid <= take && west_valid_q;
      act_we        <= feature_valid;
    end
  end

  always_ff @(posedge clk) begin
    feature_bin   <= bin_count;
    real_quotient <= shift_quotient(west_data_q[31:16], feat_shift);
    imag_quotient <= shift_quotient(west_data_q[15:0], feat_shift);
    real_up       <= round_up(west_data_q[31:16], feat_shift);
    imag_up       <= round_up(west_data_q[15:0], feat_shift);
    act_addr      <= {feature_bin, 1'b0};
    act_wdata     <= {112'd0, saturate(imag_quotient, imag_up), saturate(real_quotient, real_up)};
  end

  function automatic logic [15:0] shift_quotient(input logic [15:0] value, input logic [3:0] shift);
    shift_quotient = $signed(value) >>> shift;
  endfunction

  // Half-to-even rounding of value / 2**shift.
  function automatic logic round_up(input logic [15:0] value, input logic [3:0] shift);
    logic [15:0] below;
    logic        guard;
    logic        sticky;
    below    = (16'd1 << shift) - 16'd1;
    guard    = (shift != 4'd0) && value[shift - 4'd1];
    sticky   = |(value & (below >> 1));
    round_up = guard && (sticky || value[shift]);
  endfunction

  function automatic logic [7:0] saturate(input logic [15:0] quotient, input logic up);
    logic [16:0] sum;
    sum = {quotient[15], quotient} + {16'd0, up};
    if ($signed(sum) > 17'sd127) begin
      saturate = 8'h7f;
    end else if ($signed(sum) < -17'sd128) begin
      saturate = 8'h80;
    end else begin
      saturate = sum[7:0];
    end
  endfunction

endmodule
