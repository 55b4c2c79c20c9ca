// ============================================================================
// itx_arb.sv : transform grant among loops and job multiplexer
// ============================================================================

module itx_arb
  import ilkley_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [2:0]            head_valid,
  input  tb_header_t [2:0]      head,
  input  logic [2:0][2:0]       head_size,
  input  logic [2:0]            eligible,
  output logic [2:0]            head_pop,
  input  logic [2:0]            coef_valid,
  input  logic [2:0][63:0]      coef_data,
  output logic [2:0]            coef_pop,
  output logic                  group,
  output logic                  job_valid,
  input  logic                  job_ready,
  output logic                  job_header,
  output logic [63:0]           job_data
);

  logic [2:0] current;
  logic [2:0] phase;
  logic       streaming;
  logic [7:0] remaining;
  logic [2:0] last_grant;

  // --------------------------------------------------------------- round robin
  // Priority starts at the loop after the one granted last. An ACT unit
  // counts as one luma grant. The grant stays a net for the respin to cut.
  logic [2:0] request;
  (* keep *) logic [2:0] grant;

  assign request = head_valid & eligible;

  // A plain priority case, so that every value of last_grant has one
  // grant in the gates and the respin's change can be proved on them.
  always_comb begin
    case (1'b1)
      last_grant[0]: grant = request[1] ? 3'b010 : request[2] ? 3'b100 : request[0] ? 3'b001 : 3'b000;
      last_grant[1]: grant = request[2] ? 3'b100 : request[0] ? 3'b001 : request[1] ? 3'b010 : 3'b000;
      default:       grant = request[0] ? 3'b001 : request[1] ? 3'b010 : request[2] ? 3'b100 : 3'b000;
    endcase
  end

  // --------------------------------------------------------------- beat selection
  // Inside an ACT unit the next header comes from the loop in `phase`,
  // otherwise from the round robin.
  logic       space;
  logic [2:0] header_select;
  logic       header_issue;
  logic       coef_issue;
  tb_header_t selected;

  assign space         = !job_valid || job_ready;
  assign header_select = group ? phase : grant;
  assign header_issue  = space && !streaming && |(header_select & head_valid);
  assign coef_issue    = space && streaming && |(current & coef_valid);

  assign head_pop = header_issue ? header_select : 3'b000;
  assign coef_pop = coef_issue ? current : 3'b000;

  always_comb begin
    selected = '0;
    for (int l = 0; l < 3; l++) begin
      if (header_select[l]) begin
        selected = selected | head[l];
      end
    end
  end

  // --------------------------------------------------------------- TB length
  // A coded TB sends 4 << head_size beats. The count is formed per loop
  // ahead of the grant, which then only selects it.
  logic [7:0] beats_minus_one;

  always_comb begin
    beats_minus_one = '0;
    for (int l = 0; l < 3; l++) begin
      if (header_select[l]) begin
        beats_minus_one = beats_minus_one | 8'((9'd4 << head_size[l]) - 9'd1);
      end
    end
  end

  // --------------------------------------------------------------- TB and unit state
  logic [2:0] head_coded;
  logic [2:0] head_act;
  logic       selected_coded;
  logic       last_beat;
  logic       group_start;
  logic       group_end;

  for (genvar l = 0; l < 3; l++) begin : g_flags
    assign head_coded[l] = head[l].coded;
    assign head_act[l]   = head[l].act;
  end

  assign selected_coded = |(header_select & head_coded);
  assign last_beat      = coef_issue && (remaining == 8'd0);
  assign group_start    = header_issue && !group && grant[0] && head_act[0];
  assign group_end      = group && ((header_issue && phase[2] && !selected_coded)
                                 || (last_beat && current[2]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
    end else if (header_issue) begin
      streaming <= selected_coded;
    end else if (last_beat) begin
      streaming <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (header_issue) begin
      remaining <= beats_minus_one;
    end else if (coef_issue) begin
      remaining <= remaining - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= 3'b001;
    end else if (header_issue) begin
      current <= header_select;
    end
  end

  // The ACT unit walks luma, Cb, Cr and ends with the last beat of its Cr TB.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= 1'b0;
      phase <= 3'b010;
    end else begin
      group <= group_start || (group && !group_end);
      if (header_issue) begin
        phase <= {header_select[1:0], header_select[2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 3'b100;
    end else if (header_issue && !group) begin
      last_grant <= header_select;
    end
  end

  // --------------------------------------------------------------- job register
  logic [63:0] coef_selected;

  always_comb begin
    coef_selected = '0;
    for (int l = 0; l < 3; l++) begin
      if (current[l]) begin
        coef_selected = coef_selected | coef_data[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else if (space) begin
      job_valid <= header_issue || coef_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (header_issue || coef_issue) begin
      job_header <= header_issue;
      job_data   <= header_issue ? 64'(selected) : coef_selected;
    end
  end

  // --------------------------------------------------------------- checks
  assert property (@(posedge clk) disable iff (!rst_n)
                   (current != 3'd0) && ((current & (current - 3'd1)) == 3'd0));
  assert property (@(posedge clk) disable iff (!rst_n)
                   (last_grant != 3'd0) && ((last_grant & (last_grant - 3'd1)) == 3'd0));

  // an ACT unit takes only ACT chroma headers
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(group && !streaming && |(phase & head_valid & 3'b110))
                   || |(phase & head_act & 3'b110));

endmodule
