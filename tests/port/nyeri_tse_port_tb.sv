// Register port accesses against compute and control resets of many widths and phases.
`timescale 1ns / 1ps
module nyeri_tse_port_tb;

  localparam real         CTRL_HALF_NS  = 2.5;
  localparam real         LEAD_NS       = 60.0;      // trial start to the request
  localparam int          ANSWER_CYCLES = 32;        // ctrl_clk cycles
  localparam int          SETTLE_CYCLES = 8;
  localparam int          REPORT_LIMIT  = 5;         // failure lines for each check
  localparam logic [13:0] PORT_STATUS   = 14'h0001;
  localparam logic [13:0] STATUS        = 14'h0012;
  localparam logic [13:0] MASK_FLOOR    = 14'h0016;
  localparam logic [31:0] STATUS_VALUE  = 32'h0000_0168;
  localparam logic [1:0]  WEIGHT_BANK   = 2'd2;

  localparam real WIDTHS_NS [18] = '{0.1, 0.25, 0.5, 0.8, 1.2, 1.7, 2.3, 3.0, 4.0, 5.0, 6.5,
                                     8.0, 10.0, 12.5, 15.0, 20.0, 25.0, 30.0};

  // A control reset falls CONTROL_PHASE_NS plus a number of phase steps
  // after a rising ctrl_clk edge. No phase, and no sum of a phase with a
  // width or a request delay, is a multiple of the ctrl_clk period, so no
  // edge of the reset or the request meets a rising ctrl_clk edge.
  localparam real CONTROL_WIDTHS_NS [7] = '{0.3, 1.2, 2.9, 4.4, 7.7, 13.1, 21.6};
  localparam real CONTROL_DELAYS_NS [6] = '{0.2, 1.1, 2.4, 3.7, 6.0, 9.3};
  localparam int  CONTROL_PHASES        = 10;
  localparam real CONTROL_PHASE_STEP_NS = 0.5;
  localparam real CONTROL_PHASE_NS      = 0.15;

  typedef enum {
    MASK_WRITE,
    WEIGHT_WRITE,
    STATUS_READ
  } access_kind_t;

  logic        clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctrl_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [13:0] reg_addr = 14'h0;
  logic [31:0] reg_wdata = 32'h0;

  logic         rst_direct_n;
  logic         rst_sync_n;
  logic         ctrl_rst_direct_n;
  logic         ctrl_rst_sync_n;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         reg_irq;
  logic         cross_req;
  logic         cross_we;
  logic [13:0]  cross_addr;
  logic [31:0]  cross_wdata;
  logic         cross_ack;
  logic [31:0]  cross_rdata;
  logic         compute_up;
  logic         irq_level;
  logic [7:0]   mask_floor;
  logic         weight_ce;
  logic         weight_we;
  logic [1:0]   weight_bank;
  logic [7:0]   weight_row;
  logic [2:0]   weight_part;
  logic [255:0] staging;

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
    .weight_ce          (weight_ce),
    .weight_we          (weight_we),
    .weight_bank        (weight_bank),
    .weight_row         (weight_row),
    .weight_part        (weight_part),
    .staging            (staging),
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

  // FAILURES
  int    failures = 0;
  int    check_failures [string];
  string first_failure = "";
  string trial_name = "reset at the start";
  bit    stop = 1'b0;

  task automatic fail(input string name, input string check, input string detail, input bit fatal);
    string message;
    message = (detail == "") ? check : {check, ", ", detail};
    failures++;
    if (failures == 1) begin
      first_failure = {name, ": ", message};
    end
    if (!check_failures.exists(check)) begin
      check_failures[check] = 0;
    end
    check_failures[check]++;
    if (check_failures[check] <= REPORT_LIMIT) begin
      $display("failed %s: %s", name, message);
    end
    stop |= fatal;
  endtask

  // WRITE MONITOR
  logic [7:0]  write_value = 8'h0;
  bit          performed;

  always @(mask_floor) begin
    if (mask_floor == write_value) begin
      performed = 1'b1;
    end
  end

  // COMPUTE SIDE UP
  // compute_up may fall only with the compute reset, never during an access.
  always @(negedge compute_up) begin
    if (rst_n === 1'b1) begin
      fail(trial_name, "compute_up fell without a compute reset", $sformatf("at %0.3f ns", $realtime), 1'b0);
    end
  end

  // COMPUTE RESET
  // From the fall of rst_n until the compute side's synchronous reset is
  // released, no access may start: the compute side must not leave
  // ACCESS_IDLE at any clk edge after the fall. An access that entered
  // ACCESS_EXEC at an earlier edge, or at an edge in the same instant as the
  // fall, still finishes, so its strobes and register write come at the
  // first clk edge after the fall at the latest.
  realtime compute_fall = 0.0;
  bit      compute_down = 1'b0;
  int      down_edges = 0;               // clk edges after the fall

  always @(negedge rst_n) begin
    compute_fall = $realtime;
    compute_down = 1'b1;
    down_edges = 0;
  end

  always @(posedge rst_sync_n) begin
    compute_down = 1'b0;
  end

  always @(posedge clk) begin
    if (compute_down && $realtime > compute_fall) begin
      down_edges++;
    end
  end

  // The start is taken from the access state inside the compute registers,
  // since their ports show an access only one edge later, and a read hardly
  // at all.
  always @(posedge u_csr.exec) begin
    if (compute_down && down_edges > 0) begin
      fail(trial_name, "access started during compute reset",
           $sformatf("%s of 0x%h at clk edge %0d after the fall of rst_n", u_csr.access_we ? "write" : "read",
                     u_csr.access_addr, down_edges), 1'b0);
    end
  end

  always @(mask_floor) begin
    if (mask_floor != 8'h0 && compute_down && down_edges > 1) begin
      fail(trial_name, "MASK_FLOOR written by an access started during compute reset",
           $sformatf("0x%h at clk edge %0d after the fall of rst_n", mask_floor, down_edges), 1'b0);
    end
  end

  always @(staging) begin
    if (staging != 256'h0 && compute_down && down_edges > 1) begin
      fail(trial_name, "staging written by an access started during compute reset",
           $sformatf("part 7 0x%h at clk edge %0d after the fall of rst_n", staging[255:224], down_edges), 1'b0);
    end
  end

  // WEIGHT COMMITS
  // The strobes last one cycle and are read at the falling edge of clk, as
  // the weight SRAMs take them at the next rising edge.
  bit          weight_expected = 1'b0;
  logic [7:0]  weight_row_expected;
  logic [31:0] weight_data;
  int          commits;

  always @(negedge clk) begin
    if ((weight_ce || weight_we) && compute_down && down_edges > 1) begin
      fail(trial_name, "weight strobe of an access started during compute reset",
           $sformatf("weight_ce %b, weight_we %b at clk edge %0d after the fall of rst_n", weight_ce, weight_we,
                     down_edges), 1'b0);
    end
    if (weight_we) begin
      if (weight_expected && weight_ce && weight_part == 3'd7 && weight_bank == WEIGHT_BANK &&
          weight_row == weight_row_expected && staging[255:224] == weight_data) begin
        commits++;
      end else begin
        fail(trial_name, "weight row committed with another address or data",
             $sformatf("bank %0d row %0d part %0d, part 7 0x%h", weight_bank, weight_row, weight_part,
                       staging[255:224]), 1'b0);
      end
    end
  end

  // CONTROL RESET
  // From the fall of ctrl_rst_n until the port's synchronous reset is
  // released, the port launches nothing: cross_req does not rise and the
  // held request does not change.
  realtime control_fall = 0.0;
  bit      control_down = 1'b0;

  always @(negedge ctrl_rst_n) begin
    control_fall = $realtime;
    control_down = 1'b1;
  end

  always @(posedge ctrl_rst_sync_n) begin
    control_down = 1'b0;
  end

  always @(posedge cross_req) begin
    if (control_down && $realtime > control_fall) begin
      fail(trial_name, "cross_req rose during a control reset",
           $sformatf("%0.3f ns after the fall of ctrl_rst_n", $realtime - control_fall), 1'b0);
    end
  end

  always @(cross_we or cross_addr or cross_wdata) begin
    if (control_down && $realtime > control_fall) begin
      fail(trial_name, "held request changed during a control reset",
           $sformatf("we %b, address 0x%h, data 0x%h %0.3f ns after the fall of ctrl_rst_n", cross_we, cross_addr,
                     cross_wdata, $realtime - control_fall), 1'b0);
    end
  end

  // ACCESS
  // The request rises at once, and the answer is read at falling edges of
  // ctrl_clk.
  task automatic request(input bit write, input logic [13:0] address, input logic [31:0] data,
                         output logic [31:0] rdata, output bit answered);
    int cycles;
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

  // The request rises at the next falling edge of ctrl_clk.
  task automatic access(input bit write, input logic [13:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output bit answered);
    @(negedge ctrl_clk);
    request(write, address, data, rdata, answered);
  endtask

  // TRIAL
  int    trials = 0;
  int    write_trials = 0;
  int    write_failures = 0;
  int    read_failures = 0;
  int    writes_performed = 0;
  int    writes_refused = 0;
  int    reads_served = 0;
  int    reads_refused = 0;
  int    failures_before;

  // Each trial takes a new clk phase, stepped by the golden ratio of a
  // period, so that neighbouring trials differ.
  real phase_fraction = 0.0;

  function automatic void step_clk_phase();
    phase_fraction += 0.618034;
    phase_fraction -= $floor(phase_fraction);
  endfunction

  task automatic align_clk();
    @(posedge ctrl_clk);
    clk_align = $realtime + period_ns + phase_fraction * period_ns;
  endtask

  function automatic string kind_label(input access_kind_t kind);
    case (kind)
      MASK_WRITE:   return "write";
      WEIGHT_WRITE: return "weight commit";
      default:      return "read";
    endcase
  endfunction

  function automatic logic [13:0] kind_address(input access_kind_t kind);
    case (kind)
      MASK_WRITE:   return MASK_FLOOR;
      WEIGHT_WRITE: return {1'b1, WEIGHT_BANK, weight_row_expected, 3'd7};
      default:      return STATUS;
    endcase
  endfunction

  // A read carries the trial number as data, which the compute side
  // ignores, so that every launch changes the held request.
  function automatic logic [31:0] kind_data(input access_kind_t kind);
    case (kind)
      MASK_WRITE:   return {24'h0, write_value};
      WEIGHT_WRITE: return weight_data;
      default:      return 32'(trials);
    endcase
  endfunction

  task automatic begin_trial(input access_kind_t kind, input string name);
    trial_name = {kind_label(kind), ", ", name, $sformatf(", clk phase %0.3f ns", phase_fraction * period_ns)};
    trials++;
    write_trials += (kind != STATUS_READ);
    failures_before = failures;
    write_value = 8'(trials % 255 + 1);
    weight_row_expected = 8'(trials);
    weight_data = 32'(trials) ^ 32'h5a5a_0000;
    weight_expected = (kind == WEIGHT_WRITE);
    commits = 0;
    performed = 1'b0;
  endtask

  // The outcome rules, after the port status has been read.
  task automatic judge(input access_kind_t kind, input logic [31:0] rdata, input bit answered,
                       input bit status_answered, input logic [31:0] port_status);
    bit noresp;
    bit kept;
    noresp = port_status[1];

    if (!answered) begin
      fail(trial_name, $sformatf("no answer within %0d ctrl_clk cycles", ANSWER_CYCLES), "", 1'b1);
    end else if (!status_answered) begin
      fail(trial_name, "PORT_STATUS read not answered", "", 1'b1);
    end else if (port_status[0] !== 1'b1) begin
      fail(trial_name, "compute side not up again after the reset", "", 1'b1);
    end else if (kind == MASK_WRITE) begin
      // A write that the compute side performed just before the reset is
      // cleared by that reset, so it counts as not performed.
      kept = (mask_floor == write_value);
      if (noresp && kept) begin
        fail(trial_name, "write performed and refused with noresp", "", 1'b0);
      end else if (!noresp && !performed) begin
        fail(trial_name, "write answered without noresp but not performed", "", 1'b0);
      end else if (mask_floor != write_value && mask_floor != 8'h0) begin
        fail(trial_name, "MASK_FLOOR holds an earlier write", $sformatf("0x%h", mask_floor), 1'b0);
      end else if (noresp) begin
        writes_refused++;
      end else begin
        writes_performed++;
      end
    end else if (kind == WEIGHT_WRITE) begin
      // The SRAM row keeps a commit, and one that the compute side had
      // started before its reset may still be refused with noresp.
      if (commits > 1) begin
        fail(trial_name, "weight row committed more than once", $sformatf("%0d commits", commits), 1'b0);
      end else if (!noresp && commits == 0) begin
        fail(trial_name, "write answered without noresp but not performed", "", 1'b0);
      end else if (noresp) begin
        writes_refused++;
      end else begin
        writes_performed++;
      end
    end else begin
      if (!noresp && rdata !== STATUS_VALUE) begin
        fail(trial_name, "read answered with wrong data without noresp", $sformatf("0x%h", rdata), 1'b0);
      end else if (noresp && rdata !== 32'h0) begin
        fail(trial_name, "read refused with noresp but data not 0", $sformatf("0x%h", rdata), 1'b0);
      end else if (noresp) begin
        reads_refused++;
      end else begin
        reads_served++;
      end
    end

    if (failures > failures_before) begin
      if (kind == STATUS_READ) begin
        read_failures++;
      end else begin
        write_failures++;
      end
    end
  endtask

  // Compute reset around an access
  task automatic compute_trial(input access_kind_t kind, input real width_ns, input real start_ns);
    logic [31:0] rdata;
    logic [31:0] port_status;
    bit          answered;
    bit          status_answered;

    begin_trial(kind, $sformatf("reset %0.2f ns wide from %0.2f ns at the request", width_ns, start_ns));

    // Clear noresp
    access(1'b1, PORT_STATUS, 32'h2, rdata, answered);
    if (!answered) begin
      fail(trial_name, "PORT_STATUS write not answered", "", 1'b1);
      return;
    end

    align_clk();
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
        access(kind != STATUS_READ, kind_address(kind), kind_data(kind), rdata, answered);
      end
    join

    repeat (SETTLE_CYCLES) @(negedge ctrl_clk);
    access(1'b0, PORT_STATUS, 32'h0, port_status, status_answered);
    judge(kind, rdata, answered, status_answered, port_status);
  endtask

  // Control reset with a request rising just after its fall. The port must
  // serve the request after the reset, without noresp.
  task automatic control_trial(input access_kind_t kind, input real width_ns, input real phase_ns,
                               input real delay_ns);
    logic [31:0] rdata;
    logic [31:0] port_status;
    bit          answered;
    bit          status_answered;

    begin_trial(kind, $sformatf("control reset %0.2f ns wide from %0.2f ns past ctrl_clk, request %0.2f ns later",
                                width_ns, phase_ns, delay_ns));
    align_clk();
    repeat (2) @(posedge ctrl_clk);
    fork
      begin
        #(phase_ns);
        ctrl_rst_n = 1'b0;
        #(width_ns);
        ctrl_rst_n = 1'b1;
      end
      begin
        #(phase_ns + delay_ns);
        request(kind != STATUS_READ, kind_address(kind), kind_data(kind), rdata, answered);
      end
    join

    repeat (SETTLE_CYCLES) @(negedge ctrl_clk);
    access(1'b0, PORT_STATUS, 32'h0, port_status, status_answered);
    if (status_answered && port_status[1]) begin
      fail(trial_name, "access refused with noresp after a control reset", "", 1'b0);
    end
    judge(kind, rdata, answered, status_answered, port_status);
  endtask

  // SWEEPS
  // Each compute reset width is swept from ending 25 ns before the request
  // to starting 35 ns after it.
  task automatic compute_sweep(input access_kind_t kind, input real step_ns);
    real start_ns;
    foreach (WIDTHS_NS[index]) begin
      for (int step = 0; !stop; step++) begin
        start_ns = step * step_ns - WIDTHS_NS[index] - 25.0;
        if (start_ns > 35.0) begin
          break;
        end
        step_clk_phase();
        compute_trial(kind, WIDTHS_NS[index], start_ns);
      end
    end
  endtask

  task automatic control_sweep(input access_kind_t kind);
    foreach (CONTROL_WIDTHS_NS[width]) begin
      for (int phase = 0; phase < CONTROL_PHASES; phase++) begin
        foreach (CONTROL_DELAYS_NS[delay]) begin
          if (!stop) begin
            step_clk_phase();
            control_trial(kind, CONTROL_WIDTHS_NS[width], CONTROL_PHASE_NS + phase * CONTROL_PHASE_STEP_NS,
                          CONTROL_DELAYS_NS[delay]);
          end
        end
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
      fail(trial_name, "STATUS read after reset", $sformatf("data 0x%h, answered %b", rdata, answered), 1'b1);
    end

    compute_sweep(MASK_WRITE, 0.05);
    compute_sweep(WEIGHT_WRITE, 0.1);
    compute_sweep(STATUS_READ, 0.1);
    control_sweep(MASK_WRITE);
    control_sweep(STATUS_READ);

    if (failures == 0 && !stop) begin
      $display("PORT PASS %0d trials at clk %0.3f ns: %0d writes performed, %0d refused; %0d reads served, %0d refused",
               trials, period_ns, writes_performed, writes_refused, reads_served, reads_refused);
    end else begin
      foreach (check_failures[check]) begin
        $display("%0d failures: %s", check_failures[check], check);
      end
      $display("PORT FAIL %0d of %0d writes and %0d of %0d reads at clk %0.3f ns, first %s", write_failures,
               write_trials, read_failures, trials - write_trials, period_ns, first_failure);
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
