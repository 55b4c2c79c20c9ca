// ============================================================================
// regs_file.sv : core-domain register file
// ============================================================================

module regs_file
  import ilkley_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // access from the crossing
  input  logic        access,
  input  logic        write,
  input  logic [3:0]  index,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // configuration
  output logic [12:0] pic_width,
  output logic [12:0] pic_height,
  output logic        ctu_128,

  // events
  input  logic [2:0]  stall,
  input  logic        unit_done,
  input  tb_header_t  last_header
);

  localparam logic [3:0]  INDEX_PIC_SIZE = 4'd1;
  localparam logic [3:0]  INDEX_CONFIG   = 4'd2;
  localparam logic [3:0]  INDEX_STATUS   = 4'd3;
  localparam logic [3:0]  INDEX_STALL_Y  = 4'd4;
  localparam logic [3:0]  INDEX_STALL_CB = 4'd5;
  localparam logic [3:0]  INDEX_STALL_CR = 4'd6;
  localparam logic [3:0]  INDEX_UNITS    = 4'd7;
  localparam logic [3:0]  INDEX_LAST_TB  = 4'd8;

  localparam logic [12:0] RESET_WIDTH    = 13'd4096;
  localparam logic [12:0] RESET_HEIGHT   = 13'd2160;

  logic        write_pic_size;
  logic        write_config;
  logic        write_status;
  logic        write_stall_y;
  logic        write_stall_cb;
  logic        write_stall_cr;

  logic        pic_size_clk;
  logic        units_clk;

  logic [31:0] status;
  logic [31:0] stall_y;
  logic [31:0] stall_cb;
  logic [31:0] stall_cr;
  logic [31:0] units;

  // --------------------------------------------------------------- write decode
  assign write_pic_size = access & write & (index == INDEX_PIC_SIZE);
  assign write_config   = access & write & (index == INDEX_CONFIG);
  assign write_status   = access & write & (index == INDEX_STATUS);
  assign write_stall_y  = access & write & (index == INDEX_STALL_Y);
  assign write_stall_cb = access & write & (index == INDEX_STALL_CB);
  assign write_stall_cr = access & write & (index == INDEX_STALL_CR);

  // --------------------------------------------------------------- PIC_SIZE
  clock_gate u_pic_size_gate (
    .clk         (clk),
    .enable      (write_pic_size | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pic_size_clk)
  );

  always_ff @(posedge pic_size_clk) begin
    if (!rst_n) begin
      pic_width  <= RESET_WIDTH;
      pic_height <= RESET_HEIGHT;
    end else begin
      pic_width  <= wdata[12:0];
      pic_height <= wdata[28:16];
    end
  end

  // --------------------------------------------------------------- CONFIG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctu_128 <= 1'b0;
    end else if (write_config) begin
      ctu_128 <= wdata[0];
    end
  end

  // --------------------------------------------------------------- STATUS
  // Every bit is reserved and reads zero, but the flops, their clear logic
  // and the read path stay so that a metal fix can give a bit a set source.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 32'd0;
    end else if (write_status) begin
      status <= status & ~wdata;
    end
  end

  // --------------------------------------------------------------- stall counters
  regs_stall_counter u_stall_y (
    .clk   (clk),
    .rst_n (rst_n),
    .write (write_stall_y),
    .wdata (wdata),
    .count (stall[LOOP_LUMA]),
    .value (stall_y)
  );

  regs_stall_counter u_stall_cb (
    .clk   (clk),
    .rst_n (rst_n),
    .write (write_stall_cb),
    .wdata (wdata),
    .count (stall[LOOP_CB]),
    .value (stall_cb)
  );

  regs_stall_counter u_stall_cr (
    .clk   (clk),
    .rst_n (rst_n),
    .write (write_stall_cr),
    .wdata (wdata),
    .count (stall[LOOP_CR]),
    .value (stall_cr)
  );

  // --------------------------------------------------------------- UNITS
  clock_gate u_units_gate (
    .clk         (clk),
    .enable      (unit_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (units_clk)
  );

  always_ff @(posedge units_clk) begin
    if (!rst_n) begin
      units <= 32'd0;
    end else begin
      units <= units + 32'd1;
    end
  end

  // --------------------------------------------------------------- read
  always_comb begin
    case (index)
      INDEX_PIC_SIZE: rdata = {3'd0, pic_height, 3'd0, pic_width};
      INDEX_CONFIG:   rdata = {31'd0, ctu_128};
      INDEX_STATUS:   rdata = status;
      INDEX_STALL_Y:  rdata = stall_y;
      INDEX_STALL_CB: rdata = stall_cb;
      INDEX_STALL_CR: rdata = stall_cr;
      INDEX_UNITS:    rdata = units;
      INDEX_LAST_TB:  rdata = {16'd0,
                               last_header.tree,
                               last_header.cu_log2h_m2,
                               last_header.cu_log2w_m2,
                               last_header.log2h_m2,
                               last_header.log2w_m2,
                               last_header.comp};
      default:        rdata = 32'd0;
    endcase
  end

endmodule
