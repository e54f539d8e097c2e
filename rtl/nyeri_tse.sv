// Nyeri-TSE target-speaker extraction engine, one arrayable block.
module nyeri_tse (
  // COMPUTE CLOCK AND RESET
  input  logic        clk,
  input  logic        rst_n,

  // WEST SPECTRUM INPUT
  input  logic        west_valid,
  input  logic        west_last,
  input  logic [31:0] west_data,

  // EAST SPECTRUM OUTPUT
  output logic        east_valid,
  output logic        east_last,
  output logic [31:0] east_data,

  // SOUTH RESULT STREAM
  output logic        south_valid,
  output logic        south_last,
  output logic [31:0] south_data,
  input  logic        south_ready,

  // REGISTER PORT
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        reg_irq,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
