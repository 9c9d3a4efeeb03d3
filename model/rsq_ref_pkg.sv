// Resequencer reference model

package rsq_ref_pkg;

  localparam int LINKS = 8;
  localparam int SEQ_HALF = 2048;
  localparam int COUNTER_TYPES = 5;
  localparam int CNT_CRC = 0;
  localparam int CNT_LSEQ = 1;
  localparam int CNT_OVF = 2;
  localparam int CNT_COR = 3;
  localparam int CNT_UNC = 4;

  // The output queue holds up to six flits, and layout may add two spine stages.
  // A flit there has returned its credit but is not yet seen at the NoC port.
  localparam int QUEUE_SLACK = 8;

  // Cycles after a reset asserts before the ports must be quiet (synchroniser
  // and the two-stage reset pipeline to the partitions, plus the output register).
  localparam int RESET_QUIET_CYCLES = 5;

  typedef enum int {
    FATE_MUST,
    FATE_MAY,
    FATE_NEVER
  } fate_t;

  // CRC-32 over the 68 stream bytes, each byte LSB first
  function automatic logic [31:0] crc32_stream(input logic [543:0] stream);
    logic [31:0] crc;
    logic feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 544; i++) begin
      feedback = crc[0] ^ stream[i];
      crc = crc >> 1;
      if (feedback) begin
        crc = crc ^ 32'hEDB8_8320;
      end
    end
    return ~crc;
  endfunction

  // Wraparound distance from one sequence number to another
  function automatic int seq_distance(input logic [11:0] from_seq, input logic [11:0] to_seq);
    logic [11:0] difference;
    difference = to_seq - from_seq;
    return int'(difference);
  endfunction

  // SEC-DED positions: data bit j takes the j-th codeword position that is not a power of two
  function automatic int secded_position(input int bit_index);
    int position;
    int seen;
    position = 0;
    seen = -1;
    while (seen < bit_index) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        seen++;
      end
    end
    return position;
  endfunction

  // Check field {c[r], c[r-1:0]} of a 64-bit or 32-bit word
  function automatic logic [7:0] secded_check(input logic [63:0] data, input int width);
    int hamming;
    logic [6:0] position_xor;
    logic [7:0] check;
    hamming = (width == 64) ? 7 : 6;
    position_xor = '0;
    for (int j = 0; j < width; j++) begin
      if (data[j]) begin
        position_xor = position_xor ^ 7'(secded_position(j));
      end
    end
    check = '0;
    for (int i = 0; i < hamming; i++) begin
      check[i] = position_xor[i];
    end
    check[hamming] = ^(data & ((width == 64) ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0000_0000_FFFF_FFFF)) ^ ^position_xor[5:0] ^ ((width == 64) ? position_xor[6] : 1'b0);
    return check;
  endfunction

  // Decode a stored word by the syndrome table
  function automatic void secded_decode(input logic [63:0] data, input logic [7:0] check, input int width,
                                        output logic [63:0] data_out, output bit corrected, output bit uncorrectable);
    int hamming;
    int syndrome;
    bit parity;
    logic [7:0] recomputed;
    logic [63:0] data_mask;
    logic [7:0] check_mask;
    hamming = (width == 64) ? 7 : 6;
    data_mask = (width == 64) ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0000_0000_FFFF_FFFF;
    check_mask = (width == 64) ? 8'hFF : 8'h7F;
    recomputed = secded_check(data & data_mask, width);
    syndrome = int'((recomputed ^ check) & (check_mask >> 1));
    parity = ^(data & data_mask) ^ ^(check & check_mask);
    data_out = data & data_mask;
    corrected = 0;
    uncorrectable = 0;
    if (!parity) begin
      uncorrectable = syndrome != 0;
    end else if (syndrome == 0 || (syndrome & (syndrome - 1)) == 0) begin
      corrected = 1;
    end else begin
      uncorrectable = 1;
      for (int j = 0; j < width; j++) begin
        if (secded_position(j) == syndrome) begin
          data_out[j] = ~data_out[j];
          corrected = 1;
          uncorrectable = 0;
        end
      end
    end
  endfunction

  class rsq_flit;
    longint       abs_seq;
    logic [11:0]  tag;
    logic [7:0]   lseq;
    logic [511:0] payload;
    int           link;
    fate_t        fate;
    bit           primary;

    // link faults asked for by a test
    bit           bad_crc;
    int           abandon_at;
    bit           force_start;
    int           lseq_mode;
    longint       not_before;
    bit           reset_access;

    // expected decode results
    bit           pay_cor;
    bit           pay_unc;
    bit           hdr_cor;
    bit           hdr_unc;
    int           unc_word;
    bit           expect_set;
    logic [511:0] expect_payload;

    // filled in while the flit moves
    logic [63:0]  beats[9];
    bit           had_credit;
    bit           accepted;
    bit           lseq_err;
    bit           released;
    bit           left;
    longint       start_cycle;
    longint       last_beat_cycle;
    bit           uncontended;

    function new(longint abs_seq_value, int link_value);
      abs_seq = abs_seq_value;
      link = link_value;
      tag = 12'($urandom);
      for (int w = 0; w < 16; w++) begin
        payload[32*w +: 32] = $urandom;
      end
      fate = FATE_MUST;
      primary = 1;
      bad_crc = 0;
      abandon_at = 0;
      force_start = 0;
      lseq_mode = 0;
      not_before = 0;
      reset_access = 0;
      pay_cor = 0;
      pay_unc = 0;
      hdr_cor = 0;
      hdr_unc = 0;
      unc_word = -1;
      expect_set = 0;
      expect_payload = '0;
      lseq = 0;
      had_credit = 0;
      accepted = 0;
      lseq_err = 0;
      released = 0;
      left = 0;
      start_cycle = 0;
      last_beat_cycle = 0;
      uncontended = 0;
    endfunction

    function logic [31:0] header();
      return {tag, lseq, abs_seq[11:0]};
    endfunction

    function rsq_flit copy();
      rsq_flit other;
      other = new(abs_seq, link);
      other.tag = tag;
      other.payload = payload;
      other.fate = fate;
      other.primary = 0;
      return other;
    endfunction

    // Build the nine beats once the link sequence is known
    function void build_beats();
      logic [543:0] stream;
      logic [31:0] crc;
      stream = {payload, header()};
      crc = crc32_stream(stream);
      if (bad_crc) begin
        crc = crc ^ 32'h0001_0000;
      end
      for (int b = 0; b < 8; b++) begin
        beats[b] = stream[64*b +: 64];
      end
      beats[8] = {crc, stream[543:512]};
    endfunction
  endclass

  class rsq_ref_model;
    int      errors;
    longint  cycle;

    // merge state
    bit      started;
    longint  next_abs;
    rsq_flit plan[longint];
    rsq_flit accepted_q[LINKS][$];
    int      releases;
    int      gap_marks;
    int      discards;
    bit      in_reset;

    // transmitter view of each link
    int      credits[LINKS];
    int      pool[LINKS];
    bit      enabled[LINKS];
    bit      quiet_check[LINKS];
    int      inflight[LINKS];
    int      held[LINKS];

    // link sequence check of each partition
    bit          lseq_first[LINKS];
    logic [7:0]  lseq_expected[LINKS];

    // expected error counters since the last core reset, as a range
    int      count_low[LINKS][COUNTER_TYPES];
    int      count_high[LINKS][COUNTER_TYPES];

    // latency figures
    bit      measure;
    int      grant_skip[LINKS];
    longint  release_cycles[LINKS][$];
    longint  credit_cycles[LINKS][$];
    int      worst_release_to_credit;
    int      worst_beat_to_release;
    int      release_to_credit_samples;
    int      beat_to_release_samples;
    longint  last_rdy_low;
    longint  credit_report_after;

    function new();
      errors = 0;
      cycle = 0;
      in_reset = 0;
      measure = 0;
      worst_release_to_credit = -1000;
      worst_beat_to_release = -1;
      release_to_credit_samples = 0;
      beat_to_release_samples = 0;
      last_rdy_low = -1;
      credit_report_after = 0;
      clear_core();
      check_secded_tables();
    endfunction

    // Hold the code to the mask table and the encoded examples of the interface
    function void check_secded_tables();
      logic [63:0] masks64[7];
      logic [31:0] masks32[6];
      logic [63:0] mask;
      logic [63:0] decoded;
      bit corrected;
      bit uncorrectable;
      masks64 = '{64'hAB55555556AAAD5B, 64'hCD9999999B33366D, 64'hF1E1E1E1E3C3C78E, 64'h01FE01FE03FC07F0,
                  64'h01FFFE0003FFF800, 64'h01FFFFFFFC000000, 64'hFE00000000000000};
      masks32 = '{32'h56AAAD5B, 32'h9B33366D, 32'hE3C3C78E, 32'h03FC07F0, 32'h03FFF800, 32'hFC000000};
      for (int i = 0; i < 7; i++) begin
        mask = '0;
        for (int j = 0; j < 64; j++) begin
          mask[j] = (secded_position(j) >> i) & 1;
        end
        if (mask != masks64[i]) begin
          fail($sformatf("SEC-DED model: (72,64) mask %0d is %016h, table %016h", i, mask, masks64[i]));
        end
        if (i < 6 && mask[31:0] != masks32[i]) begin
          fail($sformatf("SEC-DED model: (39,32) mask %0d is %08h, table %08h", i, mask[31:0], masks32[i]));
        end
      end
      if (secded_check(64'h0123456789ABCDEF, 64) != 8'h9C || secded_check(64'hABC5A123, 32) != 8'h29 ||
          secded_check('1, 64) != 8'hFF || secded_check(64'hFFFF_FFFF, 32) != 8'h18 || secded_check('0, 64) != 8'h00) begin
        fail("SEC-DED model: an encoded example of the interface differs");
      end
      secded_decode(64'h0123456789ABCDEF ^ 64'h8000_0000_0000_0000, 8'h9C, 64, decoded, corrected, uncorrectable);
      if (decoded != 64'h0123456789ABCDEF || !corrected || uncorrectable) begin
        fail("SEC-DED model: d[63] flipped is not corrected");
      end
      secded_decode(64'h0123456789ABCDEF ^ 64'h3, 8'h9C, 64, decoded, corrected, uncorrectable);
      if (corrected || !uncorrectable) begin
        fail("SEC-DED model: d[0] and d[1] flipped are not uncorrectable");
      end
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR [cycle %0d] %s", cycle, message);
    endfunction

    // Core reset empties every partition, counter and credit
    function void clear_core();
      started = 0;
      next_abs = 0;
      plan.delete();
      releases = 0;
      gap_marks = 0;
      discards = 0;
      for (int l = 0; l < LINKS; l++) begin
        accepted_q[l].delete();
        credits[l] = 0;
        enabled[l] = 0;
        quiet_check[l] = 1;
        inflight[l] = 0;
        held[l] = 0;
        pool[l] = 128;
        grant_skip[l] = 0;
        lseq_first[l] = 1;
        lseq_expected[l] = 0;
        release_cycles[l].delete();
        credit_cycles[l].delete();
        for (int t = 0; t < COUNTER_TYPES; t++) begin
          count_low[l][t] = 0;
          count_high[l][t] = 0;
        end
      end
    endfunction

    function void core_reset_begin();
      in_reset = 1;
    endfunction

    function void core_reset_end();
      in_reset = 0;
      clear_core();
    endfunction

    function void set_start(longint abs_value);
      started = 1;
      next_abs = abs_value;
    endfunction

    function void plan_add(rsq_flit flit);
      if (flit.primary) begin
        plan[flit.abs_seq] = flit;
      end
    endfunction

    function void expect_count(int link, int kind, int low, int high);
      count_low[link][kind] += low;
      count_high[link][kind] += high;
    endfunction

    // Enabling grants the pool less the flits still held
    function void enable_link(int link, int pool_value);
      enabled[link] = 1;
      pool[link] = pool_value;
      credits[link] = 0;
      lseq_first[link] = 1;
      quiet_check[link] = 0;
      grant_skip[link] = pool_value - held[link] - inflight[link];
    endfunction

    // Disabling takes the transmitter's credits as zero
    function void disable_link(int link);
      enabled[link] = 0;
      credits[link] = 0;
      quiet_check[link] = 1;
    endfunction

    function void credit(int link, int count);
      if (count == 0) begin
        return;
      end
      if (in_reset) begin
        return;
      end
      if (quiet_check[link]) begin
        fail($sformatf("link %0d: %0d credits granted while the link is disabled", link, count));
        return;
      end
      credits[link] += count;
      if (credits[link] > pool[link]) begin
        fail($sformatf("link %0d: transmitter holds %0d credits, pool %0d", link, credits[link], pool[link]));
      end
      for (int k = 0; k < count; k++) begin
        if (grant_skip[link] > 0) begin
          grant_skip[link]--;
        end else if (measure) begin
          credit_cycles[link].push_back(cycle);
        end
      end
      pair_credits(link);
    endfunction

    function void pair_credits(int link);
      int delta;
      while (release_cycles[link].size() > 0 && credit_cycles[link].size() > 0) begin
        delta = int'(credit_cycles[link].pop_front() - release_cycles[link].pop_front());
        release_to_credit_samples++;
        if (delta > worst_release_to_credit) begin
          worst_release_to_credit = delta;
        end
      end
    endfunction

    // Transmitter starts a flit: a credit is used if one is held
    function void flit_start(rsq_flit flit);
      int l;
      l = flit.link;
      flit.had_credit = credits[l] > 0;
      if (flit.had_credit) begin
        credits[l]--;
      end
      flit.start_cycle = cycle;
      inflight[l]++;
    endfunction

    // A new sof abandons the flit in progress
    function void flit_abandon(rsq_flit flit);
      int l;
      l = flit.link;
      inflight[l]--;
      if (flit.reset_access) begin
        return;
      end
      if (flit.had_credit) begin
        expect_count(l, CNT_CRC, 1, 1);
      end else begin
        expect_count(l, CNT_OVF, 1, 1);
      end
    endfunction

    function void stray_beat(int link);
      expect_count(link, CNT_CRC, 1, 1);
    endfunction

    // Partition acceptance at beat 8: credit, CRC, then link sequence
    function void flit_end(rsq_flit flit);
      int l;
      l = flit.link;
      inflight[l]--;
      flit.last_beat_cycle = cycle;
      if (flit.reset_access) begin
        // The partitions run from the sixth core edge after the reset rises, one
        // edge later when the release is close to an edge, so beats 5 to 8 (or 6
        // to 8) arrive as stray beats and the sof beat is never seen.
        expect_count(l, CNT_CRC, 3, 4);
        return;
      end
      if (!flit.had_credit) begin
        expect_count(l, CNT_OVF, 1, 1);
        return;
      end
      if (flit.bad_crc) begin
        expect_count(l, CNT_CRC, 1, 1);
        return;
      end
      flit.accepted = 1;
      if (!lseq_first[l] && flit.lseq != lseq_expected[l]) begin
        flit.lseq_err = 1;
        expect_count(l, CNT_LSEQ, 1, 1);
      end
      lseq_first[l] = 0;
      lseq_expected[l] = flit.lseq + 8'd1;
      if (flit.pay_cor || flit.hdr_cor) begin
        expect_count(l, CNT_COR, 1, 1);
      end
      if (flit.pay_unc || flit.hdr_unc) begin
        expect_count(l, CNT_UNC, 1, 1);
      end
      accepted_q[l].push_back(flit);
      if (flit.fate == FATE_NEVER) begin
        flit.left = 1;
      end else begin
        held[l]++;
      end
      flit.uncontended = started && next_abs == flit.abs_seq;
    endfunction

    function void mark_left(rsq_flit flit);
      if (!flit.left) begin
        flit.left = 1;
        held[flit.link]--;
      end
    endfunction

    // A flit on the NoC stream: order, uniqueness, data and sideband
    function void release_seen(logic [31:0] side, logic [511:0] data, bit rdy_high_since_beat);
      int distance;
      int l;
      longint g_abs;
      rsq_flit head;
      rsq_flit found;
      bit gap_mark;
      logic [511:0] compare_mask;
      logic [31:0] expected_side;
      l = int'(side[14:12]);
      gap_mark = side[31];
      releases++;
      if (gap_mark) begin
        gap_marks++;
      end
      if (!started) begin
        fail($sformatf("flit %0d released from link %0d before any enable", side[11:0], l));
        return;
      end
      distance = seq_distance(next_abs[11:0], side[11:0]);
      if (distance >= SEQ_HALF) begin
        fail($sformatf("flit %0d released from link %0d is older than the next sequence %0d", side[11:0], l, next_abs[11:0]));
        return;
      end
      g_abs = next_abs + distance;

      // discard heads ahead of it on its own link
      found = null;
      while (accepted_q[l].size() > 0 && found == null) begin
        head = accepted_q[l][0];
        if (head.abs_seq == g_abs && head.fate != FATE_NEVER) begin
          found = head;
        end else if (head.fate == FATE_NEVER || head.abs_seq < next_abs || (head.fate == FATE_MAY && head.abs_seq < g_abs)) begin
          void'(accepted_q[l].pop_front());
          mark_left(head);
          discards++;
        end else begin
          fail($sformatf("flit %0d released from link %0d, but its oldest held flit is %0d", side[11:0], l, head.abs_seq[11:0]));
          return;
        end
      end
      if (found == null) begin
        fail($sformatf("flit %0d released from link %0d, which holds no such flit", side[11:0], l));
        return;
      end
      void'(accepted_q[l].pop_front());

      // nothing that must be released may be jumped over
      for (longint a = next_abs; a < g_abs; a++) begin
        if (plan.exists(a) && plan[a].fate == FATE_MUST) begin
          fail($sformatf("flit %0d released while flit %0d (link %0d) is still due", side[11:0], a[11:0], plan[a].link));
        end
      end
      if (gap_mark != (distance != 0)) begin
        fail($sformatf("flit %0d: gap mark %0d, expected %0d", side[11:0], gap_mark, distance != 0));
      end

      // data and sideband
      compare_mask = '1;
      if (found.pay_unc && found.unc_word >= 0) begin
        compare_mask[64*found.unc_word +: 64] = '0;
      end
      if (found.expect_set) begin
        if (data != found.expect_payload) begin
          fail($sformatf("flit %0d from link %0d: payload differs from the decode of the stored words", side[11:0], l));
        end
      end else if ((data & compare_mask) != (found.payload & compare_mask)) begin
        fail($sformatf("flit %0d from link %0d: payload differs", side[11:0], l));
      end
      expected_side = {1'b0, found.lseq_err, found.hdr_cor, found.pay_unc, found.pay_cor, found.tag, 3'(found.link), found.abs_seq[11:0]};
      if (side[30:0] != expected_side[30:0]) begin
        fail($sformatf("flit %0d: sideband %08h, expected %08h (gap bit aside)", side[11:0], side, expected_side));
      end
      // a copy on another link stood in for the planned flit, which is now stale
      if (!found.primary && plan.exists(g_abs) && plan[g_abs] != found) begin
        plan[g_abs].fate = FATE_NEVER;
      end
      found.released = 1;
      mark_left(found);
      next_abs = g_abs + 1;

      // heads that may be late become stale once the stream passes them
      if (distance != 0) begin
        for (int k = 0; k < LINKS; k++) begin
          foreach (accepted_q[k][i]) begin
            if (accepted_q[k][i].abs_seq < next_abs) begin
              mark_left(accepted_q[k][i]);
            end
          end
        end
      end

      // latency figures
      if (measure) begin
        release_cycles[l].push_back(cycle);
        pair_credits(l);
        if (found.uncontended && rdy_high_since_beat && found.last_beat_cycle > last_rdy_low) begin
          beat_to_release_samples++;
          if (int'(cycle - found.last_beat_cycle) > worst_beat_to_release) begin
            worst_beat_to_release = int'(cycle - found.last_beat_cycle);
          end
        end
      end
    endfunction

    // Credits held, flits in flight and flits held never exceed the pool
    function void check_credits();
      int excess;
      int total_excess;
      total_excess = 0;
      // Only a link whose transmitter holds credits can have been over-granted:
      // after a pool shrink the flits held alone may exceed the pool.
      for (int l = 0; l < LINKS; l++) begin
        if (!enabled[l] || in_reset || credits[l] == 0) begin
          continue;
        end
        excess = credits[l] + inflight[l] + held[l] - pool[l];
        if (excess > 0) begin
          total_excess += excess;
        end
      end
      if (total_excess > QUEUE_SLACK && cycle >= credit_report_after) begin
        credit_report_after = cycle + 1000;
        for (int l = 0; l < LINKS; l++) begin
          if (enabled[l]) begin
            $display("  link %0d: credits %0d in flight %0d held %0d pool %0d", l, credits[l], inflight[l], held[l], pool[l]);
          end
        end
        fail($sformatf("credits held + flits in flight + flits held exceed the pools by %0d (queue slack %0d)", total_excess, QUEUE_SLACK));
      end
    endfunction

    // Every flit that must leave has left, and what is left over was discarded
    function int must_pending();
      int count;
      count = 0;
      foreach (plan[a]) begin
        if (plan[a].fate == FATE_MUST && !plan[a].released) begin
          count++;
        end
      end
      return count;
    endfunction

    function void settle_drained();
      rsq_flit head;
      foreach (plan[a]) begin
        if (plan[a].fate == FATE_MUST && !plan[a].released) begin
          fail($sformatf("flit %0d (link %0d) was never released", a[11:0], plan[a].link));
          plan[a].fate = FATE_NEVER;
        end
      end
      for (int l = 0; l < LINKS; l++) begin
        while (accepted_q[l].size() > 0) begin
          head = accepted_q[l].pop_front();
          mark_left(head);
          discards++;
        end
        if (inflight[l] != 0) begin
          fail($sformatf("link %0d: %0d flits still in flight after drain", l, inflight[l]));
        end
        if (held[l] != 0) begin
          fail($sformatf("link %0d: model still counts %0d flits held", l, held[l]));
        end
        if (enabled[l] && credits[l] != pool[l]) begin
          fail($sformatf("link %0d: transmitter holds %0d credits after drain, pool %0d", l, credits[l], pool[l]));
        end
      end
      plan.delete();
    endfunction
  endclass

endpackage
