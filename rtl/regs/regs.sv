// ============================================================================
// regs.sv : AHB-Lite register block with clock crossing
// ============================================================================

module regs
  import ilkley_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // configuration
  output logic [12:0] pic_width,
  output logic [12:0] pic_height,
  output logic        ctu_128,

  // events
  input  logic [2:0]  stall,
  input  logic        unit_done,
  input  tb_header_t  last_header
);

  logic        request;
  logic [3:0]  request_index;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        core_ready;

  logic        access;
  logic [31:0] access_rdata;

  // --------------------------------------------------------------- fabric domain
  regs_fabric u_fabric (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .scan_en        (scan_en),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .request        (request),
    .request_index  (request_index),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .core_ready     (core_ready)
  );

  // --------------------------------------------------------------- core domain
  regs_core u_core (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .request        (request),
    .request_write  (request_write),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .core_ready     (core_ready),
    .access         (access),
    .access_rdata   (access_rdata)
  );

  regs_file u_file (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .access      (access),
    .write       (request_write),
    .index       (request_index),
    .wdata       (request_wdata),
    .rdata       (access_rdata),
    .pic_width   (pic_width),
    .pic_height  (pic_height),
    .ctu_128     (ctu_128),
    .stall       (stall),
    .unit_done   (unit_done),
    .last_header (last_header)
  );

endmodule
