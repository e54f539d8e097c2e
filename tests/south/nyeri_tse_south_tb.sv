// South stream of the mask applier against a reference model at the grade's period.
`timescale 1ns / 1ps
module nyeri_tse_south_tb;

  localparam int FRAME_BINS    = 128;
  localparam int WARMUP_CYCLES = 16;
  localparam int RATE_WINDOW   = 2000;     // cycles of the full-rate window
  localparam int STUCK_LIMIT   = 6;        // ready cycles without a transfer while a bin is due
  localparam int DRAIN_LIMIT   = 64;
  localparam int RESET_TRIALS  = 200;
  localparam int REPORT_LIMIT  = 5;

  localparam int  READY_PERCENTS [3] = '{90, 50, 20};
  localparam real WIDTHS_NS [12] = '{0.1, 0.3, 0.6, 1.0, 1.5, 2.5, 4.0, 6.0, 9.0, 14.0, 20.0, 30.0};

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_bin = 'x;
  logic [7:0]  in_mask = 'x;
  logic [7:0]  in_floor = 8'h0;
  logic        in_last = 'x;
  logic        south_ready = 1'b0;

  logic        rst_direct_n;
  logic        rst_sync_n;
  logic        in_ready;
  logic        south_valid;
  logic        south_last;
  logic [31:0] south_data;

  // DESIGN
  // One synchronizer gives both resets, as the south synchronizer of the top does.
  tse_reset_sync u_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .rst_direct_n (rst_direct_n),
    .rst_sync_n   (rst_sync_n)
  );

  tse_mask_applier u_dut (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .rst_direct_n (rst_direct_n),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_bin       (in_bin),
    .in_mask      (in_mask),
    .in_floor     (in_floor),
    .in_last      (in_last),
    .south_valid  (south_valid),
    .south_last   (south_last),
    .south_data   (south_data),
    .south_ready  (south_ready)
  );

  // CLOCK
  real period_ns = 0.943;
  real clk_high_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    clk_high_ns = $itor($rtoi(period_ns * 1000.0) / 2) / 1000.0;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(period_ns - clk_high_ns);
    end
  end

  // REFERENCE MODEL
  function automatic logic [15:0] masked(input logic [15:0] value, input logic [7:0] factor);
    longint product;
    longint quotient;
    longint remainder;
    product = longint'($signed(value)) * longint'(factor);
    quotient = product >>> 8;
    remainder = product - (quotient <<< 8);
    if (remainder > 128 || (remainder == 128 && quotient[0])) begin
      quotient++;
    end
    if (quotient > 32767) begin
      quotient = 32767;
    end else if (quotient < -32768) begin
      quotient = -32768;
    end
    return 16'(quotient);
  endfunction

  function automatic logic [32:0] expected_bin(input logic [31:0] bin, input logic [7:0] mask,
                                               input logic [7:0] floor, input logic last);
    logic [7:0] factor;
    factor = (mask > floor) ? mask : floor;
    return {last, masked(bin[31:16], factor), masked(bin[15:0], factor)};
  endfunction

  // RESULTS
  int    failures = 0;
  string first_failure = "";
  int    cycle = 0;
  int    accepted = 0;
  int    transfers = 0;
  int    resets = 0;
  int    lone_sends [2] = '{0, 0};
  string phase_name = "start-up";

  task automatic fail(input string message);
    failures++;
    if (failures == 1) begin
      first_failure = $sformatf("%s, cycle %0d: %s", phase_name, cycle, message);
    end
    if (failures <= REPORT_LIMIT) begin
      $display("failed in %s at cycle %0d: %s", phase_name, cycle, message);
    end
  endtask

  // RESET TRACKING
  // A reset is over at the first clock edge with the synchronous reset
  // released after it was seen low. Bins accepted before that edge belong
  // to the reset and must never be sent.
  bit started = 1'b0;
  bit in_reset = 1'b1;
  bit sync_seen_low = 1'b0;
  logic [32:0] due [$];

  always @(negedge rst_n) begin
    in_reset = 1'b1;
    sync_seen_low = 1'b0;
    due.delete();
    if (started) begin
      resets++;
      #0.001;
      if (south_valid !== 1'b0) begin
        fail("south_valid not dropped at once by the reset");
      end
    end
  end

  // MONITOR
  // Everything is sampled at the rising edge, before the design's registers move.
  bit          took = 1'b0;
  bit          holding = 1'b0;
  logic [32:0] held;
  int          stuck = 0;
  bit          lone_wait = 1'b0;
  bit          lone_slot;
  logic [32:0] sent;

  always @(posedge clk) begin
    cycle++;
    if (in_reset) begin
      sync_seen_low |= (rst_sync_n === 1'b0);
      if (sync_seen_low && rst_sync_n === 1'b1 && rst_direct_n === 1'b1 && rst_n === 1'b1) begin
        in_reset = 1'b0;
        started = 1'b1;
      end
    end

    if (in_reset) begin
      if (started && south_valid !== 1'b0) begin
        fail("south_valid high in reset");
      end
      took = 1'b0;
      holding = 1'b0;
      lone_wait = 1'b0;
      stuck = 0;
    end else begin
      if ($isunknown(south_valid) || $isunknown(in_ready)) begin
        fail($sformatf("south_valid %b, in_ready %b", south_valid, in_ready));
      end

      // Held while not ready
      if (holding && (south_valid !== 1'b1 || {south_last, south_data} !== held)) begin
        fail($sformatf("south_valid %b, data %h changed from %h while not ready", south_valid,
                       {south_last, south_data}, held));
      end

      // Transfer
      sent = {south_last, south_data};
      if (south_valid === 1'b1 && south_ready) begin
        transfers++;
        stuck = 0;
        if (lone_wait) begin
          lone_sends[lone_slot]++;
        end
        if ($isunknown(sent)) begin
          fail($sformatf("transfer of unknown data %h", sent));
        end else if (due.size() == 0) begin
          fail($sformatf("bin %h sent with none due (duplicate or from before a reset)", sent));
        end else if (sent !== due[0]) begin
          fail($sformatf("bin %h sent where %h was due (lost, duplicated or reordered)", sent, due[0]));
          void'(due.pop_front());
        end else begin
          void'(due.pop_front());
        end
      end else if (south_ready && due.size() > 0) begin
        stuck++;
        if (stuck == STUCK_LIMIT) begin
          fail($sformatf("%0d bins due, none sent for %0d ready cycles", due.size(), STUCK_LIMIT));
        end
      end
      holding = (south_valid === 1'b1 && !south_ready);
      held = sent;

      // A bin that waits alone with the rest of the pipeline empty, so the
      // clock gate may stop, is the case the rise of south_ready must handle.
      lone_wait = holding && $countones(u_dut.slot_valid) == 1 && !in_valid && !u_dut.bin_valid &&
                  !u_dut.product_valid && !u_dut.queue_filled;
      lone_slot = u_dut.read_slot;

      // Accept
      took = in_valid && in_ready === 1'b1;
      if (took) begin
        accepted++;
        due.push_back(expected_bin(in_bin, in_mask, in_floor, in_last));
      end
    end
  end

  // DRIVER
  // Changes at the falling edge. An offered bin is held until accepted, and
  // the inputs are unknown while no bin is offered.
  int valid_percent = 100;
  int ready_percent = 100;
  int supply = 0;                          // bins still to offer
  int frame_bin = 0;

  function automatic logic [15:0] random_part();
    case ($urandom_range(9))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'(int'($urandom_range(255)) - 128);
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [7:0] random_mask();
    case ($urandom_range(7))
      0: return 8'h00;
      1: return 8'hff;
      default: return 8'($urandom);
    endcase
  endfunction

  always @(negedge clk) begin
    if (in_reset) begin
      in_valid = 1'b0;
      frame_bin = 0;
    end else if (!in_valid || took) begin
      if (supply > 0 && $urandom_range(99) < valid_percent) begin
        in_valid = 1'b1;
        in_bin = {random_part(), random_part()};
        in_mask = random_mask();
        in_last = (frame_bin == FRAME_BINS - 1);
        frame_bin = (frame_bin + 1) % FRAME_BINS;
        supply--;
      end else begin
        in_valid = 1'b0;
        in_bin = 'x;
        in_mask = 'x;
        in_last = 1'bx;
      end
    end
    south_ready = ($urandom_range(99) < ready_percent);
  end

  // SCENARIO STEPS
  // Steps start a quarter period after a rising edge, clear of both the
  // monitor and the driver.
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(period_ns * 0.25);
  endtask

  task automatic traffic(input int cycles, input int valid, input int ready);
    valid_percent = valid;
    ready_percent = ready;
    supply = 1 << 30;
    wait_cycles(cycles);
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    supply = 0;
    ready_percent = 100;
    while ((due.size() > 0 || in_valid) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (due.size() > 0) begin
      fail($sformatf("%0d bins never sent", due.size()));
      due.delete();
    end
  endtask

  task automatic pulse_reset(input real width_ns);
    #(period_ns * $urandom_range(999) / 1000.0);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
    wait (!in_reset);
    wait_cycles(1);
  endtask

  // SCENARIOS
  int  rate_transfers = 0;
  real rate = 0.0;

  initial begin
    int start;

    wait_cycles(10);
    rst_n = 1'b1;
    wait (!in_reset);
    wait_cycles(2);

    // Full rate
    phase_name = "full rate";
    in_floor = 8'h0;
    traffic(WARMUP_CYCLES, 100, 100);
    start = transfers;
    traffic(RATE_WINDOW, 100, 100);
    rate_transfers = transfers - start;
    rate = $itor(rate_transfers) / RATE_WINDOW;
    if (rate_transfers != RATE_WINDOW) begin
      fail($sformatf("%0d transfers in %0d cycles with south_ready high", rate_transfers, RATE_WINDOW));
    end
    drain(DRAIN_LIMIT);

    // Random south_ready
    phase_name = "random south_ready";
    foreach (READY_PERCENTS[index]) begin
      in_floor = 8'($urandom);
      traffic(1500, 100, READY_PERCENTS[index]);
      traffic(1500, 60, READY_PERCENTS[index]);
      drain(DRAIN_LIMIT * 4);
    end

    // Long stalls
    phase_name = "long stalls";
    in_floor = 8'h40;
    for (int stall = 0; stall < 40; stall++) begin
      traffic($urandom_range(200, 20), 100, 0);
      traffic($urandom_range(60, 1), 100, 100);
    end
    drain(DRAIN_LIMIT);

    // Sparse bursts
    // A short burst is sent while south_ready is low, the pipeline empties
    // behind it and south_ready then rises for a few cycles.
    phase_name = "sparse bursts";
    in_floor = 8'h0;
    for (int burst = 0; burst < 400; burst++) begin
      valid_percent = 100;
      ready_percent = (burst % 4 == 3) ? 50 : 0;
      supply = $urandom_range(3, 1);
      wait_cycles($urandom_range(16, 8));
      ready_percent = 100;
      wait_cycles($urandom_range(4, 1));
    end
    drain(DRAIN_LIMIT);

    // Resets in traffic
    phase_name = "resets";
    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      in_floor = 8'($urandom);
      case (trial % 4)
        0: traffic($urandom_range(300, 20), 100, 100);
        1: traffic($urandom_range(300, 20), 70, 50);
        2: traffic($urandom_range(100, 10), 100, 0);
        default: begin
          valid_percent = 100;
          ready_percent = 0;
          supply = $urandom_range(2, 1);
          wait_cycles($urandom_range(12, 6));
        end
      endcase
      pulse_reset(WIDTHS_NS[trial % $size(WIDTHS_NS)]);
      traffic($urandom_range(40, 5), 100, 100);
    end
    drain(DRAIN_LIMIT * 4);

    // Verdict
    if (lone_sends[0] == 0 || lone_sends[1] == 0) begin
      fail($sformatf("a lone waiting bin was sent %0d times from slot 0 and %0d from slot 1", lone_sends[0],
                     lone_sends[1]));
    end
    if (failures == 0) begin
      $display("SOUTH PASS %0d bins accepted, %0d sent, %0d resets, %0d and %0d lone bins sent from slots 0 and 1, %0d transfers in %0d cycles (%0.3f per cycle) at clk %0.3f ns",
               accepted, transfers, resets, lone_sends[0], lone_sends[1], rate_transfers, RATE_WINDOW, rate,
               period_ns);
    end else begin
      $display("SOUTH FAIL %0d failures at clk %0.3f ns, full rate %0.3f per cycle, first in %s", failures,
               period_ns, rate, first_failure);
      $error("south stream failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("SOUTH FAIL watchdog at cycle %0d in %s", cycle, phase_name);
    $error("watchdog");
    $finish;
  end

endmodule
