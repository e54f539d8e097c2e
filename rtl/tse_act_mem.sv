// Activation banks A and B.
module tse_act_mem (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         in_we,          // input stage, bank A
  input  logic [7:0]   in_addr,
  input  logic [127:0] in_wdata,

  input  logic         rd_ce,
  input  logic         rd_bank,
  input  logic [7:0]   rd_addr,
  input  logic         wr_we,
  input  logic         wr_bank,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_wdata,

  output logic [127:0] rd_data
);

  logic         rd_bank_q;
  logic [127:0] macro_rdata [2];

  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic         input_write;
    logic         engine_write;
    logic         engine_read;
    logic         bank_ce;
    logic [7:0]   bank_addr;
    logic [127:0] bank_wdata;

    assign input_write  = (k == 0) && in_we;
    assign engine_write = wr_we && wr_bank == 1'(k);
    assign engine_read  = rd_ce && rd_bank == 1'(k);
    assign bank_ce      = input_write || engine_write || engine_read;
    assign bank_addr    = input_write ? in_addr : (engine_write ? wr_addr : rd_addr);
    assign bank_wdata   = input_write ? in_wdata : wr_wdata;

    tse_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_ce),
      .we      (input_write || engine_write),
      .addr    (bank_addr),
      .wdata   (bank_wdata),
      .rdata   (macro_rdata[k])
    );
  end

  always_ff @(posedge clk) begin
    rd_bank_q <= rd_bank;
  end

  assign rd_data = rd_bank_q ? macro_rdata[1] : macro_rdata[0];

endmodule
