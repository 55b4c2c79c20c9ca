// ============================================================================
// itx_tpose.sv : four transpose slots of 256 words
// ============================================================================

module itx_tpose (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // column side writes
  input  logic        write_valid,
  input  logic [1:0]  write_slot,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,

  // loader reads, data three cycles after the request
  input  logic        read_valid,
  input  logic [1:0]  read_slot,
  input  logic [7:0]  read_addr,
  output logic [63:0] read_data,

  output logic        busy
);

  // ------------------------------------------------------------------ request registers
  // Requests are registered next to the macros, which sit at the die edge.
  logic        write_q;
  logic [1:0]  write_slot_q;
  logic [7:0]  write_addr_q;
  logic [63:0] write_data_q;
  logic        read_q;
  logic [1:0]  read_slot_q;
  logic [7:0]  read_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q  <= 1'b0;
    end else begin
      write_q <= write_valid;
      read_q  <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_slot_q <= write_slot;
    write_addr_q <= write_addr;
    write_data_q <= write_data;
    read_slot_q  <= read_slot;
    read_addr_q  <= read_addr;
  end

  // ------------------------------------------------------------------ macros
  logic [3:0][63:0] slot_rdata;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic       slot_write;
    logic       slot_read;
    logic [7:0] slot_addr;

    assign slot_write = write_q && (write_slot_q == 2'(s));
    assign slot_read  = read_q && (read_slot_q == 2'(s));
    assign slot_addr  = slot_write ? write_addr_q : read_addr_q;

    sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (slot_write | slot_read),
      .write   (slot_write),
      .addr    (slot_addr),
      .wdata   (write_data_q),
      .rdata   (slot_rdata[s])
    );
  end

  // ------------------------------------------------------------------ read data
  // Macro output arrives late in the cycle, so it is registered before use.
  logic       read_pending;
  logic [1:0] read_pending_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    read_pending_slot <= read_slot_q;
    if (read_pending) begin
      read_data <= slot_rdata[read_pending_slot];
    end
  end

  assign busy = write_q || read_q || read_pending;

  // ------------------------------------------------------------------ checks
  one_port_per_slot : assert property (@(posedge clk) disable iff (!rst_n)
    (write_q && read_q) |-> (write_slot_q != read_slot_q));

endmodule
