// Four-state check that no control output of the block is unknown after reset.
`timescale 1ns / 1ps
module nyeri_tse_xcheck_tb;

  localparam real CLK_HALF_NS = 0.4715;
  localparam real CTRL_HALF_NS = 2.5;

  logic        clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        clk_run = 1'b1;
  logic        rst_n = 1'b0;
  logic        ctrl_rst_n = 1'b0;
  logic        west_valid = 1'b0;
  logic        west_last = 1'b0;
  logic [31:0] west_data = 32'h0;
  logic        south_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [13:0] reg_addr = 14'h0;
  logic [31:0] reg_wdata = 32'h0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h0;

  logic        east_valid;
  logic        east_last;
  logic [31:0] east_data;
  logic        south_valid;
  logic        south_last;
  logic [31:0] south_data;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        reg_irq;
  logic [7:0]  scan_out;

  int    errors = 0;
  bit    skip_reset;
  string reset_start = "test_mode";

  nyeri_tse dut (
    .clk, .rst_n,
    .west_valid, .west_last, .west_data,
    .east_valid, .east_last, .east_data,
    .south_valid, .south_last, .south_data, .south_ready,
    .ctrl_clk, .ctrl_rst_n,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_rdata, .reg_ack, .reg_irq,
    .scan_en, .test_mode, .scan_in, .scan_out
  );

  // CLOCKS
  always #(CLK_HALF_NS * 1ns) clk = clk_run ? ~clk : clk;
  always #(CTRL_HALF_NS * 1ns) ctrl_clk = ~ctrl_clk;

  // CHECKS
  task automatic expect_known(input string when);
    if ($isunknown({south_valid, reg_ack, reg_irq, reg_rdata, scan_out})) begin
      $display("XCHECK FAIL %s: south_valid %b reg_ack %b reg_irq %b reg_rdata %h scan_out %h",
               when, south_valid, reg_ack, reg_irq, reg_rdata, scan_out);
      errors++;
    end
    if ($isunknown({east_valid, east_last})) begin
      $display("XCHECK FAIL %s: east_valid %b east_last %b", when, east_valid, east_last);
      errors++;
    end
    if (south_valid === 1'b1 && $isunknown({south_last, south_data})) begin
      $display("XCHECK FAIL %s: south bin unknown while valid", when);
      errors++;
    end
  endtask

  task automatic access(input bit write, input logic [13:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    int cycles;
    @(negedge ctrl_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < 400) begin
      @(posedge ctrl_clk);
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      $display("XCHECK FAIL access 0x%h: no acknowledge, reg_ack %b", address, reg_ack);
      errors++;
    end
    rdata = reg_rdata;
    @(negedge ctrl_clk);
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < 400) begin
      @(posedge ctrl_clk);
      cycles++;
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    skip_reset = $test$plusargs("skip_reset");
    void'($value$plusargs("reset=%s", reset_start));

    // Both domains in reset with every input known and no traffic, so that
    // every functional clock-gate enable is low while the resets act.
    // +reset=test_mode bypasses the synchronizers for the first edges. The
    // functional starts keep test_mode low throughout, so that the
    // synchronizers alone, whose delay stages stay unknown for the first two
    // edges of the reset, bring every register out of its unknown start.
    // They release one domain four ctrl_clk cycles before the other.
    if (!skip_reset) begin
      case (reset_start)
        "test_mode": begin
          test_mode = 1'b1;
          repeat (4) @(posedge ctrl_clk);
          test_mode = 1'b0;
          repeat (8) @(posedge ctrl_clk);
        end
        "compute_first": begin
          repeat (12) @(posedge ctrl_clk);
          rst_n = 1'b1;
          repeat (4) @(posedge ctrl_clk);
          expect_known("compute domain released first");
        end
        "control_first": begin
          repeat (12) @(posedge ctrl_clk);
          ctrl_rst_n = 1'b1;
          repeat (4) @(posedge ctrl_clk);
          expect_known("control domain released first");
        end
        default: begin
          $display("XCHECK FAIL unknown reset start %s", reset_start);
          errors++;
        end
      endcase
    end
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    repeat (4) @(posedge ctrl_clk);
    expect_known("after reset");

    access(1'b0, 14'h0000, 32'h0, value);
    if (value !== 32'h54534531) begin
      $display("XCHECK FAIL ID read %h", value);
      errors++;
    end
    access(1'b0, 14'h0012, 32'h0, value);
    if ($isunknown(value)) begin
      $display("XCHECK FAIL STATUS read %h", value);
      errors++;
    end
    expect_known("after register reads");

    // Compute reset with clk stopped while ctrl_clk runs: the port must
    // still answer, with noresp, and south_valid must stay low.
    @(negedge clk);
    clk_run = 1'b0;
    rst_n = 1'b0;
    #20ns;
    expect_known("compute reset, clock stopped");
    if (south_valid !== 1'b0) begin
      $display("XCHECK FAIL south_valid %b with the compute domain in reset", south_valid);
      errors++;
    end
    access(1'b0, 14'h0012, 32'h0, value);
    if (value !== 32'h0) begin
      $display("XCHECK FAIL STATUS read during compute reset %h", value);
      errors++;
    end
    access(1'b0, 14'h0001, 32'h0, value);
    if (value[1] !== 1'b1) begin
      $display("XCHECK FAIL PORT_STATUS.noresp not set: %h", value);
      errors++;
    end
    expect_known("access during compute reset");

    clk_run = 1'b1;
    #5ns;
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    expect_known("compute reset released");
    access(1'b0, 14'h0012, 32'h0, value);
    if ($isunknown(value)) begin
      $display("XCHECK FAIL STATUS after compute reset %h", value);
      errors++;
    end

    // Control reset alone.
    ctrl_rst_n = 1'b0;
    repeat (3) @(posedge ctrl_clk);
    expect_known("control reset");
    ctrl_rst_n = 1'b1;
    repeat (4) @(posedge ctrl_clk);
    expect_known("control reset released");

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d", errors);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

  initial begin
    #20us;
    $display("XCHECK FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
