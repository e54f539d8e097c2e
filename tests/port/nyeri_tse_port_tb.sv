// Register port accesses against compute resets of many widths and phases.
`timescale 1ns / 1ps
module nyeri_tse_port_tb;

  localparam real         CTRL_HALF_NS  = 2.5;
  localparam real         LEAD_NS       = 60.0;      // trial start to the request
  localparam int          ANSWER_CYCLES = 32;        // ctrl_clk cycles
  localparam int          SETTLE_CYCLES = 8;
  localparam int          REPORT_LIMIT  = 5;
  localparam logic [13:0] PORT_STATUS   = 14'h0001;
  localparam logic [13:0] STATUS        = 14'h0012;
  localparam logic [13:0] MASK_FLOOR    = 14'h0016;
  localparam logic [31:0] STATUS_VALUE  = 32'h0000_0168;

  localparam real WIDTHS_NS [18] = '{0.1, 0.25, 0.5, 0.8, 1.2, 1.7, 2.3, 3.0, 4.0, 5.0, 6.5,
                                     8.0, 10.0, 12.5, 15.0, 20.0, 25.0, 30.0};

  logic        clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctrl_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [13:0] reg_addr = 14'h0;
  logic [31:0] reg_wdata = 32'h0;

  logic        rst_direct_n;
  logic        rst_sync_n;
  logic        ctrl_rst_direct_n;
  logic        ctrl_rst_sync_n;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        reg_irq;
  logic        cross_req;
  logic        cross_we;
  logic [13:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        compute_up;
  logic        irq_level;
  logic [7:0]  mask_floor;

  // DESIGN
  tse_reset_sync u_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .rst_direct_n (rst_direct_n),
    .rst_sync_n   (rst_sync_n)
  );

  tse_reset_sync u_ctrl_reset_sync (
    .clk          (ctrl_clk),
    .rst_n        (ctrl_rst_n),
    .test_mode    (1'b0),
    .rst_direct_n (ctrl_rst_direct_n),
    .rst_sync_n   (ctrl_rst_sync_n)
  );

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

  // The status inputs are tied to a fixed pattern that a STATUS read must
  // return, and busy stays low so that no write is refused as busy.
  tse_csr u_csr (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .rst_direct_n       (rst_direct_n),
    .scan_en            (1'b0),
    .cross_req          (cross_req),
    .cross_we           (cross_we),
    .cross_addr         (cross_addr),
    .cross_wdata        (cross_wdata),
    .cross_ack          (cross_ack),
    .cross_rdata        (cross_rdata),
    .compute_up         (compute_up),
    .irq_level          (irq_level),
    .mode               (),
    .feat_shift         (),
    .mask_floor         (mask_floor),
    .cond_mask          (),
    .layer_shift        (),
    .busy               (1'b0),
    .frame_accept       (1'b0),
    .receiving          (1'b0),
    .armed              (1'b1),
    .coef_valid         (1'b0),
    .norm_zero          (1'b1),
    .hist_valid         (2'b10),
    .gru1_valid         (1'b1),
    .gru2_valid         (1'b0),
    .error_short        (1'b0),
    .error_long         (1'b0),
    .error_drop         (1'b0),
    .frame_end          (1'b0),
    .frame_done         (1'b0),
    .enroll_counted     (1'b0),
    .enroll_done        (1'b0),
    .command_done       (1'b0),
    .command_start      (),
    .command_finish     (),
    .weight_ce          (),
    .weight_we          (),
    .weight_bank        (),
    .weight_row         (),
    .weight_part        (),
    .staging            (),
    .weight_rdata       (32'h0),
    .aux_ce             (),
    .aux_bank           (),
    .aux_row            (),
    .aux0_rdata         (64'h0),
    .aux1_rdata         (64'h0)
  );

  // CLOCKS
  // A trial sets the phase of clk against ctrl_clk by stretching one low
  // phase of clk up to clk_align, so that clk never has a short pulse.
  real     period_ns = 0.943;
  real     clk_high_ns;
  real     clk_low_ns;
  realtime clk_align = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    clk_high_ns = $itor($rtoi(period_ns * 1000.0) / 2) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
      if (clk_align > $realtime) begin
        #(clk_align - $realtime);
      end
    end
  end

  always #(CTRL_HALF_NS) ctrl_clk = ~ctrl_clk;

  // WRITE MONITOR
  logic [7:0] write_value = 8'h0;
  bit         performed;

  always @(mask_floor) begin
    if (mask_floor == write_value) begin
      performed = 1'b1;
    end
  end

  // COMPUTE SIDE UP
  // compute_up may fall only with the compute reset, never during an access.
  always @(negedge compute_up) begin
    if (rst_n === 1'b1) begin
      fail($sformatf("at %0.3f ns", $realtime), "compute_up fell without a compute reset", 1'b0);
    end
  end

  // ACCESS
  // The request rises at the next falling edge of ctrl_clk, and the answer
  // is read at falling edges.
  task automatic access(input bit write, input logic [13:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output bit answered);
    int cycles;
    @(negedge ctrl_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge ctrl_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ANSWER_CYCLES);
    answered = (reg_ack === 1'b1);
    rdata = reg_rdata;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < ANSWER_CYCLES) begin
      @(negedge ctrl_clk);
      cycles++;
    end
    answered &= (reg_ack === 1'b0);
  endtask

  // TRIAL
  int    trials = 0;
  int    write_trials = 0;
  int    failures = 0;
  int    write_failures = 0;
  int    writes_performed = 0;
  int    writes_refused = 0;
  int    reads_served = 0;
  int    reads_refused = 0;
  string first_failure = "";
  bit    stop = 1'b0;

  task automatic fail(input string trial_name, input string message, input bit fatal);
    failures++;
    if (failures == 1) begin
      first_failure = {trial_name, ": ", message};
    end
    if (failures <= REPORT_LIMIT) begin
      $display("failed %s: %s", trial_name, message);
    end
    stop |= fatal;
  endtask

  task automatic trial(input bit write, input real width_ns, input real start_ns, input real phase_ns);
    string       name;
    logic [31:0] rdata;
    logic [31:0] port_status;
    bit          answered;
    bit          status_answered;
    bit          noresp;
    bit          kept;
    int          failures_before;

    name = $sformatf("%s, reset %0.2f ns wide from %0.2f ns at the request, clk phase %0.3f ns",
                     write ? "write" : "read", width_ns, start_ns, phase_ns);
    trials++;
    write_trials += write;
    failures_before = failures;

    // Clear noresp
    access(1'b1, PORT_STATUS, 32'h2, rdata, answered);
    if (!answered) begin
      fail(name, "PORT_STATUS write not answered", 1'b1);
      return;
    end

    // Phase of clk
    @(posedge ctrl_clk);
    clk_align = $realtime + period_ns + phase_ns;

    write_value = 8'(trials % 255 + 1);
    performed = 1'b0;

    @(negedge ctrl_clk);
    fork
      begin
        #(LEAD_NS + start_ns);
        rst_n = 1'b0;
        #(width_ns);
        rst_n = 1'b1;
      end
      begin
        #(LEAD_NS - 1.0);
        if (write) begin
          access(1'b1, MASK_FLOOR, {24'h0, write_value}, rdata, answered);
        end else begin
          access(1'b0, STATUS, 32'h0, rdata, answered);
        end
      end
    join

    repeat (SETTLE_CYCLES) @(negedge ctrl_clk);
    access(1'b0, PORT_STATUS, 32'h0, port_status, status_answered);
    noresp = port_status[1];

    // Outcome
    if (!answered) begin
      fail(name, $sformatf("no answer within %0d ctrl_clk cycles", ANSWER_CYCLES), 1'b1);
    end else if (!status_answered) begin
      fail(name, "PORT_STATUS read not answered", 1'b1);
    end else if (port_status[0] !== 1'b1) begin
      fail(name, "compute side not up again after the reset", 1'b1);
    end else if (write) begin
      // A write that the compute side performed just before the reset is
      // cleared by that reset, so it counts as not performed.
      kept = (mask_floor == write_value);
      if (noresp && kept) begin
        fail(name, "write performed and refused with noresp", 1'b0);
      end else if (!noresp && !performed) begin
        fail(name, "write answered without noresp but not performed", 1'b0);
      end else if (mask_floor != write_value && mask_floor != 8'h0) begin
        fail(name, $sformatf("MASK_FLOOR holds 0x%h of an earlier write", mask_floor), 1'b0);
      end else if (noresp) begin
        writes_refused++;
      end else begin
        writes_performed++;
      end
    end else begin
      if (!noresp && rdata !== STATUS_VALUE) begin
        fail(name, $sformatf("read answered with 0x%h without noresp", rdata), 1'b0);
      end else if (noresp && rdata !== 32'h0) begin
        fail(name, $sformatf("read refused with noresp but data 0x%h", rdata), 1'b0);
      end else if (noresp) begin
        reads_refused++;
      end else begin
        reads_served++;
      end
    end
    if (write && failures > failures_before) begin
      write_failures++;
    end
  endtask

  // SWEEP
  // Each reset width is swept from ending 25 ns before the request to
  // starting 35 ns after it. The clk phase steps by the golden ratio of a
  // period from one trial to the next, so that neighbouring trials differ.
  real phase_fraction = 0.0;

  task automatic sweep(input bit write, input real step_ns);
    real start_ns;
    foreach (WIDTHS_NS[index]) begin
      for (int step = 0; !stop; step++) begin
        start_ns = step * step_ns - WIDTHS_NS[index] - 25.0;
        if (start_ns > 35.0) begin
          break;
        end
        phase_fraction += 0.618034;
        phase_fraction -= $floor(phase_fraction);
        trial(write, WIDTHS_NS[index], start_ns, phase_fraction * period_ns);
      end
    end
  endtask

  initial begin
    logic [31:0] rdata;
    bit answered;

    repeat (10) @(posedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (10) @(posedge ctrl_clk);
    access(1'b0, STATUS, 32'h0, rdata, answered);
    if (!answered || rdata !== STATUS_VALUE) begin
      fail("STATUS read after reset", $sformatf("data 0x%h, answered %b", rdata, answered), 1'b1);
    end

    sweep(1'b1, 0.05);
    sweep(1'b0, 0.1);

    if (failures == 0 && !stop) begin
      $display("PORT PASS %0d trials at clk %0.3f ns: %0d writes performed, %0d refused; %0d reads served, %0d refused",
               trials, period_ns, writes_performed, writes_refused, reads_served, reads_refused);
    end else begin
      $display("PORT FAIL %0d of %0d writes and %0d of %0d reads at clk %0.3f ns, first %s", write_failures,
               write_trials, failures - write_failures, trials - write_trials, period_ns, first_failure);
      $error("register port failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("PORT FAIL watchdog after %0d trials", trials);
    $error("watchdog");
    $finish;
  end

endmodule
