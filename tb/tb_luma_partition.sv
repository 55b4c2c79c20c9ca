// ============================================================================
// tb_luma_partition.sv : luma partition model and residual scoreboard
// ============================================================================

module tb_luma_partition (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        luma_req_valid,
  output logic        luma_req_ready,
  input  logic [11:0] luma_req_x,
  input  logic [11:0] luma_req_y,
  input  logic [7:0]  luma_req_width,
  input  logic [7:0]  luma_req_height,

  output logic        luma_rec_valid,
  input  logic        luma_rec_ready,
  output logic [39:0] luma_rec_data,

  input  logic        luma_res_valid,
  output logic        luma_res_ready,
  input  logic [63:0] luma_res_data,
  input  logic        luma_res_last
);

  import ilkley_pkg::*;
  import ilkley_model_pkg::*;
  import ilkley_tb_pkg::*;

  localparam int QUEUE_DEPTH = 4;

  tb_request requests[$];

  int     res_block        = 0;
  int     res_beat         = 0;
  int     next_recon       = 0;
  int     served_beats     = 0;
  longint answer_at        = -1;

  initial begin
    luma_req_ready = 1'b0;
    luma_rec_valid = 1'b0;
    luma_rec_data  = '0;
    luma_res_ready = 1'b0;
  end

  function automatic void flush();
    requests.delete();
    luma_requests.delete();
    res_block    = 0;
    res_beat     = 0;
    next_recon   = 0;
    served_beats = 0;
    answer_at    = -1;
  endfunction

  function automatic bit empty();
    return requests.size() == 0;
  endfunction

  // ------------------------------------------------------------ reconstruction
  // Luma TBs are reconstructed in decoding order. A TB with a residual is done a
  // fixed delay after its last residual beat, one without follows the TB before it.
  function automatic void advance_reconstruction();
    tb_block block;
    if (seg == null) begin
      return;
    end
    while (next_recon < seg.luma_blocks.size()) begin
      block = seg.luma_blocks[next_recon];
      if (block.on_link) begin
        if (block.out_last < 0 || cycle < block.out_last + recon_delay) begin
          break;
        end
      end
      block.reconstructed = cycle;
      next_recon++;
    end
    seg.luma_reconstructed = next_recon - 1;
  endfunction

  function automatic bit rectangle_ready(tb_request request);
    int owner;
    for (int y = request.y; y < request.y + request.h; y++) begin
      for (int x = request.x; x < request.x + request.w; x++) begin
        if (x < seg.pic_w && y < seg.pic_h) begin
          owner = seg.owner(x, y);
          if (owner == NONE || owner > seg.luma_reconstructed) begin
            return 0;
          end
        end
      end
    end
    return 1;
  endfunction

  // ------------------------------------------------------------ request checks
  function automatic bit inside_window(tb_request request, tb_unit unit);
    int ctu_size;
    int ctu_bottom;
    int right;
    int bottom;
    ctu_size   = seg.ctu128 ? 128 : 64;
    ctu_bottom = (unit.y & ~(ctu_size - 1)) + ctu_size;
    right      = request.x + request.w;
    bottom     = request.y + request.h;
    if (request.y < unit.y || request.x < unit.x - 64 || right > unit.x + 64) begin
      return 0;
    end
    if (right > unit.x && bottom > unit.y + 64) begin
      return 0;
    end
    if (request.x < unit.x && bottom > ctu_bottom) begin
      return 0;
    end
    return 1;
  endfunction

  function automatic void check_request(tb_request request);
    int  first_open;
    bit  fits;
    int  owner;

    if (request.w < 1 || request.w > 128 || request.h < 1 || request.h > 128
        || (request.w * request.h) % 4 != 0) begin
      tb_error($sformatf("luma request %0dx%0d at (%0d,%0d) has a size the interface does not allow",
                         request.w, request.h, request.x, request.y));
    end
    if (request.x + request.w > seg.pic_w || request.y + request.h > seg.pic_h) begin
      tb_error($sformatf("luma request %0dx%0d at (%0d,%0d) leaves the %0dx%0d picture",
                         request.w, request.h, request.x, request.y, seg.pic_w, seg.pic_h));
    end
    for (int y = request.y; y < request.y + request.h && y < seg.pic_h; y++) begin
      for (int x = request.x; x < request.x + request.w && x < seg.pic_w; x++) begin
        owner = seg.owner(x, y);
        if (owner == NONE) begin
          tb_error($sformatf("luma request at (%0d,%0d) covers a sample that no luma TB reconstructs", x, y));
          return;
        end
      end
    end

    // The luma partition holds the unit being decoded and 64 columns to its left.
    first_open = 0;
    while (first_open < seg.units.size() && seg.units[first_open].end_cycle >= 0) begin
      first_open++;
    end
    if (first_open > 0) begin
      first_open--;
    end
    fits = 0;
    for (int u = first_open; u <= last_unit_sent && u < seg.units.size(); u++) begin
      if (inside_window(request, seg.units[u])) begin
        fits = 1;
      end
    end
    if (!fits) begin
      tb_error($sformatf("luma request %0dx%0d at (%0d,%0d) lies outside the samples the luma partition keeps",
                         request.w, request.h, request.x, request.y));
    end
  endfunction

  // ------------------------------------------------------------ residual scoreboard
  task automatic take_residual();
    luma_beat_t expected;
    tb_block    block;

    if (model == null || model.luma_res_q.size() == 0 || res_block >= seg.res_blocks.size()) begin
      tb_error($sformatf("luma residual beat %h (last %0d) with none expected", luma_res_data, luma_res_last));
      return;
    end
    expected = model.luma_res_q.pop_front();
    block    = seg.res_blocks[res_block];
    if (corrupt_expectation && res_beat == 0) begin
      expected.data[0] = ~expected.data[0];
    end
    if (luma_res_data !== expected.data || luma_res_last !== expected.last) begin
      tb_error($sformatf("luma residual beat %0d of %s: got %h last %0d, expected %h last %0d",
                         res_beat, block.describe(), luma_res_data, luma_res_last,
                         expected.data, expected.last));
    end
    if (res_beat == 0) begin
      block.out_first = cycle;
    end
    res_beat++;
    outstanding--;
    if (expected.last) begin
      if (verbose) begin
        $display("%0d: residual of %s", cycle, block.describe());
      end
      block.out_last = cycle;
      block.ready_gap = (res_ready_low >= block.link_first);
      check_residual_latency(block);
      res_block++;
      res_beat = 0;
    end
  endtask

  // A 4x4 TB's last residual leaves within 16 cycles of its last coefficient
  // (of the CU's last coefficient under ACT) when the transform was idle.
  function automatic void check_residual_latency(tb_block block);
    longint start;
    if (block.w != 4 || block.h != 4 || block.idle_at_header < 16 || block.ready_gap) begin
      return;
    end
    start = block.link_last;
    if (block.act) begin
      if (block.group_last == NONE) begin
        return;
      end
      start = seg.blocks[block.group_last].link_last;
    end
    if (start < 0) begin
      return;
    end
    bound_16_checked++;
    if (block.out_last - start > 16) begin
      tb_error($sformatf("%s: last residual %0d cycles after its last coefficient, bound 16",
                         block.describe(), block.out_last - start));
    end
    if (block.out_last - start > bound_16_worst) begin
      bound_16_worst = int'(block.out_last - start);
    end
  endfunction

  // ------------------------------------------------------------ ports
  always @(posedge clk) begin
    tb_request request;
    int        sample;
    int        x;
    int        y;
    logic [39:0] data;

    if (!rst_n) begin
      luma_req_ready <= 1'b0;
      luma_rec_valid <= 1'b0;
      luma_res_ready <= 1'b0;
    end else begin
      advance_reconstruction();

      // residual
      if (luma_res_valid && luma_res_ready) begin
        last_progress = cycle;
        take_residual();
      end
      if (!luma_res_ready) begin
        res_ready_low = cycle;
      end
      luma_res_ready <= !res_hold && ((res_ready_percent >= 100) || luma_random.chance(res_ready_percent));

      // request
      if (luma_req_valid && luma_req_ready) begin
        request   = new();
        request.x = luma_req_x;
        request.y = luma_req_y;
        request.w = luma_req_width;
        request.h = luma_req_height;
        request.accepted = cycle;
        luma_requests.push_back(request);
        requests_total++;
        check_request(request);
        requests.push_back(request);
        if (verbose) begin
          $display("%0d: luma request %0dx%0d at (%0d,%0d)", cycle, request.w, request.h, request.x, request.y);
        end
      end
      luma_req_ready <= (requests.size() < QUEUE_DEPTH)
                        && ((req_ready_percent >= 100) || luma_random.chance(req_ready_percent));

      // answer, holding a beat until it moves
      if (luma_rec_valid && luma_rec_ready) begin
        last_progress = cycle;
        served_beats++;
        request = requests[0];
        if (served_beats * 4 >= request.w * request.h) begin
          void'(requests.pop_front());
          served_beats = 0;
          answer_at    = -1;
        end
      end
      if (!luma_rec_valid || luma_rec_ready) begin
        luma_rec_valid <= 1'b0;
        if (requests.size() > 0) begin
          request = requests[0];
          if (answer_at < 0 && rectangle_ready(request)) begin
            answer_at = cycle + ((luma_latency > 0) ? luma_latency : luma_random.range(1, 8)) - 1;
          end
          if (answer_at >= 0 && cycle >= answer_at
              && !(rec_gap_percent > 0 && luma_random.chance(rec_gap_percent))) begin
            for (int i = 0; i < 4; i++) begin
              sample = served_beats * 4 + i;
              x      = request.x + sample % request.w;
              y      = request.y + sample / request.w;
              if (x < seg.pic_w && y < seg.pic_h) begin
                data[10 * i +: 10] = 10'(seg.luma[y * seg.pic_w + x]);
              end else begin
                data[10 * i +: 10] = '0;
              end
            end
            if (request.offered < 0) begin
              request.offered = cycle;
            end
            luma_rec_valid <= 1'b1;
            luma_rec_data  <= data;
          end
        end
      end
    end
  end

endmodule
