// Release merge of the eight link windows

module rsq_merge
  import rsq_pkg::SEQ_W, rsq_pkg::PREFETCH_DEPTH;
#(
  parameter int WINDOW = PREFETCH_DEPTH,
  parameter int LINKS = 8,
  parameter int CNT_W = 3,
  localparam int LINK_W = $clog2(LINKS),
  localparam int DIST_W = SEQ_W - 1,
  localparam int USED = (WINDOW < 3) ? WINDOW : 3
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [LINKS-1:0][WINDOW-1:0]        head_vld,
  input  logic [LINKS-1:0][WINDOW-1:0][SEQ_W-1:0] head_seq,
  input  logic [LINKS-1:0][WINDOW-1:0]        head_bad,
  input  logic [LINKS-1:0]                    head_held,

  input  logic [LINKS-1:0]                    cfg_en,
  input  logic [LINKS-1:0]                    cfg_stripe,
  input  logic [15:0]                         cfg_timeout,
  input  logic [SEQ_W-1:0]                    cfg_start,

  input  logic [CNT_W-1:0]                    free_count,

  output logic [LINKS-1:0]                    rel,
  output logic                                take,
  output logic [LINKS-1:0]                    take_sel,
  output logic [LINK_W-1:0]                   take_link,
  output logic                                take_gap,
  output logic                                gap_event,
  output logic                                discard_event
);

  // loop state
  logic [SEQ_W-1:0]              next_seq;
  logic [SEQ_W-1:0]              next_plus;
  logic                          armed;
  logic [LINKS-1:0]              flight2;
  logic                          take_prev;
  logic [CNT_W-1:0]              free_q;
  logic                          gap_pending;

  // loop decision
  logic [LINKS-1:0][2:0]         index_hot;
  logic [LINKS-1:0]              ind_vld;
  logic [LINKS-1:0]              ind_bad;
  logic [LINKS-1:0][SEQ_W-1:0]   ind_seq;
  logic [LINKS-1:0]              match;
  logic                          slot_ok;
  logic [LINKS-1:0]              rel_cand;
  logic [LINKS-1:0]              rel_hot;
  logic                          any_rel;
  logic [LINKS-1:0]              stale_ok;
  logic [LINKS-1:0]              disc_cand;
  logic [LINKS-1:0]              disc_hot;
  logic                          any_disc;
  logic [LINKS-1:0]              strobe;
  logic                          load;
  logic                          jump_ok;
  logic                          jump_fire;
  logic                          change_any;
  logic [LINK_W-1:0]             rel_link;

  // comparison stage 1: sample
  logic [LINKS-1:0][SEQ_W-1:0]   s1_seq;
  logic [SEQ_W-1:0]              s1_next;
  logic [LINKS-1:0]              s1_vld;
  logic [LINKS-1:0]              s1_bad;
  logic [LINKS-1:0]              s1_member;
  logic                          s1_timeout;
  logic [LINKS-1:0]              s1_dirty;
  logic                          s1_dirty_any;
  logic                          s1_clk;

  // comparison stage 2: distance ahead of next
  logic [LINKS-1:0][SEQ_W-1:0]   distance;
  logic [LINKS-1:0][DIST_W-1:0]  near;
  logic [LINKS-1:0]              behind;
  logic [LINKS-1:0]              level;
  logic [LINKS-1:0]              ahead;
  logic [LINKS-1:0][DIST_W-1:0]  s2_dist;
  logic [LINKS-1:0][SEQ_W-1:0]   s2_seq;
  logic [LINKS-1:0]              s2_vld;
  logic [LINKS-1:0]              s2_stale;
  logic [LINKS-1:0]              s2_equal;
  logic [LINKS-1:0]              s2_ahead;
  logic [LINKS-1:0]              s2_bad;
  logic [LINKS-1:0]              s2_member;
  logic                          s2_timeout;
  logic [LINKS-1:0]              s2_dirty;
  logic                          s2_dirty_any;
  logic                          s2_clk;

  // comparison stage 3: oldest head ahead and the gap verdict
  logic [LINKS-1:0][LINKS-1:0]   not_later;
  logic [LINKS-1:0]              oldest;
  logic [SEQ_W-1:0]              target;
  logic                          gap_found;
  logic [SEQ_W-1:0]              s3_target;
  logic                          s3_jump;
  logic [LINKS-1:0]              s3_stale;
  logic [LINKS-1:0]              s3_dirty;
  logic                          s3_dirty_any;
  logic                          s3_clk;

  // gap timer
  logic [15:0]                   wait_count;
  logic                          timeout_hit;

  // index each window by the strobes still in flight, rel being the newest
  for (genvar l = 0; l < LINKS; l++) begin : g_index
    assign index_hot[l][0] = ~rel[l] & ~flight2[l];
    assign index_hot[l][1] = rel[l] ^ flight2[l];
    assign index_hot[l][2] = rel[l] & flight2[l];
  end

  for (genvar l = 0; l < LINKS; l++) begin : g_pick
    logic [USED-1:0]            vld_hit;
    logic [USED-1:0]            bad_hit;
    logic [USED-1:0][SEQ_W-1:0] seq_hit;
    logic [SEQ_W-1:0]           seq_any;

    for (genvar k = 0; k < USED; k++) begin : g_entry
      assign vld_hit[k] = index_hot[l][k] & head_vld[l][k];
      assign bad_hit[k] = index_hot[l][k] & head_bad[l][k];
      assign seq_hit[k] = head_seq[l][k] & {SEQ_W{index_hot[l][k]}};
    end

    always_comb begin
      seq_any = '0;
      for (int k = 0; k < USED; k++) begin
        seq_any = seq_any | seq_hit[k];
      end
    end

    assign ind_vld[l] = |vld_hit;
    assign ind_bad[l] = |bad_hit;
    assign ind_seq[l] = seq_any;
  end

  // match the indexed heads against next
  assign next_plus = next_seq + SEQ_W'(1);

  for (genvar l = 0; l < LINKS; l++) begin : g_match
    assign match[l] = ind_vld[l] & ~ind_bad[l] & (ind_seq[l] == next_seq);
  end

  // reserve a queue slot against the count less the two decisions it has not seen
  always_comb begin
    if (take & take_prev) begin
      slot_ok = (free_q >= CNT_W'(3));
    end else if (take | take_prev) begin
      slot_ok = (free_q >= CNT_W'(2));
    end else begin
      slot_ok = (free_q != '0);
    end
  end

  assign rel_cand = match & {LINKS{slot_ok & ~armed}};
  assign any_rel = |rel_cand;

  // discard bad heads at once and stale heads on a verdict still current
  assign stale_ok = s3_stale & ~s3_dirty;
  assign disc_cand = ((ind_vld & ind_bad) | stale_ok) & ~match;
  assign any_disc = |disc_cand;

  // keep one release and one discard per cycle, lowest link first
  always_comb begin : p_pick
    logic rel_seen;
    logic disc_seen;
    rel_seen = 1'b0;
    disc_seen = 1'b0;
    for (int l = 0; l < LINKS; l++) begin
      rel_hot[l] = rel_cand[l] & ~rel_seen;
      disc_hot[l] = disc_cand[l] & ~disc_seen;
      rel_seen = rel_seen | rel_cand[l];
      disc_seen = disc_seen | disc_cand[l];
    end
  end

  assign strobe = rel_hot | disc_hot;

  always_comb begin
    rel_link = '0;
    for (int l = 0; l < LINKS; l++) begin
      rel_link = rel_link | (LINK_W'(l) & {LINK_W{rel_hot[l]}});
    end
  end

  // skip a gap on a verdict still current, unless a head matches now
  assign jump_ok = s3_jump & ~s3_dirty_any & ~armed;
  assign jump_fire = jump_ok & ~(|match);
  assign load = armed & (|cfg_en);
  assign change_any = (|strobe) | jump_fire | load;

  // advance next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq <= '0;
      armed <= 1'b1;
    end else begin
      if (any_rel) begin
        next_seq <= next_plus;
      end else if (jump_fire) begin
        next_seq <= s3_target;
      end else if (load) begin
        next_seq <= cfg_start;
      end
      if (load) begin
        armed <= 1'b0;
      end
    end
  end

  // register the strobes and the release for the head path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel <= '0;
      flight2 <= '0;
      take <= 1'b0;
      take_prev <= 1'b0;
      take_sel <= '0;
      take_link <= '0;
      take_gap <= 1'b0;
      gap_pending <= 1'b0;
      gap_event <= 1'b0;
      discard_event <= 1'b0;
      free_q <= '0;
    end else begin
      rel <= strobe;
      flight2 <= rel;
      take <= any_rel;
      take_prev <= take;
      take_sel <= rel_hot;
      take_link <= rel_link;
      take_gap <= gap_pending;
      gap_pending <= jump_fire | (gap_pending & ~any_rel);
      gap_event <= jump_fire;
      discard_event <= any_disc;
      free_q <= free_count;
    end
  end

  // sample the indexed heads for the comparison
  rsq_clock_gate u_s1_gate (
    .clk     (clk),
    .en      (|ind_vld),
    .test_en (scan_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_seq <= ind_seq;
    s1_next <= next_seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_vld <= '0;
      s1_bad <= '0;
      s1_member <= '0;
      s1_timeout <= 1'b0;
      s1_dirty <= '0;
      s1_dirty_any <= 1'b1;
    end else begin
      s1_vld <= ind_vld;
      s1_bad <= ind_bad;
      s1_member <= cfg_stripe | cfg_en | head_held;
      s1_timeout <= timeout_hit;
      s1_dirty <= strobe;
      s1_dirty_any <= change_any;
    end
  end

  // measure each head ahead of next with wraparound
  for (genvar l = 0; l < LINKS; l++) begin : g_dist
    assign distance[l] = s1_seq[l] - s1_next;
    assign near[l] = distance[l][DIST_W-1:0];
    assign behind[l] = s1_vld[l] & ~s1_bad[l] & distance[l][SEQ_W-1];
    assign level[l] = s1_vld[l] & ~s1_bad[l] & (distance[l] == '0);
    assign ahead[l] = s1_vld[l] & ~s1_bad[l] & ~distance[l][SEQ_W-1] & (distance[l] != '0);
  end

  rsq_clock_gate u_s2_gate (
    .clk     (clk),
    .en      (|s1_vld),
    .test_en (scan_en),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_dist <= near;
    s2_seq <= s1_seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_vld <= '0;
      s2_stale <= '0;
      s2_equal <= '0;
      s2_ahead <= '0;
      s2_bad <= '0;
      s2_member <= '0;
      s2_timeout <= 1'b0;
      s2_dirty <= '0;
      s2_dirty_any <= 1'b1;
    end else begin
      s2_stale <= behind;
      s2_equal <= level;
      s2_ahead <= ahead;
      s2_vld <= s1_vld;
      s2_bad <= s1_vld & s1_bad;
      s2_member <= s1_member;
      s2_timeout <= s1_timeout;
      s2_dirty <= s1_dirty | strobe;
      s2_dirty_any <= s1_dirty_any | change_any | (|(ind_vld & ~s1_vld));
    end
  end

  // find the oldest head ahead, lower link first on equal distance
  for (genvar i = 0; i < LINKS; i++) begin : g_order
    for (genvar j = 0; j < LINKS; j++) begin : g_pair
      if (j > i) begin : g_below
        assign not_later[i][j] = (s2_dist[i] <= s2_dist[j]);
      end else if (j < i) begin : g_above
        assign not_later[i][j] = ~not_later[j][i];
      end else begin : g_self
        assign not_later[i][j] = 1'b1;
      end
    end
    assign oldest[i] = s2_ahead[i] & (&(not_later[i] | ~s2_ahead));
  end

  always_comb begin
    target = '0;
    for (int l = 0; l < LINKS; l++) begin
      target = target | (s2_seq[l] & {SEQ_W{oldest[l]}});
    end
  end

  // skip only when no head is stale, bad or matching, and every stripe, enabled or holding link shows one ahead
  assign gap_found = ~(|s2_stale) & ~(|s2_bad) & ~(|s2_equal) & (|s2_ahead) & ((&(s2_ahead | ~s2_member)) | s2_timeout);

  rsq_clock_gate u_s3_gate (
    .clk     (clk),
    .en      (|s2_ahead),
    .test_en (scan_en),
    .gclk    (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_target <= target;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_jump <= 1'b0;
      s3_stale <= '0;
      s3_dirty <= '0;
      s3_dirty_any <= 1'b1;
    end else begin
      s3_jump <= gap_found;
      s3_stale <= s2_stale;
      s3_dirty <= s2_dirty | strobe;
      s3_dirty_any <= s2_dirty_any | change_any | (|(ind_vld & ~s2_vld));
    end
  end

  // time the wait for next while a head is valid and the queue has room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      timeout_hit <= 1'b0;
    end else begin
      if (armed | take | gap_event | ~(|s1_vld)) begin
        wait_count <= '0;
      end else if ((free_q != '0) & (wait_count != '1)) begin
        wait_count <= wait_count + 16'd1;
      end
      timeout_hit <= (cfg_timeout != '0) & (wait_count >= cfg_timeout);
    end
  end

  // Arm the check after twelve cycles of reset. Random start values in the
  // reset pipeline give at most two such cycles before the real reset
  // arrives, and a minimum reset gives fifteen.
  logic [11:0]                   reset_run;
  logic                          check_off;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_run <= {reset_run[10:0], 1'b1};
    end else if (reset_run != '1) begin
      reset_run <= '0;
    end
  end

  assign check_off = !rst_n || (reset_run != '1);

  // a strobe always finds a valid head
  for (genvar l = 0; l < LINKS; l++) begin : g_check
    assert property (@(posedge clk) disable iff (check_off) !(strobe[l] && !ind_vld[l]));
  end

endmodule
