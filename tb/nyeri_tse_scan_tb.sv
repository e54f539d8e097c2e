// Scan shift through every chain of the gate netlist, against the placement's chain file.
`timescale 1ns / 1ps
module nyeri_tse_scan_tb;

  `include "scan_chains.svh"

  localparam int MARGIN = 128;      // cycles beyond twice the longest chain
  localparam int WINDOW = 64;       // bits that locate a stream
  localparam int FLOP_CHECKS = 16;  // last cycles in which every flop is read
  localparam int CTRL_RATIO = 2;    // clk cycles per ctrl_clk cycle
  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;

  logic        clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ctrl_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = 8'h0;
  logic [7:0]  scan_out;

  logic        east_valid;
  logic        east_last;
  logic [31:0] east_data;
  logic        south_valid;
  logic        south_last;
  logic [31:0] south_data;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        reg_irq;

  nyeri_tse dut (
    .clk, .rst_n,
    .west_valid (1'b0), .west_last (1'b0), .west_data (32'h0),
    .east_valid, .east_last, .east_data,
    .south_valid, .south_last, .south_data, .south_ready (1'b1),
    .ctrl_clk, .ctrl_rst_n,
    .reg_req (1'b0), .reg_we (1'b0), .reg_addr (14'h0), .reg_wdata (32'h0),
    .reg_rdata, .reg_ack, .reg_irq,
    .scan_en, .test_mode, .scan_in, .scan_out
  );

  bit   sent [CHAIN_COUNT][];
  logic seen [CHAIN_COUNT][];
  int   edges [CHAIN_COUNT];
  int   flop_errors [CHAIN_COUNT];
  int   first_wrong [CHAIN_COUNT];
  int   cycles;

  // PATTERN
  // Every chain gets its own seed, so that a stream that arrives on the
  // wrong output can be told apart.
  task automatic make_patterns();
    int longest [2] = '{0, 0};
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest[CHAIN_ON_CTRL[chain]]) longest[CHAIN_ON_CTRL[chain]] = CHAIN_LENGTH[chain];
    end
    cycles = 2 * longest[0] + MARGIN;
    if (CTRL_RATIO * (2 * longest[1] + MARGIN) > cycles) cycles = CTRL_RATIO * (2 * longest[1] + MARGIN);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [31:0] lfsr = 32'h1 + chain * 32'h9E37_79B9;
      int total = CHAIN_ON_CTRL[chain] ? cycles / CTRL_RATIO : cycles;
      sent[chain] = new[total];
      seen[chain] = new[total];
      for (int index = 0; index < total; index++) begin
        sent[chain][index] = lfsr[0];
        lfsr = (lfsr >> 1) ^ (lfsr[0] ? LFSR_TAPS : 32'h0);
      end
    end
  endtask

  // FLOP CHECK
  // Flop p of a chain holds the bit captured p edges before the latest one,
  // inverted once for each flop up to and including itself.
  task automatic check_flops();
    read_flops();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        int index = edges[chain] - 1 - position;
        if (index < 0) continue;
        if (flop_state[chain][position] !== (sent[chain][index] ^ ((position + 1) % 2))) begin
          if (flop_errors[chain] == 0 || position < first_wrong[chain]) first_wrong[chain] = position;
          flop_errors[chain]++;
        end
      end
    end
  endtask

  // STREAM MATCH
  // Finds the chain input and the delay that the output follows, with the
  // last WINDOW bits first and then the whole stream.
  task automatic locate(input int chain, output int source, output int delay, output bit inverted);
    int total = seen[chain].size();
    source = -1;
    delay = 0;
    inverted = 0;
    for (int candidate = 1; candidate <= total - WINDOW; candidate++) begin
      for (int step = 0; step < CHAIN_COUNT; step++) begin
        int input_chain = (chain + step) % CHAIN_COUNT;
        if (CHAIN_ON_CTRL[input_chain] != CHAIN_ON_CTRL[chain]) continue;
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit match = 1;
          for (int index = total - WINDOW; index < total && match; index++) begin
            match = seen[chain][index] === (sent[input_chain][index - candidate] ^ polarity[0]);
          end
          for (int index = candidate; index < total - WINDOW && match; index++) begin
            match = seen[chain][index] === (sent[input_chain][index - candidate] ^ polarity[0]);
          end
          if (match) begin
            source = input_chain;
            delay = candidate;
            inverted = polarity[0];
            return;
          end
        end
      end
    end
  endtask

  // SHIFT
  // ctrl_clk pulses at half the rate of clk, so that a chain on the other
  // clock, or one that mixes both, shows a wrong length.
  initial begin
    automatic int failures = 0;
    make_patterns();
    $display("SCAN shifting %0d cycles of clk and %0d of ctrl_clk", cycles, cycles / CTRL_RATIO);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      automatic bit ctrl_pulse = (cycle % CTRL_RATIO) == CTRL_RATIO - 1;
      #2ns;
      if (cycle >= cycles - FLOP_CHECKS) check_flops();
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_ON_CTRL[chain] && !ctrl_pulse) continue;
        seen[chain][edges[chain]] = scan_out[chain];
        scan_in[chain] = sent[chain][edges[chain]];
      end
      #3ns;
      clk = 1'b1;
      ctrl_clk = ctrl_pulse;
      #5ns;
      clk = 1'b0;
      ctrl_clk = 1'b0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (!CHAIN_ON_CTRL[chain] || ctrl_pulse) edges[chain]++;
      end
    end

    // REPORT
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int source;
      int delay;
      bit inverted;
      automatic bit expect_inverted = CHAIN_LENGTH[chain] % 2;
      automatic string problems [$];
      locate(chain, source, delay, inverted);
      if (source < 0) problems.push_back("output follows no input");
      if (source >= 0 && source != chain) problems.push_back($sformatf("output follows scan_in[%0d]", source));
      if (source >= 0 && delay != CHAIN_LENGTH[chain]) problems.push_back("length differs");
      if (source >= 0 && inverted != expect_inverted) problems.push_back("polarity differs");
      if (flop_errors[chain] != 0) begin
        problems.push_back($sformatf("%0d flop readings wrong, first at position %0d", flop_errors[chain], first_wrong[chain]));
      end
      $write("SCAN chain %0d on %s: expected %0d %s, measured %s, %s", chain,
             CHAIN_ON_CTRL[chain] ? "ctrl_clk" : "clk", CHAIN_LENGTH[chain],
             expect_inverted ? "inverting" : "not inverting",
             source < 0 ? "none" : $sformatf("%0d %s", delay, inverted ? "inverting" : "not inverting"),
             problems.size() == 0 ? "PASS" : "FAIL");
      foreach (problems[index]) $write("%s %s", index == 0 ? ":" : ",", problems[index]);
      $write("\n");
      if (problems.size() != 0) failures++;
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAIN_COUNT);
      $error("scan chains broken");
    end
    $finish;
  end

endmodule
