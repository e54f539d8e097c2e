`timescale 1ns/1ps

module nyeri_tse_tb;

  // REGISTER MAP
  localparam logic [13:0] ADDR_ID            = 14'h0000;
  localparam logic [13:0] ADDR_PORT_STATUS   = 14'h0001;
  localparam logic [13:0] ADDR_CTRL          = 14'h0010;
  localparam logic [13:0] ADDR_CMD           = 14'h0011;
  localparam logic [13:0] ADDR_STATUS        = 14'h0012;
  localparam logic [13:0] ADDR_IRQ_STATUS    = 14'h0013;
  localparam logic [13:0] ADDR_FEAT_SHIFT    = 14'h0014;
  localparam logic [13:0] ADDR_COND_MASK     = 14'h0015;
  localparam logic [13:0] ADDR_MASK_FLOOR    = 14'h0016;
  localparam logic [13:0] ADDR_FRAMES_DONE   = 14'h0018;
  localparam logic [13:0] ADDR_ENROLL_FRAMES = 14'h0019;
  localparam logic [13:0] ADDR_ERR_SHORT     = 14'h001A;
  localparam logic [13:0] ADDR_ERR_LONG      = 14'h001B;
  localparam logic [13:0] ADDR_ERR_DROP      = 14'h001C;
  localparam logic [13:0] ADDR_ERR_BUSY      = 14'h001D;
  localparam logic [13:0] ADDR_LAST_LATENCY  = 14'h001E;
  localparam logic [13:0] ADDR_LAYER_SHIFT   = 14'h0020;
  localparam logic [13:0] ADDR_AUX           = 14'h1000;
  localparam logic [13:0] ADDR_WEIGHT        = 14'h2000;

  localparam logic [31:0] ID_VALUE = 32'h5453_4531;

  localparam int CMD_START  = 1;
  localparam int CMD_FINISH = 2;
  localparam int CMD_CLEAR  = 4;

  localparam int MODE_OFF     = 0;
  localparam int MODE_ENROLL  = 1;
  localparam int MODE_OPERATE = 2;
  localparam int IRQ_FRAME_EN  = 32'h100;
  localparam int IRQ_ENROLL_EN = 32'h200;
  localparam int IRQ_ERROR_EN  = 32'h400;

  localparam int IRQ_FRAME  = 1;
  localparam int IRQ_ENROLL = 2;
  localparam int IRQ_ERROR  = 4;

  localparam int ST_BUSY      = 32'h001;
  localparam int ST_RECEIVING = 32'h002;
  localparam int ST_COEF      = 32'h004;
  localparam int ST_NORM_ZERO = 32'h008;
  localparam int ST_HIST0     = 32'h010;
  localparam int ST_HIST1     = 32'h020;
  localparam int ST_GRU1      = 32'h040;
  localparam int ST_GRU2      = 32'h080;
  localparam int ST_ARMED     = 32'h100;

  localparam int BINS = 128;
  localparam int DEADLINE_CYCLES = 318000;
  localparam int LATENCY_BUDGET = 186000;   // step schedule of 183,881 cycles plus 1%
  localparam int ACK_TIMEOUT = 200;         // ctrl_clk cycles
  localparam int IRQ_SETTLE = 40;           // ctrl_clk cycles
  localparam int USED_ROWS = 251;           // words 0 to 1000

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        west_valid = 1'b0;
  logic        west_last = 1'b0;
  logic [31:0] west_data = '0;
  logic        east_valid;
  logic        east_last;
  logic [31:0] east_data;
  logic        south_valid;
  logic        south_last;
  logic [31:0] south_data;
  logic        south_ready = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        ctrl_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [13:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        reg_irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  nyeri_tse dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .west_valid  (west_valid),
    .west_last   (west_last),
    .west_data   (west_data),
    .east_valid  (east_valid),
    .east_last   (east_last),
    .east_data   (east_data),
    .south_valid (south_valid),
    .south_last  (south_last),
    .south_data  (south_data),
    .south_ready (south_ready),
    .ctrl_clk    (ctrl_clk),
    .ctrl_rst_n  (ctrl_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .reg_irq     (reg_irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN CONTROL
  string test_name = "workload";
  string case_root = "tests/cases";
  int    seed = 1;
  int    error_count = 0;
  real   period_ns = 0.943;
  real   watchdog_ns = 1.0e6;

  task automatic fail(input string message);
    error_count++;
    $display("ERROR %0t ps %s: %s", $time, test_name, message);
    $error("%s", message);
    if (error_count >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic note(input string message);
    $display("%0t ps %s: %s", $time, test_name, message);
  endtask

  // CLOCKS
  // Both clocks stay low for a while before the sampling strobe, which fires
  // 100 ps ahead of each rising edge. Drivers change inputs on falling edges
  // and monitors read outputs at the strobe, so gate-level runs without delays
  // see no race between them.
  event        clk_sample;
  event        ctrl_sample;
  longint      cycle = 0;                   // clk strobes so far
  longint      ctrl_cycle = 0;
  bit          clk_hold = 1'b0;             // stop clk low
  bit          clk_stopped = 1'b0;
  real         clk_high_ns;
  real         clk_low_ns;

  initial begin
    #0.31;
    forever begin
      #(clk_low_ns - 0.1);
      cycle++;
      -> clk_sample;
      #0.1;
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      if (clk_hold) begin
        clk_stopped = 1'b1;
        wait (!clk_hold);
        clk_stopped = 1'b0;
      end
    end
  end

  initial begin
    #1.37;
    forever begin
      #2.4;
      ctrl_cycle++;
      -> ctrl_sample;
      #0.1;
      ctrl_clk = 1'b1;
      #2.5;
      ctrl_clk = 1'b0;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(clk_sample);
  endtask

  task automatic wait_ctrl(input int count);
    repeat (count) @(ctrl_sample);
  endtask

  // Watchdog on simulated time, set by each test.
  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ARITHMETIC
  function automatic longint rne(input longint value, input int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0)
      return value;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      return quotient + 1;
    return quotient;
  endfunction

  function automatic logic [7:0] sat8(input longint value);
    if (value > 127)
      return 8'h7f;
    if (value < -128)
      return 8'h80;
    return 8'(value);
  endfunction

  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [31:0] apply_mask(input logic [31:0] bin, input int mask);
    longint re;
    longint im;
    re = longint'($signed(bin[31:16]));
    im = longint'($signed(bin[15:0]));
    return {sat16(rne(re * mask, 8)), sat16(rne(im * mask, 8))};
  endfunction

  // CASE FILES
  logic [255:0] image [1024];
  logic [47:0]  config_list [$];
  logic [31:0]  frame_bins [$];
  logic [31:0]  south_bins [$];
  logic [63:0]  embed_rows [$];
  logic [63:0]  coef_rows [$];
  logic [31:0]  status_expected;
  int           enroll_count;
  int           operate_count;

  task automatic read_hex(input string path, input int digits, ref logic [255:0] values [$]);
    int    handle;
    int    length;
    string line;
    logic [255:0] value;
    values.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      length = line.len();
      while (length > 0 && (line[length - 1] == "\n" || line[length - 1] == "\r" || line[length - 1] == " "))
        length--;
      line = line.substr(0, length - 1);
      if (length == 0)
        continue;
      if (length >= 2 && line.substr(0, 1) == "//")
        continue;
      if (length != digits || $sscanf(line, "%h", value) != 1) begin
        fail($sformatf("%s: unparsed line '%s'", path, line));
        continue;
      end
      values.push_back(value);
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string        folder;
    logic [255:0] values [$];
    int           handle;
    int           first;
    int           second;
    string        line;
    folder = {case_root, "/", name, "/"};

    read_hex({folder, "weights.hex"}, 64, values);
    if (values.size() != 1024)
      fail($sformatf("weights.hex has %0d rows", values.size()));
    foreach (image[row])
      image[row] = (row < values.size()) ? values[row] : '0;

    read_hex({folder, "config.hex"}, 12, values);
    config_list.delete();
    foreach (values[index])
      config_list.push_back(values[index][47:0]);

    read_hex({folder, "frames.hex"}, 8, values);
    frame_bins.delete();
    foreach (values[index])
      frame_bins.push_back(values[index][31:0]);

    read_hex({folder, "expect_south.hex"}, 8, values);
    south_bins.delete();
    foreach (values[index])
      south_bins.push_back(values[index][31:0]);

    read_hex({folder, "expect_embed.hex"}, 16, values);
    embed_rows.delete();
    foreach (values[index])
      embed_rows.push_back(values[index][63:0]);

    read_hex({folder, "expect_coef.hex"}, 16, values);
    coef_rows.delete();
    foreach (values[index])
      coef_rows.push_back(values[index][63:0]);

    read_hex({folder, "expect_status.hex"}, 8, values);
    status_expected = (values.size() == 1) ? values[0][31:0] : '0;

    handle = $fopen({folder, "case.txt"}, "r");
    if (handle == 0) begin
      fail({"cannot open ", folder, "case.txt"});
      return;
    end
    enroll_count = -1;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%d %d", first, second) == 2) begin
        enroll_count = first;
        operate_count = second;
      end
    end
    $fclose(handle);

    if (enroll_count < 0)
      fail({folder, "case.txt: no frame counts"});
    if (frame_bins.size() != BINS * (enroll_count + operate_count))
      fail($sformatf("%s: %0d bins for %0d frames", name, frame_bins.size(), enroll_count + operate_count));
    if (south_bins.size() != BINS * operate_count)
      fail($sformatf("%s: %0d expected south bins for %0d frames", name, south_bins.size(), operate_count));
    if (embed_rows.size() != 16 || coef_rows.size() != 8 || values.size() != 1)
      fail($sformatf("%s: expected embedding, coefficient or status file has the wrong length", name));
    note($sformatf("case %s: %0d enrollment and %0d operation frames", name, enroll_count, operate_count));
  endtask

  // WEST DRIVER
  typedef struct {
    logic        valid;
    logic        last;
    logic [31:0] data;
    int          tag;
  } west_item_t;

  localparam int TAG_NONE = 0;
  localparam int TAG_OUTPUT = 1;            // last bin of a frame that must go south

  west_item_t west_queue [$];
  int         west_tag = TAG_NONE;          // tag of the bin on the west inputs
  longint     west_driven = 0;              // items taken from the queue
  longint unsigned idle_state;              // set from seed

  // Idle values come from a generator of their own, seeded like the
  // south_ready driver's, so that they follow +seed in every simulator.
  always @(negedge clk) begin
    west_item_t item;
    if (west_queue.size() > 0) begin
      item = west_queue.pop_front();
      west_valid = item.valid;
      west_last = item.last;
      west_data = item.data;
      west_tag = item.tag;
      west_driven++;
    end else begin
      idle_state = idle_state * 64'd6364136223846793005 + 64'd1442695040888963407;
      west_valid = 1'b0;
      west_last = idle_state[31];
      west_data = idle_state[63:32];
      west_tag = TAG_NONE;
    end
  end

  task automatic west_push(input logic [31:0] data, input bit last, input int tag = TAG_NONE);
    west_item_t item;
    item.valid = 1'b1;
    item.last = last;
    item.data = data;
    item.tag = tag;
    west_queue.push_back(item);
  endtask

  task automatic west_gap(input int count);
    west_item_t item;
    repeat (count) begin
      item.valid = 1'b0;
      item.last = 1'b0;
      item.data = $urandom;
      item.tag = TAG_NONE;
      west_queue.push_back(item);
    end
  endtask

  task automatic west_drain();
    while (west_queue.size() > 0)
      @(negedge clk);
    @(clk_sample);
  endtask

  // Wait until the driver has put item number count (from now) on the inputs.
  task automatic west_wait_items(input int count);
    longint target;
    target = west_driven + count;
    while (west_driven < target)
      @(negedge clk);
  endtask

  // Wait until an item pushed now goes out in the given cycle. The driver
  // takes one item a cycle, so the queue must be empty.
  task automatic west_wait_cycle(input longint target);
    if (west_queue.size() != 0 || cycle >= target - 1) begin
      fail($sformatf("west cycle %0d cannot be met at cycle %0d with %0d items queued", target, cycle,
                     west_queue.size()));
      return;
    end
    do
      @(clk_sample);
    while (cycle < target - 1);
  endtask

  // Cycle of the last bin with west_last.
  longint west_last_cycle = -1;

  always @(clk_sample)
    if (west_valid === 1'b1 && west_last === 1'b1)
      west_last_cycle = cycle;

  // SOUTH MONITOR
  typedef struct {
    logic [31:0] data;
    logic        last;
  } south_item_t;

  south_item_t south_expect [$];
  int          south_pending = 0;           // frames completed on west, not yet out
  longint      frame_end_cycles [$];
  longint      frame_first_cycle = -1;
  longint      hold_data_valid = 0;
  logic [32:0] hold_value;
  int          frame_transfers = 0;
  longint      latencies [$];
  longint      first_latencies [$];
  int          frames_out = 0;
  longint      transfers_total = 0;
  bit          south_checks = 1'b0;

  always @(clk_sample) begin
    south_item_t expected;
    longint      end_cycle;
    if (west_valid === 1'b1 && west_last === 1'b1 && west_tag == TAG_OUTPUT) begin
      south_pending++;
      frame_end_cycles.push_back(cycle);
    end
    if (south_checks) begin
      if ($isunknown(south_valid))
        fail("south_valid unknown");
      else if (rst_n === 1'b0 && south_valid)
        fail("south_valid high during reset");
      else if (south_valid) begin
        if (south_pending == 0)
          fail("south_valid with no frame pending");
        if (hold_data_valid && {south_last, south_data} !== hold_value)
          fail($sformatf("south output changed while not ready: %h to %h", hold_value, {south_last, south_data}));
        if (south_ready) begin
          hold_data_valid = 0;
          transfers_total++;
          if (frame_transfers == 0)
            frame_first_cycle = cycle;
          frame_transfers++;
          if (south_expect.size() == 0)
            fail("south transfer with no bin expected");
          else begin
            expected = south_expect.pop_front();
            if (south_data !== expected.data || south_last !== expected.last)
              fail($sformatf("south bin %0d of frame %0d: got %h last %b, expected %h last %b",
                             frame_transfers - 1, frames_out, south_data, south_last, expected.data, expected.last));
          end
          if (south_last === 1'b1 && south_pending > 0) begin
            end_cycle = frame_end_cycles.pop_front();
            latencies.push_back(cycle - end_cycle);
            first_latencies.push_back(frame_first_cycle - end_cycle);
            south_pending--;
            frames_out++;
            frame_transfers = 0;
            irq_event(IRQ_FRAME);
          end
        end else begin
          hold_data_valid = 1;
          hold_value = {south_last, south_data};
        end
      end else begin
        if (hold_data_valid)
          fail("south_valid fell before the transfer");
        hold_data_valid = 0;
      end
    end
  end

  // Expected bins of one operation frame.
  task automatic expect_frame(input logic [31:0] expected [BINS]);
    south_item_t item;
    for (int bin = 0; bin < BINS; bin++) begin
      item.data = expected[bin];
      item.last = (bin == BINS - 1);
      south_expect.push_back(item);
    end
  endtask

  task automatic south_flush();
    south_expect.delete();
    frame_end_cycles.delete();
    south_pending = 0;
    hold_data_valid = 0;
    frame_transfers = 0;
  endtask

  task automatic wait_south_done(input int limit);
    longint started;
    started = cycle;
    while (south_expect.size() > 0 || south_pending > 0) begin
      @(clk_sample);
      if (cycle - started > limit) begin
        fail($sformatf("south output incomplete after %0d cycles, %0d bins missing", limit, south_expect.size()));
        break;
      end
    end
  endtask

  // SOUTH READY DRIVER
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURST = 3;
  localparam int READY_TOGGLE = 4;
  localparam int READY_UNTIL = 5;           // high until ready_budget transfers of the frame

  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_budget = 0;
  int burst_left = 0;
  int unsigned ready_state;                 // set from seed

  // The pattern comes from its own generator, because a reseed of $urandom
  // reaches one process in some simulators and every process in others.
  always @(negedge clk) begin
    ready_state = ready_state * 1664525 + 1013904223;
    case (ready_mode)
      READY_HIGH:   south_ready = 1'b1;
      READY_LOW:    south_ready = 1'b0;
      READY_RANDOM: south_ready = (ready_state[31:16] % 100 < ready_percent);
      READY_TOGGLE: south_ready = !south_ready;
      READY_UNTIL:  south_ready = (frame_transfers < ready_budget);
      default: begin
        if (burst_left == 0) begin
          south_ready = !south_ready;
          burst_left = 1 + ready_state[31:16] % (south_ready ? 40 : 60);
        end
        burst_left--;
      end
    endcase
  end

  // PASS-THROUGH MONITOR
  logic [33:0] west_history [4];
  longint      passthrough_delay = -1;
  longint      west_first_valid = -1;
  bit          east_checks = 1'b0;

  always @(clk_sample) begin
    logic [33:0] delayed;
    delayed = west_history[(cycle + 1) % 4];
    if (east_checks && cycle > 4) begin
      if ({east_valid, east_last, east_data} !== delayed)
        fail($sformatf("east %b %b %h, expected %b %b %h from 3 cycles before",
                       east_valid, east_last, east_data, delayed[33], delayed[32], delayed[31:0]));
      if (west_first_valid > 0 && passthrough_delay < 0 && east_valid === 1'b1)
        passthrough_delay = cycle - west_first_valid;
    end
    if (east_checks && west_first_valid < 0 && west_valid === 1'b1 && cycle > 4)
      west_first_valid = cycle;
    if (scan_out !== 8'h00 && east_checks)
      fail($sformatf("scan_out %h", scan_out));
    west_history[cycle % 4] = {west_valid, west_last, west_data};
  end

  // INTERRUPT MODEL
  // The model holds the IRQ_STATUS bits that the bench has caused. A change
  // crosses to ctrl_clk with some latency, so the check pauses for
  // IRQ_SETTLE cycles after every change and while the outcome is open.
  logic [2:0] irq_status_model = '0;
  logic [2:0] irq_enable_model = '0;
  int         irq_settle = IRQ_SETTLE;
  int         irq_open = 1;                 // reasons the check is off

  function automatic void irq_event(input int bits);
    irq_status_model |= 3'(bits);
    irq_settle = IRQ_SETTLE;
  endfunction

  task automatic irq_hold();
    irq_open++;
  endtask

  task automatic irq_release();
    irq_open--;
    irq_settle = IRQ_SETTLE;
  endtask

  // REGISTER PORT MONITOR
  logic        prev_ack = 1'b0;
  logic [31:0] prev_rdata = '0;
  bit          access_write = 1'b0;
  bit          ctrl_checks = 1'b0;

  always @(ctrl_sample) begin
    if (ctrl_checks) begin
      if ($isunknown({reg_ack, reg_irq, reg_rdata}))
        fail($sformatf("unknown on the register port: ack %b irq %b rdata %h", reg_ack, reg_irq, reg_rdata));
      if (ctrl_rst_n === 1'b0) begin
        if (reg_ack !== 1'b0 || reg_irq !== 1'b0)
          fail($sformatf("reg_ack %b or reg_irq %b high during the control reset", reg_ack, reg_irq));
      end else begin
        if (reg_ack && !prev_ack && !reg_req)
          fail("reg_ack rose without a request");
        if (!reg_ack && prev_ack && reg_req)
          fail("reg_ack fell while reg_req was high");
        if (reg_ack && prev_ack && reg_rdata !== prev_rdata)
          fail("reg_rdata changed during the acknowledge");
        if (reg_ack && access_write && reg_rdata !== 32'h0)
          fail($sformatf("reg_rdata %h during a write acknowledge", reg_rdata));
      end
      if (!reg_ack && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata %h outside an acknowledge", reg_rdata));
      if (irq_settle > 0)
        irq_settle--;
      else if (irq_open == 0 && ctrl_rst_n === 1'b1 && reg_irq !== |(irq_status_model & irq_enable_model))
        fail($sformatf("reg_irq %b with IRQ_STATUS %b and enables %b", reg_irq, irq_status_model, irq_enable_model));
    end
    prev_ack = reg_ack;
    prev_rdata = reg_rdata;
  end

  // REGISTER PORT MASTER
  bit reg_lock = 1'b0;
  int ack_cycles = 0;                       // request to acknowledge of the last access

  task automatic reg_raise(input bit write, input logic [13:0] address, input logic [31:0] data);
    @(negedge ctrl_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    access_write = write;
    reg_req = 1'b1;
  endtask

  task automatic reg_lower();
    @(negedge ctrl_clk);
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 14'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic wait_ack(input logic level);
    int waited;
    waited = 0;
    do begin
      @(ctrl_sample);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack %b after %0d ctrl_clk cycles, address %h", level, ACK_TIMEOUT, reg_addr));
        break;
      end
    end while (reg_ack !== level);
    ack_cycles = waited;
  endtask

  task automatic reg_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int cycles;
    while (reg_lock)
      @(negedge ctrl_clk);
    reg_lock = 1'b1;
    reg_raise(write, address, data);
    wait_ack(1'b1);
    cycles = ack_cycles;
    rdata = reg_rdata;
    reg_lower();
    wait_ack(1'b0);
    ack_cycles = cycles;
    reg_lock = 1'b0;
  endtask

  // Writes that move reg_irq hold its check until they are done.
  task automatic reg_write(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          moves_irq;
    moves_irq = (address == ADDR_CTRL || address == ADDR_IRQ_STATUS);
    if (moves_irq)
      irq_hold();
    reg_access(1'b1, address, data, unused);
    if (address == ADDR_CTRL)
      irq_enable_model = data[10:8];
    if (address == ADDR_IRQ_STATUS)
      irq_status_model &= ~data[2:0];
    if (moves_irq)
      irq_release();
  endtask

  task automatic reg_read(input logic [13:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [13:0] address, input logic [31:0] expected, input string what,
                            input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
  endtask

  function automatic logic [13:0] weight_address(input int bank, input int row, input int part);
    return ADDR_WEIGHT | 14'(bank << 11) | 14'(row << 3) | 14'(part);
  endfunction

  function automatic logic [13:0] aux_address(input int aux, input int row, input int half);
    return ADDR_AUX | 14'(aux << 9) | 14'(row << 1) | 14'(half);
  endfunction

  task automatic read_aux_row(input int aux, input int row, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(aux_address(aux, row, 0), low);
    reg_read(aux_address(aux, row, 1), high);
    data = {high, low};
  endtask

  // STATE MODEL
  // Register values the bench expects, kept as it writes them and as frames
  // and commands complete.
  logic [31:0] ctrl_model = '0;
  logic [31:0] feat_model = '0;
  logic [31:0] cond_model = '0;
  logic [31:0] layer_model [20];
  int          frames_done_model = 0;
  int          enroll_frames_model = 0;
  int          err_short_model = 0;
  int          err_long_model = 0;
  int          err_drop_model = 0;
  int          err_busy_model = 0;

  task automatic models_reset();
    ctrl_model = '0;
    feat_model = '0;
    cond_model = '0;
    foreach (layer_model[index])
      layer_model[index] = '0;
    frames_done_model = 0;
    enroll_frames_model = 0;
    err_short_model = 0;
    err_long_model = 0;
    err_drop_model = 0;
    err_busy_model = 0;
    irq_status_model = '0;
    irq_enable_model = '0;
  endtask

  function automatic int count_up(input int value);
    return (value >= 65535) ? 65535 : value + 1;
  endfunction

  task automatic write_ctrl(input logic [31:0] value);
    reg_write(ADDR_CTRL, value);
    ctrl_model = value & 32'h0000_0703;
  endtask

  task automatic write_config();
    logic [13:0] address;
    logic [31:0] data;
    foreach (config_list[index]) begin
      address = config_list[index][45:32];
      data = config_list[index][31:0];
      reg_write(address, data);
      if (address == ADDR_FEAT_SHIFT)
        feat_model = data & 32'hf;
      else if (address == ADDR_COND_MASK)
        cond_model = data & 32'h7fff;
      else if (address >= ADDR_LAYER_SHIFT && address < ADDR_LAYER_SHIFT + 20)
        layer_model[address - ADDR_LAYER_SHIFT] = data & 32'hf;
    end
  endtask

  task automatic check_config(input string what);
    reg_expect(ADDR_CTRL, ctrl_model, {what, ": CTRL"});
    reg_expect(ADDR_FEAT_SHIFT, feat_model, {what, ": FEAT_SHIFT"});
    reg_expect(ADDR_COND_MASK, cond_model, {what, ": COND_MASK"});
    for (int layer = 0; layer < 20; layer++)
      reg_expect(ADDR_LAYER_SHIFT + 14'(layer), layer_model[layer], $sformatf("%s: LAYER_SHIFT %0d", what, layer));
  endtask

  task automatic check_counters(input string what);
    reg_expect(ADDR_FRAMES_DONE, frames_done_model, {what, ": FRAMES_DONE"});
    reg_expect(ADDR_ENROLL_FRAMES, enroll_frames_model, {what, ": ENROLL_FRAMES"});
    reg_expect(ADDR_ERR_SHORT, err_short_model, {what, ": ERR_SHORT"});
    reg_expect(ADDR_ERR_LONG, err_long_model, {what, ": ERR_LONG"});
    reg_expect(ADDR_ERR_DROP, err_drop_model, {what, ": ERR_DROP"});
    reg_expect(ADDR_ERR_BUSY, err_busy_model, {what, ": ERR_BUSY"});
  endtask

  task automatic check_irq_status(input string what);
    if (irq_open == 0)
      reg_expect(ADDR_IRQ_STATUS, 32'(irq_status_model), {what, ": IRQ_STATUS"});
  endtask

  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    reg_expect(ADDR_STATUS, expected, {what, ": STATUS"}, mask);
  endtask

  // Every compute-domain register after a reset of that domain.
  task automatic check_reset_values(input string what, input logic [31:0] status = 32'h0);
    check_config(what);
    check_counters(what);
    reg_expect(ADDR_STATUS, status, {what, ": STATUS"});
    reg_expect(ADDR_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS"});
    reg_expect(ADDR_LAST_LATENCY, 32'h0, {what, ": LAST_LATENCY"});
    reg_expect(ADDR_CMD, 32'h0, {what, ": CMD"});
  endtask

  // RESETS
  task automatic wait_compute_up();
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      reg_read(ADDR_PORT_STATUS, data);
      polls++;
      if (polls > 100) begin
        fail("PORT_STATUS.compute_up stays 0");
        break;
      end
    end while (data[0] !== 1'b1);
  endtask

  // Resets are asserted away from the strobes, so that a monitor never sees
  // the reset input before the outputs that it forces.
  task automatic compute_reset_assert();
    #0.05;
    irq_hold();
    rst_n = 1'b0;
    south_flush();
    #0.01;
    if (south_valid !== 1'b0)
      fail("south_valid did not fall with rst_n");
  endtask

  task automatic compute_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    models_reset();
    irq_release();
  endtask

  task automatic compute_reset(input int cycles);
    @(negedge clk);
    compute_reset_assert();
    wait_cycles(cycles);
    compute_reset_release();
    wait_compute_up();
  endtask

  task automatic clear_noresp();
    logic [31:0] data;
    reg_write(ADDR_PORT_STATUS, 32'h2);
    reg_read(ADDR_PORT_STATUS, data);
    if (data[1] !== 1'b0)
      fail("PORT_STATUS.noresp does not clear");
  endtask

  task automatic start_bench();
    clk_high_ns = $itor($rtoi(period_ns * 1000.0) / 2) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    ctrl_checks = 1'b1;
    south_checks = 1'b1;
    #0.2;
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    south_ready = 1'b1;
    models_reset();
    wait_cycles(3);
    east_checks = 1'b1;
    wait_cycles(8);
    wait_ctrl(3);
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    wait_compute_up();
    reg_expect(ADDR_PORT_STATUS, 32'h1, "PORT_STATUS after reset");
    irq_release();
  endtask

  // WEIGHTS
  task automatic load_image(input int rows);
    for (int bank = 0; bank < 4; bank++)
      for (int row = 0; row < rows; row++)
        for (int part = 0; part < 8; part++)
          reg_write(weight_address(bank, row, part), image[bank * 256 + row][32 * part +: 32]);
  endtask

  // All-zero weights give zero accumulators everywhere, so every mask is
  // sig(0) = 128 and the bench computes the south bins itself. The staging
  // register keeps parts 0 to 6 between commits, so one write a row is enough.
  task automatic load_zero_weights();
    for (int part = 0; part < 8; part++)
      reg_write(weight_address(0, 0, part), 32'h0);
    for (int bank = 0; bank < 4; bank++)
      for (int row = 0; row < USED_ROWS; row++)
        reg_write(weight_address(bank, row, 7), 32'h0);
  endtask

  // FRAMES
  function automatic logic [31:0] case_bin(input int frame, input int bin);
    return frame_bins[frame * BINS + bin];
  endfunction

  // Arm the input stage after a reset with the tail of a frame.
  task automatic arm(input int count = 5);
    for (int bin = 0; bin < count; bin++)
      west_push($urandom, bin == count - 1);
    west_gap(4);
    west_drain();
  endtask

  task automatic push_case_frame(input int frame, input int tag);
    for (int bin = 0; bin < BINS; bin++)
      west_push(case_bin(frame, bin), bin == BINS - 1, tag);
  endtask

  task automatic expect_case_output(input int operation);
    logic [31:0] expected [BINS];
    for (int bin = 0; bin < BINS; bin++)
      expected[bin] = south_bins[operation * BINS + bin];
    expect_frame(expected);
  endtask

  // Random frame with corner values, for runs with all-zero weights.
  logic [31:0] random_frame [BINS];

  task automatic make_random_frame();
    logic [15:0] corner [6];
    corner = '{16'h7fff, 16'h8000, 16'h0001, 16'hffff, 16'h0003, 16'hfffd};
    for (int bin = 0; bin < BINS; bin++) begin
      random_frame[bin] = $urandom;
      if (bin < 36)
        random_frame[bin] = {corner[bin % 6], corner[(bin / 6) % 6]};
    end
  endtask

  task automatic push_random_frame(input int tag);
    for (int bin = 0; bin < BINS; bin++)
      west_push(random_frame[bin], bin == BINS - 1, tag);
  endtask

  task automatic expect_random_output();
    logic [31:0] expected [BINS];
    for (int bin = 0; bin < BINS; bin++)
      expected[bin] = apply_mask(random_frame[bin], 128);
    expect_frame(expected);
  endtask

  task automatic wait_idle(input int limit = 400000);
    logic [31:0] data;
    longint      started;
    started = cycle;
    forever begin
      reg_read(ADDR_STATUS, data);
      if (data[0] === 1'b0)
        break;
      if (cycle - started > limit) begin
        fail($sformatf("STATUS.busy stays 1 for %0d cycles", limit));
        break;
      end
      wait_ctrl(20);
    end
  endtask

  task automatic send_command(input int command);
    if ((command & CMD_FINISH) != 0)
      irq_hold();
    reg_write(ADDR_CMD, command);
    wait_idle();
    if ((command & CMD_START) != 0)
      enroll_frames_model = 0;
    if ((command & CMD_FINISH) != 0) begin
      irq_event(IRQ_ENROLL);
      irq_release();
    end
    if ((command & CMD_CLEAR) != 0) begin
      err_short_model = 0;
      err_long_model = 0;
      err_drop_model = 0;
      err_busy_model = 0;
    end
  endtask

  // One operation frame sent and checked against the next expected bins.
  longint frame_latency_worst = 0;
  longint frame_first_worst = 0;

  task automatic run_operation_frame(input int frame, input int operation, input bit deadline);
    logic [31:0] data;
    longint      latency;
    expect_case_output(operation);
    push_case_frame(frame, TAG_OUTPUT);
    west_wait_items(8);
    reg_read(ADDR_STATUS, data);
    if ((data & (ST_BUSY | ST_RECEIVING)) !== (ST_BUSY | ST_RECEIVING))
      fail($sformatf("STATUS %h while a frame is received", data));
    west_drain();
    reg_read(ADDR_STATUS, data);
    if ((data & (ST_BUSY | ST_RECEIVING)) !== ST_BUSY)
      fail($sformatf("STATUS %h while a frame is computed", data));
    wait_south_done(deadline ? DEADLINE_CYCLES : 4 * DEADLINE_CYCLES);
    frames_done_model++;
    wait_idle();
    latency = latencies[latencies.size() - 1];
    reg_expect(ADDR_LAST_LATENCY, 32'(latency), "LAST_LATENCY");
    reg_expect(ADDR_FRAMES_DONE, frames_done_model, "FRAMES_DONE");
    if (deadline && latency > DEADLINE_CYCLES)
      fail($sformatf("latency %0d cycles over the deadline", latency));
    // With south_ready high the latency is fixed by the step schedule, so a
    // position that waits longer than it must shows here and nowhere else.
    if (deadline && latency > LATENCY_BUDGET)
      fail($sformatf("latency %0d cycles over the budget of %0d", latency, LATENCY_BUDGET));
    if (latency > frame_latency_worst)
      frame_latency_worst = latency;
    if (first_latencies[first_latencies.size() - 1] > frame_first_worst)
      frame_first_worst = first_latencies[first_latencies.size() - 1];
    note($sformatf("operation frame %0d: %0d cycles to the last bin", operation, latency));
  endtask

  task automatic run_enrollment_frame(input int frame);
    logic [31:0] data;
    push_case_frame(frame, TAG_NONE);
    west_wait_items(8);
    reg_read(ADDR_STATUS, data);
    if ((data & (ST_BUSY | ST_RECEIVING)) !== (ST_BUSY | ST_RECEIVING))
      fail($sformatf("STATUS %h while an enrollment frame is received", data));
    west_drain();
    wait_idle();
    enroll_frames_model = count_up(enroll_frames_model);
    reg_expect(ADDR_ENROLL_FRAMES, enroll_frames_model, "ENROLL_FRAMES");
  endtask

  task automatic check_enrollment_result(input bit check_coefficients);
    logic [63:0] row;
    check_status(status_expected, ST_COEF | ST_NORM_ZERO | ST_HIST0 | ST_HIST1 | ST_GRU1 | ST_GRU2,
                 "after ENROLL_FINISH");
    for (int index = 0; index < 16; index++) begin
      read_aux_row(1, 128 + index, row);
      if (row !== embed_rows[index])
        fail($sformatf("embedding row %0d: %h, expected %h", index, row, embed_rows[index]));
    end
    if (check_coefficients)
      for (int index = 0; index < 8; index++) begin
        read_aux_row(1, 144 + index, row);
        if (row !== coef_rows[index])
          fail($sformatf("coefficient row %0d: %h, expected %h", index, row, coef_rows[index]));
      end
  endtask

  // Raw bins of the last accepted frame in aux 0.
  task automatic check_raw_bins(input int frame);
    logic [63:0] row;
    for (int index = 0; index < 64; index++) begin
      read_aux_row(0, index, row);
      if (row !== {case_bin(frame, 2 * index + 1), case_bin(frame, 2 * index)})
        fail($sformatf("aux 0 row %0d: %h, expected %h", index, row,
                       {case_bin(frame, 2 * index + 1), case_bin(frame, 2 * index)}));
    end
  endtask

  function automatic int count_ones(input logic [31:0] value);
    int ones;
    ones = 0;
    foreach (value[bit_index])
      ones += value[bit_index];
    return ones;
  endfunction

  task automatic check_history(input int slots, input bit gru, input string what);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    if (count_ones(data & (ST_HIST0 | ST_HIST1)) != slots)
      fail($sformatf("%s: STATUS %h, expected %0d valid history slots", what, data, slots));
    if (((data & (ST_GRU1 | ST_GRU2)) != 0) != gru || (gru && (data & (ST_GRU1 | ST_GRU2)) != (ST_GRU1 | ST_GRU2)))
      fail($sformatf("%s: STATUS %h, GRU states valid expected %b", what, data, gru));
  endtask

  // Prints the figures of the operation frames.
  task automatic print_figures();
    $display("FIGURE mask_latency_cycles %0d", frame_latency_worst);
    $display("FIGURE passthrough_cycles %0d", passthrough_delay);
    $display("FIGURE frame_cycles %0d", frame_first_worst);
  endtask

  // ---------------------------------------------------------------------
  // WORKLOAD
  task automatic test_workload();
    watchdog_ns = 3.0e6;
    load_case("workload");
    start_bench();
    check_reset_values("reset");

    load_image(USED_ROWS);
    write_config();
    write_ctrl(MODE_ENROLL | IRQ_FRAME_EN | IRQ_ENROLL_EN | IRQ_ERROR_EN);
    check_config("configuration");
    arm();
    check_status(ST_ARMED, 32'h1ff, "armed");

    // enrollment
    send_command(CMD_START);
    reg_expect(ADDR_ENROLL_FRAMES, 0, "ENROLL_FRAMES after ENROLL_START");
    for (int frame = 0; frame < enroll_count; frame++) begin
      run_enrollment_frame(frame);
      check_history(frame + 1 > 2 ? 2 : frame + 1, 1'b0, "enrollment");
    end
    send_command(CMD_FINISH);
    check_enrollment_result(1'b1);
    check_history(0, 1'b0, "after ENROLL_FINISH");
    if (irq_status_model !== 3'(IRQ_ENROLL))
      fail("enroll_done not modelled");
    wait_ctrl(IRQ_SETTLE);
    if (reg_irq !== 1'b1)
      fail("reg_irq low after ENROLL_FINISH");
    check_irq_status("after ENROLL_FINISH");
    reg_write(ADDR_IRQ_STATUS, IRQ_ENROLL);
    check_irq_status("after clearing enroll_done");

    // operation
    write_ctrl(MODE_OPERATE | IRQ_FRAME_EN | IRQ_ENROLL_EN | IRQ_ERROR_EN);
    for (int operation = 0; operation < operate_count; operation++) begin
      run_operation_frame(enroll_count + operation, operation, 1'b1);
      check_history(operation + 1 > 2 ? 2 : operation + 1, 1'b1, "operation");
      wait_ctrl(IRQ_SETTLE);
      if (reg_irq !== 1'b1)
        fail("reg_irq low after a frame");
      check_irq_status("after a frame");
      reg_write(ADDR_IRQ_STATUS, IRQ_FRAME);
    end
    check_raw_bins(enroll_count + operate_count - 1);

    // second enrollment of the same frames, now with valid coefficients in
    // the conditioning array: the embedding and coefficients must repeat
    write_ctrl(MODE_ENROLL | IRQ_FRAME_EN | IRQ_ENROLL_EN | IRQ_ERROR_EN);
    send_command(CMD_START);
    check_history(0, 1'b0, "after the second ENROLL_START");
    for (int frame = 0; frame < enroll_count; frame++)
      run_enrollment_frame(frame);
    send_command(CMD_FINISH);
    check_enrollment_result(1'b1);
    reg_write(ADDR_IRQ_STATUS, IRQ_ENROLL);

    check_counters("end");
    check_status(ST_ARMED | (status_expected & (ST_COEF | ST_NORM_ZERO)), ST_BUSY | ST_RECEIVING | ST_COEF |
                 ST_NORM_ZERO | ST_ARMED, "end");

    if (passthrough_delay != 3)
      fail($sformatf("pass-through takes %0d cycles", passthrough_delay));
    print_figures();
  endtask

  // ---------------------------------------------------------------------
  // COMPUTE DOMAIN RESET IN TRAFFIC
  // Raw-bin rows of aux 0 as the bench expects them, and the frame of each.
  logic [63:0] raw_rows [64];
  string       raw_source [64];

  // A long frame delivers bins 0 to 127, so it writes every row.
  task automatic fill_raw_rows();
    logic [31:0] frame [BINS];
    foreach (frame[bin])
      frame[bin] = $urandom;
    write_ctrl(MODE_OPERATE);
    arm();
    for (int bin = 0; bin <= BINS; bin++)
      west_push((bin < BINS) ? frame[bin] : $urandom, bin == BINS);
    west_drain();
    err_long_model++;
    irq_event(IRQ_ERROR);
    for (int index = 0; index < 64; index++) begin
      raw_rows[index] = {frame[2 * index + 1], frame[2 * index]};
      raw_source[index] = "the long frame";
    end
  endtask

  // rst_n falls phase_ns after the clk edge that samples bin fall_bin. The
  // input stage decides on a bin at the edge after sampling it, and the
  // direct reset blocks that decision from the first edge after the fall.
  // Bins 0 to fall_bin - 1 are taken and the rest are not, so row r is
  // written when 2r + 1 < fall_bin and keeps its contents otherwise.
  task automatic cut_frame(input int fall_bin, input real phase_ns);
    logic [31:0] frame [BINS];
    longint      start;
    foreach (frame[bin])
      frame[bin] = raw_rows[bin / 2][32 * (bin % 2) +: 32] ^ ($urandom | 32'h1);
    write_ctrl(MODE_OPERATE);
    arm();
    west_wait_cycle(cycle + 4);
    start = cycle + 1;
    for (int bin = 0; bin < BINS && bin < fall_bin + 8; bin++)
      west_push(frame[bin], 1'b0);
    while (cycle < start + longint'(fall_bin))
      @(clk_sample);
    #(0.05 + phase_ns);
    compute_reset_assert();
    west_drain();
    wait_cycles(4);
    compute_reset_release();
    wait_compute_up();
    for (int index = 0; 2 * index + 1 < fall_bin; index++) begin
      raw_rows[index] = {frame[2 * index + 1], frame[2 * index]};
      raw_source[index] = $sformatf("the frame cut %0.2f ns after bin %0d", phase_ns, fall_bin);
    end
  endtask

  task automatic check_raw_rows();
    logic [63:0] row;
    for (int index = 0; index < 64; index++) begin
      read_aux_row(0, index, row);
      if (row !== raw_rows[index])
        fail($sformatf("aux 0 row %0d reads %h, expected %h from %s", index, row, raw_rows[index],
                       raw_source[index]));
    end
  endtask

  task automatic test_compute_reset();
    logic [31:0] data;
    logic [31:0] feat;
    watchdog_ns = 3.0e6;
    load_case("operate");
    start_bench();
    load_image(USED_ROWS);
    write_config();
    write_ctrl(MODE_OPERATE | IRQ_FRAME_EN | IRQ_ERROR_EN);
    arm();

    // reset at bin 40 of a received frame, 20 cycles
    push_case_frame(1, TAG_NONE);
    west_wait_items(41);
    compute_reset_assert();
    wait_cycles(20);
    compute_reset_release();

    // An access right after the reset ends is either refused with noresp or
    // performed, never both and never lost.
    reg_write(ADDR_FEAT_SHIFT, 32'h5);
    wait_compute_up();
    reg_read(ADDR_FEAT_SHIFT, feat);
    reg_read(ADDR_PORT_STATUS, data);
    if (!((feat == 32'h5 && data[1] == 1'b0) || (feat == 32'h0 && data[1] == 1'b1)))
      fail($sformatf("access after the reset: FEAT_SHIFT %h, PORT_STATUS %h", feat, data));
    feat_model = feat;
    if (data[1])
      clear_noresp();
    west_drain();
    check_reset_values("after a reset in a received frame, armed by its last bin", ST_ARMED);

    // reset during the computation
    write_config();
    write_ctrl(MODE_OPERATE | IRQ_FRAME_EN);
    push_case_frame(2, TAG_NONE);
    west_drain();
    wait_cycles(20000);
    // E1 and the copy step are done by now, so history slot 0 is valid.
    check_status(ST_BUSY | ST_ARMED | ST_HIST0, 32'h1ff, "computing");
    @(negedge clk);
    #0.3;
    compute_reset_assert();
    wait_cycles(40);
    reg_read(ADDR_CTRL, data);
    if (data !== 32'h0)
      fail($sformatf("read in reset returns %h", data));
    reg_read(ADDR_PORT_STATUS, data);
    if (data !== 32'h2)
      fail($sformatf("PORT_STATUS %h in reset after an access", data));
    reg_write(ADDR_CTRL, MODE_OPERATE);
    reg_expect(ADDR_ID, ID_VALUE, "ID in reset");
    clear_noresp();
    wait_cycles(40);
    compute_reset_release();
    wait_compute_up();
    reg_expect(ADDR_PORT_STATUS, 32'h1, "PORT_STATUS after reset");
    check_reset_values("after a reset in the computation");
    wait_cycles(2000);

    // reset in the south output with south_ready low
    write_config();
    write_ctrl(MODE_OPERATE | IRQ_FRAME_EN);
    arm();
    ready_mode = READY_UNTIL;
    ready_budget = 40;
    expect_case_output(0);
    push_case_frame(0, TAG_OUTPUT);
    west_drain();
    while (south_expect.size() > BINS - 40)
      @(clk_sample);
    wait_cycles(200);
    if (south_valid !== 1'b1)
      fail("south_valid low with bins waiting");
    check_status(ST_BUSY, ST_BUSY | ST_RECEIVING, "output waiting");
    irq_hold();
    push_case_frame(1, TAG_NONE);
    west_drain();
    err_drop_model++;
    irq_event(IRQ_ERROR);
    irq_release();
    reg_expect(ADDR_ERR_DROP, err_drop_model, "frame dropped while the output waits");
    @(negedge clk);
    #0.45;
    compute_reset_assert();
    ready_mode = READY_HIGH;
    wait_cycles(12);
    compute_reset_release();
    wait_compute_up();
    wait_cycles(3000);

    // no bin taken from the edge before the fall
    // Each cut ends lower than the one before, so one read of the rows
    // checks both sides of every cut.
    fill_raw_rows();
    cut_frame(126, period_ns - 0.15);
    cut_frame(101, 0.05);
    cut_frame(64, 0.3);
    cut_frame(37, period_ns - 0.15);
    cut_frame(1, 0.05);
    check_raw_rows();

    // operation from zero state after the resets
    write_config();
    write_ctrl(MODE_OPERATE | IRQ_FRAME_EN | IRQ_ERROR_EN);
    arm();
    for (int operation = 0; operation < operate_count; operation++)
      run_operation_frame(operation, operation, 1'b1);
    check_counters("end");
  endtask

  // ---------------------------------------------------------------------
  // CONTROL DOMAIN RESET IN A HANDSHAKE
  task automatic control_reset_assert();
    #0.2;
    ctrl_rst_n = 1'b0;
    #0.01;
    if (reg_ack !== 1'b0 || reg_irq !== 1'b0)
      fail("reg_ack or reg_irq did not fall with ctrl_rst_n");
  endtask

  task automatic control_reset_release();
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    irq_settle = IRQ_SETTLE;
  endtask

  // A write of FEAT_SHIFT = 9 whose request rises in a control reset:
  // ctrl_rst_n falls the given time after a rising ctrl_clk edge, and
  // reg_req rises before the next one. The request is held through the
  // reset and served after it, or dropped after the given number of
  // ctrl_clk cycles, before the reset ends.
  task automatic request_in_control_reset(input real phase_ns, input real width_ns, input int drop_cycles);
    real fall_ns;
    irq_hold();
    reg_lock = 1'b1;
    @(posedge ctrl_clk);
    #(phase_ns);
    ctrl_rst_n = 1'b0;
    fall_ns = $realtime;
    #0.01;
    if (reg_ack !== 1'b0 || reg_irq !== 1'b0)
      fail("reg_ack or reg_irq did not fall with ctrl_rst_n");
    #((4.8 - phase_ns) / 2.0);
    reg_we = 1'b1;
    reg_addr = ADDR_FEAT_SHIFT;
    reg_wdata = 32'h9;
    access_write = 1'b1;
    reg_req = 1'b1;
    if (drop_cycles > 0) begin
      repeat (drop_cycles - 1)
        @(negedge ctrl_clk);
      reg_lower();
    end
    if ($realtime >= fall_ns + width_ns)
      fail($sformatf("control reset of %0.1f ns ended before the request was %s", width_ns,
                     (drop_cycles > 0) ? "dropped" : "raised"));
    #(fall_ns + width_ns - $realtime);
    ctrl_rst_n = 1'b1;
    irq_settle = IRQ_SETTLE;
    if (drop_cycles == 0) begin
      wait_ack(1'b1);
      reg_lower();
      wait_ack(1'b0);
    end
    reg_lock = 1'b0;
    irq_release();
  endtask

  task automatic test_control_reset();
    logic [31:0] data;
    logic [31:0] values [2];
    real         phases [6];
    real         widths [6];
    int          drops [6];
    watchdog_ns = 2.0e6;
    start_bench();
    load_zero_weights();
    write_ctrl(MODE_OPERATE | IRQ_FRAME_EN);
    arm();
    make_random_frame();

    // frame in flight through all of the control resets below
    expect_random_output();
    push_random_frame(TAG_OUTPUT);
    west_drain();
    values = '{MODE_OPERATE | IRQ_FRAME_EN, MODE_OPERATE | IRQ_FRAME_EN | IRQ_ENROLL_EN};
    for (int offset = 0; offset < 12; offset++) begin
      irq_hold();
      reg_lock = 1'b1;
      reg_raise(offset % 3 != 2, (offset % 3 == 2) ? ADDR_FRAMES_DONE : ADDR_CTRL, values[offset % 2]);
      wait_ctrl(offset / 2);
      #($urandom_range(4000) / 1000.0);
      control_reset_assert();
      wait_ctrl(2);
      reg_lower();
      wait_ctrl(3);
      control_reset_release();
      reg_lock = 1'b0;
      wait_ctrl(2);
      reg_read(ADDR_CTRL, data);
      if (data !== values[0] && data !== values[1])
        fail($sformatf("CTRL %h after a control reset in a write", data));
      ctrl_model = data;
      irq_enable_model = data[10:8];
      irq_release();
      reg_expect(ADDR_PORT_STATUS, 32'h1, "PORT_STATUS after a control reset");
      reg_expect(ADDR_ID, ID_VALUE, "ID after a control reset");
    end
    write_ctrl(MODE_OPERATE | IRQ_FRAME_EN);

    // request held through the reset, served once it ends
    control_reset_assert();
    reg_lock = 1'b1;
    reg_raise(1'b0, ADDR_ID, 32'h0);
    wait_ctrl(4);
    control_reset_release();
    wait_ack(1'b1);
    if (reg_rdata !== ID_VALUE)
      fail("read held through the control reset");
    reg_lower();
    wait_ack(1'b0);

    // request rising in the first cycle after the reset
    wait_ctrl(2);
    control_reset_assert();
    wait_ctrl(3);
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    irq_settle = IRQ_SETTLE;
    reg_we = 1'b1;
    reg_addr = ADDR_COND_MASK;
    reg_wdata = 32'h0000_5a5a;
    access_write = 1'b1;
    reg_req = 1'b1;
    wait_ack(1'b1);
    reg_lower();
    wait_ack(1'b0);
    reg_lock = 1'b0;
    err_busy_model = count_up(err_busy_model);
    reg_expect(ADDR_COND_MASK, 32'h0, "COND_MASK write refused while busy");

    // busy: a request rising in a control reset and held through it is
    // served once, after the reset
    phases = '{0.3, 1.1, 2.2, 3.4, 4.1, 0.9};
    widths = '{12.0, 16.5, 23.9, 30.8, 39.6, 35.2};
    foreach (phases[index]) begin
      request_in_control_reset(phases[index], widths[index], 0);
      err_busy_model = count_up(err_busy_model);
      reg_read(ADDR_ERR_BUSY, data);
      if (data !== err_busy_model)
        fail($sformatf("FEAT_SHIFT write held through a control reset of %0.1f ns from %0.1f ns into the cycle: ERR_BUSY counts %0d, expected one refusal",
                       widths[index], phases[index], int'(data) - (err_busy_model - 1)));
      err_busy_model = data;
      reg_expect(ADDR_FEAT_SHIFT, feat_model, "FEAT_SHIFT write held through a control reset while busy");
      reg_expect(ADDR_PORT_STATUS, 32'h1, "PORT_STATUS after a request held through a control reset");
    end
    check_status(ST_BUSY, ST_BUSY, "frame in flight through the held requests");

    wait_south_done(DEADLINE_CYCLES);
    frames_done_model++;
    irq_hold();
    wait_idle();
    irq_release();
    wait_ctrl(IRQ_SETTLE);
    if (reg_irq !== 1'b1)
      fail("reg_irq low after the frame");

    // reg_irq falls with the control reset and returns after it
    control_reset_assert();
    wait_ctrl(3);
    control_reset_release();
    wait_ctrl(IRQ_SETTLE);
    if (reg_irq !== 1'b1)
      fail("reg_irq did not return after the control reset");

    // idle: request rising in the first cycle after the reset, compute domain
    control_reset_assert();
    wait_ctrl(2);
    reg_lock = 1'b1;
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    irq_settle = IRQ_SETTLE;
    reg_we = 1'b1;
    reg_addr = ADDR_COND_MASK;
    reg_wdata = 32'h0000_2a5a;
    access_write = 1'b1;
    reg_req = 1'b1;
    wait_ack(1'b1);
    reg_lower();
    wait_ack(1'b0);
    reg_lock = 1'b0;
    cond_model = 32'h2a5a;
    reg_expect(ADDR_COND_MASK, cond_model, "COND_MASK written in the first cycle after the reset");

    // idle: a request rising in a control reset and dropped before its end
    // is never performed
    reg_write(ADDR_FEAT_SHIFT, 32'h3);
    feat_model = 32'h3;
    phases = '{0.3, 2.2, 4.1, 1.1, 3.4, 0.9};
    widths = '{18.7, 26.3, 33.9, 38.3, 22.3, 29.9};
    drops = '{2, 3, 4, 3, 2, 4};
    foreach (phases[index]) begin
      request_in_control_reset(phases[index], widths[index], drops[index]);
      wait_ctrl(6);
      reg_read(ADDR_FEAT_SHIFT, data);
      if (data !== feat_model) begin
        fail($sformatf("FEAT_SHIFT %h after a write dropped %0d cycles into a control reset of %0.1f ns, expected %h",
                       data, drops[index], widths[index], feat_model));
        reg_write(ADDR_FEAT_SHIFT, feat_model);
      end
      reg_expect(ADDR_PORT_STATUS, 32'h1, "PORT_STATUS after a request dropped in a control reset");
    end
    check_counters("requests dropped in control resets");

    // second frame with control resets in the receive and the output
    reg_write(ADDR_IRQ_STATUS, IRQ_FRAME);
    ready_mode = READY_RANDOM;
    make_random_frame();
    expect_random_output();
    push_random_frame(TAG_OUTPUT);
    west_wait_items(60);
    control_reset_assert();
    wait_ctrl(2);
    control_reset_release();
    while (south_expect.size() > 64)
      @(clk_sample);
    control_reset_assert();
    wait_ctrl(5);
    control_reset_release();
    wait_south_done(4 * DEADLINE_CYCLES);
    frames_done_model++;
    wait_idle();
    check_counters("end");
  endtask

  // ---------------------------------------------------------------------
  // SOUTH_READY STALLS
  task automatic test_stalls();
    watchdog_ns = 3.0e6;
    load_case("operate");
    start_bench();
    load_image(USED_ROWS);
    write_config();
    write_ctrl(MODE_OPERATE | IRQ_FRAME_EN | IRQ_ERROR_EN);
    arm();

    // random ready, half the cycles
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    run_operation_frame(0, 0, 1'b0);
    reg_write(ADDR_IRQ_STATUS, IRQ_FRAME);

    // bursts, and a frame dropped while the output waits
    ready_mode = READY_LOW;
    expect_case_output(1);
    push_case_frame(1, TAG_OUTPUT);
    west_drain();
    while (south_valid !== 1'b1)
      @(clk_sample);
    wait_cycles(300);
    irq_hold();
    push_case_frame(2, TAG_NONE);
    west_drain();
    err_drop_model++;
    irq_event(IRQ_ERROR);
    irq_release();
    ready_mode = READY_BURST;
    wait_south_done(DEADLINE_CYCLES);
    frames_done_model++;
    wait_idle();
    reg_expect(ADDR_LAST_LATENCY, 32'(latencies[latencies.size() - 1]), "LAST_LATENCY with stalls");
    reg_expect(ADDR_FRAMES_DONE, frames_done_model, "FRAMES_DONE");

    // toggling ready, then a long stall in the middle
    ready_mode = READY_TOGGLE;
    expect_case_output(2);
    push_case_frame(2, TAG_OUTPUT);
    west_drain();
    while (south_expect.size() > 70)
      @(clk_sample);
    ready_mode = READY_LOW;
    wait_cycles(2500);

    // the last bin waits, and the frame is not done until it is taken
    ready_budget = BINS - 1;
    ready_mode = READY_UNTIL;
    while (frame_transfers != BINS - 1 || south_valid !== 1'b1)
      @(clk_sample);
    wait_cycles(300);
    reg_expect(ADDR_FRAMES_DONE, frames_done_model, "FRAMES_DONE while the last bin waits");
    check_status(32'h1, 32'h1, "busy while the last bin waits");
    ready_mode = READY_HIGH;
    wait_south_done(DEADLINE_CYCLES);
    frames_done_model++;
    wait_idle();
    reg_expect(ADDR_LAST_LATENCY, 32'(latencies[latencies.size() - 1]), "LAST_LATENCY with stalls");
    check_counters("end");
    check_irq_status("end");
  endtask

  // ---------------------------------------------------------------------
  // BAD FRAMES
  task automatic test_bad_frames();
    watchdog_ns = 3.0e6;
    load_case("operate");
    start_bench();
    load_image(USED_ROWS);
    write_config();
    write_ctrl(MODE_OPERATE | IRQ_FRAME_EN | IRQ_ERROR_EN);

    // partial frames after reset are ignored until west_last
    for (int bin = 0; bin < 40; bin++)
      west_push(case_bin(2, bin), 1'b0);
    west_gap(30);
    for (int bin = 98; bin < BINS; bin++)
      west_push(case_bin(2, bin), bin == BINS - 1);
    west_gap(2);
    west_drain();
    check_counters("partial frames after reset");
    check_status(ST_ARMED, 32'h1ff, "armed after a partial frame");

    // short frame, then a good frame at once
    irq_hold();
    for (int bin = 0; bin < 100; bin++)
      west_push(case_bin(1, bin), bin == 99);
    expect_case_output(0);
    push_case_frame(0, TAG_OUTPUT);
    west_wait_items(120);
    err_short_model++;
    irq_event(IRQ_ERROR);
    irq_release();
    west_drain();

    // frames arriving while busy: full, one bin, long
    wait_cycles(1000);
    irq_hold();
    push_case_frame(2, TAG_NONE);
    west_gap(3);
    west_push(case_bin(2, 0), 1'b1);
    west_gap(3);
    for (int bin = 0; bin < 140; bin++)
      west_push(case_bin(2, bin % BINS), bin == 139);
    west_drain();
    err_drop_model += 3;
    irq_release();
    check_counters("frames dropped while busy");
    wait_south_done(DEADLINE_CYCLES);
    frames_done_model++;
    wait_idle();
    check_irq_status("after the first good frame");
    reg_write(ADDR_IRQ_STATUS, IRQ_FRAME | IRQ_ERROR);

    // long frame, then a good frame at once
    irq_hold();
    for (int bin = 0; bin < 150; bin++)
      west_push(case_bin(0, bin % BINS), bin == 149);
    expect_case_output(1);
    push_case_frame(1, TAG_OUTPUT);
    west_wait_items(200);
    err_long_model++;
    irq_event(IRQ_ERROR);
    irq_release();
    wait_south_done(DEADLINE_CYCLES);
    frames_done_model++;
    wait_idle();
    check_counters("after a long frame");

    // mode off and mode 3 drop frames; the mode is sampled at bin 0
    irq_hold();
    write_ctrl(MODE_OFF | IRQ_FRAME_EN | IRQ_ERROR_EN);
    push_case_frame(0, TAG_NONE);
    west_drain();
    write_ctrl(3 | IRQ_FRAME_EN | IRQ_ERROR_EN);
    push_case_frame(0, TAG_NONE);
    west_wait_items(10);
    write_ctrl(MODE_OPERATE | IRQ_FRAME_EN | IRQ_ERROR_EN);
    west_drain();
    err_drop_model += 2;
    irq_event(IRQ_ERROR);
    irq_release();
    check_counters("frames with the engine off");
    expect_case_output(2);
    push_case_frame(2, TAG_OUTPUT);
    west_wait_items(10);
    write_ctrl(MODE_OFF | IRQ_FRAME_EN | IRQ_ERROR_EN);
    wait_south_done(DEADLINE_CYCLES);
    frames_done_model++;
    wait_idle();
    irq_hold();
    push_case_frame(1, TAG_NONE);
    west_drain();
    err_drop_model++;
    irq_release();
    check_counters("mode changed in a frame");
    check_irq_status("end of bad frames");

    // saturation, one-bin frames back to back
    write_ctrl(MODE_OPERATE);
    irq_hold();
    for (int frame = 0; frame < 65540; frame++)
      west_push(frame, 1'b1);
    west_drain();
    err_short_model = 65535;
    reg_expect(ADDR_ERR_SHORT, err_short_model, "ERR_SHORT saturates");
    write_ctrl(MODE_OFF);
    for (int frame = 0; frame < 65540; frame++)
      west_push(frame, 1'b1);
    west_drain();
    err_drop_model = 65535;
    check_counters("saturated counters");
    send_command(CMD_CLEAR);
    check_counters("CLEAR_ERRORS");
    reg_expect(ADDR_IRQ_STATUS, IRQ_ERROR | IRQ_FRAME, "error kept after CLEAR_ERRORS");
    reg_write(ADDR_IRQ_STATUS, 32'h7);
    irq_status_model = '0;
    irq_release();
    check_irq_status("cleared");
  endtask

  // ---------------------------------------------------------------------
  // REGISTER PORT WITH THE COMPUTE DOMAIN IN RESET, BUSY REFUSALS
  task automatic refused_write(input logic [13:0] address, input logic [31:0] data);
    irq_hold();
    reg_write(address, data);
    err_busy_model = count_up(err_busy_model);
    irq_event(IRQ_ERROR);
    irq_release();
  endtask

  task automatic refused_read(input logic [13:0] address);
    logic [31:0] data;
    irq_hold();
    reg_read(address, data);
    if (data !== 32'h0)
      fail($sformatf("refused read of %h returns %h", address, data));
    err_busy_model = count_up(err_busy_model);
    irq_event(IRQ_ERROR);
    irq_release();
  endtask

  task automatic test_port_reset();
    logic [31:0] data;
    int          own_cycles;
    int          staged [8];
    watchdog_ns = 2.0e6;
    ctrl_checks = 1'b1;
    south_checks = 1'b1;
    clk_high_ns = $itor($rtoi(period_ns * 1000.0) / 2) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    #0.2;
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    south_ready = 1'b1;
    models_reset();
    wait_cycles(3);
    east_checks = 1'b1;
    wait_ctrl(3);
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;

    // compute domain held in reset
    reg_expect(ADDR_ID, ID_VALUE, "ID with the compute domain in reset");
    own_cycles = ack_cycles;
    reg_expect(ADDR_PORT_STATUS, 32'h0, "PORT_STATUS with the compute domain in reset");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL in reset");
    if (ack_cycles > own_cycles + 2)
      fail($sformatf("access in reset took %0d cycles, the port's own %0d", ack_cycles, own_cycles));
    reg_expect(ADDR_PORT_STATUS, 32'h2, "noresp after a read in reset");
    reg_write(ADDR_PORT_STATUS, 32'h1);
    reg_expect(ADDR_PORT_STATUS, 32'h2, "compute_up is read-only");
    clear_noresp();
    reg_write(ADDR_CTRL, MODE_OPERATE);
    reg_expect(ADDR_PORT_STATUS, 32'h2, "noresp after a write in reset");
    clear_noresp();
    reg_expect(aux_address(1, 130, 0), 32'h0, "AUX read in reset");
    reg_expect(weight_address(1, 3, 2), 32'h0, "WEIGHT read in reset");
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID is read-only");
    clear_noresp();

    @(negedge clk);
    rst_n = 1'b1;
    irq_release();
    wait_compute_up();
    reg_expect(ADDR_PORT_STATUS, 32'h1, "PORT_STATUS after reset");
    check_reset_values("write in reset had no effect");

    // refusals while a frame is received, computed and sent
    load_zero_weights();
    reg_write(ADDR_FEAT_SHIFT, 32'h3);
    feat_model = 32'h3;
    reg_write(ADDR_COND_MASK, 32'h1234);
    cond_model = 32'h1234;
    reg_write(ADDR_LAYER_SHIFT + 7, 32'h9);
    layer_model[7] = 32'h9;
    foreach (staged[part]) begin
      staged[part] = $urandom;
      if (part < 7)
        reg_write(weight_address(2, 200, part), staged[part]);
    end
    write_ctrl(MODE_OPERATE | IRQ_ERROR_EN);
    arm();
    make_random_frame();
    expect_random_output();
    ready_mode = READY_LOW;
    push_random_frame(TAG_OUTPUT);
    west_wait_items(4);
    refused_write(ADDR_FEAT_SHIFT, 32'h9);
    west_drain();
    wait_cycles(100);
    refused_write(ADDR_COND_MASK, 32'h7fff);
    refused_write(ADDR_LAYER_SHIFT + 7, 32'he);
    refused_write(ADDR_CMD, CMD_CLEAR);
    refused_write(ADDR_CMD, CMD_START | CMD_FINISH);
    refused_write(weight_address(2, 200, 3), ~staged[3]);
    refused_read(weight_address(2, 200, 3));
    refused_read(aux_address(0, 5, 1));
    check_counters("refusals");
    reg_expect(ADDR_FEAT_SHIFT, feat_model, "FEAT_SHIFT read while busy");
    check_config("refused writes change nothing");
    write_ctrl(MODE_OPERATE | IRQ_ERROR_EN | IRQ_FRAME_EN);
    check_status(ST_BUSY, ST_BUSY | ST_RECEIVING | ST_COEF | ST_NORM_ZERO, "computing");
    check_irq_status("refusals");
    reg_write(ADDR_IRQ_STATUS, IRQ_ERROR);
    check_irq_status("error cleared while busy");
    while (south_valid !== 1'b1)
      @(clk_sample);
    refused_write(weight_address(0, 0, 7), 32'h1);
    refused_read(ADDR_AUX);
    ready_mode = READY_HIGH;
    wait_south_done(DEADLINE_CYCLES);
    frames_done_model++;
    wait_idle();
    check_counters("after the frame");
    reg_write(weight_address(2, 200, 7), staged[7]);
    for (int part = 0; part < 8; part++)
      reg_expect(weight_address(2, 200, part), staged[part], $sformatf("staged part %0d", part));
    for (int part = 0; part < 8; part++)
      reg_expect(weight_address(0, 0, part), 32'h0, "weight row after a refused commit");

    // compute reset arriving in an access: either served or refused with noresp
    for (int offset = 0; offset < 10; offset++) begin
      reg_lock = 1'b1;
      reg_raise(1'b0, ADDR_FEAT_SHIFT, 32'h0);
      wait_ctrl(offset / 2);
      #($urandom_range(4000) / 1000.0);
      compute_reset_assert();
      wait_ack(1'b1);
      data = reg_rdata;
      reg_lower();
      wait_ack(1'b0);
      reg_lock = 1'b0;
      wait_cycles(10);
      compute_reset_release();
      wait_compute_up();
      if (data !== 32'h3 && data !== 32'h0)
        fail($sformatf("read cut by a reset returns %h", data));
      reg_read(ADDR_PORT_STATUS, data);
      if (data[1])
        clear_noresp();
      reg_write(ADDR_FEAT_SHIFT, 32'h3);
      feat_model = 32'h3;
    end

    // test mode: the reset inputs act directly
    @(negedge clk);
    rst_n = 1'b0;
    irq_hold();
    test_mode = 1'b1;
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    models_reset();
    irq_release();
    wait_compute_up();
    test_mode = 1'b0;
    reg_write(ADDR_FEAT_SHIFT, 32'h6);
    feat_model = 32'h6;
    reg_read(ADDR_PORT_STATUS, data);
    if (data[1])
      clear_noresp();
    check_config("after a reset in test mode");
    check_counters("after a reset in test mode");
  endtask

  // ---------------------------------------------------------------------
  // WEIGHT WINDOW AND REGISTER MAP
  function automatic logic [31:0] weight_pattern(input int bank, input int row, input int part);
    logic [31:0] word;
    for (int byte_index = 0; byte_index < 4; byte_index++)
      word[8 * byte_index +: 8] = 8'(4 * part + byte_index + 32 * bank + 3 * row);
    return word;
  endfunction

  task automatic test_weights();
    int          rows [$];
    logic [31:0] data;
    logic [31:0] staging [8];
    logic [13:0] empty [$];
    logic [31:0] patterns [4];
    watchdog_ns = 1.0e6;
    start_bench();

    // register map: read-write fields, read-only registers, unused addresses
    patterns = '{32'hffff_ffff, 32'h0, 32'ha5a5_a5a5, 32'h5a5a_5a5a};
    foreach (patterns[index]) begin
      write_ctrl(patterns[index]);
      reg_write(ADDR_FEAT_SHIFT, patterns[index] ^ 32'h3);
      reg_write(ADDR_COND_MASK, patterns[index] ^ 32'h1);
      for (int layer = 0; layer < 20; layer++)
        reg_write(ADDR_LAYER_SHIFT + 14'(layer), patterns[index] ^ 32'(layer));
      reg_expect(ADDR_CTRL, patterns[index] & 32'h703, "CTRL");
      reg_expect(ADDR_FEAT_SHIFT, (patterns[index] ^ 32'h3) & 32'hf, "FEAT_SHIFT");
      reg_expect(ADDR_COND_MASK, (patterns[index] ^ 32'h1) & 32'h7fff, "COND_MASK");
      for (int layer = 0; layer < 20; layer++)
        reg_expect(ADDR_LAYER_SHIFT + 14'(layer), (patterns[index] ^ 32'(layer)) & 32'hf,
                   $sformatf("LAYER_SHIFT %0d", layer));
    end
    write_ctrl(MODE_OFF);
    reg_write(ADDR_FEAT_SHIFT, 32'h0);
    reg_write(ADDR_COND_MASK, 32'h0);
    for (int layer = 0; layer < 20; layer++)
      reg_write(ADDR_LAYER_SHIFT + 14'(layer), 32'h0);
    foreach (layer_model[index])
      layer_model[index] = '0;
    feat_model = '0;
    cond_model = '0;

    empty = '{14'h0002, 14'h0004, 14'h0008, 14'h000f, 14'h0017, 14'h001f, 14'h0034, 14'h0040,
              14'h0050, 14'h0090, 14'h0110, 14'h0210, 14'h0410, 14'h0810, 14'h0fff, 14'h1400, 14'h1810};
    foreach (empty[index]) begin
      reg_write(empty[index], 32'hffff_ffff);
      reg_expect(empty[index], 32'h0, "unused address");
    end
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    for (logic [13:0] address = ADDR_FRAMES_DONE; address <= ADDR_LAST_LATENCY; address++)
      reg_write(address, 32'hffff_ffff);
    reg_write(ADDR_IRQ_STATUS, 32'hffff_ffff);
    check_reset_values("read-only registers and unused addresses");
    reg_expect(ADDR_PORT_STATUS, 32'h1, "PORT_STATUS");

    // rows with distinct bytes in every bank, then read back
    rows = '{0, 1, 2, 3, 4, 8, 16, 32, 64, 128, 170, 200, 250, 251, 254, 255};
    foreach (rows[index])
      for (int bank = 0; bank < 4; bank++)
        for (int part = 0; part < 8; part++)
          reg_write(weight_address(bank, rows[index], part), weight_pattern(bank, rows[index], part));

    // staging takes parts at any address, a commit goes where part 7 says
    foreach (staging[part]) begin
      staging[part] = $urandom;
      if (part < 7)
        reg_write(weight_address(part % 4, rows[part], part), staging[part]);
    end
    for (int part = 0; part < 7; part++)
      for (int read_part = 0; read_part < 8; read_part++)
        reg_expect(weight_address(part % 4, rows[part], read_part), weight_pattern(part % 4, rows[part], read_part),
                   "reads come from the memory, not the staging register");
    reg_write(weight_address(1, 100, 7), staging[7]);
    for (int part = 0; part < 8; part++)
      reg_expect(weight_address(1, 100, part), staging[part], "commit of a staging register filled elsewhere");

    // the staging register keeps its parts after a commit
    reg_write(weight_address(2, 101, 7), 32'h1357_9bdf);
    for (int part = 0; part < 7; part++)
      reg_expect(weight_address(2, 101, part), staging[part], "staging kept after a commit");
    reg_expect(weight_address(2, 101, 7), 32'h1357_9bdf, "new part 7");
    reg_expect(weight_address(1, 100, 7), staging[7], "earlier commit unchanged");
    foreach (rows[index])
      for (int bank = 0; bank < 4; bank++)
        for (int part = 0; part < 8; part++)
          reg_expect(weight_address(bank, rows[index], part), weight_pattern(bank, rows[index], part),
                     $sformatf("weight bank %0d row %0d part %0d after the commits", bank, rows[index], part));
    check_counters("end");
  endtask

  // ---------------------------------------------------------------------
  // CLOCK STOPPED DURING THE COMPUTE RESET
  task automatic stop_clock();
    clk_hold = 1'b1;
    wait (clk_stopped);
  endtask

  task automatic test_clock_stop();
    logic [31:0] data;
    watchdog_ns = 1.0e6;
    start_bench();
    load_zero_weights();
    write_ctrl(MODE_OPERATE | IRQ_FRAME_EN);
    arm();

    // output waiting with south_ready low, then clk stops
    make_random_frame();
    expect_random_output();
    ready_mode = READY_LOW;
    push_random_frame(TAG_OUTPUT);
    west_drain();
    while (south_valid !== 1'b1)
      @(clk_sample);
    wait_cycles(5);
    stop_clock();
    wait_ctrl(5);
    if (south_valid !== 1'b1)
      fail("south_valid fell when clk stopped");
    compute_reset_assert();
    wait_ctrl(3);
    if (south_valid !== 1'b0)
      fail("south_valid high in reset with clk stopped");

    // the port answers while clk is stopped
    reg_expect(ADDR_ID, ID_VALUE, "ID with clk stopped");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS with clk stopped");
    reg_expect(ADDR_PORT_STATUS, 32'h2, "PORT_STATUS with clk stopped");
    reg_write(ADDR_CTRL, MODE_OPERATE);
    clear_noresp();
    clk_hold = 1'b0;
    wait_cycles(6);
    if (south_valid !== 1'b0)
      fail("south_valid high in reset");
    compute_reset_release();
    wait_compute_up();
    clear_noresp();
    check_reset_values("after a reset with clk stopped");

    // accesses waiting for a stopped clk are answered when the reset comes
    write_ctrl(MODE_OPERATE | IRQ_FRAME_EN);
    stop_clock();
    reg_lock = 1'b1;
    reg_raise(1'b1, ADDR_CTRL, MODE_ENROLL);
    wait_ctrl(10);
    compute_reset_assert();
    wait_ack(1'b1);
    reg_lower();
    wait_ack(1'b0);
    reg_raise(1'b0, ADDR_FEAT_SHIFT, 32'h0);
    wait_ack(1'b1);
    reg_lower();
    wait_ack(1'b0);
    reg_lock = 1'b0;
    reg_expect(ADDR_PORT_STATUS, 32'h2, "PORT_STATUS after accesses cut by the reset");
    clear_noresp();
    clk_hold = 1'b0;
    wait_cycles(5);
    compute_reset_release();
    wait_compute_up();
    wait_cycles(100);
    check_reset_values("stale write not performed");
    reg_expect(ADDR_PORT_STATUS, 32'h1, "PORT_STATUS at the end");

    // pass-through still works with the engine off
    west_gap(10);
    push_random_frame(TAG_NONE);
    west_drain();
    reg_expect(ADDR_ERR_DROP, 0, "disarmed input stage ignores the frame");

    // feature rounding at the largest shift, read back from history slot 0
    check_features(4'hf);
  endtask

  // A frame whose bins sit at and around the rounding points of the shift.
  // After a reset the first frame's features are copied to history slot 0.
  task automatic check_features(input logic [3:0] shift);
    logic [15:0] points [8];
    logic [63:0] row;
    logic [7:0]  expected;
    longint      value;
    string       kind;
    points = '{16'h6000, 16'h4000, 16'hc000, 16'h2000, 16'h4001, 16'hbfff, 16'h7fff, 16'h8000};
    reg_write(ADDR_FEAT_SHIFT, 32'(shift));
    feat_model = 32'(shift);
    write_ctrl(MODE_OPERATE | IRQ_FRAME_EN);
    arm();
    make_random_frame();
    for (int bin = 0; bin < BINS; bin++)
      random_frame[bin] = {points[bin % 8], points[(bin / 8) % 8]};
    expect_random_output();
    ready_mode = READY_HIGH;
    push_random_frame(TAG_OUTPUT);
    west_drain();
    wait_south_done(DEADLINE_CYCLES);
    wait_idle();
    for (int bin = 0; bin < BINS; bin += 4) begin
      read_aux_row(0, 64 + bin / 4, row);
      for (int part = 0; part < 8; part++) begin
        value = longint'($signed(part[0] ? random_frame[bin + part / 2][15:0] : random_frame[bin + part / 2][31:16]));
        expected = sat8(rne(value, int'(shift)));
        kind = part[0] ? "imaginary" : "real";
        if (row[8 * part +: 8] !== expected)
          fail($sformatf("feature of bin %0d (%s part %h) at shift %0d: got %h, expected %h", bin + part / 2,
                         kind, 16'(value), shift, row[8 * part +: 8], expected));
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // ZERO NORM AND THE FINISH AFTER A FRAME
  localparam int CTRL_PERIOD_PS = 5000;
  localparam int TRAIN_CYCLES = 640;        // one-bin frames across the end of an enrollment frame
  localparam int SEARCH_CYCLES = 64;        // west cycles searched for the one that performs an access
  localparam int SEARCH_START = 4;          // first of them, after the request rises

  logic [63:0] sums_reference [64];
  logic [63:0] embed_reference [16];

  function automatic int common_divisor(input int first, input int second);
    int rest;
    while (second != 0) begin
      rest = first % second;
      first = second;
      second = rest;
    end
    return first;
  endfunction

  task automatic check_zero_embedding(input string what);
    logic [63:0] row;
    logic [63:0] first;
    int          rows;
    rows = 0;
    for (int index = 0; index < 16; index++) begin
      read_aux_row(1, 128 + index, row);
      if (row !== 64'h0 && rows == 0)
        first = row;
      rows += (row !== 64'h0);
    end
    if (rows != 0)
      fail($sformatf("%s: %0d of 16 embedding rows not 0, the first %h", what, rows, first));
  endtask

  // Waits for the falling ctrl_clk edge at the given time.
  task automatic wait_ctrl_edge(input real time_ns);
    while ($realtime < time_ns - 0.001)
      @(negedge ctrl_clk);
    if ($realtime > time_ns + 0.001)
      fail($sformatf("ctrl_clk edge at %0.3f ns already passed", time_ns));
  endtask

  // One-bin frames in every cycle of a window that ends at the estimate:
  // those that arrive while the engine is busy are dropped, the others are
  // taken and discarded as short. ERR_DROP then gives the first west cycle
  // whose bin is taken, counted from the frame's last bin.
  task automatic measure_frame_end(input longint estimate, output longint end_cycles);
    logic [31:0] data;
    longint      last;
    longint      first;
    int          dropped;
    last = west_last_cycle;
    first = last + estimate - TRAIN_CYCLES;
    irq_hold();
    west_wait_cycle(first);
    for (int index = 0; index < TRAIN_CYCLES; index++)
      west_push($urandom, 1'b1);
    west_drain();
    wait_idle();
    reg_read(ADDR_ERR_DROP, data);
    dropped = int'(data) - err_drop_model;
    if (dropped <= 0 || dropped >= TRAIN_CYCLES)
      fail($sformatf("%0d of %0d one-bin frames dropped, so the window misses the end of the frame", dropped,
                     TRAIN_CYCLES));
    err_drop_model += dropped;
    err_short_model += TRAIN_CYCLES - dropped;
    irq_event(IRQ_ERROR);
    irq_release();
    reg_expect(ADDR_ERR_SHORT, err_short_model, "one-bin frames after the enrollment frame");
    end_cycles = first + dropped - last;
    note($sformatf("enrollment frame: a bin is taken again %0d cycles after the last bin", end_cycles));
  endtask

  // A guarded write is refused when a frame is taken in the cycle that
  // performs it, and a one-bin frame is taken at once while the engine is
  // idle. Writes raised whole repeats of the clock pattern apart meet the
  // compute side in the same phase, so one-bin frames in the cycles whose
  // search offset has bit N set give bit N of the offset of the cycle that
  // performs the write. A last write with a frame in that cycle alone must
  // be refused. Each write stores the value FEAT_SHIFT already holds.
  task automatic find_access_cycle(input int repeat_ctrl, input int repeat_cycles, output real request_ns,
                                   output longint request_cycle, output longint access_cycle);
    logic [31:0] data;
    real         start_ns;
    longint      start_cycle;
    int          offset;
    int          frames;
    int          refused;
    offset = 0;
    irq_hold();
    @(negedge ctrl_clk);
    request_ns = $realtime;
    for (int trial = 0; trial < 7; trial++) begin
      start_ns = request_ns + trial * repeat_ctrl * CTRL_PERIOD_PS / 1000.0;
      wait_ctrl_edge(start_ns);
      reg_lock = 1'b1;
      reg_we = 1'b1;
      reg_addr = ADDR_FEAT_SHIFT;
      reg_wdata = feat_model;
      access_write = 1'b1;
      reg_req = 1'b1;
      // The cycle count is read just after the edge, past a clk strobe that
      // may fall on the same instant.
      #0.02;
      start_cycle = cycle;
      if (trial == 0)
        request_cycle = cycle;
      else if (start_cycle != request_cycle + longint'(trial) * repeat_cycles)
        fail($sformatf("clock pattern: cycle %0d at a repeat, expected %0d", start_cycle,
                       request_cycle + longint'(trial) * repeat_cycles));
      frames = 0;
      west_wait_cycle(start_cycle + SEARCH_START);
      for (int index = 0; index < SEARCH_CYCLES; index++) begin
        if ((trial < 6) ? index[trial] : (index == offset)) begin
          west_push($urandom, 1'b1);
          frames++;
        end else begin
          west_gap(1);
        end
      end
      wait_ack(1'b1);
      reg_lower();
      wait_ack(1'b0);
      reg_lock = 1'b0;
      west_drain();
      reg_read(ADDR_ERR_BUSY, data);
      refused = int'(data) - err_busy_model;
      if (refused != 0 && refused != 1)
        fail($sformatf("one write counted %0d times in ERR_BUSY", refused));
      err_busy_model += refused;
      err_short_model += frames;
      if (trial < 6)
        offset += refused << trial;
      else if (refused != 1)
        fail($sformatf("write not refused with a frame taken %0d cycles after the request, so no cycle of the search performs it",
                       SEARCH_START + offset));
    end
    irq_event(IRQ_ERROR);
    irq_release();
    reg_expect(ADDR_ERR_SHORT, err_short_model, "one-bin frames of the search");
    reg_expect(ADDR_FEAT_SHIFT, feat_model, "FEAT_SHIFT after the search");
    access_cycle = request_cycle + SEARCH_START + offset;
    note($sformatf("a write raised at %0.3f ns is performed in west cycle %0d, %0d after the request", request_ns,
                   access_cycle, SEARCH_START + offset));
  endtask

  // An enrollment frame after ENROLL_START, placed so that the engine is
  // idle again in the west cycle that performs a write raised a whole
  // number of clock pattern repeats after the search.
  task automatic place_frame_end(input longint end_cycles, input int repeat_cycles, input longint access_cycle,
                                 output longint repeats, output longint idle_cycle);
    send_command(CMD_START);
    repeats = (cycle + 2000 + BINS + end_cycles - access_cycle) / repeat_cycles + 1;
    idle_cycle = access_cycle + repeats * repeat_cycles;
    west_wait_cycle(idle_cycle - end_cycles - (BINS - 1));
    push_case_frame(1, TAG_NONE);
    west_drain();
    if (west_last_cycle != idle_cycle - end_cycles)
      fail($sformatf("last bin in cycle %0d, expected %0d", west_last_cycle, idle_cycle - end_cycles));
  endtask

  // Reads how the one-bin frames since the models were last set fared.
  task automatic read_single_frames(output int dropped, output int taken);
    logic [31:0] data;
    reg_read(ADDR_ERR_DROP, data);
    dropped = int'(data) - err_drop_model;
    reg_read(ADDR_ERR_SHORT, data);
    taken = int'(data) - err_short_model;
    err_drop_model += dropped;
    err_short_model += taken;
  endtask

  // ENROLL_FINISH performed in the first idle cycle after an enrollment
  // frame. A one-bin frame in the cycle before must be dropped, since the
  // frame still runs, and one in the cycle after as well, since the finish
  // runs by then. Either the finish runs on that frame's sums, or it is
  // refused and repeated. A refusal is correct only in the first idle cycle
  // itself, which a second run of the same frame then shows with one-bin
  // frames in that cycle and the one before.
  task automatic finish_at_frame_end(input longint end_cycles, input int repeat_ctrl, input int repeat_cycles,
                                     input real request_ns, input longint request_cycle,
                                     input longint access_cycle);
    logic [31:0] data;
    logic [63:0] row;
    longint      repeats;
    longint      idle_cycle;
    int          refused;
    int          dropped;
    int          taken;
    int          mismatches;
    place_frame_end(end_cycles, repeat_cycles, access_cycle, repeats, idle_cycle);
    irq_hold();
    wait_ctrl_edge(request_ns + repeats * repeat_ctrl * CTRL_PERIOD_PS / 1000.0);
    reg_lock = 1'b1;
    reg_we = 1'b1;
    reg_addr = ADDR_CMD;
    reg_wdata = CMD_FINISH;
    access_write = 1'b1;
    reg_req = 1'b1;
    #0.02;
    if (cycle != request_cycle + repeats * repeat_cycles)
      fail($sformatf("clock pattern: cycle %0d at the finish, expected %0d", cycle,
                     request_cycle + repeats * repeat_cycles));
    west_wait_cycle(idle_cycle - 1);
    west_push($urandom, 1'b1);
    west_gap(1);
    west_push($urandom, 1'b1);
    wait_ack(1'b1);
    reg_lower();
    wait_ack(1'b0);
    reg_lock = 1'b0;
    west_drain();
    reg_read(ADDR_ERR_BUSY, data);
    refused = int'(data) - err_busy_model;
    err_busy_model += refused;
    read_single_frames(dropped, taken);
    irq_event(IRQ_ERROR);
    if (refused == 0) begin
      if (dropped != 2 || taken != 0)
        fail($sformatf("finish not in the first idle cycle after the frame: %0d one-bin frames dropped around it, %0d taken",
                       dropped, taken));
      else
        note("ENROLL_FINISH performed in the first idle cycle after the frame");
      wait_idle();
      irq_event(IRQ_ENROLL);
      irq_release();
    end else begin
      if (refused != 1 || dropped != 1 || taken != 1)
        fail($sformatf("refused finish: %0d refusals, %0d one-bin frames dropped around it, %0d taken", refused,
                       dropped, taken));
      irq_release();
      note("ENROLL_FINISH refused at the end of the frame, and repeated");
      send_command(CMD_FINISH);
    end

    enroll_frames_model = 1;
    reg_expect(ADDR_ENROLL_FRAMES, enroll_frames_model, "ENROLL_FRAMES after a finish at the frame end");
    check_status(ST_COEF, ST_BUSY | ST_COEF | ST_NORM_ZERO, "finish at the frame end");
    mismatches = 0;
    for (int index = 0; index < 16; index++) begin
      read_aux_row(1, 128 + index, row);
      mismatches += (row !== embed_reference[index]);
    end
    if (mismatches != 0)
      fail($sformatf("finish at the frame end: %0d of 16 embedding rows differ from the same frame's finished later",
                     mismatches));
    mismatches = 0;
    for (int index = 0; index < 64; index++) begin
      read_aux_row(1, 160 + index, row);
      mismatches += (row !== sums_reference[index]);
    end
    if (mismatches != 0)
      fail($sformatf("finish at the frame end: %0d of 64 rows of sums differ from the frame's", mismatches));

    if (refused != 0) begin
      place_frame_end(end_cycles, repeat_cycles, access_cycle, repeats, idle_cycle);
      irq_hold();
      west_wait_cycle(idle_cycle - 1);
      west_push($urandom, 1'b1);
      west_push($urandom, 1'b1);
      west_drain();
      wait_idle();
      enroll_frames_model = 1;
      read_single_frames(dropped, taken);
      irq_event(IRQ_ERROR);
      irq_release();
      if (dropped != 1 || taken != 1)
        fail($sformatf("finish refused before the first idle cycle: of one-bin frames in that cycle and the one before %0d dropped, %0d taken",
                       dropped, taken));
    end
  endtask

  task automatic test_zeronorm();
    logic [63:0] sums_or;
    longint      estimate;
    longint      end_cycles;
    int          period_ps;
    int          repeat_ctrl;
    int          repeat_cycles;
    real         request_ns;
    longint      request_cycle;
    longint      access_cycle;
    watchdog_ns = 3.0e6;
    load_case("zeronorm");
    start_bench();
    load_image(USED_ROWS);
    write_config();
    write_ctrl(MODE_ENROLL | IRQ_ENROLL_EN | IRQ_ERROR_EN);
    arm();

    // start and finish in one write: no frames, zero embedding
    send_command(CMD_START | CMD_FINISH);
    check_status(ST_NORM_ZERO, ST_COEF | ST_NORM_ZERO, "START and FINISH together");
    check_zero_embedding("START and FINISH together");
    reg_write(ADDR_IRQ_STATUS, IRQ_ENROLL);

    // after a compute reset the sums count only once ENROLL_START has
    // cleared them, so a finish without one gives the zero embedding
    compute_reset(20);
    write_config();
    write_ctrl(MODE_ENROLL | IRQ_ENROLL_EN | IRQ_ERROR_EN);
    arm();
    send_command(CMD_FINISH);
    check_status(ST_NORM_ZERO, ST_COEF | ST_NORM_ZERO, "finish without ENROLL_START after a reset");
    check_zero_embedding("finish without ENROLL_START after a reset");
    reg_write(ADDR_IRQ_STATUS, IRQ_ENROLL);
    run_enrollment_frame(1);
    estimate = cycle - west_last_cycle;
    send_command(CMD_FINISH);
    check_status(ST_NORM_ZERO, ST_COEF | ST_NORM_ZERO, "frame and finish without ENROLL_START after a reset");
    check_zero_embedding("frame and finish without ENROLL_START after a reset");
    reg_write(ADDR_IRQ_STATUS, IRQ_ENROLL);

    // one enrollment with a non-zero frame gives valid coefficients
    send_command(CMD_START);
    push_case_frame(1, TAG_NONE);
    west_drain();
    measure_frame_end(estimate, end_cycles);
    enroll_frames_model = 1;
    reg_expect(ADDR_ENROLL_FRAMES, enroll_frames_model, "ENROLL_FRAMES");
    sums_or = '0;
    for (int index = 0; index < 64; index++) begin
      read_aux_row(1, 160 + index, sums_reference[index]);
      sums_or |= sums_reference[index];
    end
    if (sums_or == 0)
      fail("frame 1 gives all-zero sums");
    send_command(CMD_FINISH);
    check_status(ST_COEF, ST_COEF | ST_NORM_ZERO, "enrollment with a non-zero frame");
    for (int index = 0; index < 16; index++)
      read_aux_row(1, 128 + index, embed_reference[index]);
    reg_write(ADDR_IRQ_STATUS, IRQ_ENROLL | IRQ_ERROR);

    // the same enrollment with the finish in the first idle cycle
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    repeat_ctrl = period_ps / common_divisor(period_ps, CTRL_PERIOD_PS);
    repeat_cycles = CTRL_PERIOD_PS / common_divisor(period_ps, CTRL_PERIOD_PS);
    find_access_cycle(repeat_ctrl, repeat_cycles, request_ns, request_cycle, access_cycle);
    finish_at_frame_end(end_cycles, repeat_ctrl, repeat_cycles, request_ns, request_cycle, access_cycle);
    check_counters("finish at the frame end");
    reg_write(ADDR_IRQ_STATUS, IRQ_ENROLL | IRQ_ERROR);
    send_command(CMD_CLEAR);

    // a short frame, then all three commands in one write
    irq_hold();
    west_push(32'h1234_5678, 1'b1);
    west_gap(2);
    west_drain();
    err_short_model++;
    irq_event(IRQ_ERROR);
    irq_release();
    reg_expect(ADDR_ERR_SHORT, 1, "one-bin frame");
    send_command(CMD_START | CMD_FINISH | CMD_CLEAR);
    check_counters("three commands");

    // An access refused while the finish runs is cleared with the rest. The
    // wait puts the access past the sums phase of about 70 cycles, some
    // 1,000 cycles into the finish of about 4,400.
    irq_hold();
    reg_write(ADDR_CMD, CMD_START | CMD_FINISH | CMD_CLEAR);
    wait_ctrl(200);
    refused_write(ADDR_FEAT_SHIFT, 32'h9);
    check_status(ST_BUSY, ST_BUSY, "refused write inside the commands");
    wait_idle();
    irq_event(IRQ_ENROLL);
    irq_release();
    err_short_model = 0;
    err_busy_model = 0;
    check_counters("error in the commands before CLEAR_ERRORS");
    check_config("refused write inside the commands");
    check_status(ST_NORM_ZERO, ST_COEF | ST_NORM_ZERO, "three commands");
    reg_write(ADDR_IRQ_STATUS, IRQ_ENROLL | IRQ_ERROR);

    // the case: enrollment with the all-zero frame, then operation
    send_command(CMD_START);
    for (int frame = 0; frame < enroll_count; frame++)
      run_enrollment_frame(frame);
    send_command(CMD_FINISH);
    check_enrollment_result(status_expected[2]);
    check_history(0, 1'b0, "after ENROLL_FINISH");
    write_ctrl(MODE_OPERATE | IRQ_ENROLL_EN | IRQ_ERROR_EN);
    for (int operation = 0; operation < operate_count; operation++)
      run_operation_frame(enroll_count + operation, operation, 1'b1);
    check_counters("end");
    check_irq_status("end");
  endtask

  // ---------------------------------------------------------------------
  // MASK FLOOR
  logic [31:0] floor_list [$];              // MASK_FLOOR of each operation frame
  logic [63:0] mask_rows [$];               // masks before the floor, as aux 1 rows 224 to 239
  logic [31:0] floor_model = '0;

  task automatic load_floor_case();
    logic [255:0] values [$];
    load_case("floor");
    read_hex({case_root, "/floor/floors.hex"}, 8, values);
    floor_list.delete();
    foreach (values[index])
      floor_list.push_back(values[index][31:0]);
    read_hex({case_root, "/floor/expect_mask.hex"}, 16, values);
    mask_rows.delete();
    foreach (values[index])
      mask_rows.push_back(values[index][63:0]);
    if (floor_list.size() != operate_count || mask_rows.size() != 16 * operate_count)
      fail("floor case: floors.hex or expect_mask.hex has the wrong length");
  endtask

  function automatic int case_mask(input int operation, input int bin);
    return int'(mask_rows[16 * operation + bin / 8][8 * (bin % 8) +: 8]);
  endfunction

  task automatic write_floor(input logic [31:0] value);
    reg_write(ADDR_MASK_FLOOR, value);
    floor_model = value & 32'hff;
  endtask

  // The case's south bins against the floor rule, so that the model and the
  // bench agree on it before the engine is compared with either.
  task automatic check_floor_case(input int operation, output int below, output int above);
    int          floor;
    int          applied;
    logic [31:0] expected;
    floor = int'(floor_list[operation]);
    below = 0;
    above = 0;
    for (int bin = 0; bin < BINS; bin++) begin
      applied = (case_mask(operation, bin) < floor) ? floor : case_mask(operation, bin);
      below += (case_mask(operation, bin) < floor);
      above += (case_mask(operation, bin) > floor);
      expected = apply_mask(case_bin(operation, bin), applied);
      if (south_bins[operation * BINS + bin] !== expected)
        fail($sformatf("floor case, frame %0d bin %0d: expected %h, floor rule gives %h", operation, bin,
                       south_bins[operation * BINS + bin], expected));
    end
  endtask

  // The AUX window shows the masks of the mask head, before the floor.
  task automatic check_masks(input int operation);
    logic [63:0] row;
    for (int index = 0; index < 16; index++) begin
      read_aux_row(1, 224 + index, row);
      if (row !== mask_rows[16 * operation + index])
        fail($sformatf("mask row %0d of frame %0d: %h, expected %h", index, operation, row,
                       mask_rows[16 * operation + index]));
    end
  endtask

  // Request rising in the same ctrl_clk cycle as the end of the control reset.
  task automatic control_reset_floor_access(input bit write, input logic [31:0] data, output logic [31:0] rdata);
    control_reset_assert();
    wait_ctrl(2);
    reg_lock = 1'b1;
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    irq_settle = IRQ_SETTLE;
    reg_we = write;
    reg_addr = ADDR_MASK_FLOOR;
    reg_wdata = data;
    access_write = write;
    reg_req = 1'b1;
    wait_ack(1'b1);
    rdata = reg_rdata;
    reg_lower();
    wait_ack(1'b0);
    reg_lock = 1'b0;
  endtask

  task automatic test_mask_floor();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] patterns [6];
    logic [13:0] neighbours [4];
    logic [31:0] expected [BINS];
    int          below;
    int          above;
    int          served;
    watchdog_ns = 1.5e6;
    load_floor_case();
    start_bench();

    // reset value and read-back
    reg_expect(ADDR_MASK_FLOOR, 32'h0, "MASK_FLOOR after reset");
    patterns = '{32'hffff_ffff, 32'h0000_0001, 32'ha5a5_a5a5, 32'h5a5a_5a80, 32'h0000_0100, 32'h0000_00c3};
    foreach (patterns[index]) begin
      write_floor(patterns[index]);
      reg_expect(ADDR_MASK_FLOOR, floor_model, "MASK_FLOOR read back");
    end
    neighbours = '{14'h0006, 14'h0017, 14'h0036, 14'h0116};
    foreach (neighbours[index]) begin
      reg_write(neighbours[index], 32'hffff_ffff);
      reg_expect(neighbours[index], 32'h0, "unused address beside MASK_FLOOR");
    end
    reg_write(ADDR_COND_MASK, 32'hffff_ffff);
    reg_write(ADDR_FEAT_SHIFT, 32'hffff_ffff);
    reg_expect(ADDR_MASK_FLOOR, floor_model, "MASK_FLOOR after writes to its neighbours");
    write_floor(32'h0);
    reg_expect(ADDR_COND_MASK, 32'h7fff, "COND_MASK after a MASK_FLOOR write");
    reg_expect(ADDR_FEAT_SHIFT, 32'hf, "FEAT_SHIFT after a MASK_FLOOR write");
    reg_write(ADDR_COND_MASK, 32'h0);
    reg_write(ADDR_FEAT_SHIFT, 32'h0);

    // first cycle after the control reset, idle
    control_reset_floor_access(1'b1, 32'hffff_ff3c, data);
    floor_model = 32'h3c;
    control_reset_floor_access(1'b0, 32'h0, data);
    if (data !== floor_model)
      fail($sformatf("MASK_FLOOR read in the first cycle after the control reset: %h, expected %h", data,
                     floor_model));
    reg_expect(ADDR_MASK_FLOOR, floor_model, "MASK_FLOOR written in the first cycle after the control reset");
    check_counters("accesses after the control resets");

    load_image(USED_ROWS);
    write_config();
    write_ctrl(MODE_OPERATE | IRQ_FRAME_EN | IRQ_ERROR_EN);
    arm();

    // floor among the masks
    write_floor(floor_list[0]);
    check_floor_case(0, below, above);
    if (below == 0 || above == 0)
      fail($sformatf("floor case, frame 0: %0d masks below and %0d above the floor", below, above));
    run_operation_frame(0, 0, 1'b1);
    reg_write(ADDR_IRQ_STATUS, IRQ_FRAME);
    check_masks(0);
    reg_expect(ADDR_MASK_FLOOR, floor_model, "MASK_FLOOR after a frame");

    // floor above every mask, with writes refused in the receive, the
    // computation and the south output
    write_floor(floor_list[1]);
    check_floor_case(1, below, above);
    if (below != BINS)
      fail($sformatf("floor case, frame 1: %0d masks below the floor", below));
    for (int bin = 0; bin < BINS; bin++)
      expected[bin] = apply_mask(case_bin(1, bin), int'(floor_model));
    expect_frame(expected);
    push_case_frame(1, TAG_OUTPUT);
    west_wait_items(8);
    refused_write(ADDR_MASK_FLOOR, 32'h0);
    reg_expect(ADDR_IRQ_STATUS, IRQ_ERROR, "IRQ_STATUS.error after a refused MASK_FLOOR write", IRQ_ERROR);
    reg_write(ADDR_IRQ_STATUS, IRQ_ERROR);
    west_drain();
    wait_cycles(1000);
    refused_write(ADDR_MASK_FLOOR, 32'h7f);
    reg_expect(ADDR_IRQ_STATUS, IRQ_ERROR, "IRQ_STATUS.error after a refused MASK_FLOOR write", IRQ_ERROR);
    irq_hold();
    control_reset_floor_access(1'b1, 32'h11, data);
    err_busy_model = count_up(err_busy_model);
    irq_event(IRQ_ERROR);
    irq_release();
    reg_expect(ADDR_MASK_FLOOR, floor_model, "MASK_FLOOR read while busy");
    check_counters("refused MASK_FLOOR writes");
    ready_budget = BINS / 2;
    ready_mode = READY_UNTIL;
    while (frame_transfers != BINS / 2 || south_valid !== 1'b1)
      @(clk_sample);
    refused_write(ADDR_MASK_FLOOR, 32'h0);
    reg_expect(ADDR_MASK_FLOOR, floor_model, "MASK_FLOOR read in the south output");
    ready_mode = READY_HIGH;
    wait_south_done(DEADLINE_CYCLES);
    frames_done_model++;
    wait_idle();
    check_counters("after the frame with refused writes");
    check_irq_status("after the frame with refused writes");
    reg_write(ADDR_IRQ_STATUS, IRQ_FRAME | IRQ_ERROR);
    check_masks(1);

    // compute reset in the computation of a frame, then a read at once
    write_floor(32'h99);
    push_case_frame(2, TAG_NONE);
    west_drain();
    wait_cycles(20000);
    check_status(ST_BUSY, ST_BUSY | ST_RECEIVING, "computing");
    @(negedge clk);
    #0.3;
    compute_reset_assert();
    wait_cycles(20);
    compute_reset_release();
    reg_read(ADDR_MASK_FLOOR, data);
    if (data !== 32'h0)
      fail($sformatf("MASK_FLOOR read in the first cycle after the compute reset: %h", data));
    floor_model = '0;
    wait_compute_up();
    reg_read(ADDR_PORT_STATUS, data);
    if (data[1])
      clear_noresp();
    reg_expect(ADDR_MASK_FLOOR, 32'h0, "MASK_FLOOR after a compute reset in a frame");
    check_reset_values("after a compute reset in a frame");

    // the next frame from reset, floor 0
    write_config();
    write_ctrl(MODE_OPERATE | IRQ_FRAME_EN | IRQ_ERROR_EN);
    arm();
    check_floor_case(2, below, above);
    if (floor_list[2] !== 32'h0)
      fail("floor case, frame 2: floor not 0");
    run_operation_frame(2, 2, 1'b1);
    check_masks(2);

    // a write in the first cycle after the compute reset is performed, or
    // refused with noresp
    served = 0;
    for (int offset = 0; offset < 6; offset++) begin
      wait_cycles(offset);
      @(negedge clk);
      compute_reset_assert();
      wait_cycles(8);
      compute_reset_release();
      reg_write(ADDR_MASK_FLOOR, 32'h5c + offset);
      wait_compute_up();
      reg_read(ADDR_MASK_FLOOR, value);
      reg_read(ADDR_PORT_STATUS, data);
      if (!((value == 32'h5c + offset && data[1] == 1'b0) || (value == 32'h0 && data[1] == 1'b1)))
        fail($sformatf("MASK_FLOOR write after the compute reset: MASK_FLOOR %h, PORT_STATUS %h", value, data));
      served += (data[1] == 1'b0);
      if (data[1])
        clear_noresp();
    end
    note($sformatf("MASK_FLOOR writes in the first cycle after the compute reset: %0d of 6 performed", served));
    check_counters("end");
    check_irq_status("end");
  endtask

  // ---------------------------------------------------------------------
  // LONG ENROLLMENT
  // This run is not one of the design's bench runs, so make bench leaves it
  // out, and sign-off runs it as an extra bench of its own: its 8.2 M cycles
  // take longer than the budget of all bench runs together. It is the only
  // run whose root of the sum of squares reaches 2**16, so the only one that
  // takes the normalize shift.
  localparam int LONG_FRAMES = 46;          // fewest saturated frames for a root of 2**16
  localparam int LONG_COEF_SHIFT = 2;

  // Encoder words pass the real and imaginary parts straight through (real
  // weight 1), projection words are all 1 and the coefficient words vary by
  // word and lane.
  function automatic logic [7:0] long_weight(input int word, input int lane);
    if (word < 744)
      return (lane % 2 == 0) ? 8'd1 : 8'd0;
    if (word < 873)
      return 8'd1;
    if (word <= 1000)
      return 8'((word * 37 + lane * 11) % 97 - 48);
    return 8'd0;
  endfunction

  // Rows that repeat the staged parts 0 to 6 need only their part 7.
  task automatic load_long_weights();
    logic [31:0] staged [7];
    logic [31:0] parts [8];
    bit          staged_valid;
    staged_valid = 1'b0;
    for (int bank = 0; bank < 4; bank++)
      for (int row = 0; row < USED_ROWS; row++) begin
        for (int part = 0; part < 8; part++)
          for (int byte_index = 0; byte_index < 4; byte_index++)
            parts[part][8 * byte_index +: 8] = long_weight(4 * row + part / 2, 8 * bank + 4 * (part % 2) + byte_index);
        for (int part = 0; part < 7; part++)
          if (!staged_valid || parts[part] !== staged[part]) begin
            reg_write(weight_address(bank, row, part), parts[part]);
            staged[part] = parts[part];
          end
        staged_valid = 1'b1;
        reg_write(weight_address(bank, row, 7), parts[7]);
      end
  endtask

  task automatic test_long_enroll();
    logic [63:0] row;
    logic [63:0] coef_expected [8];
    watchdog_ns = 1.0e7;
    start_bench();
    load_long_weights();
    reg_write(ADDR_LAYER_SHIFT + 19, LONG_COEF_SHIFT);
    layer_model[19] = LONG_COEF_SHIFT;
    write_ctrl(MODE_ENROLL | IRQ_ENROLL_EN | IRQ_ERROR_EN);
    arm();

    // Full-scale bins give features of 127, and every layer, pool and
    // projection value saturates at 127, so each frame adds 127 to every sum.
    frame_bins.delete();
    for (int bin = 0; bin < BINS; bin++)
      frame_bins.push_back(32'h7fff_7fff);
    send_command(CMD_START);
    for (int frame = 0; frame < LONG_FRAMES; frame++)
      run_enrollment_frame(0);
    for (int index = 0; index < 64; index++) begin
      read_aux_row(1, 160 + index, row);
      if (row !== {2{32'(127 * LONG_FRAMES)}})
        fail($sformatf("sums row %0d: %h, expected %0d in each half", index, row, 127 * LONG_FRAMES));
    end

    // Rows of the reference model for these frames and weights, as printed
    // by model/long_enroll_rows.py. Every sum is 5,842, so d0 = 66,094,
    // k = 1, d = 33,047, rs = 32,491 and every embedding value is 11.
    send_command(CMD_FINISH);
    check_status(ST_COEF, ST_BUSY | ST_COEF | ST_NORM_ZERO, "finish with a root of 2**16 or more");
    for (int index = 0; index < 16; index++) begin
      read_aux_row(1, 128 + index, row);
      if (row !== 64'h0b0b_0b0b_0b0b_0b0b)
        fail($sformatf("embedding row %0d: %h, expected 0b0b0b0b0b0b0b0b", index, row));
    end
    coef_expected = '{64'hff8f_0010_ff87_fefe, 64'h00aa_0021_ff98_0124, 64'hffb0_ff27_ffa8_0029,
                      64'hffc1_0042_ffb8_003a, 64'hffd1_ff48_00d4_004a, 64'hffe2_0063_ffda_005b,
                      64'hfff2_ff69_00f5_ff60, 64'h0003_0084_fffa_007c};
    for (int index = 0; index < 8; index++) begin
      read_aux_row(1, 144 + index, row);
      if (row !== coef_expected[index])
        fail($sformatf("coefficient row %0d: %h, expected %h", index, row, coef_expected[index]));
    end
    wait_ctrl(IRQ_SETTLE);
    if (reg_irq !== 1'b1)
      fail("reg_irq low after ENROLL_FINISH");
    check_irq_status("end");
    check_counters("end");
    check_config("end");
  endtask

  // ---------------------------------------------------------------------
  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    ready_state = seed;
    idle_state = seed;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    foreach (layer_model[index])
      layer_model[index] = '0;
    for (int index = 0; index < 4; index++)
      west_history[index] = '0;
    note($sformatf("clk period %0.3f ns, seed %0d", period_ns, seed));

    case (test_name)
      "workload":      test_workload();
      "compute_reset": test_compute_reset();
      "control_reset": test_control_reset();
      "stalls":        test_stalls();
      "bad_frames":    test_bad_frames();
      "port_reset":    test_port_reset();
      "weights":       test_weights();
      "clock_stop":    test_clock_stop();
      "zeronorm":      test_zeronorm();
      "mask_floor":    test_mask_floor();
      "long_enroll":   test_long_enroll();
      default:         fail({"unknown test ", test_name});
    endcase

    wait_cycles(20);
    if (south_expect.size() != 0 || south_pending != 0)
      fail($sformatf("%0d south bins still expected", south_expect.size()));
    note($sformatf("%0d cycles, %0d south bins", cycle, transfers_total));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
