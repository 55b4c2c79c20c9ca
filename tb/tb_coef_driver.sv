// ============================================================================
// tb_coef_driver.sv : coefficient link source with random gaps
// ============================================================================

module tb_coef_driver (
  input  logic        clk,
  input  logic        rst_n,
  output logic        coef_valid,
  input  logic        coef_ready,
  output logic        coef_header,
  output logic [63:0] coef_data
);

  import ilkley_tb_pkg::*;

  tb_beat beats[$];
  int     idle_cycles = 0;
  bit     flush_request = 0;

  initial begin
    coef_valid  = 1'b0;
    coef_header = 1'b0;
    coef_data   = '0;
  end

  // ------------------------------------------------------------ loading
  function automatic void load(tb_segment segment);
    foreach (segment.blocks[i]) begin
      tb_block block;
      tb_beat  beat;
      block       = segment.blocks[i];
      beat        = new();
      beat.header = 1'b1;
      beat.data   = block.header();
      beat.block  = block;
      beat.first  = 1'b1;
      beat.last   = (block.coef_beats() == 0);
      beats.push_back(beat);
      for (int q = 0; q < block.coef_beats(); q++) begin
        beat        = new();
        beat.header = 1'b0;
        beat.data   = {block.coef[4 * q + 3], block.coef[4 * q + 2], block.coef[4 * q + 1], block.coef[4 * q]};
        beat.block  = block;
        beat.first  = 1'b0;
        beat.last   = (q == block.coef_beats() - 1);
        beats.push_back(beat);
      end
    end
  endfunction

  function automatic void flush();
    beats.delete();
    flush_request = 1'b1;
  endfunction

  function automatic bit empty();
    return beats.size() == 0 && !coef_valid;
  endfunction

  // Counted between edges, once the scoreboards have taken this edge's beats.
  always @(negedge clk) begin
    if (outstanding == 0) begin
      idle_cycles <= idle_cycles + 1;
    end else begin
      idle_cycles <= 0;
    end
  end

  // ------------------------------------------------------------ link
  always @(posedge clk) begin
    tb_beat beat;

    if (flush_request || !rst_n) begin
      flush_request = 1'b0;
      coef_valid   <= 1'b0;
    end else begin
      if (coef_valid && coef_ready) begin
        last_progress = cycle;
        beat = beats.pop_front();
        if (beat.first) begin
          if (verbose) begin
            $display("%0d: link %s", cycle, beat.block.describe());
          end
          beat.block.link_first     = cycle;
          beat.block.idle_at_header = idle_cycles;
          outstanding += beat.block.owed_beats();
          if (beat.block.unit > last_unit_sent) begin
            last_unit_sent = beat.block.unit;
          end
        end
        if (beat.last) begin
          beat.block.link_last = cycle;
        end
      end

      if ((coef_valid && coef_ready) || !coef_valid) begin
        coef_valid <= 1'b0;
        if (beats.size() > 0) begin
          beat = beats[0];
          if (beat.first && beat.block.wait_idle && (outstanding != 0 || idle_cycles < 20)) begin
            coef_valid <= 1'b0;
          end else if (!(beat.first && beat.block.wait_idle) && coef_gap_percent > 0
                       && link_random.chance(coef_gap_percent)) begin
            coef_valid <= 1'b0;
          end else begin
            coef_valid  <= 1'b1;
            coef_header <= beat.header;
            coef_data   <= beat.data;
          end
        end
      end
    end
  end

endmodule
