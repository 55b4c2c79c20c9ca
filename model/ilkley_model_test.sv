// ============================================================================
// ilkley_model_test.sv : self-test of the reference model
// ============================================================================

module ilkley_model_test;

  import ilkley_pkg::*;
  import ilkley_model_pkg::*;

  typedef shortint short_q[$];

  int failures = 0;
  int checks   = 0;
  bit broken   = 0;

  function automatic void check(string name, int actual, int expected);
    checks++;
    if (actual != expected) begin
      failures++;
      $display("FAIL %s: got %0d, expected %0d", name, actual, expected);
    end
  endfunction

  function automatic tb_header_t make_header(int comp, int x, int y, int log2w_m2, int log2h_m2, int mode,
                                             bit coded, bit act = 0, int joint_mode = 0, bit joint_sign = 0);
    tb_header_t header = '0;
    header.comp        = 2'(comp);
    header.x           = 12'(x);
    header.y           = 12'(y);
    header.log2w_m2    = 3'(log2w_m2);
    header.log2h_m2    = 3'(log2h_m2);
    header.cu_log2w_m2 = 3'(log2w_m2);
    header.cu_log2h_m2 = 3'(log2h_m2);
    header.tree        = TREE_SINGLE;
    header.mode        = 7'(mode);
    header.act         = act;
    header.joint_mode  = 2'(joint_mode);
    header.joint_sign  = joint_sign;
    header.coded       = coded;
    return header;
  endfunction

  // one nonzero coefficient at a link index
  function automatic short_q single_coef(int count, int index, int value);
    short_q coefs;
    for (int i = 0; i < count; i++) begin
      coefs.push_back(shortint'((i == index) ? value : 0));
    end
    return coefs;
  endfunction

  function automatic int_q single_int(int count, int index, int value);
    int_q coefs;
    for (int i = 0; i < count; i++) begin
      coefs.push_back((i == index) ? value : 0);
    end
    return coefs;
  endfunction

  // ==========================================================================
  // Transform matrix
  // ==========================================================================

  function automatic void matrix_cases();
    int four     [16] = '{64, 64, 64, 64, 83, 36, -36, -83, 64, -64, -64, 64, 36, -83, 83, -36};
    int eight_1  [8]  = '{89, 75, 50, 18, -18, -50, -75, -89};
    int eight_3  [8]  = '{75, -18, -89, -50, 50, 89, 18, -75};
    int sixteen_3[16] = '{87, 57, 9, -43, -80, -90, -70, -25, 25, 70, 90, 80, 43, -9, -57, -87};
    int thirty_1 [16] = '{90, 90, 88, 85, 82, 78, 73, 67, 61, 54, 46, 38, 31, 22, 13, 4};
    int sixty_1  [8]  = '{91, 90, 90, 90, 88, 87, 86, 84};
    int sixty_63 [4]  = '{2, -7, 11, -15};

    for (int i = 0; i < 16; i++) begin
      check($sformatf("4-point [%0d][%0d]", i / 4, i % 4), dct_coef(2, i / 4, i % 4), four[i]);
    end
    for (int n = 0; n < 8; n++) begin
      check($sformatf("8-point row 1 [%0d]", n), dct_coef(3, 1, n), eight_1[n]);
      check($sformatf("8-point row 3 [%0d]", n), dct_coef(3, 3, n), eight_3[n]);
    end
    for (int n = 0; n < 16; n++) begin
      check($sformatf("16-point row 3 [%0d]", n), dct_coef(4, 3, n), sixteen_3[n]);
      check($sformatf("32-point row 1 [%0d]", n), dct_coef(5, 1, n), thirty_1[n]);
    end
    for (int n = 0; n < 8; n++) begin
      check($sformatf("64-point row 1 [%0d]", n), dct_coef(6, 1, n), sixty_1[n]);
    end
    for (int n = 0; n < 4; n++) begin
      check($sformatf("64-point row 63 [%0d]", n), dct_coef(6, 63, n), sixty_63[n]);
    end
  endfunction

  // ==========================================================================
  // Two-dimensional transform
  // ==========================================================================

  function automatic void transform_cases();
    int   ramp [4] = '{3, 1, -1, -3};
    int_q res;
    int_q saturated;

    // DC alone
    res = itx_2d(2, 2, single_int(16, 0, 64));
    foreach (res[i]) begin
      check($sformatf("4x4 DC [%0d]", i), res[i], 2);
    end

    // first horizontal frequency, link index 4 is d[1][0]
    res = itx_2d(2, 2, single_int(16, 4, 64));
    foreach (res[i]) begin
      check($sformatf("4x4 d[1][0] [%0d]", i), res[i], ramp[i % 4]);
    end

    // first vertical frequency, link index 1 is d[0][1]
    res = itx_2d(2, 2, single_int(16, 1, 64));
    foreach (res[i]) begin
      check($sformatf("4x4 d[0][1] [%0d]", i), res[i], ramp[i / 4]);
    end

    // intermediate clip
    for (int i = 0; i < 16; i++) begin
      saturated.push_back(32767);
    end
    res = itx_2d(2, 2, saturated);
    check("4x4 saturated [0]", res[0], 7904);

    // zero-out sizes
    res = itx_2d(6, 6, single_int(1024, 0, 64));
    check("64x64 DC size", res.size(), 4096);
    foreach (res[i]) begin
      if (res[i] != 2) begin
        check($sformatf("64x64 DC [%0d]", i), res[i], 2);
      end
    end
    res = itx_2d(3, 6, single_int(256, 0, 64));
    check("8x64 DC size", res.size(), 512);
    check("8x64 DC [511]", res[511], 2);
  endfunction

  // ==========================================================================
  // Joint Cb-Cr and inverse ACT
  // ==========================================================================

  function automatic void joint_act_cases();
    int cb;
    int cr;
    int g;
    int b;
    int r;

    joint_split(1, 1, 3, cb, cr);
    check("joint 1 minus Cb", cb, 3);
    check("joint 1 minus Cr", cr, -2);
    joint_split(2, 1, 5, cb, cr);
    check("joint 2 minus Cr", cr, -5);
    joint_split(3, 0, -3, cb, cr);
    check("joint 3 plus Cb", cb, -2);
    check("joint 3 plus Cr", cr, -3);

    act_inverse(10, 4, -6, g, b, r);
    check("ACT G", g, 12);
    check("ACT B", b, 11);
    check("ACT R", r, 5);
    act_inverse(3000, 0, 0, g, b, r);
    check("ACT input clip", g, 2047);
  endfunction

  // ==========================================================================
  // Angles and mode mapping
  // ==========================================================================

  function automatic void angle_cases();
    int magnitude [30] = '{1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32,
                           35, 39, 45, 51, 57, 64, 73, 86, 102, 128, 171, 256, 341, 512};
    int inverse   [30] = '{16384, 8192, 5461, 4096, 2731, 2048, 1638, 1365, 1170, 1024, 910, 819, 712,
                           630, 565, 512, 468, 420, 364, 321, 287, 256, 224, 191, 161, 128, 96, 64, 48, 32};

    for (int i = 0; i < 30; i++) begin
      check($sformatf("invAngle %0d", magnitude[i]), inverse_angle(magnitude[i]), inverse[i]);
    end
    check("invAngle -32", inverse_angle(-32), -512);
    check("angle mode -14", intra_pred_angle(-14), 512);
    check("angle mode 34", intra_pred_angle(34), -32);
    check("angle mode 80", intra_pred_angle(80), 512);

    check("wide 8x4 mode 2", wide_angle_mode(2, 3, 2), 67);
    check("wide 8x4 mode 7", wide_angle_mode(7, 3, 2), 72);
    check("wide 8x4 mode 8", wide_angle_mode(8, 3, 2), 8);
    check("wide 4x8 mode 66", wide_angle_mode(66, 2, 3), -1);
    check("wide 4x8 mode 61", wide_angle_mode(61, 2, 3), -6);
    check("wide 4x8 mode 60", wide_angle_mode(60, 2, 3), 60);
    check("wide 64x4 mode 15", wide_angle_mode(15, 6, 2), 80);
    check("wide 4x64 mode 53", wide_angle_mode(53, 2, 6), -14);
    check("wide 4x4 mode 2", wide_angle_mode(2, 2, 2), 2);
  endfunction

  // ==========================================================================
  // Prediction from reference arrays
  // ==========================================================================

  function automatic void prediction_cases();
    reference_t refs;
    reference_t flags;
    reference_t result;
    int_q       pred;

    // vertical with its gradient filter
    refs        = '{default: 0};
    refs.corner = 50;
    for (int i = 0; i < 4; i++) begin
      refs.top[i]  = 100 * (i + 1);
      refs.left[i] = 60 + 10 * i;
    end
    pred = pred_intra(4, 4, 50, refs);
    check("mode 50 (0,0)", pred[0], 105);
    check("mode 50 (1,0)", pred[1], 201);
    check("mode 50 (2,0)", pred[2], 300);
    check("mode 50 (3,0)", pred[3], 400);
    check("mode 50 (0,3)", pred[12], 120);
    check("mode 50 (1,3)", pred[13], 205);
    check("mode 50 (2,3)", pred[14], 301);

    // diagonal 66 with the angular filter
    refs = '{default: 0};
    for (int i = 0; i < 8; i++) begin
      refs.top[i]  = 10 * (i + 1);
      refs.left[i] = 500;
    end
    pred = pred_intra(4, 4, 66, refs);
    check("mode 66 (0,0)", pred[0], 260);
    check("mode 66 (1,0)", pred[1], 89);
    check("mode 66 (2,0)", pred[2], 54);
    check("mode 66 (3,0)", pred[3], 50);
    check("mode 66 (0,3)", pred[12], 275);

    // diagonal 34, negative angle, no filter
    refs        = '{default: 0};
    refs.corner = 7;
    for (int i = 0; i < 8; i++) begin
      refs.top[i]  = 100 + i;
      refs.left[i] = 200 + i;
    end
    pred = pred_intra(4, 4, 34, refs);
    check("mode 34 (0,0)", pred[0], 7);
    check("mode 34 (1,0)", pred[1], 100);
    check("mode 34 (3,0)", pred[3], 102);
    check("mode 34 (0,1)", pred[4], 200);
    check("mode 34 (0,3)", pred[12], 202);
    check("mode 34 (1,3)", pred[13], 201);
    check("mode 34 (3,3)", pred[15], 7);

    // fractional angle 29 with interpolation
    refs = '{default: 0};
    for (int j = 0; j < 8; j++) begin
      refs.left[j] = 32 * j;
    end
    pred = pred_intra(4, 4, 3, refs);
    check("mode 3 (0,0)", pred[0], 15);
    check("mode 3 (0,3)", pred[12], 125);
    check("mode 3 (1,3)", pred[13], 154);

    // 8x4 mode 2 maps to 67, angle 35
    refs = '{default: 0};
    for (int i = 0; i < 16; i++) begin
      refs.top[i] = 8 * i;
    end
    pred = pred_intra(8, 4, 2, refs);
    check("wide 67 (0,0)", pred[0], 5);
    check("wide 67 (3,0)", pred[3], 33);
    check("wide 67 (7,3)", pred[31], 91);

    // planar
    refs = '{default: 0};
    for (int j = 0; j < 8; j++) begin
      refs.left[j] = 64;
    end
    pred = pred_intra(4, 4, 0, refs);
    check("planar (0,0)", pred[0], 32);
    check("planar (1,0)", pred[1], 17);
    check("planar (0,3)", pred[12], 60);
    check("planar (3,3)", pred[15], 32);

    // DC of a wide TB uses the top row only
    refs         = '{default: 0};
    refs.left[0] = 99;
    for (int i = 0; i < 8; i++) begin
      refs.top[i] = 10 * i;
    end
    pred = pred_intra(8, 4, 1, refs);
    check("DC 8x4 (0,0)", pred[0], 50);
    check("DC 8x4 (1,0)", pred[1], 31);
    check("DC 8x4 (7,3)", pred[31], 35);

    // substitution
    refs  = '{default: 999};
    flags = '{default: 0};
    result = substitute(refs, flags, 4, 4);
    check("substitute none corner", result.corner, 512);
    check("substitute none top 7", result.top[7], 512);
    flags.left[3] = 1;
    refs.left[3]  = 77;
    flags.top[1]  = 1;
    refs.top[1]   = 88;
    result = substitute(refs, flags, 4, 4);
    check("substitute left 7", result.left[7], 77);
    check("substitute left 0", result.left[0], 77);
    check("substitute corner", result.corner, 77);
    check("substitute top 0", result.top[0], 77);
    check("substitute top 1", result.top[1], 88);
    check("substitute top 7", result.top[7], 88);
  endfunction

  // ==========================================================================
  // Cross-component linear model
  // ==========================================================================

  function automatic void cclm_cases();
    reference_t chroma;
    reference_t luma;
    int_q       block;
    int_q       pred;
    int         luma_top    [4] = '{100, 200, 300, 400};
    int         luma_left   [4] = '{150, 250, 350, 450};
    int         chroma_top  [4] = '{50, 60, 70, 80};
    int         chroma_left [4] = '{55, 65, 75, 85};

    // the worked case of the specification
    chroma = '{default: 0};
    luma   = '{default: 0};
    for (int i = 0; i < 4; i++) begin
      luma.top[i]    = luma_top[i];
      luma.left[i]   = luma_left[i];
      chroma.top[i]  = chroma_top[i];
      chroma.left[i] = chroma_left[i];
    end
    for (int i = 0; i < 16; i++) begin
      block.push_back((i == 5) ? 225 : 300);
    end
    pred = pred_cclm(4, 4, 81, 1, 1, 0, 0, chroma, luma, block);
    check("CCLM worked case luma 300", pred[0], 70);
    check("CCLM worked case luma 225", pred[5], 63);

    // left only without a left neighbour
    pred = pred_cclm(4, 4, 82, 1, 0, 0, 0, chroma, luma, block);
    check("CCLM no neighbours", pred[0], 512);

    // top with four samples beyond the width
    chroma = '{default: 0};
    luma   = '{default: 0};
    for (int i = 0; i < 16; i++) begin
      luma.top[i]   = 10 * i;
      chroma.top[i] = 500 + i;
    end
    block.delete();
    for (int i = 0; i < 32; i++) begin
      block.push_back((i == 0) ? 85 : 0);
    end
    pred = pred_cclm(8, 4, 83, 1, 1, 4, 0, chroma, luma, block);
    check("CCLM top luma 85", pred[0], 510);
    check("CCLM top luma 0", pred[1], 501);
  endfunction

  // ==========================================================================
  // Whole stream through the class
  // ==========================================================================

  function automatic int lane(logic [39:0] data, int index);
    return int'(data[10 * index +: 10]);
  endfunction

  function automatic int residual_lane(logic [63:0] data, int index);
    return int'(signed'(data[16 * index +: 16]));
  endfunction

  function automatic void stream_case();
    ilkley_model model = new(64, 64, 0);
    short_q      none;
    int          cb_row_d [4] = '{514, 514, 514, 515};
    int          cr_row_d [4] = '{514, 515, 515, 516};
    int          cr_row_b [4] = '{515, 513, 511, 509};

    for (int y = 0; y < 16; y++) begin
      for (int x = 0; x < 16; x++) begin
        model.set_luma(x, y, 100 + 4 * x + 16 * y);
      end
    end

    // transform unit at (0,0): luma and Cb coded with DC, Cr uncoded
    model.push_tb(make_header(0, 0, 0, 0, 0, 1, 1), single_coef(16, 0, 64));
    model.push_tb(make_header(1, 0, 0, 0, 0, 1, 1), single_coef(16, 0, broken ? 128 : 64));
    model.push_tb(make_header(2, 0, 0, 0, 0, 1, 0), none);

    // (4,0): horizontal mode, Cr coded with d[1][0]
    model.push_tb(make_header(1, 4, 0, 0, 0, 18, 0), none);
    model.push_tb(make_header(2, 4, 0, 0, 0, 18, 1), single_coef(16, 4, 64));

    // (8,0): ACT with only luma coded
    model.push_tb(make_header(0, 8, 0, 0, 0, 1, 1, 1), single_coef(16, 0, 64));
    model.push_tb(make_header(1, 8, 0, 0, 0, 1, 0, 1), none);
    model.push_tb(make_header(2, 8, 0, 0, 0, 1, 0, 1), none);

    // (0,4): joint Cb-Cr mode 3, minus, planar
    model.push_tb(make_header(1, 0, 4, 0, 0, 0, 0, 0, 3, 1), none);
    model.push_tb(make_header(2, 0, 4, 0, 0, 0, 1, 0, 3, 1), single_coef(16, 0, 64));

    // (4,4): CCLM from left and above
    model.push_tb(make_header(1, 4, 4, 0, 0, 81, 0), none);
    model.push_tb(make_header(2, 4, 4, 0, 0, 81, 0), none);

    check("stream errors", model.errors, 0);
    check("stream pending", model.pending(), 0);
    check("luma beats", model.luma_res_q.size(), 8);
    check("Cb beats", model.cb_q.size(), 20);
    check("Cr beats", model.cr_q.size(), 20);
    if (model.luma_res_q.size() != 8 || model.cb_q.size() != 20 || model.cr_q.size() != 20) begin
      return;
    end

    // luma residual, plain then ACT green
    check("luma beat 0 lane 0", residual_lane(model.luma_res_q[0].data, 0), 2);
    check("luma beat 3 last", int'(model.luma_res_q[3].last), 1);
    check("luma beat 2 last", int'(model.luma_res_q[2].last), 0);
    check("ACT green lane 3", residual_lane(model.luma_res_q[7].data, 3), 2);

    // (0,0) and (4,0)
    check("Cb (0,0)", lane(model.cb_q[0].data, 0), 514);
    check("Cr (0,0)", lane(model.cr_q[0].data, 0), 512);
    check("Cb (4,0) horizontal", lane(model.cb_q[4].data, 2), 514);
    check("Cb beat 4 x", model.cb_q[4].x, 4);
    check("Cb beat 7 y", model.cb_q[7].y, 3);
    check("Cb beat 7 last", int'(model.cb_q[7].last), 1);
    for (int i = 0; i < 4; i++) begin
      check($sformatf("Cr (%0d,1)", 4 + i), lane(model.cr_q[5].data, i), cr_row_b[i]);
    end

    // ACT at (8,0)
    check("ACT Cb (8,0)", lane(model.cb_q[8].data, 0), 516);
    check("ACT Cr (11,3)", lane(model.cr_q[11].data, 3), 511);

    // joint at (0,4)
    check("joint Cb (0,4)", lane(model.cb_q[12].data, 0), 513);
    check("joint Cb (3,7)", lane(model.cb_q[15].data, 3), 513);
    for (int i = 0; i < 4; i++) begin
      check($sformatf("joint Cr (%0d,4)", i), lane(model.cr_q[12].data, i), cb_row_d[i]);
      check($sformatf("joint Cr (%0d,7)", i), lane(model.cr_q[15].data, i), cr_row_d[i]);
    end

    // CCLM at (4,4)
    check("CCLM Cb (4,4)", lane(model.cb_q[16].data, 0), 514);
    check("CCLM Cb (5,4)", lane(model.cb_q[16].data, 1), 513);
    check("CCLM Cb (7,7)", lane(model.cb_q[19].data, 3), 512);
    check("CCLM Cr (4,4)", lane(model.cr_q[16].data, 0), 512);
    check("CCLM Cr (7,7)", lane(model.cr_q[19].data, 3), 520);
    check("CCLM Cr beat x", model.cr_q[19].x, 4);
    check("CCLM Cr beat y", model.cr_q[19].y, 7);
  endfunction

  // the model's own stream checks
  function automatic void stream_error_case();
    ilkley_model model = new(64, 64, 0);
    short_q      none;

    model.push_tb(make_header(1, 0, 0, 0, 0, 1, 1), single_coef(15, 0, 64));
    check("short TB refused", model.errors, 1);
    check("short TB no output", model.cb_q.size(), 0);
    model.push_tb(make_header(2, 0, 0, 0, 0, 1, 1, 0, 1, 0), single_coef(16, 0, 64));
    check("joint Cr alone refused", model.errors, 2);
  endfunction

  initial begin
    broken = $test$plusargs("broken");
    matrix_cases();
    transform_cases();
    joint_act_cases();
    angle_cases();
    prediction_cases();
    cclm_cases();
    stream_case();
    stream_error_case();
    if (failures != 0) begin
      $fatal(1, "model self-test: %0d of %0d checks failed", failures, checks);
    end
    $display("model self-test: all %0d checks passed", checks);
    $finish;
  end

endmodule
