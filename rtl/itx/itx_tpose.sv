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
  output logic        read_grant,
  input  logic [1:0]  read_slot,
  input  logic [7:0]  read_addr,
  output logic [63:0] read_data,

  // R residuals of ACT CUs, written into and read from their own slots
  input  logic        park_write_valid,
  input  logic [1:0]  park_write_slot,
  input  logic [7:0]  park_write_addr,
  input  logic [63:0] park_write_data,
  input  logic        park_read_valid,
  output logic        park_read_grant,
  input  logic [1:0]  park_read_slot,
  input  logic [7:0]  park_read_addr,
  output logic [63:0] park_read_data,

  output logic        busy
);

  // ------------------------------------------------------------------ request registers
  // Requests are registered next to the macros, which sit at the die edge,
  // with their slots decoded, so that each macro's selects leave registers
  // directly. An R write goes into the slot that the loader may still be
  // reading for later rows of the same CU, and that the R stream may start
  // to read, so it takes the slot first and the read is repeated in the
  // next cycle.
  logic [3:0]      write_q;
  logic [7:0]      write_addr_q;
  logic [63:0]     write_data_q;
  logic [3:0]      read_q;
  logic [1:0]      read_slot_q;
  logic [7:0]      read_addr_q;
  logic [3:0]      park_write_q;
  logic [3:0][3:0] park_lane_q;
  logic [7:0]      park_write_addr_q;
  logic [63:0]     park_write_data_q;
  logic [3:0]      park_read_q;
  logic [1:0]      park_read_slot_q;
  logic [7:0]      park_read_addr_q;

  assign read_grant      = !(park_write_valid && park_write_slot == read_slot);
  assign park_read_grant = !(park_write_valid && park_write_slot == park_read_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q      <= 4'b0000;
      read_q       <= 4'b0000;
      park_write_q <= 4'b0000;
      park_read_q  <= 4'b0000;
      park_lane_q  <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        write_q[s]      <= write_valid && (write_slot == 2'(s));
        read_q[s]       <= read_valid && read_grant && (read_slot == 2'(s));
        park_write_q[s] <= park_write_valid && (park_write_slot == 2'(s));
        park_lane_q[s]  <= {4{park_write_valid && (park_write_slot == 2'(s))}};
        park_read_q[s]  <= park_read_valid && park_read_grant && (park_read_slot == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    write_addr_q      <= write_addr;
    write_data_q      <= write_data;
    read_slot_q       <= read_slot;
    read_addr_q       <= read_addr;
    park_write_addr_q <= park_write_addr;
    park_write_data_q <= park_write_data;
    park_read_slot_q  <= park_read_slot;
    park_read_addr_q  <= park_read_addr;
  end

  // ------------------------------------------------------------------ macros
  logic [3:0][63:0] slot_rdata;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic             slot_write;
    logic             slot_read;
    logic             slot_park_write;
    logic             slot_park_read;
    logic [7:0]       slot_addr;
    logic [3:0][15:0] slot_wdata;

    assign slot_write      = write_q[s];
    assign slot_read       = read_q[s];
    assign slot_park_write = park_write_q[s];
    assign slot_park_read  = park_read_q[s];

    always_comb begin
      if (slot_write) begin
        slot_addr = write_addr_q;
      end else if (slot_park_write) begin
        slot_addr = park_write_addr_q;
      end else if (slot_park_read) begin
        slot_addr = park_read_addr_q;
      end else begin
        slot_addr = read_addr_q;
      end
    end

    // The R write's data select has a copy per 16-bit lane, so that no one
    // register drives the whole data multiplexer.
    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign slot_wdata[l] = park_lane_q[s][l] ? park_write_data_q[16 * l +: 16] : write_data_q[16 * l +: 16];
    end

    sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (slot_write | slot_read | slot_park_write | slot_park_read),
      .write   (slot_write | slot_park_write),
      .addr    (slot_addr),
      .wdata   (slot_wdata),
      .rdata   (slot_rdata[s])
    );

    one_access : assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({slot_write, slot_read, slot_park_write, slot_park_read}));
  end

  // ------------------------------------------------------------------ read data
  // Macro output arrives late in the cycle, so it is registered before use.
  logic       read_pending;
  logic [1:0] read_pending_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= |read_q;
    end
  end

  always_ff @(posedge clk) begin
    read_pending_slot <= read_slot_q;
    if (read_pending) begin
      read_data <= slot_rdata[read_pending_slot];
    end
  end

  logic       park_pending;
  logic [1:0] park_pending_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_pending <= 1'b0;
    end else begin
      park_pending <= |park_read_q;
    end
  end

  always_ff @(posedge clk) begin
    park_pending_slot <= park_read_slot_q;
    if (park_pending) begin
      park_read_data <= slot_rdata[park_pending_slot];
    end
  end

  assign busy = |write_q || |read_q || read_pending || |park_write_q || |park_read_q || park_pending;

endmodule
