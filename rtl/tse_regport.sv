// Register port on ctrl_clk with the crossing to the compute domain.
module tse_regport (
  input  logic        ctrl_clk,
  input  logic        rst_direct_n,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        reg_irq,

  output logic        cross_req,
  output logic        cross_we,
  output logic [13:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,         // compute clock domain
  input  logic [31:0] cross_rdata,       // held by the compute side while cross_ack is high
  input  logic        compute_up,        // compute clock domain
  input  logic        irq_level          // compute clock domain
);

  localparam logic [31:0] ID_VALUE = 32'h5453_4531;
  localparam int DOWN_CYCLES = 7;         // longer than the late low pulse of a short compute reset

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_LAUNCH,
    PORT_WAIT,
    PORT_ACK,
    PORT_SETTLE
  } port_state_t;

  port_state_t state;

  logic        ack_sync;
  logic        up_sync;
  logic        irq_sync;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        noresp;
  logic        irq_q;
  logic        local_access;
  logic        status_write;
  logic        launch;
  logic [2:0]  down_count;

  // SYNCHRONIZERS
  tse_sync u_ack_sync (
    .clk (ctrl_clk),
    .d   (cross_ack),
    .q   (ack_sync)
  );

  tse_sync u_up_sync (
    .clk (ctrl_clk),
    .d   (compute_up),
    .q   (up_sync)
  );

  tse_sync u_irq_sync (
    .clk (ctrl_clk),
    .d   (irq_level),
    .q   (irq_sync)
  );

  // COMPUTE DOMAIN DOWN
  // A compute reset shorter than the synchronizer's delay reaches up_sync
  // only after the compute side has left reset, and a request launched in
  // that window is served. A waiting request is therefore refused only once
  // up_sync has been low for DOWN_CYCLES cycles; the compute side serves no
  // request that was already high when it left reset, so up_sync stays low
  // until the refusal.
  always_ff @(posedge ctrl_clk) begin
    if (!rst_n || !rst_direct_n || up_sync) begin
      down_count <= '0;
    end else if (down_count != 3'(DOWN_CYCLES)) begin
      down_count <= down_count + 3'd1;
    end
  end

  // ACCESS SEQUENCE
  // The direct reset holds the sequence from the first edge after the fall,
  // two edges before the synchronous reset acts, so that nothing is launched
  // or answered during a reset. It stays low for two edges at least, and
  // every output of the sequence is a register, so an edge that the fall
  // catches leaves nothing behind.
  assign local_access = (reg_addr[13:1] == 13'd0);
  assign status_write = reg_we && reg_addr[0] && reg_wdata[1];

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n || !rst_direct_n) begin
      state     <= PORT_IDLE;
      ack_q     <= 1'b0;
      rdata_q   <= 32'd0;
      noresp    <= 1'b0;
      cross_req <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (reg_req) begin
            if (local_access) begin
              ack_q <= 1'b1;
              state <= PORT_ACK;
              if (!reg_we) begin
                rdata_q <= reg_addr[0] ? {30'd0, noresp, up_sync} : ID_VALUE;
              end else if (status_write) begin
                noresp <= 1'b0;
              end
            end else if (!up_sync) begin
              noresp <= 1'b1;
              ack_q  <= 1'b1;
              state  <= PORT_ACK;
            end else if (!ack_sync) begin
              state <= PORT_LAUNCH;
            end
          end
        end

        // The held address and data settle a cycle before the request.
        PORT_LAUNCH: begin
          cross_req <= 1'b1;
          state     <= PORT_WAIT;
        end

        PORT_WAIT: begin
          if (ack_sync) begin
            cross_req <= 1'b0;
            ack_q     <= 1'b1;
            state     <= PORT_ACK;
            if (!cross_we) begin
              rdata_q <= cross_rdata;
            end
          end else if (down_count == 3'(DOWN_CYCLES)) begin
            cross_req <= 1'b0;
            noresp    <= 1'b1;
            ack_q     <= 1'b1;
            state     <= PORT_ACK;
          end
        end

        PORT_ACK: begin
          if (!reg_req) begin
            ack_q   <= 1'b0;
            rdata_q <= 32'd0;
            state   <= PORT_SETTLE;
          end
        end

        // Wait for the compute side to drop its acknowledge.
        default: begin
          if (!ack_sync) begin
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // HELD REQUEST
  // The request is held without a reset. It changes only once the compute
  // side has dropped its acknowledge, and never during a reset of this
  // domain, so it is stable whenever the compute side may sample it.
  assign launch = rst_n && rst_direct_n && (state == PORT_IDLE) && reg_req && !local_access && up_sync && !ack_sync;

  always_ff @(posedge ctrl_clk) begin
    if (launch) begin
      cross_we    <= reg_we;
      cross_addr  <= reg_addr;
      cross_wdata <= reg_wdata;
    end
  end

  // INTERRUPT
  always_ff @(posedge ctrl_clk) begin
    if (!rst_n || !rst_direct_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_sync;
    end
  end

  // OUTPUTS
  // The direct reset drops the acknowledge and the interrupt at once, even
  // with ctrl_clk stopped. Read data follows the acknowledge.
  assign reg_ack   = ack_q && rst_direct_n;
  assign reg_irq   = irq_q && rst_direct_n;
  assign reg_rdata = reg_ack ? rdata_q : 32'd0;

endmodule
