// ============================================================================
// regs_core.sv : core half of the register crossing
// ============================================================================

module regs_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_rst_n,

  // crossing, core side
  input  logic        request,
  input  logic        request_write,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        core_ready,

  // register file access
  output logic        access,
  input  logic [31:0] access_rdata
);

  logic request_sync;
  logic fabric_up;

  // --------------------------------------------------------------- synchronizers
  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  sync_2ff u_fabric_reset_sync (
    .clk (clk),
    .d   (fabric_rst_n),
    .q   (fabric_up)
  );

  // --------------------------------------------------------------- handshake
  // A request that was high during the core reset may be stale, so the core
  // side takes requests only after it has seen the request low. The fabric
  // side reads core_ready as the core's reset state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else if (!request_sync) begin
      core_ready <= 1'b1;
    end
  end

  // no new access in either domain's reset
  assign access = rst_n & core_ready & request_sync & fabric_up & ~acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // --------------------------------------------------------------- read data
  // Held for the fabric domain, so never reset.
  always_ff @(posedge clk) begin
    if (access & ~request_write) begin
      response_rdata <= access_rdata;
    end
  end

endmodule
