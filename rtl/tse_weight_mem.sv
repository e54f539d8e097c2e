// Four weight banks with row registers and slice selects.
module tse_weight_mem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         seq_ce,
  input  logic [7:0]   seq_row,
  input  logic [1:0]   seq_slice,      // word & 3 of the step at the group inputs

  input  logic         csr_ce,
  input  logic         csr_we,
  input  logic [1:0]   csr_bank,
  input  logic [7:0]   csr_row,
  input  logic [2:0]   csr_part,
  input  logic [255:0] staging,

  output logic [255:0] weight,         // group g at [64g +: 64]
  output logic [31:0]  csr_rdata
);

  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [7:0]        bank_addr;
  logic [3:0]        read_q;
  logic [3:0]        row_clk;
  logic [3:0][255:0] row_bus;

  assign bank_addr = csr_ce ? csr_row : seq_row;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic [255:0] macro_rdata;
    logic [255:0] row_q;

    assign bank_ce[k] = seq_ce || (csr_ce && csr_bank == 2'(k));
    assign bank_we[k] = csr_ce && csr_we && csr_bank == 2'(k);

    tse_sram_256x256 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_ce[k]),
      .we      (bank_we[k]),
      .addr    (bank_addr),
      .wdata   (staging),
      .rdata   (macro_rdata)
    );

    // ROW REGISTER
    // It loads only in the cycle after a read, because the macro output is
    // unknown otherwise.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_q[k] <= 1'b0;
      end else begin
        read_q[k] <= bank_ce[k] && !bank_we[k];
      end
    end

    tse_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (read_q[k] || !rst_n),
      .test_enable (scan_en),
      .gclk        (row_clk[k])
    );

    always_ff @(posedge row_clk[k]) begin
      if (read_q[k]) begin
        row_q <= macro_rdata;
      end
    end

    // SLICE SELECT
    assign row_bus[k]           = row_q;
    assign weight[64 * k +: 64] = row_q[64 * seq_slice +: 64];
  end

  // READBACK
  // The register port's part is registered once between the banks and the
  // CSRs, since the four row registers lie spread along the macro row.
  always_ff @(posedge clk) begin
    csr_rdata <= row_bus[csr_bank][32 * csr_part +: 32];
  end

endmodule
