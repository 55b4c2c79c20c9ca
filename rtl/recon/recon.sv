// ============================================================================
// recon.sv : chroma reconstruction, clip and reference write
// ============================================================================

module recon
  import pred_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // TBs handed to prediction, in order
  input  logic        job_push,
  input  flight_t     job_in,
  output logic        job_done,
  output logic        job_plane,
  output logic        job_unit_last,

  // predicted samples
  input  logic        pred_valid,
  output logic        pred_ready,
  input  logic [39:0] pred_data,
  input  logic        pred_last,

  // residuals, one stream per plane
  input  logic        cb_res_valid,
  output logic        cb_res_ready,
  input  logic [63:0] cb_res_data,
  input  logic        cb_res_last,
  input  logic        cr_res_valid,
  output logic        cr_res_ready,
  input  logic [63:0] cr_res_data,
  input  logic        cr_res_last,

  // reference writes, the same cycle as the add
  output logic        cb_rw_valid,
  output logic        cr_rw_valid,
  output logic [11:0] rw_x,
  output logic [11:0] rw_y,
  output logic [39:0] rw_data,
  output logic        rw_right,
  output logic        rw_bottom,

  // chroma ports
  output logic        chroma_cb_valid,
  input  logic        chroma_cb_ready,
  output logic [39:0] chroma_cb_data,
  output logic [11:0] chroma_cb_x,
  output logic [11:0] chroma_cb_y,
  output logic        chroma_cb_last,
  output logic        chroma_cr_valid,
  input  logic        chroma_cr_ready,
  output logic [39:0] chroma_cr_data,
  output logic [11:0] chroma_cr_x,
  output logic [11:0] chroma_cr_y,
  output logic        chroma_cr_last,
  output logic        cb_unit_out,
  output logic        cr_unit_out,
  output logic        busy
);

  // ------------------------------------------------------------------------
  // Job queue and beat position
  // ------------------------------------------------------------------------

  // The position of the current beat is held in registers, so that the
  // reference decoders start from flops.
  logic        fire;
  flight_t     job;
  flight_t     job_second;
  logic [1:0]  job_count;
  logic        job_valid;
  logic [3:0]  column;
  logic [5:0]  row;
  logic [11:0] position_x;
  logic [11:0] position_y;
  logic        at_right;
  logic        at_bottom;
  logic        job_pop;
  logic        load_position;
  flight_t     job_next;

  assign job_valid = (job_count != 2'd0);

  always_comb begin
    load_position = 1'b0;
    job_next      = job;
    if (job_pop) begin
      load_position = (job_count == 2'd2) | job_push;
      job_next      = (job_count == 2'd2) ? job_second : job_in;
    end else if ((job_count == 2'd0) && job_push) begin
      load_position = 1'b1;
      job_next      = job_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job        <= '0;
      job_second <= '0;
      job_count  <= '0;
    end else begin
      case ({job_push, job_pop})
        2'b10: begin
          if (job_count == 2'd0) begin
            job <= job_in;
          end else begin
            job_second <= job_in;
          end
        end
        2'b01: begin
          job <= job_second;
        end
        2'b11: begin
          if (job_count == 2'd1) begin
            job <= job_in;
          end else begin
            job        <= job_second;
            job_second <= job_in;
          end
        end
        default: begin
        end
      endcase
      job_count <= job_count + {1'b0, job_push} - {1'b0, job_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column     <= '0;
      row        <= '0;
      position_x <= '0;
      position_y <= '0;
      at_right   <= 1'b0;
      at_bottom  <= 1'b0;
    end else if (load_position) begin
      column     <= '0;
      row        <= '0;
      position_x <= job_next.x;
      position_y <= job_next.y;
      at_right   <= (job_next.log2w_m2 == 3'd0);
      at_bottom  <= 1'b0;
    end else if (fire) begin
      if (at_right) begin
        column     <= '0;
        row        <= row + 6'd1;
        position_x <= job.x;
        position_y <= position_y + 12'd1;
        at_right   <= (job.log2w_m2 == 3'd0);
        at_bottom  <= ((row + 6'd2) == 6'((7'd4 << job.log2h_m2)));
      end else begin
        column     <= column + 4'd1;
        position_x <= position_x + 12'd4;
        at_right   <= ((column + 4'd2) == 4'((5'd1 << job.log2w_m2)));
      end
    end
  end

  assign job_done      = fire & at_right & at_bottom;
  assign job_pop       = job_done;
  assign job_plane     = job.plane;
  assign job_unit_last = job.unit_last;

  // ------------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------------

  logic        cb_space;
  logic        cr_space;
  logic        residual_valid;
  logic [63:0] residual;
  logic        residual_last;
  logic        output_space;

  assign residual_valid = job.plane ? cr_res_valid : cb_res_valid;
  assign residual       = job.plane ? cr_res_data : cb_res_data;
  assign residual_last  = job.plane ? cr_res_last : cb_res_last;
  assign output_space   = job.plane ? cr_space : cb_space;

  assign pred_ready   = job_valid & output_space & (residual_valid | ~job.has_residual);
  assign fire         = pred_ready & pred_valid;
  assign cb_res_ready = fire & ~job.plane & job.has_residual;
  assign cr_res_ready = fire & job.plane & job.has_residual;

  // ------------------------------------------------------------------------
  // Add and clip
  // ------------------------------------------------------------------------

  logic [39:0] sample;

  for (genvar i = 0; i < 4; i++) begin : g_add
    logic signed [16:0] sum;

    assign sum = $signed({7'd0, pred_data[10*i +: 10]})
               + (job.has_residual ? $signed({residual[16*i + 15], residual[16*i +: 16]}) : 17'sd0);

    always_comb begin
      if (sum < 0) begin
        sample[10*i +: 10] = 10'd0;
      end else if (sum > 17'sd1023) begin
        sample[10*i +: 10] = 10'd1023;
      end else begin
        sample[10*i +: 10] = sum[9:0];
      end
    end
  end

  // reference write
  assign cb_rw_valid = fire & ~job.plane;
  assign cr_rw_valid = fire & job.plane;
  assign rw_x        = position_x;
  assign rw_y        = position_y;
  assign rw_data     = sample;
  assign rw_right    = at_right;
  assign rw_bottom   = at_bottom;

  // ------------------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------------------

  recon_out u_cb_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (fire & ~job.plane),
    .in_space     (cb_space),
    .in_data      (sample),
    .in_x         (rw_x),
    .in_y         (rw_y),
    .in_last      (at_right & at_bottom),
    .in_unit_last (job.unit_last),
    .port_valid   (chroma_cb_valid),
    .port_ready   (chroma_cb_ready),
    .port_data    (chroma_cb_data),
    .port_x       (chroma_cb_x),
    .port_y       (chroma_cb_y),
    .port_last    (chroma_cb_last),
    .unit_out     (cb_unit_out)
  );

  recon_out u_cr_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (fire & job.plane),
    .in_space     (cr_space),
    .in_data      (sample),
    .in_x         (rw_x),
    .in_y         (rw_y),
    .in_last      (at_right & at_bottom),
    .in_unit_last (job.unit_last),
    .port_valid   (chroma_cr_valid),
    .port_ready   (chroma_cr_ready),
    .port_data    (chroma_cr_data),
    .port_x       (chroma_cr_x),
    .port_y       (chroma_cr_y),
    .port_last    (chroma_cr_last),
    .unit_out     (cr_unit_out)
  );

  assign busy = job_valid | chroma_cb_valid | chroma_cr_valid;

  // positions follow the beat counters
  always_ff @(posedge clk) begin
    if (rst_n && job_valid) begin
      assert (position_x == job.x + {6'd0, column, 2'b00});
      assert (position_y == job.y + {6'd0, row});
      assert (at_right == (column == 4'((5'd1 << job.log2w_m2) - 5'd1)));
      assert (at_bottom == (row == 6'((7'd4 << job.log2h_m2) - 7'd1)));
    end
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // The sum is clipped and handed to the reference registers in the cycle of
  // the add, so it is a reference sample from the next edge on.
  property p_reference_same_cycle;
    @(posedge clk) disable iff (!rst_n)
      fire |-> ((cb_rw_valid | cr_rw_valid) && (rw_data == sample));
  endproperty

  a_reference_same_cycle : assert property (p_reference_same_cycle);

  always_ff @(posedge clk) begin
    if (rst_n && fire) begin
      assert (pred_last == (at_right && at_bottom));
      if (job.has_residual) begin
        assert (residual_last == (at_right && at_bottom));
      end
    end
  end

endmodule
