// Auxiliary banks: raw bins, history and state (aux 0), state and enrollment (aux 1).
module tse_aux_mem (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        in_we,           // input stage, aux 0
  input  logic [7:0]  in_addr,
  input  logic [63:0] in_wdata,

  input  logic        seq0_ce,
  input  logic        seq0_we,
  input  logic [7:0]  seq0_addr,
  input  logic [63:0] seq0_wdata,
  input  logic        seq1_ce,
  input  logic        seq1_we,
  input  logic [7:0]  seq1_addr,
  input  logic [63:0] seq1_wdata,

  input  logic        embed_busy,
  input  logic        embed_ce,
  input  logic        embed_we,
  input  logic [7:0]  embed_addr,
  input  logic [63:0] embed_wdata,

  input  logic        csr_ce,
  input  logic        csr_bank,
  input  logic [7:0]  csr_addr,

  output logic [63:0] aux0_rdata,
  output logic [63:0] aux1_rdata
);

  logic        aux0_ce;
  logic        aux0_we;
  logic [7:0]  aux0_addr;
  logic [63:0] aux0_wdata;
  logic        aux1_ce;
  logic        aux1_we;
  logic [7:0]  aux1_addr;
  logic [63:0] aux1_wdata;
  logic        embed_owns;

  // AUX 0 PORT
  always_comb begin
    if (in_we) begin
      aux0_ce    = 1'b1;
      aux0_we    = 1'b1;
      aux0_addr  = in_addr;
      aux0_wdata = in_wdata;
    end else if (seq0_ce) begin
      aux0_ce    = 1'b1;
      aux0_we    = seq0_we;
      aux0_addr  = seq0_addr;
      aux0_wdata = seq0_wdata;
    end else begin
      aux0_ce    = csr_ce && !csr_bank;
      aux0_we    = 1'b0;
      aux0_addr  = csr_addr;
      aux0_wdata = seq0_wdata;
    end
  end

  // AUX 1 PORT
  assign embed_owns = embed_busy || embed_ce;

  always_comb begin
    if (embed_owns) begin
      aux1_ce    = embed_ce;
      aux1_we    = embed_we;
      aux1_addr  = embed_addr;
      aux1_wdata = embed_wdata;
    end else if (seq1_ce) begin
      aux1_ce    = 1'b1;
      aux1_we    = seq1_we;
      aux1_addr  = seq1_addr;
      aux1_wdata = seq1_wdata;
    end else begin
      aux1_ce    = csr_ce && csr_bank;
      aux1_we    = 1'b0;
      aux1_addr  = csr_addr;
      aux1_wdata = seq1_wdata;
    end
  end

  tse_sram_256x64 u_aux0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (aux0_ce),
    .we      (aux0_we),
    .addr    (aux0_addr),
    .wdata   (aux0_wdata),
    .rdata   (aux0_rdata)
  );

  tse_sram_256x64 u_aux1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (aux1_ce),
    .we      (aux1_we),
    .addr    (aux1_addr),
    .wdata   (aux1_wdata),
    .rdata   (aux1_rdata)
  );

endmodule
