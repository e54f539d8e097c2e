`timescale 1ns/1ps

module nyeri_tse_power_tb;

  // REGISTER MAP
  localparam logic [13:0] ADDR_ID          = 14'h0000;
  localparam logic [13:0] ADDR_CTRL        = 14'h0010;
  localparam logic [13:0] ADDR_CMD         = 14'h0011;
  localparam logic [13:0] ADDR_STATUS      = 14'h0012;
  localparam logic [13:0] ADDR_IRQ_STATUS  = 14'h0013;
  localparam logic [13:0] ADDR_FRAMES_DONE = 14'h0018;
  localparam logic [13:0] ADDR_WEIGHT      = 14'h2000;

  localparam logic [31:0] ID_VALUE = 32'h5453_4531;

  localparam int CMD_START    = 1;
  localparam int CMD_FINISH   = 2;
  localparam int MODE_ENROLL  = 1;
  localparam int MODE_OPERATE = 2;
  localparam int IRQ_FRAME_EN = 32'h100;

  localparam int BINS = 128;
  localparam int USED_ROWS = 251;
  localparam int ACK_TIMEOUT = 200;         // ctrl_clk cycles
  localparam int FRAME_TIMEOUT = 318000;    // clk cycles
  localparam int SETTLE_CYCLES = 2000;      // after the last mask out, before the idle window
  localparam int IDLE_CYCLES = 21200;       // 20 us at 1.06 GHz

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
  logic        south_ready = 1'b1;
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
  string case_root = "tests/cases";
  int    error_count = 0;
  real   period_ns = 0.943;
  real   watchdog_ns = 3.0e6;

  task automatic fail(input string message);
    error_count++;
    $display("ERROR %0t ps: %s", $time, message);
    $error("%s", message);
  endtask

  // CLOCKS
  // Inputs change on falling edges and outputs are read at a strobe 100 ps
  // ahead of each rising edge, as in the main testbench.
  event   clk_sample;
  event   ctrl_sample;
  longint cycle = 0;
  real    clk_high_ns;
  real    clk_low_ns;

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
    end
  end

  initial begin
    #1.37;
    forever begin
      #2.4;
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

  // CASE FILES
  logic [255:0] image [1024];
  logic [47:0]  config_list [$];
  logic [31:0]  frame_bins [$];
  logic [31:0]  south_bins [$];
  int           enroll_count = -1;
  int           operate_count = 0;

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
      if (length == 0 || (length >= 2 && line.substr(0, 1) == "//"))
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
    foreach (values[index])
      config_list.push_back(values[index][47:0]);

    read_hex({folder, "frames.hex"}, 8, values);
    foreach (values[index])
      frame_bins.push_back(values[index][31:0]);

    read_hex({folder, "expect_south.hex"}, 8, values);
    foreach (values[index])
      south_bins.push_back(values[index][31:0]);

    handle = $fopen({folder, "case.txt"}, "r");
    if (handle == 0) begin
      fail({"cannot open ", folder, "case.txt"});
      return;
    end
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
    if (enroll_count < 0 || operate_count < 1)
      fail({folder, "case.txt: no frame counts"});
    if (frame_bins.size() != BINS * (enroll_count + operate_count) || south_bins.size() != BINS * operate_count)
      fail($sformatf("%s: %0d bins and %0d expected bins", name, frame_bins.size(), south_bins.size()));
  endtask

  // WEST DRIVER
  // Between frames the west inputs hold the last bin with valid low, as a
  // quiet upstream source does.
  logic [33:0] west_queue [$];
  longint      last_bin_cycle = -1;
  real         last_bin_ns = 0.0;

  always @(negedge clk) begin
    logic [33:0] item;
    if (west_queue.size() > 0) begin
      item = west_queue.pop_front();
      {west_valid, west_last, west_data} = item;
    end else begin
      west_valid = 1'b0;
      west_last = 1'b0;
    end
  end

  always @(clk_sample)
    if (west_valid === 1'b1 && west_last === 1'b1) begin
      last_bin_cycle = cycle;
      last_bin_ns = $realtime + 0.1;
    end

  task automatic push_frame(input int frame);
    for (int bin = 0; bin < BINS; bin++)
      west_queue.push_back({1'b1, 1'(bin == BINS - 1), frame_bins[frame * BINS + bin]});
  endtask

  task automatic west_drain();
    while (west_queue.size() > 0)
      @(negedge clk);
    @(clk_sample);
  endtask

  // SOUTH MONITOR
  logic [31:0] south_expect [$];
  int          south_seen = 0;
  longint      last_mask_cycle = -1;
  real         last_mask_ns = 0.0;

  always @(clk_sample) begin
    if (rst_n === 1'b1 && south_valid === 1'b1 && south_ready === 1'b1) begin
      if (south_expect.size() == 0)
        fail("south transfer with no bin expected");
      else if (south_data !== south_expect.pop_front())
        fail($sformatf("south bin %0d differs: %h", south_seen, south_data));
      south_seen++;
      if (south_last === 1'b1) begin
        last_mask_cycle = cycle;
        last_mask_ns = $realtime + 0.1;
      end
    end
  end

  // REGISTER PORT MASTER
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
  endtask

  task automatic reg_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    @(negedge ctrl_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_ack(1'b1);
    rdata = reg_rdata;
    @(negedge ctrl_clk);
    reg_req = 1'b0;
    wait_ack(1'b0);
  endtask

  task automatic reg_write(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [13:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int poll = 0; poll < 20000; poll++) begin
      reg_read(ADDR_STATUS, status);
      if (status[0] === 1'b0)
        return;
      repeat (20) @(ctrl_sample);
    end
    fail("STATUS.busy stays 1");
  endtask

  // FRAMES
  task automatic enroll_frame(input int frame);
    push_frame(frame);
    west_drain();
    wait_idle();
  endtask

  // An operation frame with the register port left quiet until its last
  // mask is out.
  task automatic operate_frame(input int frame, input int operation);
    longint started;
    for (int bin = 0; bin < BINS; bin++)
      south_expect.push_back(south_bins[operation * BINS + bin]);
    push_frame(frame);
    west_drain();
    started = cycle;
    while (south_expect.size() > 0) begin
      @(clk_sample);
      if (cycle - started > FRAME_TIMEOUT) begin
        fail($sformatf("operation frame %0d: %0d bins missing", operation, south_expect.size()));
        break;
      end
    end
  endtask

  // MAIN
  initial begin
    logic [31:0] data;
    real         frame_from_ns;
    real         frame_to_ns;
    real         idle_from_ns;
    real         idle_to_ns;

    void'($value$plusargs("cases=%s", case_root));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    clk_high_ns = $itor($rtoi(period_ns * 1000.0) / 2) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    load_case("workload");

    // reset
    #0.2;
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    wait_cycles(11);
    repeat (3) @(ctrl_sample);
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    reg_read(ADDR_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h", data));
    wait_cycles(10);

    // weights and configuration
    for (int bank = 0; bank < 4; bank++)
      for (int row = 0; row < USED_ROWS; row++)
        for (int part = 0; part < 8; part++)
          reg_write(ADDR_WEIGHT | 14'(bank << 11) | 14'(row << 3) | 14'(part),
                    image[bank * 256 + row][32 * part +: 32]);
    foreach (config_list[index])
      reg_write(config_list[index][45:32], config_list[index][31:0]);

    // arm the input stage with the tail of a frame
    reg_write(ADDR_CTRL, MODE_ENROLL);
    for (int bin = 0; bin < 5; bin++)
      west_queue.push_back({1'b1, 1'(bin == 4), frame_bins[bin]});
    west_drain();
    wait_cycles(4);

    // enrollment
    reg_write(ADDR_CMD, CMD_START);
    wait_idle();
    for (int frame = 0; frame < enroll_count; frame++)
      enroll_frame(frame);
    reg_write(ADDR_CMD, CMD_FINISH);
    wait_idle();

    // operation; the last frame is the one measured
    reg_write(ADDR_CTRL, MODE_OPERATE | IRQ_FRAME_EN);
    for (int operation = 0; operation < operate_count; operation++) begin
      operate_frame(enroll_count + operation, operation);
      if (operation < operate_count - 1) begin
        wait_idle();
        reg_write(ADDR_IRQ_STATUS, 1);
      end
    end
    frame_from_ns = last_bin_ns;
    frame_to_ns = last_mask_ns;

    // idle: clocks running, nothing in flight, register port quiet
    wait_cycles(SETTLE_CYCLES);
    idle_from_ns = $realtime + 0.1;
    wait_cycles(IDLE_CYCLES);
    idle_to_ns = $realtime + 0.1;

    reg_read(ADDR_FRAMES_DONE, data);
    if (data !== operate_count)
      fail($sformatf("FRAMES_DONE reads %0d", data));
    reg_read(ADDR_STATUS, data);
    if (data[0] !== 1'b0)
      fail("STATUS.busy after the idle window");

    $display("FIGURE frame_cycles %0d", last_mask_cycle - last_bin_cycle);
    $display("FIGURE frame_from_ns %0.3f", frame_from_ns);
    $display("FIGURE frame_to_ns %0.3f", frame_to_ns);
    $display("FIGURE idle_from_ns %0.3f", idle_from_ns);
    $display("FIGURE idle_to_ns %0.3f", idle_to_ns);
    if (south_seen != BINS * operate_count)
      fail($sformatf("%0d south bins, expected %0d", south_seen, BINS * operate_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
