// ============================================================================
// regs_fabric.sv : AHB-Lite slave and fabric half of the crossing
// ============================================================================

module regs_fabric (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        scan_en,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // crossing, fabric side
  output logic        request,
  output logic [3:0]  request_index,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        core_ready
);

  localparam logic [31:0] ID_VALUE   = 32'h494C_4B01;
  localparam logic [3:0]  INDEX_ID   = 4'd0;
  localparam logic [3:0]  INDEX_LAST = 4'd8;
  localparam logic [2:0]  SIZE_WORD  = 3'b010;

  logic        acknowledge_sync;
  logic        core_ready_sync;

  logic        wait_q;
  logic        error_q;
  logic [3:0]  index_q;
  logic        write_q;

  logic [3:0]  index;
  logic        in_map;
  logic        to_id;
  logic        refused;
  logic        accept;

  logic        transfer_busy;
  logic        core_lost;
  logic        core_done;
  logic        launch;

  logic        load_id;
  logic        load_core;
  logic        rdata_clk;

  // --------------------------------------------------------------- synchronizers
  sync_2ff u_acknowledge_sync (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  sync_2ff u_core_ready_sync (
    .clk (fabric_clk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  // --------------------------------------------------------------- address phase
  assign index   = haddr[5:2];
  assign in_map  = (haddr[11:6] == 6'd0) & (haddr[1:0] == 2'd0) & (index <= INDEX_LAST);
  assign to_id   = index == INDEX_ID;
  assign refused = (hsize != SIZE_WORD) | ~in_map;
  assign accept  = hsel & hready & htrans[1] & ~wait_q;

  // Data phase address, loaded whenever the slave is ready.
  always_ff @(posedge fabric_clk) begin
    if (!wait_q) begin
      index_q <= index;
      write_q <= hwrite;
    end
  end

  // --------------------------------------------------------------- data phase
  assign transfer_busy = wait_q & ~error_q;
  assign core_lost     = transfer_busy & ~core_ready_sync;
  assign core_done     = transfer_busy & core_ready_sync & request & acknowledge_sync;
  assign launch        = transfer_busy & core_ready_sync & ~request & ~acknowledge_sync;

  // wait_q and error_q give hreadyout and hresp: 00 ready, 10 waiting,
  // 11 first ERROR cycle, 01 second ERROR cycle.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      wait_q  <= 1'b0;
      error_q <= 1'b0;
    end else if (!wait_q) begin
      wait_q  <= accept & (refused | ~to_id);
      error_q <= accept & refused;
    end else if (error_q) begin
      wait_q  <= 1'b0;
      error_q <= 1'b1;
    end else if (core_lost) begin
      error_q <= 1'b1;
    end else if (core_done) begin
      wait_q  <= 1'b0;
    end
  end

  // --------------------------------------------------------------- request
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (core_lost | core_done) begin
      request <= 1'b0;
    end
  end

  // Held for the core domain, so never reset.
  always_ff @(posedge fabric_clk) begin
    if (launch) begin
      request_index <= index_q;
      request_write <= write_q;
      request_wdata <= hwdata;
    end
  end

  // --------------------------------------------------------------- read data
  assign load_id   = accept & ~refused & to_id & ~hwrite;
  assign load_core = core_done & ~write_q;

  clock_gate u_rdata_gate (
    .clk         (fabric_clk),
    .enable      (load_id | load_core | ~fabric_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  // The core's read data is selected only under load_core, which follows the
  // synchronized acknowledge, so the bank never samples it while it changes.
  always_ff @(posedge rdata_clk) begin
    hrdata <= load_core ? response_rdata : ID_VALUE;
  end

  // --------------------------------------------------------------- responses
  // Forced from the reset's assertion, before the first clock edge.
  assign hreadyout = ~wait_q | ~fabric_rst_n;
  assign hresp     = error_q & fabric_rst_n;

endmodule
