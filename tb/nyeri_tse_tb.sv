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
  bit         idle_last_random = 1'b1;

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
      west_valid = 1'b0;
      west_last = idle_last_random ? 1'($urandom) : 1'b0;
      west_data = $urandom;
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

  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH:   south_ready = 1'b1;
      READY_LOW:    south_ready = 1'b0;
      READY_RANDOM: south_ready = ($urandom_range(99) < ready_percent);
      READY_TOGGLE: south_ready = !south_ready;
      READY_UNTIL:  south_ready = (frame_transfers < ready_budget);
      default: begin
        if (burst_left == 0) begin
          south_ready = !south_ready;
          burst_left = south_ready ? $urandom_range(40, 1) : $urandom_range(60, 1);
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

  task automatic test_control_reset();
    logic [31:0] data;
    logic [31:0] values [2];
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

    empty = '{14'h0002, 14'h0004, 14'h0008, 14'h000f, 14'h0016, 14'h0017, 14'h001f, 14'h0034, 14'h0040,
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
  // ZERO NORM
  task automatic test_zeronorm();
    logic [63:0] row;
    logic [63:0] sums_or;
    bit          sums_nonzero;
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
    for (int index = 0; index < 16; index++) begin
      read_aux_row(1, 128 + index, row);
      if (row !== 64'h0)
        fail($sformatf("embedding row %0d %h without frames", index, row));
    end
    reg_write(ADDR_IRQ_STATUS, IRQ_ENROLL);

    // one enrollment with a non-zero frame gives valid coefficients
    send_command(CMD_START);
    run_enrollment_frame(1);
    sums_or = '0;
    for (int index = 0; index < 64; index++) begin
      read_aux_row(1, 160 + index, row);
      sums_or |= row;
    end
    sums_nonzero = (sums_or != 0);
    send_command(CMD_FINISH);
    if (sums_nonzero)
      check_status(ST_COEF, ST_COEF | ST_NORM_ZERO, "enrollment with a non-zero frame");
    else
      check_status(ST_NORM_ZERO, ST_COEF | ST_NORM_ZERO, "enrollment with zero sums");
    reg_write(ADDR_IRQ_STATUS, IRQ_ENROLL);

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
  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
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
