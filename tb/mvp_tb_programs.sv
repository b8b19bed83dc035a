// Small microprograms of the testbench's own
package mvp_tb_programs;
  import mvp_tb_pkg::*;

  localparam int MERGE_PAIRS = 32'h0000028D;   // B1-A1, B0-B1, A0-A1, B2-A1, B2-B1
  localparam int ALL_PAIRS = 32'h0FFFFFFF;

  // Record dispatch shared by the loops below
  function automatic void dispatch(tb_program p);
    p.label("main");
    p.add(0, 0, 0, ctl_recv());
    p.add_to("pu", 0, 0, 0, ctl_branch(0, C_FLAG, 0, 0, 0, 0, F_PU));
    p.add_to("ctu", 0, 0, 0, ctl_branch(0, C_FLAG, 0, 0, 0, 0, F_CTU));
    p.add_to("main", 0, 0, 0, ctl_jump(0));
  endfunction

  // CTU start: write back, swap, then fill, each on its flag
  function automatic void ctu_start(tb_program p, bit rows);
    p.label("ctu");
    p.add_to("ctu_swap", op_seed(), 0, 0, ctl_branch(0, C_NOT_FLAG, 0, 0, 0, 0, F_FLUSH));
    p.add(op_wbflush());
    p.label("ctu_swap");
    p.add_to("ctu_fill", 0, 0, 0, ctl_branch(0, C_NOT_FLAG, 0, 0, 0, 0, F_SWAP));
    p.add(op_colswap());
    p.label("ctu_fill");
    if (rows) begin
      p.add_to("ctu_load", 0, 0, 0, ctl_branch(0, C_NOT_FLAG, 0, 0, 0, 0, F_FILL));
      p.add(op_colfill());
      // Outer rows load before the save, so that one row_index serves both
      p.label("ctu_load");
      p.add_to("ctu_save", 0, 0, 0, ctl_branch(0, C_NOT_FLAG, 0, 0, 0, 0, F_ROW_LOAD));
      p.add(op_rowload());
      p.label("ctu_save");
      p.add_to("main", 0, 0, 0, ctl_branch(0, C_NOT_FLAG, 0, 0, 0, 0, F_ROW_SAVE));
      p.add_to("main", op_rowsave(), 0, 0, ctl_jump(0));
    end else begin
      p.add_to("main", 0, 0, 0, ctl_branch(0, C_NOT_FLAG, 0, 0, 0, 0, F_FILL));
      p.add_to("main", op_colfill(), 0, 0, ctl_jump(0));
    end
  endfunction

  // HEVC-like merge and AMVP
  function automatic tb_program hevc(int base);
    tb_program p = new(base);
    dispatch(p);
    ctu_start(p, 1'b0);

    p.label("pu");
    p.add_to("merge", 0, 0, op_clear(1), ctl_branch(0, C_FLAG, 0, 0, 0, 0, F_MERGE));

    // AMVP: [A1, B1, Col] per list, B1 pruned against A1 only
    p.add(op_gather(0, 0, P_A1, P_B1, P_COL_BR), 0, 0, ctl_setmask(pair_bit(0, 1)));
    p.add(op_gather(0, 1, P_NONE));
    p.add(0, op_scale(3, 0, SC_SPATIAL, 1, 1'b1, STD_HEVC));
    p.add(0, op_scale(1, 3, SC_TEMPORAL, 1, 1'b1, STD_HEVC));
    p.add(0, op_scale(3, 0, SC_SPATIAL, 2, 1'b1, STD_HEVC), op_prune(1, 1));
    p.add(0, op_scale(2, 3, SC_TEMPORAL, 2, 1'b1, STD_HEVC), op_fillz(1, 1, 2, 1, 1'b0));
    p.add(0, 0, op_prune(2, 2));
    p.add(0, 0, op_fillz(2, 2, 2, 2, 1'b0));
    p.add(0, 0, op_select(3, 1, 2, 1));
    p.add(0, op_mvdadd(3, 3, 1'b0));
    p.add_to("main", op_store(3), 0, op_send(3), ctl_jump(0));

    // Merge: five spatial, two temporal, zero fill to eight
    p.label("merge");
    p.add(op_gather(0, 0, P_A1, P_B1, P_B0, P_A0), 0, 0, ctl_setmask(MERGE_PAIRS));
    p.add(op_gather(0, 1, P_CORNER, P_COL_BR, P_COL_CTR, P_NONE));
    p.add(0, op_scale(1, 0, SC_TEMPORAL, 3, 1'b0, STD_HEVC));
    p.add(0, 0, op_prune(2, 1));
    p.add(0, 0, op_fillz(3, 2, 8, 3, 1'b1));
    p.add(0, 0, op_select(0, 3, 3, 0));
    p.add_to("main", op_store(0), 0, op_send(0), ctl_jump(0));
    p.finish();
    return p;
  endfunction

  // Two results per PU: the above-left lane as gathered, then the PU's own MV (zero plus MVD)
  function automatic tb_program neighbour(int base);
    tb_program p = new(base);
    dispatch(p);
    p.label("ctu");
    p.add_to("main", op_seed(), 0, 0, ctl_jump(0));
    p.label("pu");
    p.add(op_gather(0, 0, P_CORNER, P_A, P_B, P_B0));
    p.add(op_gather(1, 0, P_ZERO), 0, op_send(0));
    p.add(op_gather(1, 1, P_NONE));
    p.add(0, op_mvdadd(2, 1, 1'b0));
    p.add_to("main", op_store(2), 0, op_send(2), ctl_jump(0));
    p.finish();
    return p;
  endfunction

  // Scaling and MVD limits: merge selects AVC rounding and clipping, intra AVC direct
  function automatic tb_program limits(int base);
    tb_program p = new(base);
    dispatch(p);
    ctu_start(p, 1'b0);
    p.label("pu");
    p.add(op_gather(0, 0, P_COL_CTR, P_COL_BR));
    p.add_to("direct", op_gather(0, 1, P_NONE), 0, 0, ctl_branch(0, C_FLAG, 0, 0, 0, 0, F_INTRA));
    p.add_to("avc", 0, 0, 0, ctl_branch(0, C_FLAG, 0, 0, 0, 0, F_MERGE));
    p.add(0, op_scale(1, 0, SC_TEMPORAL, 3, 1'b1, STD_HEVC));
    p.add(0, op_mvdadd(2, 1, 1'b0), op_send(1));
    p.add_to("main", 0, 0, op_send(2), ctl_jump(0));
    p.label("avc");
    p.add(0, op_scale(1, 0, SC_TEMPORAL, 3, 1'b1, STD_AVC));
    p.add(0, op_mvdadd(2, 1, 1'b1), op_send(1));
    p.add_to("main", 0, 0, op_send(2), ctl_jump(0));
    p.label("direct");
    p.add(0, op_scale(1, 0, SC_DIRECT, 0, 1'b0, STD_AVC));
    p.add(0, 0, op_send(1));
    p.add(0, 0, op_move(2, 1));
    p.add_to("main", 0, 0, op_select(3, 2, 2, 2, 1), ctl_jump(0));
    p.finish();
    return p;
  endfunction

  // AV1-like reference stack: sixteen spatial positions, corner, outer rows, weights, sort
  function automatic tb_program av1(int base);
    tb_program p = new(base);
    dispatch(p);
    ctu_start(p, 1'b1);
    p.label("pu");
    p.add(op_gather(0, 0, P_ABOVE + 0, P_ABOVE + 1, P_ABOVE + 2, P_ABOVE + 3), 0, 0, ctl_setmask(ALL_PAIRS));
    p.add(op_gather(0, 1, P_LEFT + 0, P_LEFT + 1, P_LEFT + 2, P_LEFT + 3));
    p.add(op_gather(1, 0, P_ABOVE + 4, P_ABOVE + 5, P_ABOVE + 6, P_ABOVE + 7), 0, op_prune(2, 0, 1'b1));
    p.add(op_gather(1, 1, P_LEFT + 4, P_LEFT + 5, P_LEFT + 6, P_LEFT + 7));
    p.add(op_gather(0, 0, P_CORNER, P_OUTER3, P_COL_CTR, P_NONE), 0, op_prune(3, 1, 1'b1));
    p.add(op_gather(0, 1, P_OUTER5), 0, op_concat(2, 2, 3));
    p.add(0, 0, op_concat(1, 2, 0));
    p.add(0, 0, op_prune(1, 1, 1'b1));
    p.add(0, 0, op_sort(3, 1, 0, 7));
    p.add_to("merge", 0, 0, op_fillz(3, 3, 2, 1, 1'b0), ctl_branch(0, C_FLAG, 0, 0, 0, 0, F_MERGE));
    p.add(0, 0, op_select(0, 3, 3, 1));
    p.add(0, op_mvdadd(0, 0, 1'b1));
    p.add_to("main", op_store(0), 0, op_send(0), ctl_jump(0));
    p.label("merge");
    p.add(0, 0, op_select(0, 3, 3, 0));
    p.add_to("main", op_store(0), 0, op_send(0), ctl_jump(0));
    p.finish();
    return p;
  endfunction

  // AVC: median prediction for AMVP, spatial direct (smallest reference) for merge
  function automatic tb_program avc(int base);
    tb_program p = new(base);
    dispatch(p);
    ctu_start(p, 1'b0);
    p.label("pu");
    p.add_to("direct", op_gather(0, 0, P_A, P_B, P_B0, P_CORNER), 0, 0, ctl_branch(0, C_FLAG, 0, 0, 0, 0, F_MERGE));
    p.add_to("list1", op_gather(0, 1, P_NONE), 0, 0, ctl_branch(0, C_NOT_FLAG, 0, 0, 0, 0, F_USE0));
    p.add_to("single", 0, 0, op_median(1, 0, 0, 1'b0), ctl_branch(0, C_NOT_FLAG, 0, 0, 0, 0, F_USE1));
    p.add(0, 0, op_median(2, 0, 1, 1'b0));
    p.add(0, 0, op_select(3, 1, 2, 3));
    p.add_to("out", 0, op_mvdadd(3, 3, 1'b1), 0, ctl_jump(0));
    p.label("single");
    p.add_to("out", 0, op_mvdadd(3, 1, 1'b1), 0, ctl_jump(0));
    p.label("list1");
    p.add(0, 0, op_median(2, 0, 1, 1'b0));
    p.add(0, op_mvdadd(3, 2, 1'b1));
    p.label("out");
    p.add_to("main", op_store(3), 0, op_send(3), ctl_jump(0));
    p.label("direct");
    p.add(op_gather(0, 1, P_NONE), 0, op_median(1, 0, 0, 1'b1));
    p.add(0, 0, op_median(2, 0, 1, 1'b1));
    p.add(0, 0, op_select(3, 1, 2, 3));
    p.add_to("main", op_store(3), 0, op_send(3), ctl_jump(0));
    p.finish();
    return p;
  endfunction

  // Hazards at full issue rate: a chain of four PUs, write after write, store and gather order
  function automatic tb_program hazard_chain(int base);
    tb_program p = new(base);
    p.add(0, 0, 0, ctl_recv());
    p.add(op_seed(), 0, 0, ctl_recv());
    for (int pu = 0; pu < 4; pu++) begin
      p.add(op_gather(0, 0, P_ZERO, P_A, P_B, P_CORNER));
      p.add(op_gather(0, 1, P_NONE), 0, op_select(1, 0, 0, 2, pu));
      p.add(0, op_mvdadd(2, 1, 1'b0));
      p.add(op_store(2), 0, op_send(2), pu < 3 ? ctl_recv() : 32'd0);
    end
    p.add(0, op_scale(1, 0, SC_TEMPORAL, 3, 1'b0, STD_HEVC));
    p.add(0, op_mvdadd(1, 2, 1'b0));
    p.add(0, 0, op_send(1));
    p.add(op_gather(3, 0, P_B));
    p.add(op_store(1));
    p.add(0, 0, op_send(3));
    p.add(op_gather(3, 0, P_B));
    p.add(0, 0, op_send(3));
    p.add(op_gather(0, 0, P_NONE));
    p.add_to("skip", 0, 0, 0, ctl_branch(0, C_LANE, 0, 0, 0, 0, 0));
    p.add(0, 0, op_send(2));
    p.label("skip");
    p.add(0, 0, 0, ctl_sync());
    p.add(0, 0, op_send(2), ctl_halt());
    p.finish();
    return p;
  endfunction

  // A word error after one result; 'kind' picks the fault: 0 slots A and B with one
  // destination, 1 an unlisted slot B op, 2 an unlisted slot C op, 3 slots A and C with one
  // destination
  function automatic tb_program word_error(int base, int kind);
    tb_program p = new(base);
    p.add(op_gather(0, 0, P_ZERO), 0, op_clear(1));
    p.add(op_gather(0, 1, P_NONE));
    p.add(0, 0, op_send(0));
    case (kind)
      0: p.add(op_gather(1, 0, P_ZERO), op_scale(1, 0, SC_TEMPORAL, 1, 1'b0, STD_HEVC));
      1: p.add(0, slot(3, 2, 0), op_send(0));
      2: p.add(0, 0, slot(12, 3, 0));
      default: p.add(op_gather(1, 0, P_ZERO), 0, op_clear(1));
    endcase
    p.add(0, 0, op_send(0));
    p.add(0, 0, 0, ctl_halt());
    p.finish();
    return p;
  endfunction

  // Bank conflict: ABOVE_0 and ABOVE_3 of a PU at x = 2 share bank 2
  function automatic tb_program bank_conflict(int base);
    tb_program p = new(base);
    p.add(0, 0, 0, ctl_recv());
    p.add(op_seed(), 0, 0, ctl_recv());
    p.add(op_gather(1, 0, P_ZERO));
    p.add(op_gather(1, 1, P_NONE));
    p.add(0, op_mvdadd(2, 1, 1'b0));
    p.add(op_store(2), 0, 0, ctl_recv());
    p.add(op_seed(), 0, 0, ctl_recv());
    p.add(op_gather(0, 0, P_ABOVE + 0, P_ABOVE + 1, P_ABOVE + 2, P_ABOVE + 3));
    p.add(op_gather(0, 1, P_B, P_ABOVE + 0, P_B1, P_B0));
    p.add(0, 0, op_select(3, 0, 0, 2, 3));
    p.add(0, 0, op_send(3));
    p.add(0, 0, op_select(3, 0, 0, 2, 5));
    p.add(0, 0, op_send(3));
    p.add_to("many", 0, 0, 0, ctl_branch(0, C_COUNT_GE, 0, 0, 0, 0, 7));
    p.add(0, 0, op_send(1));
    p.label("many");
    p.add(0, 0, op_send(0), ctl_halt());
    p.finish();
    return p;
  endfunction

  // Fill, swap and gather ordering on the collocated halves
  function automatic tb_program fill_swap(int base);
    tb_program p = new(base);
    p.add(0, 0, 0, ctl_recv());
    p.add(op_seed());
    p.add(op_colfill());
    p.add(op_colswap(), 0, 0, ctl_recv());
    p.add(0, 0, 0, ctl_recv());
    p.add(op_gather(0, 0, P_COL_CTR, P_COL_BR));
    p.add(op_gather(0, 1, P_NONE), 0, op_send(0));
    p.add(op_colfill());
    p.add(op_gather(1, 0, P_COL_CTR, P_COL_BR));
    p.add(op_gather(1, 1, P_NONE), 0, op_send(1));
    p.add(op_colswap());
    p.add(op_gather(1, 0, P_COL_CTR, P_COL_BR));
    p.add(0, 0, op_send(1), ctl_halt());
    p.finish();
    return p;
  endfunction

  // Every branch condition taken and not taken, with words behind taken branches that must not issue
  function automatic tb_program branches(int base);
    tb_program p = new(base);
    int test = 0;
    p.add(0, 0, 0, ctl_recv());
    p.add(op_gather(2, 0, P_ZERO), 0, op_clear(3));
    p.add(op_gather(2, 1, P_NONE));
    p.add(op_gather(0, 0, P_ZERO, P_NONE, P_ZERO, P_NONE), op_mvdadd(3, 2, 1'b0));
    p.add(op_gather(0, 1, P_NONE));
    p.add(op_gather(1, 1, P_NONE));
    p.add(op_gather(1, 0, P_ZERO, P_ZERO, P_ZERO, P_ZERO), 0, 0, ctl_sync());
    for (int record = 0; record < 3; record++) begin
      int flags [$];
      if (record > 0)
        p.add(0, 0, 0, ctl_recv());
      if (record == 0)
        flags = '{0, 1, 2, 3, 4, 5, 11, 12, 13, 14};
      else if (record == 1)
        flags = '{0, 1, 3, 6, 7, 8, 9, 10, 12, 13};
      else
        flags = '{0, 1, 2, 6};
      foreach (flags[f])
        for (int cond = 4; cond < 6; cond++) begin
          string taken = $sformatf("t%0d", test);
          string next = $sformatf("n%0d", test);
          test++;
          if (cond == 5 && f % 3 != 0)
            continue;
          p.add_to(taken, 0, 0, 0, ctl_branch(0, cond, 0, 0, 0, 0, flags[f]));
          p.add_to(next, 0, 0, op_send(2), ctl_jump(0));
          p.label(taken);
          p.add(0, 0, op_send(3));
          p.label(next);
        end
    end
    for (int k = 0; k < 12; k++) begin
      int cond = k % 8;
      int va = k < 8 ? 0 : 1;
      int vb = k == 1 || k == 9 ? 3 : 0;
      int i = k % 4;
      int j = k == 0 ? 2 : 0;
      int n = k < 6 ? 2 : 5;
      string taken = $sformatf("t%0d", test);
      string next = $sformatf("n%0d", test);
      test++;
      p.add_to(taken, 0, 0, 0, ctl_branch(0, cond, va, vb, i, j, n));
      p.add_to(next, 0, 0, op_send(2), ctl_jump(0));
      p.label(taken);
      p.add(0, 0, op_send(3));
      p.label(next);
    end
    p.add_to("after", 0, 0, 0, ctl_jump(0));
    p.add(0, 0, op_send(2));
    p.add(0, 0, op_send(3));
    p.label("after");
    p.add(0, 0, op_send(3), ctl_halt());
    p.finish();
    return p;
  endfunction

  // Paints stores with the PU's own lists and references: zero predictors plus the MVDs
  function automatic tb_program painter(int base);
    tb_program p = new(base);
    dispatch(p);
    p.label("ctu");
    p.add_to("main", op_seed(), 0, 0, ctl_jump(0));
    p.label("pu");
    p.add(op_gather(0, 0, P_ZERO));
    p.add(0, 0, op_select(1, 0, 0, 1));
    p.add(0, op_mvdadd(2, 1, 1'b0));
    p.add_to("main", op_store(2), 0, op_send(2), ctl_jump(0));
    p.finish();
    return p;
  endfunction

  // Every lane of va sent on its own, through V3
  function automatic void send_lanes(tb_program p, int va);
    for (int lane = 0; lane < 8; lane++) begin
      p.add(0, 0, op_select(3, va, va, 2, lane));
      p.add(0, 0, op_send(3));
    end
  endfunction

  // List operations on the above row: single prune pairs, compaction from lane 5, a sort of
  // lane 0 alone, concatenation behind an empty list, list-1 median, then a run of SENDs
  function automatic tb_program list_probe(int base);
    tb_program p = new(base);
    dispatch(p);
    p.label("ctu");
    p.add_to("main", op_seed(), 0, 0, ctl_jump(0));
    p.label("pu");
    p.add(op_gather(0, 0, P_ABOVE + 0, P_ABOVE + 1, P_ABOVE + 2, P_ABOVE + 3));
    p.add(op_gather(0, 1, P_ABOVE + 4, P_ABOVE + 5, P_ABOVE + 6, P_ABOVE + 7));
    p.add(0, 0, 0, ctl_setmask(pair_bit(0, 7)));
    p.add(0, 0, op_prune(1, 0));
    send_lanes(p, 1);
    p.add(0, 0, 0, ctl_setmask(pair_bit(3, 7)));
    p.add(0, 0, op_prune(1, 0));
    send_lanes(p, 1);
    p.add(0, 0, 0, ctl_setmask(pair_bit(2, 6)));
    p.add(0, 0, op_prune(1, 0));
    send_lanes(p, 1);
    p.add(0, 0, 0, ctl_setmask(0));
    p.add(0, 0, op_prune(1, 0));
    send_lanes(p, 1);

    p.add(op_gather(1, 0, P_NONE));
    p.add(op_gather(1, 1, P_NONE, P_ABOVE + 5));
    p.add(0, 0, op_prune(2, 1));
    send_lanes(p, 2);
    p.add(op_gather(1, 0, P_NONE, P_ABOVE + 1));
    p.add(0, 0, op_sort(2, 1, 0, 0));
    send_lanes(p, 2);
    p.add(0, 0, op_clear(2));
    p.add(0, 0, op_concat(1, 2, 0));
    send_lanes(p, 1);

    p.add(op_gather(2, 0, P_ABOVE + 4, P_ABOVE + 5, P_ABOVE + 6, P_NONE));
    p.add(0, 0, op_median(1, 2, 1, 1'b0));
    for (int k = 0; k < 12; k++)
      p.add(0, 0, op_send(k % 3));
    p.add_to("main", 0, 0, op_send(1), ctl_jump(0));
    p.finish();
    return p;
  endfunction

  // PRUNE with weights: the centre entry twice and the bottom-right entry once, lanes 0 and 1
  // compared, lane 1's weight added to lane 0, then a SORT by weight; lanes 0 and 1 are sent
  function automatic tb_program weight_saturation(int base);
    tb_program p = new(base);
    p.add(0, 0, 0, ctl_recv());
    p.add(op_colfill());
    p.add(op_colswap(), 0, 0, ctl_recv());
    p.add(op_gather(0, 0, P_COL_CTR, P_COL_CTR, P_COL_BR, P_NONE), 0, 0, ctl_setmask(pair_bit(0, 1)));
    p.add(op_gather(0, 1, P_NONE));
    p.add(0, 0, op_prune(1, 0, 1'b1));
    p.add(0, 0, op_sort(2, 1, 0, 7));
    p.add(0, 0, op_send(2));
    p.add(0, 0, op_select(3, 2, 2, 2, 1));
    p.add(0, 0, op_send(3), ctl_halt());
    p.finish();
    return p;
  endfunction

  // Twelve SENDs in consecutive words behind a SYNC
  function automatic tb_program send_run(int base);
    tb_program p = new(base);
    p.add(op_gather(0, 0, P_ZERO, P_ZERO));
    p.add(0, 0, 0, ctl_sync());
    for (int k = 0; k < 12; k++)
      p.add(0, 0, op_send(0));
    p.add(0, 0, 0, ctl_halt());
    p.finish();
    return p;
  endfunction

endpackage
