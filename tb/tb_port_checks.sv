// ============================================================================
// tb_port_checks.sv : handshake and reset checks on the core ports
// ============================================================================

module tb_port_checks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        coef_valid,
  input  logic        coef_ready,
  input  logic        coef_header,
  input  logic [63:0] coef_data,

  input  logic        luma_req_valid,
  input  logic        luma_req_ready,
  input  logic [43:0] luma_req_payload,

  input  logic        luma_rec_valid,
  input  logic        luma_rec_ready,
  input  logic [39:0] luma_rec_data,

  input  logic        luma_res_valid,
  input  logic        luma_res_ready,
  input  logic [64:0] luma_res_payload,

  input  logic        chroma_cb_valid,
  input  logic        chroma_cb_ready,
  input  logic [64:0] chroma_cb_payload,

  input  logic        chroma_cr_valid,
  input  logic        chroma_cr_ready,
  input  logic [64:0] chroma_cr_payload
);

  import ilkley_tb_pkg::*;

  localparam int LINKS = 6;

  // coef, luma_req, luma_rec, luma_res, chroma_cb, chroma_cr
  logic [LINKS-1:0] valid_now;
  logic [LINKS-1:0] ready_now;
  logic [64:0]      payload_now [LINKS];
  logic [LINKS-1:0] valid_before = '0;
  logic [LINKS-1:0] ready_before = '0;
  logic [64:0]      payload_before [LINKS];
  string            link_name [LINKS] = '{"coef", "luma_req", "luma_rec", "luma_res", "chroma_cb", "chroma_cr"};

  logic             reset_before = 1'b0;
  int               cycles_since_release = 0;

  assign valid_now      = {chroma_cr_valid, chroma_cb_valid, luma_res_valid, luma_rec_valid, luma_req_valid, coef_valid};
  assign ready_now      = {chroma_cr_ready, chroma_cb_ready, luma_res_ready, luma_rec_ready, luma_req_ready, coef_ready};
  assign payload_now[0] = {coef_header, coef_data};
  assign payload_now[1] = 65'(luma_req_payload);
  assign payload_now[2] = 65'(luma_rec_data);
  assign payload_now[3] = luma_res_payload;
  assign payload_now[4] = chroma_cb_payload;
  assign payload_now[5] = chroma_cr_payload;

  // Every ready and valid the block drives, low in reset.
  function automatic logic block_outputs();
    return coef_ready | luma_req_valid | luma_rec_ready | luma_res_valid | chroma_cb_valid | chroma_cr_valid;
  endfunction

  function automatic void check_reset_outputs();
    if (!rst_n && block_outputs() !== 1'b0) begin
      tb_error($sformatf("core reset asserted but ready/valid outputs are %b%b%b%b%b%b",
                         coef_ready, luma_req_valid, luma_rec_ready, luma_res_valid,
                         chroma_cb_valid, chroma_cr_valid));
    end
  endfunction

  // Checked 10 ps after the reset is asserted and half a cycle after each edge.
  always @(negedge rst_n) begin
    #0.01;
    check_reset_outputs();
  end

  always @(negedge clk) begin
    check_reset_outputs();
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cycles_since_release <= 0;
    end else if (cycles_since_release < 1000) begin
      cycles_since_release <= cycles_since_release + 1;
    end

    // Still low through the first cycle after the release. Test mode bypasses
    // the reset synchronizer, so there the outputs may rise in that cycle.
    if (rst_n && !test_mode && cycles_since_release < 2 && block_outputs() !== 1'b0) begin
      tb_error("ready/valid outputs high in the first cycle after the core reset");
    end

    if (rst_n) begin
      foreach (link_name[i]) begin
        if (reset_before && valid_before[i] && !ready_before[i]) begin
          if (!valid_now[i]) begin
            tb_error($sformatf("%s valid fell before its beat moved", link_name[i]));
          end else if (payload_now[i] !== payload_before[i]) begin
            tb_error($sformatf("%s data changed while waiting for ready: %h -> %h",
                               link_name[i], payload_before[i], payload_now[i]));
          end
        end
        if ($isunknown(valid_now[i]) || $isunknown(ready_now[i])) begin
          tb_error($sformatf("%s valid or ready is unknown out of reset", link_name[i]));
        end
        if (valid_now[i] && $isunknown(payload_now[i])) begin
          tb_error($sformatf("%s data is unknown in a valid beat", link_name[i]));
        end
      end
    end

    valid_before   <= valid_now;
    ready_before   <= ready_now;
    payload_before <= payload_now;
    reset_before   <= rst_n;
  end

endmodule
