// ============================================================================
// regs_top_tb.sv : top-level smoke test through the register block
// ============================================================================

module regs_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ilkley_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h494C_4B01;

  // =========================================================================
  // Clocks and ports
  // =========================================================================

  logic        core_clk;
  logic        fabric_clk;
  logic        core_rst_n;
  logic        fabric_rst_n;

  logic        coef_valid;
  logic        coef_ready;
  logic        coef_header;
  logic [63:0] coef_data;

  logic        luma_req_valid;
  logic        luma_req_ready;
  logic [11:0] luma_req_x;
  logic [11:0] luma_req_y;
  logic [7:0]  luma_req_width;
  logic [7:0]  luma_req_height;
  logic        luma_rec_valid;
  logic        luma_rec_ready;
  logic [39:0] luma_rec_data;
  logic        luma_res_valid;
  logic        luma_res_ready;
  logic [63:0] luma_res_data;
  logic        luma_res_last;

  logic        chroma_cb_valid;
  logic        chroma_cb_ready;
  logic [39:0] chroma_cb_data;
  logic [11:0] chroma_cb_x;
  logic [11:0] chroma_cb_y;
  logic        chroma_cb_last;
  logic        chroma_cr_valid;
  logic        chroma_cr_ready;
  logic [39:0] chroma_cr_data;
  logic [11:0] chroma_cr_x;
  logic [11:0] chroma_cr_y;
  logic        chroma_cr_last;

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic [8:0]  scan_out;

  int errors;

  task automatic fail(input string message);
    errors++;
    $error("%0.3f ns: %s", $realtime, message);
  endtask

  initial begin
    core_clk   = 1'b0;
    fabric_clk = 1'b0;
    #0.37;
    forever begin
      #0.5 core_clk = ~core_clk;
    end
  end

  initial begin
    #1.11;
    forever begin
      #1.25 fabric_clk = ~fabric_clk;
    end
  end

  ilkley_cip dut (
    .core_clk        (core_clk),
    .fabric_clk      (fabric_clk),
    .core_rst_n      (core_rst_n),
    .fabric_rst_n    (fabric_rst_n),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef_header     (coef_header),
    .coef_data       (coef_data),
    .luma_req_valid  (luma_req_valid),
    .luma_req_ready  (luma_req_ready),
    .luma_req_x      (luma_req_x),
    .luma_req_y      (luma_req_y),
    .luma_req_width  (luma_req_width),
    .luma_req_height (luma_req_height),
    .luma_rec_valid  (luma_rec_valid),
    .luma_rec_ready  (luma_rec_ready),
    .luma_rec_data   (luma_rec_data),
    .luma_res_valid  (luma_res_valid),
    .luma_res_ready  (luma_res_ready),
    .luma_res_data   (luma_res_data),
    .luma_res_last   (luma_res_last),
    .chroma_cb_valid (chroma_cb_valid),
    .chroma_cb_ready (chroma_cb_ready),
    .chroma_cb_data  (chroma_cb_data),
    .chroma_cb_x     (chroma_cb_x),
    .chroma_cb_y     (chroma_cb_y),
    .chroma_cb_last  (chroma_cb_last),
    .chroma_cr_valid (chroma_cr_valid),
    .chroma_cr_ready (chroma_cr_ready),
    .chroma_cr_data  (chroma_cr_data),
    .chroma_cr_x     (chroma_cr_x),
    .chroma_cr_y     (chroma_cr_y),
    .chroma_cr_last  (chroma_cr_last),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (3'd0),
    .hprot           (4'b0011),
    .hmastlock       (1'b0),
    .hwdata          (hwdata),
    .hready          (hreadyout),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (9'd0),
    .scan_out        (scan_out)
  );

  // =========================================================================
  // Port checks
  // =========================================================================

  logic [7:0] control_outputs;

  assign control_outputs = {coef_ready, luma_req_valid, luma_rec_ready, luma_res_valid,
                            chroma_cb_valid, chroma_cr_valid, hreadyout, hresp};

  // Core ready and valid outputs are low from a core reset's assertion.
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0 && control_outputs[7:2] !== 6'd0) begin
      fail($sformatf("core ready or valid output high in core reset: %b", control_outputs[7:2]));
    end
    if (core_rst_n === 1'b1 && fabric_rst_n === 1'b1 && $realtime > 60.0 && $isunknown(control_outputs)) begin
      fail($sformatf("control output unknown after reset: %b", control_outputs));
    end
    if (scan_out !== 9'd0) begin
      fail("scan_out not tied low");
    end
  end

  // =========================================================================
  // AHB accesses, one at a time
  // =========================================================================

  // Inputs are driven and outputs sampled at the falling edge, halfway
  // through the cycle that the next rising edge completes.
  task automatic ahb(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                     output bit response, output logic [31:0] rdata);
    @(negedge fabric_clk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    hsize  = 3'b010;
    while (hreadyout !== 1'b1) begin
      @(negedge fabric_clk);
    end
    @(negedge fabric_clk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    while (hreadyout !== 1'b1) begin
      @(negedge fabric_clk);
    end
    response = hresp;
    rdata    = hrdata;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    bit          response;
    logic [31:0] rdata;
    ahb(address, 1'b0, 32'd0, response, rdata);
    if (response || rdata !== expected) begin
      fail($sformatf("%s read %h (ERROR %0b), expected %h", name, rdata, response, expected));
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata);
    bit          response;
    logic [31:0] rdata;
    ahb(address, 1'b1, wdata, response, rdata);
    if (response) begin
      fail($sformatf("write to %h ended with ERROR", address));
    end
  endtask

  // =========================================================================
  // Coefficient link
  // =========================================================================

  task automatic send_header(input tb_header_t header);
    @(negedge core_clk);
    coef_valid  = 1'b1;
    coef_header = 1'b1;
    coef_data   = header;
    for (int cycle = 0; cycle < 1000 && coef_ready !== 1'b1; cycle++) begin
      @(negedge core_clk);
    end
    if (coef_ready !== 1'b1) begin
      fail("header beat not accepted on the coefficient link");
    end
    @(negedge core_clk);
    coef_valid  = 1'b0;
  endtask

  int cb_beats;
  int cr_beats;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && chroma_cb_valid && chroma_cb_ready) begin
      cb_beats++;
    end
    if (core_rst_n === 1'b1 && chroma_cr_valid && chroma_cr_ready) begin
      cr_beats++;
    end
  end

  // =========================================================================
  // Main
  // =========================================================================

  initial begin
    bit          response;
    logic [31:0] rdata;
    tb_header_t  cb_header;
    tb_header_t  cr_header;

    errors          = 0;
    cb_beats        = 0;
    cr_beats        = 0;
    core_rst_n      = 1'b1;
    fabric_rst_n    = 1'b0;
    coef_valid      = 1'b0;
    coef_header     = 1'b0;
    coef_data       = 64'd0;
    luma_req_ready  = 1'b1;
    luma_rec_valid  = 1'b0;
    luma_rec_data   = 40'd0;
    luma_res_ready  = 1'b1;
    chroma_cb_ready = 1'b1;
    chroma_cr_ready = 1'b1;
    hsel            = 1'b0;
    haddr           = 12'd0;
    htrans          = 2'b00;
    hwrite          = 1'b0;
    hsize           = 3'b010;
    hwdata          = 32'd0;
    #0.01;
    core_rst_n = 1'b0;

    #40.0;
    core_rst_n = 1'b1;
    @(posedge fabric_clk);
    #0.05;
    fabric_rst_n = 1'b1;

    // registers through the top
    expect_read(12'h000, ID_VALUE, "ID");
    repeat (10) @(posedge fabric_clk);
    expect_read(12'h004, 32'h0870_1000, "PIC_SIZE");
    expect_read(12'h008, 32'd0, "CONFIG");
    expect_read(12'h00C, 32'd0, "STATUS");
    expect_read(12'h01C, 32'd0, "UNITS");
    write(12'h004, 32'h0040_0080);
    write(12'h008, 32'd1);
    expect_read(12'h004, 32'h0040_0080, "PIC_SIZE");
    @(posedge core_clk);
    if (dut.u_pred.pic_width !== 13'd128 || dut.u_pred.pic_height !== 13'd64 || dut.u_pred.ctu_128 !== 1'b1) begin
      fail("picture size or CTU size did not reach the predictor");
    end
    write(12'h008, 32'd0);
    ahb(12'h040, 1'b0, 32'd0, response, rdata);
    if (!response) begin
      fail("unmapped address ended OKAY");
    end

    // two uncoded DC chroma TBs of 4x4 in dual tree at the picture origin
    cb_header             = '0;
    cb_header.comp        = 2'd1;
    cb_header.tree        = TREE_DUAL_CHROMA;
    cb_header.mode        = MODE_DC;
    cr_header             = cb_header;
    cr_header.comp        = 2'd2;
    send_header(cb_header);
    send_header(cr_header);
    repeat (20) @(posedge fabric_clk);
    expect_read(12'h020, {16'd0, cr_header.tree, cr_header.cu_log2h_m2, cr_header.cu_log2w_m2,
                          cr_header.log2h_m2, cr_header.log2w_m2, cr_header.comp}, "LAST_TB");
    repeat (200) @(posedge core_clk);
    if (cb_beats != 4 || cr_beats != 4) begin
      fail($sformatf("chroma beats Cb %0d Cr %0d, expected 4 each", cb_beats, cr_beats));
    end

    // core reset alone, then the register path again
    core_rst_n = 1'b0;
    repeat (10) @(posedge fabric_clk);
    ahb(12'h004, 1'b0, 32'd0, response, rdata);
    if (!response) begin
      fail("core register read in core reset ended OKAY");
    end
    core_rst_n = 1'b1;
    repeat (10) @(posedge fabric_clk);
    expect_read(12'h004, 32'h0870_1000, "PIC_SIZE after core reset");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000.0;
    fail("timeout");
    $finish;
  end

endmodule
