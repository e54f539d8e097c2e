// Mask applier that scales the raw bins and drives the south stream.
module tse_mask_applier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_direct_n,
  input  logic        scan_en,

  // BIN AND MASK INPUT
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_bin,
  input  logic [7:0]  in_mask,
  input  logic [7:0]  in_floor,           // static while a frame is out
  input  logic        in_last,

  // SOUTH STREAM
  output logic        south_valid,
  output logic        south_last,
  output logic [31:0] south_data,
  input  logic        south_ready
);

  localparam int CREDITS = 5;             // full rate with the 3-cycle input latency and the late return

  logic        pipe_clk;
  logic        pipe_enable;

  logic        accept;
  logic [2:0]  credit_used;
  logic [2:0]  credit_used_next;

  logic        bin_valid;
  logic        bin_last;
  logic [31:0] bin;
  logic [7:0]  bin_mask;

  logic        product_valid;
  logic        product_last;
  logic [23:0] product_re;
  logic [23:0] product_im;

  logic [15:0] masked_re;
  logic [15:0] masked_im;

  logic        pop;
  logic        pop_q;
  logic        fill;
  logic [32:0] fill_data;
  logic [1:0]  slot_valid;
  logic [32:0] slot_data [2];
  logic        read_slot;
  logic        write_slot;
  logic [32:0] queue [3];
  logic [32:0] queue_oldest;
  logic [1:0]  queue_count;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic        queue_filled;

  // CLOCK GATE
  assign pipe_enable = in_valid | bin_valid | product_valid | (|slot_valid) | queue_filled | pop_q | ~in_ready | ~rst_n;

  tse_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  // CREDITS
  // A bin is accepted only while every bin in flight has a place in the
  // output queue or the output slots, so the pipeline never stalls. A sent
  // bin returns its credit one cycle after the transfer, which keeps
  // south_ready off the counter.
  assign accept = in_valid & in_ready;
  assign credit_used_next = credit_used + {2'd0, accept} - {2'd0, pop_q};

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      credit_used <= '0;
      in_ready <= 1'b0;
    end else begin
      credit_used <= credit_used_next;
      in_ready <= credit_used_next < 3'(CREDITS);
    end
  end

  // INPUT REGISTER
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= accept;
    end
  end

  always_ff @(posedge pipe_clk) begin
    bin <= in_bin;
    bin_mask <= (in_mask < in_floor) ? in_floor : in_mask;
    bin_last <= in_last;
  end

  // MULTIPLY
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= bin_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    product_last <= bin_last;
    product_re <= 24'($signed(bin[31:16]) * $signed({1'b0, bin_mask}));
    product_im <= 24'($signed(bin[15:0]) * $signed({1'b0, bin_mask}));
  end

  // ROUND
  // The mask is at most 255/256, so the rounded product always fits 16 bits
  // and needs no saturation.
  assign masked_re = product_re[23:8] + {15'd0, product_re[7] & (product_re[8] | (|product_re[6:0]))};
  assign masked_im = product_im[23:8] + {15'd0, product_im[7] & (product_im[8] | (|product_im[6:0]))};

  // OUTPUT QUEUE
  // Every rounded bin is written to the queue, and the next output slot
  // takes the oldest queued bin, bypassing the queue when it is empty.
  assign queue_filled = queue_count != 2'd0;
  assign fill = ~slot_valid[write_slot] & (queue_filled | product_valid);

  for (genvar entry = 0; entry < 3; entry++) begin : g_queue
    logic entry_clk;
    logic entry_enable;

    assign entry_enable = (product_valid & (queue_write == entry)) | ~rst_n;

    tse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [32:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= {product_last, masked_re, masked_im};
    end

    assign queue[entry] = entry_data;
  end

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, product_valid} - {1'b0, fill};
      if (product_valid) begin
        queue_write <= next_index(queue_write);
      end
      if (fill) begin
        queue_read <= next_index(queue_read);
      end
    end
  end

  always_comb begin
    case (queue_read)
      2'd0: queue_oldest = queue[0];
      2'd1: queue_oldest = queue[1];
      default: queue_oldest = queue[2];
    endcase
  end

  assign fill_data = queue_filled ? queue_oldest : {product_last, masked_re, masked_im};

  // OUTPUT SLOTS
  // Two slots take turns on the south stream. A sent slot is refilled from
  // the next cycle on, while the other one is on the port, so south_ready
  // reaches only the slot flags, the read pointer and the credit return. An
  // accepted bin reaches a slot three cycles later when the queue is empty.
  assign pop = slot_valid[read_slot] & south_ready;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic        valid;
    logic [32:0] data;

    always_ff @(posedge pipe_clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        data <= '0;
      end else if (fill && write_slot == 1'(slot)) begin
        valid <= 1'b1;
        data <= fill_data;
      end else if (pop && read_slot == 1'(slot)) begin
        valid <= 1'b0;
      end
    end

    assign slot_valid[slot] = valid;
    assign slot_data[slot] = data;
  end

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
      write_slot <= 1'b0;
      pop_q <= 1'b0;
    end else begin
      read_slot <= read_slot ^ pop;
      write_slot <= write_slot ^ fill;
      pop_q <= pop;
    end
  end

  assign {south_last, south_data} = slot_data[read_slot];

  // The direct reset drops south_valid with the clock stopped, and the
  // synchronous reset keeps it low until the slots have been cleared.
  assign south_valid = slot_valid[read_slot] & rst_direct_n & rst_n;

  function automatic logic [1:0] next_index(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

endmodule
