// ============================================================================
// ilkley_tb_pkg.sv : testbench stream generator and shared state
// ============================================================================

package ilkley_tb_pkg;

  import ilkley_pkg::*;
  import ilkley_model_pkg::*;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A generator of its own keeps a seed's stream the same in every simulator.
  class tb_random;

    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction

  endclass

  // ==========================================================================
  // Stream records
  // ==========================================================================

  localparam int NONE = -1;

  class tb_block;

    int index;
    int comp;
    int x;
    int y;
    int w;
    int h;
    int cu_w;
    int cu_h;
    int tree;
    int mode;
    int act;
    int joint_mode;
    int joint_sign;
    int coded;
    int reserved;
    int on_link;
    int unit;
    int group_last;
    int wait_idle;
    shortint coef[$];

    // link and port times in core cycles
    longint link_first;
    longint link_last;
    longint out_first;
    longint out_last;
    longint idle_at_header;
    bit     ready_gap;
    longint reconstructed;

    function new();
      index          = NONE;
      unit           = NONE;
      group_last     = NONE;
      wait_idle      = 0;
      reserved       = 0;
      link_first     = -1;
      link_last      = -1;
      out_first      = -1;
      out_last       = -1;
      idle_at_header = 0;
      ready_gap      = 0;
      reconstructed  = -1;
    endfunction

    function int log2(int value);
      int result;
      result = 0;
      while ((1 << result) < value) begin
        result++;
      end
      return result;
    endfunction

    function tb_header_t header();
      tb_header_t result;
      result             = '0;
      result.comp        = comp[1:0];
      result.log2w_m2    = 3'(log2(w) - 2);
      result.log2h_m2    = 3'(log2(h) - 2);
      result.x           = x[11:0];
      result.y           = y[11:0];
      result.cu_log2w_m2 = 3'(log2(cu_w) - 2);
      result.cu_log2h_m2 = 3'(log2(cu_h) - 2);
      result.tree        = tree[1:0];
      result.mode        = mode[6:0];
      result.act         = act[0];
      result.joint_mode  = joint_mode[1:0];
      result.joint_sign  = joint_sign[0];
      result.coded       = coded[0];
      result.reserved    = reserved[11:0];
      return result;
    endfunction

    function int coef_beats();
      int region_w;
      int region_h;
      if (!coded) begin
        return 0;
      end
      region_w = (w > 32) ? 32 : w;
      region_h = (h > 32) ? 32 : h;
      return region_w * region_h / 4;
    endfunction

    // beats this TB owes on the luma residual or chroma port
    function int owed_beats();
      return w * h / 4;
    endfunction

    function string describe();
      return $sformatf("TB %0d comp %0d at (%0d,%0d) %0dx%0d tree %0d mode %0d act %0d joint %0d/%0d coded %0d",
                       index, comp, x, y, w, h, tree, mode, act, joint_mode, joint_sign, coded);
    endfunction

  endclass

  class tb_unit;

    int     x;
    int     y;
    int     cb_beats;
    int     cr_beats;
    int     cb_seen;
    int     cr_seen;
    longint end_cycle;

    function new(int unit_x, int unit_y);
      x         = unit_x;
      y         = unit_y;
      cb_beats  = 0;
      cr_beats  = 0;
      cb_seen   = 0;
      cr_seen   = 0;
      end_cycle = -1;
    endfunction

  endclass

  // One picture, sent after the block has drained.
  class tb_segment;

    int pic_w;
    int pic_h;
    int ctu128;
    string name;

    // chroma ready held low from a beat of a TB, as a case file asks
    int hold_plane;
    int hold_block;
    int hold_beats;

    tb_block blocks[$];
    tb_block luma_blocks[$];
    tb_block decode_order[$];
    tb_block res_blocks[$];
    tb_block cb_blocks[$];
    tb_block cr_blocks[$];
    tb_unit  units[$];

    int luma[];
    int luma_owner[];
    int luma_reconstructed;

    function new(int width, int height, int ctu_is_128);
      pic_w              = width;
      pic_h              = height;
      ctu128             = ctu_is_128;
      luma               = new[width * height];
      luma_owner         = new[(width / 4) * (height / 4)];
      luma_reconstructed = -1;
      hold_plane         = NONE;
      hold_block         = NONE;
      hold_beats         = 0;
      foreach (luma_owner[i]) begin
        luma_owner[i] = NONE;
      end
    endfunction

    function int owner(int x, int y);
      return luma_owner[(y / 4) * (pic_w / 4) + x / 4];
    endfunction

    function int unit_index(int x, int y);
      foreach (units[i]) begin
        if (units[i].x == (x & ~63) && units[i].y == (y & ~63)) begin
          return i;
        end
      end
      return NONE;
    endfunction

  endclass

  class tb_beat;
    bit          header;
    logic [63:0] data;
    tb_block     block;
    bit          first;
    bit          last;
  endclass

  class tb_request;
    int     x;
    int     y;
    int     w;
    int     h;
    longint accepted = -1;
    longint offered  = -1;
  endclass

  typedef enum int {AHB_OKAY, AHB_ERROR, AHB_ABORTED} ahb_response_e;

  class tb_ahb_request;
    bit            select;
    bit            idle;
    bit            write;
    logic [11:0]   address;
    logic [2:0]    size;
    logic [31:0]   write_data;
    bit            pipelined;
    logic [31:0]   read_data;
    ahb_response_e response;
    int            waits;
    bit            done;

    function new();
      select     = 1;
      idle       = 0;
      write      = 0;
      address    = '0;
      size       = 3'd2;
      write_data = '0;
      pipelined  = 0;
      read_data  = '0;
      response   = AHB_OKAY;
      waits      = 0;
      done       = 0;
    endfunction
  endclass

  // ==========================================================================
  // Shared state
  // ==========================================================================

  tb_segment   seg;
  ilkley_model model;
  longint      cycle;
  int          errors;
  int          outstanding;
  longint      last_progress;
  int          last_unit_sent;
  int          units_done;
  int          requests_total;
  bit          corrupt_expectation;
  bit          verbose;

  // readiness and gaps, in percent
  int coef_gap_percent;
  int chroma_ready_percent;
  int res_ready_percent;
  int req_ready_percent;
  int rec_gap_percent;
  int ahb_gap_percent;

  // luma partition timing: first beat latency (0 for random 1 to 8) and reconstruction delay
  int luma_latency;
  int recon_delay;

  // luma residual and chroma ports held off by a test
  bit res_hold;
  bit cb_hold;
  bit cr_hold;

  // loop bounds seen, and the 15-cycle bound by kind of dependent TB
  int bound_16_checked;
  int bound_16_worst;
  int bound_15_checked;
  int bound_15_worst;
  int bound_15_kind [5];

  localparam int KIND_PLAIN = 0;
  localparam int KIND_CODED = 1;
  localparam int KIND_CCLM  = 2;
  localparam int KIND_JOINT = 3;
  localparam int KIND_ACT   = 4;
  localparam string KIND_NAME [5] = '{"no residual", "coded", "CCLM", "joint Cb-Cr", "ACT"};

  // The 15-cycle bound is checked behind every dependent TB with +l2_every_tb,
  // and otherwise only where the other plane's TBs around it are 4x4.
  bit l2_every_tb;

  // last cycles with either chroma ready low and with the residual ready low,
  // and every luma request of the segment
  longint    chroma_ready_low;
  longint    res_ready_low;
  tb_request luma_requests[$];

  tb_random link_random;
  tb_random luma_random;
  tb_random chroma_random;
  tb_random ahb_random;

  function automatic void tb_error(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void tb_init(longint unsigned seed);
    seg                  = null;
    model                = null;
    cycle                = 0;
    errors               = 0;
    outstanding          = 0;
    last_progress        = 0;
    last_unit_sent       = -1;
    units_done           = 0;
    requests_total       = 0;
    corrupt_expectation  = 0;
    verbose              = 0;
    coef_gap_percent     = 0;
    chroma_ready_percent = 100;
    res_ready_percent    = 100;
    req_ready_percent    = 100;
    rec_gap_percent      = 0;
    ahb_gap_percent      = 0;
    luma_latency         = 8;
    recon_delay          = 8;
    res_hold             = 0;
    cb_hold              = 0;
    cr_hold              = 0;
    bound_16_checked     = 0;
    bound_16_worst       = 0;
    bound_15_checked     = 0;
    bound_15_worst       = 0;
    bound_15_kind        = '{default: 0};
    l2_every_tb          = $test$plusargs("l2_every_tb");
    chroma_ready_low     = -1;
    res_ready_low        = -1;
    link_random          = new(seed + 1);
    luma_random          = new(seed + 2);
    chroma_random        = new(seed + 3);
    ahb_random           = new(seed + 4);
  endfunction

  // ==========================================================================
  // Stream generator
  // ==========================================================================

  typedef enum int {
    RECIPE_RANDOM,
    RECIPE_ZERO64,
    RECIPE_SINGLE4,
    RECIPE_DUAL4,
    RECIPE_ACT32,
    RECIPE_CCLM_JOINT,
    RECIPE_CCLM_DUAL,
    RECIPE_ACT_FLAGS,
    RECIPE_CHAIN,
    RECIPE_CHAIN_DUAL,
    RECIPE_ISOLATED
  } recipe_e;

  localparam int SPLIT_NONE = 0;
  localparam int SPLIT_QT   = 1;
  localparam int SPLIT_BH   = 2;
  localparam int SPLIT_BV   = 3;

  class tb_generator;

    tb_random  rng;
    tb_segment seg;
    recipe_e   recipe;

    // knobs of the random recipe, in percent
    int p_dual;
    int p_act;
    int p_cclm;
    int p_dm;
    int p_joint;
    int p_coded_y;
    int p_coded_c;
    int p_reserved;
    int act_count;
    int coef_style;
    bit dc_given;
    int dc_value;

    function new(longint unsigned seed);
      rng        = new(seed);
      p_dual     = 30;
      p_act      = 15;
      p_cclm     = 20;
      p_dm       = 25;
      p_joint    = 20;
      p_coded_y  = 70;
      p_coded_c  = 55;
      p_reserved = 0;
      act_count  = 0;
      coef_style = NONE;
      dc_given   = 0;
      dc_value   = 0;
    endfunction

    // ------------------------------------------------------------ picture
    function tb_segment build(string name, int pic_w, int pic_h, int ctu128, recipe_e recipes[$]);
      int ctu_size;
      int count;
      seg      = new(pic_w, pic_h, ctu128);
      seg.name = name;
      ctu_size = ctu128 ? 128 : 64;
      fill_luma();
      count = 0;
      for (int y = 0; y < pic_h; y += ctu_size) begin
        for (int x = 0; x < pic_w; x += ctu_size) begin
          recipe = recipes[count % recipes.size()];
          ctu(x, y, ctu_size);
          count++;
        end
      end
      finish();
      return seg;
    endfunction

    // Flat, ramp, noisy and saturated areas, so that CCLM meets equal and extreme neighbours.
    function void fill_luma();
      int pattern;
      int base;
      int step_x;
      int step_y;
      int value;
      for (int by = 0; by < seg.pic_h; by += 8) begin
        for (int bx = 0; bx < seg.pic_w; bx += 8) begin
          pattern = rng.range(0, 9);
          base    = rng.range(0, 1023);
          step_x  = rng.range(-12, 12);
          step_y  = rng.range(-12, 12);
          for (int y = by; y < by + 8 && y < seg.pic_h; y++) begin
            for (int x = bx; x < bx + 8 && x < seg.pic_w; x++) begin
              case (pattern)
                0, 1:    value = base;
                2, 3, 4: value = base + step_x * (x - bx) + step_y * (y - by);
                5:       value = rng.chance(50) ? 0 : 1023;
                default: value = base + rng.range(-40, 40);
              endcase
              if (value < 0) begin
                value = 0;
              end
              if (value > 1023) begin
                value = 1023;
              end
              seg.luma[y * seg.pic_w + x] = value;
            end
          end
        end
      end
    endfunction

    // ------------------------------------------------------------ case files
    // A "picture W H CTU128" line, then one "cu" line per coding unit in decoding
    // order: tree x y w h luma_mode chroma_mode act coded_y coded_cb coded_cr
    // joint_mode joint_sign wait_idle, and optionally the coefficient style of
    // fill_coefficients and, for style 3, the DC value. A wait_idle of 2 holds
    // the Cr header back as well, so that the Cb TB is alone in the block. A
    // "hold PLANE TB BEATS" line asks for that plane's ready to be held low once
    // its TB (counted from 0) has sent BEATS beats.
    function tb_segment load_cases(string path);
      int      file;
      string   line;
      string   word;
      int      fields[14];
      int      style;
      int      value;
      int      count;
      tb_block first;

      file = $fopen(path, "r");
      if (file == 0) begin
        $fatal(1, "cannot open %s", path);
      end
      seg    = null;
      recipe = RECIPE_RANDOM;
      while ($fgets(line, file)) begin
        word  = "";
        count = $sscanf(line, "%s", word);
        if (word == "picture") begin
          count = $sscanf(line, "%s %d %d %d", word, fields[0], fields[1], fields[2]);
          seg      = new(fields[0], fields[1], fields[2]);
          seg.name = path;
          fill_luma();
        end else if (word == "cu" && seg != null) begin
          count = $sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d %d %d %d", word, fields[0], fields[1],
                          fields[2], fields[3], fields[4], fields[5], fields[6], fields[7], fields[8], fields[9],
                          fields[10], fields[11], fields[12], fields[13]);
          if (count != 15) begin
            $fatal(1, "%s: malformed line %s", path, line);
          end

          // The style and the DC value are read by separate calls, because
          // the simulator's $sscanf returns -1, not the count matched, when
          // the line ends before the format does.
          count = $sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", word, fields[0], fields[1],
                          fields[2], fields[3], fields[4], fields[5], fields[6], fields[7], fields[8], fields[9],
                          fields[10], fields[11], fields[12], fields[13], style);
          coef_style = (count == 16) ? style : NONE;
          value = 0;
          count = $sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", word, fields[0], fields[1],
                          fields[2], fields[3], fields[4], fields[5], fields[6], fields[7], fields[8], fields[9],
                          fields[10], fields[11], fields[12], fields[13], style, value);
          dc_given   = (count == 17);
          dc_value   = value;
          case_unit(fields);
          coef_style = NONE;
          dc_given   = 0;
        end else if (word == "hold" && seg != null) begin
          count = $sscanf(line, "%s %d %d %d", word, fields[0], fields[1], fields[2]);
          if (count != 4 || fields[0] < 1 || fields[0] > 2 || fields[1] < ((fields[0] == 1) ? 1 : 0)) begin
            $fatal(1, "%s: malformed line %s", path, line);
          end
          seg.hold_plane = fields[0];
          seg.hold_block = fields[1];
          seg.hold_beats = fields[2];
        end
      end
      $fclose(file);
      finish();
      return seg;
    endfunction

    function void case_unit(int fields[14]);
      int      tree;
      int      x;
      int      y;
      int      w;
      int      h;
      int      size;
      tb_block luma;
      tb_block cb;
      tb_block cr;

      tree = fields[0];
      x    = fields[1];
      y    = fields[2];
      w    = fields[3];
      h    = fields[4];
      luma = null;
      cb   = null;
      for (int ty = y; ty < y + h; ty += 64) begin
        for (int tx = x; tx < x + w; tx += 64) begin
          if (tree != TREE_DUAL_CHROMA) begin
            luma = make_block(0, tx, ty, (w > 64) ? 64 : w, (h > 64) ? 64 : h, w, h, tree, fields[5], fields[7],
                              0, 0, fields[8]);
            luma.on_link = fields[8] || fields[7];
            seg.luma_blocks.push_back(luma);
            seg.decode_order.push_back(luma);
            if (luma.on_link) begin
              seg.blocks.push_back(luma);
            end
          end
          if (tree != TREE_DUAL_LUMA) begin
            cb = make_block(1, tx, ty, (w > 64) ? 64 : w, (h > 64) ? 64 : h, w, h, tree, fields[6], fields[7],
                            fields[11], fields[12], fields[9]);
            cr = make_block(2, tx, ty, (w > 64) ? 64 : w, (h > 64) ? 64 : h, w, h, tree, fields[6], fields[7],
                            fields[11], fields[12], fields[10]);
            seg.blocks.push_back(cb);
            seg.blocks.push_back(cr);
            seg.decode_order.push_back(cb);
            seg.decode_order.push_back(cr);
          end
          if (fields[13]) begin
            if (luma != null && luma.on_link) begin
              luma.wait_idle = 1;
            end else if (cb != null) begin
              cb.wait_idle = 1;
            end
          end
          if (fields[13] == 2 && cr != null) begin
            cr.wait_idle = 1;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------ coding tree
    function bit recipe_dual();
      case (recipe)
        RECIPE_DUAL4, RECIPE_CCLM_DUAL, RECIPE_CHAIN_DUAL: return 1;
        RECIPE_RANDOM:                                      return rng.chance(p_dual);
        default:                                            return 0;
      endcase
    endfunction

    function void ctu(int x, int y, int size);
      if (recipe_dual()) begin
        // A dual tree splits a 128x128 CTU into 64x64 nodes first.
        if (size == 128) begin
          for (int i = 0; i < 4; i++) begin
            dual_node(x + 64 * (i % 2), y + 64 * (i / 2));
          end
        end else begin
          dual_node(x, y);
        end
      end else begin
        coding_tree(x, y, size, size, 1, TREE_SINGLE);
      end
    endfunction

    function void dual_node(int x, int y);
      if (x >= seg.pic_w || y >= seg.pic_h) begin
        return;
      end
      coding_tree(x, y, 64, 64, 1, TREE_DUAL_LUMA);
      coding_tree(x, y, 64, 64, 1, TREE_DUAL_CHROMA);
    endfunction

    function int leaf_size(int tree);
      case (recipe)
        RECIPE_ZERO64:                         return 64;
        RECIPE_SINGLE4, RECIPE_DUAL4:          return 4;
        RECIPE_CHAIN, RECIPE_CHAIN_DUAL:       return 4;
        RECIPE_ISOLATED:                       return 4;
        RECIPE_ACT32:                          return 32;
        RECIPE_CCLM_JOINT:                     return 16;
        RECIPE_CCLM_DUAL:                      return (tree == TREE_DUAL_LUMA) ? 16 : 8;
        default:                               return 0;
      endcase
    endfunction

    function int choose_split(int x, int y, int w, int h, bit qt_allowed, int tree);
      bit right_in;
      bit bottom_in;
      bit can_qt;
      bit can_bh;
      bit can_bv;
      bit bt_ok;
      int choices[$];
      int size;
      int percent;

      right_in  = (x + w <= seg.pic_w);
      bottom_in = (y + h <= seg.pic_h);
      can_qt    = qt_allowed && (w == h) && (w > 4);

      // split forced at the picture boundary
      if (!right_in || !bottom_in) begin
        bt_ok  = (w <= 64) && (h <= 64);
        can_bh = bt_ok && !bottom_in && (right_in || !can_qt);
        can_bv = bt_ok && bottom_in && !right_in;
        if (!can_bh && !can_bv) begin
          return SPLIT_QT;
        end
        if (can_qt) begin
          choices.push_back(SPLIT_QT);
        end
        if (can_bh) begin
          choices.push_back(SPLIT_BH);
        end
        if (can_bv) begin
          choices.push_back(SPLIT_BV);
        end
        return choices[rng.range(0, choices.size() - 1)];
      end

      // Binary splits must keep every 64x64 unit whole.
      can_bh = (h > 4) && ((w <= 64) || (h > 64));
      can_bv = (w > 4) && ((w > 64) || (h <= 64));

      // ACT CUs stay within 32x32
      if (recipe == RECIPE_ACT_FLAGS && (w > 32 || h > 32)) begin
        return can_qt ? SPLIT_QT : ((w > h) ? SPLIT_BV : SPLIT_BH);
      end

      size = leaf_size(tree);
      if (size != 0) begin
        if (w > size || h > size) begin
          return can_qt ? SPLIT_QT : ((w > h) ? SPLIT_BV : SPLIT_BH);
        end
        return SPLIT_NONE;
      end

      // random recipe
      size = (w > h) ? w : h;
      case (size)
        128:     percent = 90;
        64:      percent = 70;
        32:      percent = 55;
        16:      percent = 45;
        8:       percent = 35;
        default: percent = 0;
      endcase
      if (!rng.chance(percent)) begin
        return SPLIT_NONE;
      end
      if (can_qt) begin
        choices.push_back(SPLIT_QT);
        choices.push_back(SPLIT_QT);
      end
      if (can_bh) begin
        choices.push_back(SPLIT_BH);
      end
      if (can_bv) begin
        choices.push_back(SPLIT_BV);
      end
      if (choices.size() == 0) begin
        return SPLIT_NONE;
      end
      return choices[rng.range(0, choices.size() - 1)];
    endfunction

    function void coding_tree(int x, int y, int w, int h, bit qt_allowed, int tree);
      int split;
      if (x >= seg.pic_w || y >= seg.pic_h) begin
        return;
      end
      split = choose_split(x, y, w, h, qt_allowed, tree);
      case (split)
        SPLIT_QT: begin
          coding_tree(x,         y,         w / 2, h / 2, 1, tree);
          coding_tree(x + w / 2, y,         w / 2, h / 2, 1, tree);
          coding_tree(x,         y + h / 2, w / 2, h / 2, 1, tree);
          coding_tree(x + w / 2, y + h / 2, w / 2, h / 2, 1, tree);
        end
        SPLIT_BH: begin
          coding_tree(x, y,         w, h / 2, 0, tree);
          coding_tree(x, y + h / 2, w, h / 2, 0, tree);
        end
        SPLIT_BV: begin
          coding_tree(x,         y, w / 2, h, 0, tree);
          coding_tree(x + w / 2, y, w / 2, h, 0, tree);
        end
        default: begin
          coding_unit(x, y, w, h, tree);
        end
      endcase
    endfunction

    // ------------------------------------------------------------ coding unit
    function int pick_mode();
      int special[7] = '{0, 1, 2, 18, 34, 50, 66};
      if (rng.chance(20)) begin
        return special[rng.range(0, 6)];
      end
      return rng.range(0, 66);
    endfunction

    function bit pick_act(int w, int h, int tree);
      if (tree != TREE_SINGLE || w > 32 || h > 32) begin
        return 0;
      end
      case (recipe)
        RECIPE_ACT32, RECIPE_ACT_FLAGS: return 1;
        RECIPE_ISOLATED:                return rng.chance(40);
        RECIPE_RANDOM:                  return rng.chance(p_act);
        default:                        return 0;
      endcase
    endfunction

    function int pick_chroma_mode(int luma_mode);
      case (recipe)
        RECIPE_CCLM_JOINT, RECIPE_CCLM_DUAL: begin
          return rng.chance(70) ? rng.range(81, 83) : pick_mode();
        end
        RECIPE_RANDOM: begin
          if (rng.chance(p_cclm)) begin
            return rng.range(81, 83);
          end
          if (rng.chance(p_dm)) begin
            return luma_mode;
          end
          return pick_mode();
        end
        default: begin
          return pick_mode();
        end
      endcase
    endfunction

    function void coding_unit(int x, int y, int w, int h, int tree);
      int act;
      int luma_mode;
      int chroma_mode;
      int tile_w;
      int tile_h;

      act         = pick_act(w, h, tree);
      luma_mode   = pick_mode();
      chroma_mode = act ? luma_mode : pick_chroma_mode(luma_mode);

      // Transform units of at most 64x64, in z-order, inside a larger CU.
      tile_w = (w > 64) ? 64 : w;
      tile_h = (h > 64) ? 64 : h;
      for (int ty = y; ty < y + h; ty += tile_h) begin
        for (int tx = x; tx < x + w; tx += tile_w) begin
          transform_unit(tx, ty, tile_w, tile_h, w, h, tree, act, luma_mode, chroma_mode);
        end
      end
    endfunction

    function void coded_flags(int act, output int coded_y, output int coded_cb, output int coded_cr,
                              output int joint_mode);
      int combination;
      bit joint;
      case (recipe)
        RECIPE_ZERO64, RECIPE_SINGLE4, RECIPE_DUAL4, RECIPE_ACT32: begin
          coded_y  = 1;
          coded_cb = 1;
          coded_cr = 1;
          joint    = 0;
        end
        RECIPE_ACT_FLAGS: begin
          // every combination of coded flags, then the joint modes
          combination = act_count % 11;
          act_count++;
          coded_y  = combination[0];
          coded_cb = combination[1];
          coded_cr = combination[2];
          joint    = 0;
          if (combination >= 8) begin
            coded_y  = rng.range(0, 1);
            coded_cb = (combination != 10);
            coded_cr = (combination != 8);
            joint    = 1;
          end
        end
        RECIPE_CHAIN, RECIPE_CHAIN_DUAL: begin
          coded_y  = rng.chance(50);
          coded_cb = 0;
          coded_cr = 0;
          joint    = 0;
        end
        RECIPE_ISOLATED: begin
          coded_y  = act ? rng.range(0, 1) : 1;
          coded_cb = rng.range(0, 1);
          coded_cr = rng.range(0, 1);
          joint    = (coded_cb || coded_cr) && rng.chance(30);
        end
        RECIPE_CCLM_JOINT, RECIPE_CCLM_DUAL: begin
          coded_y  = rng.chance(80);
          coded_cb = rng.chance(70);
          coded_cr = rng.chance(70);
          joint    = (coded_cb || coded_cr) && rng.chance(60);
        end
        default: begin
          coded_y  = rng.chance(p_coded_y);
          coded_cb = rng.chance(p_coded_c);
          coded_cr = rng.chance(p_coded_c);
          joint    = (coded_cb || coded_cr) && rng.chance(p_joint);
        end
      endcase
      joint_mode = 0;
      if (joint) begin
        joint_mode = (coded_cb && coded_cr) ? 2 : (coded_cb ? 1 : 3);
      end
    endfunction

    function void transform_unit(int x, int y, int w, int h, int cu_w, int cu_h, int tree, int act,
                                 int luma_mode, int chroma_mode);
      int coded_y;
      int coded_cb;
      int coded_cr;
      int joint_mode;
      int joint_sign;
      tb_block luma;
      tb_block cb;
      tb_block cr;

      coded_flags(act, coded_y, coded_cb, coded_cr, joint_mode);
      joint_sign = rng.range(0, 1);

      if (tree != TREE_DUAL_CHROMA) begin
        luma = make_block(0, x, y, w, h, cu_w, cu_h, tree, luma_mode, act, 0, 0, coded_y);
        luma.on_link = coded_y || act;
        seg.luma_blocks.push_back(luma);
        seg.decode_order.push_back(luma);
        if (luma.on_link) begin
          seg.blocks.push_back(luma);
        end
      end

      if (tree != TREE_DUAL_LUMA) begin
        if (joint_mode != 0) begin
          coded_cb = (joint_mode != 3);
          coded_cr = (joint_mode == 3);
        end
        cb = make_block(1, x, y, w, h, cu_w, cu_h, tree, chroma_mode, act, joint_mode, joint_sign, coded_cb);
        cr = make_block(2, x, y, w, h, cu_w, cu_h, tree, chroma_mode, act, joint_mode, joint_sign, coded_cr);
        seg.blocks.push_back(cb);
        seg.blocks.push_back(cr);
        seg.decode_order.push_back(cb);
        seg.decode_order.push_back(cr);
      end

      if (recipe == RECIPE_ISOLATED && tree == TREE_SINGLE) begin
        if (luma.on_link) begin
          luma.wait_idle = 1;
        end else begin
          cb.wait_idle = 1;
        end
      end
    endfunction

    function tb_block make_block(int comp, int x, int y, int w, int h, int cu_w, int cu_h, int tree,
                                 int mode, int act, int joint_mode, int joint_sign, int coded);
      tb_block b;
      b            = new();
      b.comp       = comp;
      b.x          = x;
      b.y          = y;
      b.w          = w;
      b.h          = h;
      b.cu_w       = cu_w;
      b.cu_h       = cu_h;
      b.tree       = tree;
      b.mode       = mode;
      b.act        = act;
      b.joint_mode = joint_mode;
      b.joint_sign = joint_sign;
      b.coded      = coded;
      b.on_link    = 1;
      if (rng.chance(p_reserved)) begin
        b.reserved = rng.range(1, 4095);
      end
      if (coded) begin
        fill_coefficients(b);
      end
      return b;
    endfunction

    // ------------------------------------------------------------ coefficients
    function shortint clip16(int value);
      if (value > 32767) begin
        return 16'sd32767;
      end
      if (value < -32768) begin
        return -16'sd32768;
      end
      return shortint'(value);
    endfunction

    // Sparse, dense, saturated or DC-only content, column by column.
    function void fill_coefficients(tb_block b);
      int region_w;
      int region_h;
      int style;
      int value;
      int count;
      region_w = (b.w > 32) ? 32 : b.w;
      region_h = (b.h > 32) ? 32 : b.h;
      count    = region_w * region_h;
      style    = (coef_style != NONE) ? coef_style
               : (recipe == RECIPE_RANDOM || recipe == RECIPE_ISOLATED || recipe == RECIPE_ACT_FLAGS)
                 ? rng.range(0, 4) : 1;
      b.coef.delete();
      for (int col = 0; col < region_w; col++) begin
        for (int row = 0; row < region_h; row++) begin
          case (style)
            0: value = (col + row < 4 && rng.chance(50)) ? rng.range(-64, 64) : 0;
            1: value = rng.range(-400, 400) / (1 + col + row);
            2: value = rng.chance(30) ? (rng.chance(50) ? 32767 : -32768) : rng.range(-32768, 32767);
            3: value = (col == 0 && row == 0) ? (dc_given ? dc_value : rng.range(-4000, 4000)) : 0;
            default: value = rng.chance(10) ? rng.range(-2000, 2000) : 0;
          endcase
          b.coef.push_back(clip16(value));
        end
      end
      if (count != b.coef.size()) begin
        $fatal(1, "coefficient count");
      end
    endfunction

    // ------------------------------------------------------------ bookkeeping
    function int unit_of(int x, int y);
      int index;
      index = seg.unit_index(x, y);
      if (index == NONE) begin
        tb_unit unit;
        unit = new(x & ~63, y & ~63);
        seg.units.push_back(unit);
        index = seg.units.size() - 1;
      end
      return index;
    endfunction

    function void finish();
      tb_block last_luma;

      // units in decoding order, luma TBs off the link included
      foreach (seg.decode_order[i]) begin
        seg.decode_order[i].unit = unit_of(seg.decode_order[i].x, seg.decode_order[i].y);
      end
      foreach (seg.blocks[i]) begin
        seg.blocks[i].index = i;
      end

      // outputs per port
      last_luma = null;
      foreach (seg.blocks[i]) begin
        tb_block b;
        b = seg.blocks[i];
        case (b.comp)
          0: begin
            seg.res_blocks.push_back(b);
            last_luma = b;
          end
          1: begin
            seg.cb_blocks.push_back(b);
            seg.units[b.unit].cb_beats += b.w * b.h / 4;
          end
          default: begin
            seg.cr_blocks.push_back(b);
            seg.units[b.unit].cr_beats += b.w * b.h / 4;
            if (b.act && last_luma != null && last_luma.act && last_luma.x == b.x && last_luma.y == b.y) begin
              last_luma.group_last = i;
            end
          end
        endcase
      end

      // which luma TB reconstructs each 4x4 block
      foreach (seg.luma_blocks[k]) begin
        tb_block b;
        b = seg.luma_blocks[k];
        for (int y = b.y; y < b.y + b.h; y += 4) begin
          for (int x = b.x; x < b.x + b.w; x += 4) begin
            seg.luma_owner[(y / 4) * (seg.pic_w / 4) + x / 4] = k;
          end
        end
      end
    endfunction

  endclass

endpackage
