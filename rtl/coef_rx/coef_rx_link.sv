// ============================================================================
// coef_rx_link.sv : coefficient link skid buffer, registered ready
// ============================================================================

module coef_rx_link
  import ilkley_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic        coef_header,
  input  logic [63:0] coef_data,
  output logic        beat_valid,
  output logic        beat_header,
  output logic [63:0] beat_data,
  output logic [2:0]  beat_loop,
  output logic        beat_needs,
  output logic        beat_cclm,
  output logic [2:0]  beat_size,
  input  logic        beat_pop
);

  logic        ready_q;
  logic        accept;
  logic        skid_valid;
  logic        skid_header;
  logic [63:0] skid_data;
  logic [2:0]  skid_loop;
  logic        skid_needs;
  logic        skid_cclm;
  logic [2:0]  skid_size;
  logic        main_load;
  logic        skid_load;
  logic        main_valid_next;
  logic        skid_valid_next;

  assign coef_ready = ready_q && rst_n;
  assign accept     = coef_valid && coef_ready;

  // --------------------------------------------------------------- header predecode
  // A few header flags are decoded ahead of the port registers, so that the
  // grant of a header that falls through to the arbiter starts from flops.
  // Component 3 is not allowed on the link and is steered like Cr.
  tb_header_t  in_fields;
  logic [2:0]  in_loop;
  logic        in_needs;
  logic        in_cclm;
  logic [1:0]  in_width_code;
  logic [1:0]  in_height_code;
  logic [2:0]  in_size;

  assign in_fields = tb_header_t'(coef_data);

  assign in_loop[0] = (in_fields.comp == 2'd0);
  assign in_loop[1] = (in_fields.comp == 2'd1);
  assign in_loop[2] = in_fields.comp[1];

  assign in_needs = in_fields.coded || in_fields.act;

  assign in_cclm = (in_fields.mode == MODE_LM) || (in_fields.mode == MODE_LM_L)
                || (in_fields.mode == MODE_LM_T);

  // min(W,32) x min(H,32) / 4 beats = 4 << in_size
  assign in_width_code  = (in_fields.log2w_m2 > 3'd3) ? 2'd3 : in_fields.log2w_m2[1:0];
  assign in_height_code = (in_fields.log2h_m2 > 3'd3) ? 2'd3 : in_fields.log2h_m2[1:0];
  assign in_size        = 3'(in_width_code) + 3'(in_height_code);

  // --------------------------------------------------------------- steering
  // The main entry refills from the skid entry first, so beats keep their
  // order. Ready is registered, so one beat can arrive after the main entry
  // stalls, and the skid entry takes it.
  assign main_load = !beat_valid || beat_pop;
  assign skid_load = accept && beat_valid && !beat_pop;

  assign main_valid_next = main_load ? (skid_valid || accept) : 1'b1;
  assign skid_valid_next = skid_valid ? !main_load : skid_load;

  // --------------------------------------------------------------- main entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= main_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load && (skid_valid || accept)) begin
      beat_header <= skid_valid ? skid_header : coef_header;
      beat_data   <= skid_valid ? skid_data : coef_data;
      beat_loop   <= skid_valid ? skid_loop : in_loop;
      beat_needs  <= skid_valid ? skid_needs : in_needs;
      beat_cclm   <= skid_valid ? skid_cclm : in_cclm;
      beat_size   <= skid_valid ? skid_size : in_size;
    end
  end

  // --------------------------------------------------------------- skid entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_header <= coef_header;
      skid_data   <= coef_data;
      skid_loop   <= in_loop;
      skid_needs  <= in_needs;
      skid_cclm   <= in_cclm;
      skid_size   <= in_size;
    end
  end

  // --------------------------------------------------------------- ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !(main_valid_next && skid_valid_next);
    end
  end

  // --------------------------------------------------------------- checks
  assert property (@(posedge clk) disable iff (!rst_n) !(accept && skid_valid));

endmodule
