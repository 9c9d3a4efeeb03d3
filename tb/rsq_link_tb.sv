// Link partition testbench

module rsq_link_tb;

  import rsq_ref_pkg::*;

  // partition sizes of the interface
  localparam int DEPTH = 4;
  localparam int POOL_MAX = 128;

  // The specification's limit from the strobe at rel to its credit at lnk_crd
  localparam int RELEASE_TO_CREDIT_LIMIT = 5;

  // pin-to-pin latencies of the latency table and the partition ports
  localparam int BEAT_TO_WINDOW = 5;
  localparam int STROBE_TO_REFILL = 4;
  localparam int STROBE_TO_HEAD = 2;
  localparam int STROBE_TO_CREDIT_MIN = 2;
  localparam int ENABLE_TO_GRANT = 3;
  localparam int EVENT_LATENCY = 2;

  // The specification bounds only a release's credit, so a dropped flit's is held to the same bound.
  localparam int DROP_TO_CREDIT_LIMIT = 5;

  // the top's minimum core reset
  localparam int RESET_CYCLES = 14;

  localparam longint WATCHDOG_CYCLES = 200000;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Injection marks: a marked payload word carries PAYLOAD_MARK in bits 63:40, a marked header
  // HEADER_MARK as its tag. No check byte or header write can match a payload mark.
  localparam logic [23:0] PAYLOAD_MARK = 24'hC3A55A;
  localparam logic [11:0] HEADER_MARK = 12'h5A3;

  // release policies of the spine model
  localparam int REL_OFF = 0;
  localparam int REL_EAGER = 1;
  localparam int REL_BURST = 2;

  // credit owed by the partition
  localparam int OWED_RELEASE = 0;
  localparam int OWED_DROP = 1;
  localparam int OWED_GRANT = 2;

  class link_flit extends rsq_flit;
    logic [63:0]  flip;
    logic [63:0]  match_mask;
    logic [63:0]  match_value;
    int           expected_hits;
    int           release_wait;
    int           idle_before;
    int           strobe_after_last;
    int           strobe_at_start;
    bit           lost;
    bit           bad;
    logic [31:0]  expect_header;
    logic [3:0]   expect_stat;
    longint       eligible;
    int           strobes_needed;
    longint       shown_cycle;
    int           fail_after;

    function new(longint number);
      super.new(number, 0);
      while (tag == HEADER_MARK) begin
        tag = 12'($urandom);
      end
      for (int k = 0; k < 8; k++) begin
        while (payload[64*k+40 +: 24] == PAYLOAD_MARK) begin
          payload[64*k+40 +: 24] = 24'($urandom);
        end
      end
      flip = '0;
      match_mask = '0;
      match_value = '0;
      expected_hits = 0;
      release_wait = 0;
      idle_before = 0;
      strobe_after_last = -1;
      strobe_at_start = -1;
      lost = 0;
      bad = 0;
      expect_header = '0;
      expect_stat = '0;
      eligible = NEVER;
      strobes_needed = 0;
      shown_cycle = -1;
      fail_after = 0;
    endfunction
  endclass

  typedef struct {
    int     kind;
    longint event_cycle;
    longint due;
    int     amount;
    bit     late;
  } owed_t;

  typedef struct {
    link_flit flit;
    longint   due;
  } strobe_t;

  typedef struct {
    longint visible;
    int     change;
  } held_step_t;

  // ports
  logic           core_clk;
  logic           rst_n;
  logic           lnk_vld;
  logic           lnk_sof;
  logic [63:0]    lnk_data;
  wire  [7:0]     lnk_crd;
  logic           cfg_en;
  logic [7:0]     cfg_pool;
  wire  [3:0]     head_vld;
  wire  [47:0]    head_seq;
  wire  [3:0]     head_bad;
  wire            head_held;
  logic           rel;
  wire  [543:0]   head_data;
  wire  [3:0]     head_stat;
  wire            evt_crc;
  wire            evt_lseq;
  wire            evt_ovf;
  wire            evt_cor;
  wire            evt_unc;
  logic           scan_en;
  logic           test_mode;
  logic           scan_in;
  wire            scan_out;

  rsq_link dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .lnk_vld   (lnk_vld),
    .lnk_sof   (lnk_sof),
    .lnk_data  (lnk_data),
    .lnk_crd   (lnk_crd),
    .cfg_en    (cfg_en),
    .cfg_pool  (cfg_pool),
    .head_vld  (head_vld),
    .head_seq  (head_seq),
    .head_bad  (head_bad),
    .head_held (head_held),
    .rel       (rel),
    .head_data (head_data),
    .head_stat (head_stat),
    .evt_crc   (evt_crc),
    .evt_lseq  (evt_lseq),
    .evt_ovf   (evt_ovf),
    .evt_cor   (evt_cor),
    .evt_unc   (evt_unc),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run state
  string          test_name;
  real            period_ns;
  int             seed;
  int             errors;
  int             step_errors;
  longint         cycle;
  longint         next_sequence;

  // requests from the test, applied by the cycle process
  bit             want_rst_n;
  bit             want_en;
  logic [7:0]     want_pool;
  longint         enable_change_at;
  bit             enable_change_value;
  longint         strobe_at[$];
  bit             garbage;
  bit             idle_random;
  int             bubble_percent;
  int             stray_beats;

  // the transmitter's link is down from this cycle until it is retrained
  longint         tx_down_at;

  // spine model
  int             rel_mode;
  int             rel_percent;
  int             burst_left;
  longint         releases;

  // values driven in the current and the previous cycle
  bit             rst_now;
  bit             rst_prev;
  bit             en_now;
  bit             en_prev;
  bit             rel_now;

  // transmitter
  link_flit       tx_queue[$];
  link_flit       tx_current;

  // Tests of tx_current == null went wrong in Verilator 5.046 after a call that had set it, so a flag marks
  // the flit in assembly.
  bit             tx_active;
  int             tx_beat;
  int             tx_idle;
  logic [7:0]     tx_lseq;
  int             credits;
  longint         inject_check_at;
  int             inject_hits_before;
  int             inject_expected;

  // partition model
  link_flit       stored[$];
  strobe_t        pops[$];
  strobe_t        heads[$];
  link_flit       head_now;
  logic [543:0]   head_value;
  int             shown;
  int             held;
  held_step_t     held_steps[$];
  int             held_shown;
  int             pool;
  int             debt;
  owed_t          owed[$];
  bit             lseq_armed;
  logic [7:0]     lseq_expect;
  longint         due_crc[$];
  longint         due_lseq[$];
  longint         due_ovf[$];
  longint         ignore_until;
  longint         disabled_at;
  longint         enabled_at;
  int             enable_grant;

  // figures
  int             worst_release_to_credit;
  bit             figure_printed;
  longint         release_samples;
  longint         latency_count[8];
  int             injected_flits;
  int             event_count[5];

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    core_clk = 0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Sample the pins, then drive the next cycle
  always @(posedge core_clk) begin
    observe();
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: run too long");
      finish_run();
    end
    drive();
  end

  // ----------------------------------------------------------------------
  // reporting

  // Print the first errors of each step, so that every failing step shows its own
  function void fail(string message);
    errors++;
    step_errors++;
    if (step_errors <= 8) begin
      $display("ERROR [cycle %0d] %s: %s", cycle, test_name, message);
    end
  endfunction

  function void progress(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
    step_errors = 0;
  endfunction

  function void print_release_figure();
    string spread;
    if (release_samples == 0) begin
      fail("no release was credited, so release to credit was not measured");
      return;
    end
    spread = "";
    for (int k = 0; k < 8; k++) begin
      if (latency_count[k] != 0) begin
        spread = {spread, $sformatf(" %0d cycles: %0d", k, latency_count[k])};
      end
    end
    figure_printed = 1;
    progress($sformatf("release to credit over %0d releases,%s", release_samples, spread));
    $display("FIGURE release_to_credit_cycles %0d", worst_release_to_credit);
    if (worst_release_to_credit > RELEASE_TO_CREDIT_LIMIT) begin
      fail($sformatf("release to credit %0d cycles, limit %0d", worst_release_to_credit, RELEASE_TO_CREDIT_LIMIT));
    end
  endfunction

  function void finish_run();
    if (!figure_printed && release_samples > 0) begin
      print_release_figure();
    end
    progress($sformatf("%0d releases, events seen: crc %0d, lseq %0d, ovf %0d, cor %0d, unc %0d", releases,
                       event_count[0], event_count[1], event_count[2], event_count[3], event_count[4]));
    if (errors == 0) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // ----------------------------------------------------------------------
  // flits and their expected decode

  function link_flit new_flit();
    link_flit flit;
    flit = new(next_sequence);
    next_sequence++;
    return flit;
  endfunction

  // Mark every payload word given by words and store flip in each of them
  function void mark_payload(link_flit flit, logic [63:0] flip, logic [7:0] words);
    for (int k = 0; k < 8; k++) begin
      if (words[k]) begin
        flit.payload[64*k+40 +: 24] = PAYLOAD_MARK;
      end
    end
    flit.flip = flip;
    flit.match_mask = 64'hFFFF_FF00_0000_0000;
    flit.match_value = {PAYLOAD_MARK, 40'h0};
    flit.expected_hits = $countones(words);
  endfunction

  // Mark the header and store flip (bits 38:0) with it
  function void mark_header(link_flit flit, logic [63:0] flip);
    flit.tag = HEADER_MARK;
    flit.flip = flip;
    flit.match_mask = 64'hFFFF_FF00_FFFF_FFFF;
    flit.expected_hits = 1;
  endfunction

  // Store flip in the check byte of payload word 0
  function void mark_check(link_flit flit, logic [7:0] flip);
    flit.flip = {56'h0, flip};
    flit.match_mask = '1;
    flit.expected_hits = -1;
  endfunction

  // Predict what the head pins show, from the syndrome table
  function void predict(link_flit flit);
    logic [31:0] header;
    logic [63:0] word;
    logic [63:0] stored_word;
    logic [7:0] check;
    logic [63:0] decoded;
    bit corrected;
    bit uncorrectable;
    header = flit.header();
    flit.expect_header = header;
    flit.hdr_cor = 0;
    flit.hdr_unc = 0;
    flit.pay_cor = 0;
    flit.pay_unc = 0;
    if (flit.match_mask == 64'hFFFF_FF00_FFFF_FFFF) begin
      secded_decode({32'h0, header ^ flit.flip[31:0]}, secded_check({32'h0, header}, 32) ^ {1'b0, flit.flip[38:32]}, 32,
                    decoded, corrected, uncorrectable);
      flit.expect_header = decoded[31:0];
      flit.hdr_cor = corrected;
      flit.hdr_unc = uncorrectable;
    end
    for (int k = 0; k < 8; k++) begin
      word = flit.payload[64*k +: 64];
      check = secded_check(word, 64);
      stored_word = word;
      if (flit.match_mask == 64'hFFFF_FF00_0000_0000 && word[63:40] == PAYLOAD_MARK) begin
        stored_word = word ^ flit.flip;
      end
      if (flit.match_mask == '1 && k == 0) begin
        check = check ^ flit.flip[7:0];
      end
      secded_decode(stored_word, check, 64, decoded, corrected, uncorrectable);
      flit.expect_payload[64*k +: 64] = decoded;
      flit.pay_cor |= corrected;
      flit.pay_unc |= uncorrectable;
    end
    flit.bad = flit.hdr_unc;
    flit.expect_stat = {flit.lseq_err, flit.hdr_cor, flit.pay_unc, flit.pay_cor};
  endfunction

  // ----------------------------------------------------------------------
  // credits owed by the partition

  function void owe(int kind, longint event_cycle, longint due, int amount);
    owed_t entry;
    int place;
    entry.kind = kind;
    entry.event_cycle = event_cycle;
    entry.due = due;
    entry.amount = amount;
    entry.late = 0;
    place = owed.size();
    while (place > 0 && owed[place - 1].due > due) begin
      place--;
    end
    owed.insert(place, entry);
  endfunction

  // A flit leaves the partition: its credit is owed unless it repays a lowered pool
  // The held count and the credit count move together, so head_held follows a free in the
  // cycle in which its credit could first show.
  function void note_held(longint visible, int change);
    held_step_t step;
    step.visible = visible;
    step.change = change;
    held_steps.push_back(step);
  endfunction

  function void free_flit(int kind, longint event_cycle, longint due, bit granting);
    held--;
    note_held(due + 1, -1);
    if (!granting) begin
      return;
    end
    if (debt > 0) begin
      debt--;
      return;
    end
    owe(kind, event_cycle, due, 1);
  endfunction

  // Pay credits seen at lnk_crd in cycle now, oldest owed first
  function void take_credits(longint now, int count);
    int take;
    int latency;
    while (count > 0) begin
      if (owed.size() == 0) begin
        fail($sformatf("%0d credits on lnk_crd that no release, drop or enable owes", count));
        return;
      end
      take = count < owed[0].amount ? count : owed[0].amount;
      owed[0].amount -= take;
      count -= take;
      latency = int'(now - owed[0].event_cycle);
      case (owed[0].kind)
        OWED_RELEASE: begin
          if (latency < STROBE_TO_CREDIT_MIN) begin
            fail($sformatf("credit %0d cycles after its release strobe, before the partition took the strobe", latency));
          end
          release_samples++;
          latency_count[latency < 7 ? latency : 7]++;
          if (latency > worst_release_to_credit) begin
            worst_release_to_credit = latency;
          end
        end
        OWED_GRANT: begin
          if (latency != ENABLE_TO_GRANT) begin
            fail($sformatf("enable grant on lnk_crd %0d cycles after cfg_en rose, expected %0d", latency, ENABLE_TO_GRANT));
          end
        end
        default: begin
        end
      endcase
      if (owed[0].amount == 0) begin
        void'(owed.pop_front());
      end
    end
  endfunction

  // Every owed credit must come within its limit. A late one stays owed, so that the credit
  // that pays it still gives its latency.
  function void check_owed(longint now);
    int limit;
    foreach (owed[i]) begin
      case (owed[i].kind)
        OWED_RELEASE: limit = RELEASE_TO_CREDIT_LIMIT;
        OWED_GRANT: limit = ENABLE_TO_GRANT;
        default: limit = DROP_TO_CREDIT_LIMIT;
      endcase
      if (!owed[i].late && now - owed[i].event_cycle >= limit) begin
        owed[i].late = 1;
        case (owed[i].kind)
          OWED_RELEASE: fail($sformatf("release strobe in cycle %0d not credited within %0d cycles", owed[i].event_cycle, limit));
          OWED_GRANT: fail($sformatf("%0d credits of the enable in cycle %0d not granted within %0d cycles", owed[i].amount, owed[i].event_cycle, limit));
          default: fail($sformatf("credit of the flit dropped in cycle %0d not returned within %0d cycles", owed[i].event_cycle, limit));
        endcase
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // pins, sampled at the end of each cycle

  function bit pulse_due(ref longint due[$], input longint now);
    while (due.size() > 0 && due[0] < now) begin
      fail($sformatf("an event due in cycle %0d was left over", due[0]));
      void'(due.pop_front());
    end
    if (due.size() > 0 && due[0] == now) begin
      void'(due.pop_front());
      return 1;
    end
    return 0;
  endfunction

  function void check_event(string name, bit seen, bit expected);
    if (seen && !expected) begin
      fail($sformatf("%s pulsed with no cause", name));
    end else if (!seen && expected) begin
      fail($sformatf("%s missing", name));
    end
  endfunction

  function void observe();
    longint now;
    int valid;
    bit cor_due;
    bit unc_due;
    link_flit flit;
    now = cycle;

    // nothing is judged before a reset has acted
    if (now <= ignore_until) begin
      return;
    end

    // shift the window for strobes that reach it in this cycle
    while (pops.size() > 0 && pops[0].due == now) begin
      if (stored.size() == 0 || stored[0] != pops[0].flit) begin
        fail("release of a head that the model does not hold");
      end else begin
        void'(stored.pop_front());
        shown--;
      end
      void'(pops.pop_front());
    end

    // window: valid entries from the oldest, each the next held head
    valid = 0;
    while (valid < DEPTH && head_vld[valid]) begin
      valid++;
    end
    for (int k = valid; k < DEPTH; k++) begin
      if (head_vld[k]) begin
        fail($sformatf("head_vld %b has a gap", head_vld));
        break;
      end
    end
    if (valid < shown) begin
      fail($sformatf("window shows %0d heads, %0d were shown and not released", valid, shown));
    end
    if (valid > stored.size()) begin
      fail($sformatf("window shows %0d heads, the link delivered %0d", valid, stored.size()));
      valid = stored.size();
    end
    cor_due = 0;
    unc_due = 0;
    for (int k = 0; k < valid; k++) begin
      flit = stored[k];
      if (head_bad[k] != flit.bad) begin
        fail($sformatf("window entry %0d (sequence %0d): head_bad %0d, expected %0d", k, flit.abs_seq[11:0], head_bad[k], flit.bad));
      end
      if (!flit.bad && head_seq[12*k +: 12] != flit.abs_seq[11:0]) begin
        fail($sformatf("window entry %0d: head_seq %0d, expected %0d", k, head_seq[12*k +: 12], flit.abs_seq[11:0]));
      end
      if (k >= shown) begin
        flit.shown_cycle = now;
        if (now != flit.eligible) begin
          fail($sformatf("head %0d on the window pins in cycle %0d, expected in %0d", flit.abs_seq[11:0], now,
                         flit.eligible == NEVER ? -1 : flit.eligible));
        end
        cor_due |= flit.hdr_cor | flit.pay_cor;
        unc_due |= flit.hdr_unc | flit.pay_unc;
      end
    end
    if (valid < stored.size() && valid >= shown && now > stored[valid].eligible) begin
      fail($sformatf("head %0d not on the window pins by cycle %0d", stored[valid].abs_seq[11:0], stored[valid].eligible));
      stored[valid].eligible = NEVER;
    end
    shown = valid;

    // released head and its status, held until the next strobe
    if (heads.size() > 0 && heads[0].due == now) begin
      head_now = heads[0].flit;
      void'(heads.pop_front());
      head_value = head_now.bad ? head_data : {head_now.expect_payload, head_now.expect_header};
      if (!head_now.bad && head_stat != head_now.expect_stat) begin
        fail($sformatf("head %0d: head_stat %b, expected %b", head_now.abs_seq[11:0], head_stat, head_now.expect_stat));
      end
    end
    if (head_now != null) begin
      if (head_data != head_value) begin
        fail($sformatf("head_data of head %0d differs from its expected decode", head_now.abs_seq[11:0]));
        head_value = head_data;
      end
      if (!head_now.bad && head_stat != head_now.expect_stat) begin
        fail($sformatf("head_stat %b changed while head %0d is held", head_stat, head_now.abs_seq[11:0]));
        head_now = null;
      end
    end

    // error events
    event_count[0] += evt_crc;
    event_count[1] += evt_lseq;
    event_count[2] += evt_ovf;
    event_count[3] += evt_cor;
    event_count[4] += evt_unc;
    check_event("evt_crc", evt_crc, pulse_due(due_crc, now));
    check_event("evt_lseq", evt_lseq, pulse_due(due_lseq, now));
    check_event("evt_ovf", evt_ovf, pulse_due(due_ovf, now));
    check_event("evt_cor", evt_cor, cor_due);
    check_event("evt_unc", evt_unc, unc_due);

    // grant of the last enable, for the tests to read
    if (now == enabled_at + ENABLE_TO_GRANT) begin
      enable_grant = int'(lnk_crd);
    end

    // credits: nothing while in reset or disabled, else only what is owed
    if (!rst_now && lnk_crd != 0) begin
      fail($sformatf("lnk_crd %0d while rst_n is low", lnk_crd));
    end else if (!en_now && now >= disabled_at + 2 && owed.size() == 0 && lnk_crd != 0) begin
      fail($sformatf("lnk_crd %0d while the link is disabled", lnk_crd));
    end else if (lnk_crd > POOL_MAX) begin
      fail($sformatf("lnk_crd %0d, above the largest pool", lnk_crd));
    end else if (lnk_crd != 0) begin
      take_credits(now, int'(lnk_crd));
      if (en_now) begin
        credits += int'(lnk_crd);
      end
    end
    check_owed(now);
    if (credits > 0 && credits + held > pool) begin
      fail($sformatf("transmitter holds %0d credits and the partition %0d flits, pool %0d", credits, held, pool));
      credits = pool - held;
    end

    // held flag, as the partition's count reaches it
    for (int i = 0; i < held_steps.size(); i++) begin
      if (held_steps[i].visible <= now) begin
        held_shown += held_steps[i].change;
        held_steps.delete(i);
        i--;
      end
    end
    if (head_held != (held_shown != 0)) begin
      fail($sformatf("head_held %0d with %0d flits held", head_held, held_shown));
    end

    // quiet window while in reset
    if (!rst_now && (head_vld != 0 || head_held)) begin
      fail("window or head_held set while rst_n is low");
    end
  endfunction

  // ----------------------------------------------------------------------
  // drive the next cycle

  // The strobe that reaches a flit's turn for the prefetch brings it to the window
  function void note_strobe(longint now);
    foreach (stored[i]) begin
      if (stored[i].strobes_needed > 0) begin
        stored[i].strobes_needed--;
        if (stored[i].strobes_needed == 0) begin
          stored[i].eligible = now + STROBE_TO_REFILL;
          if (stored[i].last_beat_cycle + BEAT_TO_WINDOW > stored[i].eligible) begin
            stored[i].eligible = stored[i].last_beat_cycle + BEAT_TO_WINDOW;
          end
        end
      end
    end
  endfunction

  function void strobe(longint now);
    strobe_t entry;
    link_flit flit;
    flit = stored[pops.size()];
    entry.flit = flit;
    entry.due = now + STROBE_TO_HEAD;
    pops.push_back(entry);
    heads.push_back(entry);
    releases++;
    note_strobe(now);
    free_flit(OWED_RELEASE, now, now + 1, en_now && en_prev);
  endfunction

  // The spine strobes the front that follows the strobes in flight
  function bit spine_decide(longint now);
    int index;
    link_flit front;
    bit scheduled;
    while (strobe_at.size() > 0 && strobe_at[0] < now) begin
      fail($sformatf("a strobe scheduled for cycle %0d was missed", strobe_at[0]));
      void'(strobe_at.pop_front());
    end
    scheduled = strobe_at.size() > 0 && strobe_at[0] == now;
    if (scheduled) begin
      void'(strobe_at.pop_front());
    end
    if (!rst_now || !rst_prev || now <= ignore_until + 1) begin
      if (scheduled) begin
        fail("a strobe was scheduled in reset");
      end
      return 0;
    end
    index = pops.size();
    if (index >= shown) begin
      if (scheduled) begin
        fail("a strobe was scheduled with no head in the window");
      end
      return 0;
    end
    if (scheduled) begin
      return 1;
    end
    front = stored[index];
    case (rel_mode)
      REL_EAGER: begin
        if (now - 1 - front.shown_cycle < front.release_wait) begin
          return 0;
        end
        return ($urandom % 100) < rel_percent;
      end
      REL_BURST: begin
        if (burst_left == 0) begin
          return 0;
        end
        burst_left--;
        return 1;
      end
      default: return 0;
    endcase
  endfunction

  // Flit start, seen by the partition with the credits held in this cycle
  function void tx_begin(link_flit flit, longint now, bit seen);
    case (flit.lseq_mode)
      1: flit.lseq = tx_lseq;
      2: flit.lseq = tx_lseq + 8'd2;
      default: flit.lseq = tx_lseq + 8'd1;
    endcase
    tx_lseq = flit.lseq;
    flit.build_beats();
    flit.start_cycle = now;
    flit.lost = !seen;
    flit.had_credit = 0;
    tx_current = flit;
    tx_active = 1;
    tx_beat = 0;
    if (!seen) begin
      return;
    end
    if (en_now && credits > 0) begin
      credits--;
      flit.had_credit = 1;
      held++;
      note_held(now + STROBE_TO_HEAD, 1);
    end else begin
      due_ovf.push_back(now + EVENT_LATENCY);
    end
    if (flit.match_mask != 0) begin
      rsq_sram_inject_pkg::match_mask = flit.match_mask;
      rsq_sram_inject_pkg::match_value = flit.match_mask == '1 ? {8{secded_check(flit.payload[63:0], 64)}} :
                                         flit.match_mask == 64'hFFFF_FF00_0000_0000 ? flit.match_value : {32'h0, flit.header()};
      rsq_sram_inject_pkg::flip = flit.flip;
      inject_hits_before = rsq_sram_inject_pkg::hits;
      inject_expected = flit.had_credit ? flit.expected_hits : 0;
      injected_flits++;
    end
    if (flit.strobe_at_start >= 0) begin
      strobe_at.push_back(now + flit.strobe_at_start);
    end
  endfunction

  // Last beat: credit, CRC, then link sequence
  function void tx_end(link_flit flit, longint now);
    int unstrobed;
    flit.last_beat_cycle = now;
    if (flit.match_mask != 0) begin
      inject_check_at = now + 3;
    end
    if (flit.strobe_after_last >= 0) begin
      strobe_at.push_back(now + flit.strobe_after_last);
    end
    if (!flit.had_credit) begin
      return;
    end
    if (flit.bad_crc) begin
      due_crc.push_back(now + EVENT_LATENCY);
      free_flit(OWED_DROP, now, now + 2, en_now && en_prev);
      return;
    end
    flit.lseq_err = lseq_armed && flit.lseq != lseq_expect;
    if (flit.lseq_err) begin
      due_lseq.push_back(now + EVENT_LATENCY);
    end
    lseq_armed = 1;
    lseq_expect = flit.lseq + 8'd1;
    predict(flit);
    unstrobed = stored.size() - pops.size();
    if (unstrobed < DEPTH) begin
      flit.eligible = now + BEAT_TO_WINDOW;
      flit.strobes_needed = 0;
    end else begin
      flit.eligible = NEVER;
      flit.strobes_needed = unstrobed - DEPTH + 1;
    end
    stored.push_back(flit);
  endfunction

  // One cycle of the link port
  function automatic void tx_step(longint now, output bit vld, output bit sof, output logic [63:0] data);
    bit seen;
    bit in_flit;
    link_flit next;
    vld = 0;
    sof = 0;
    data = idle_random ? {$urandom, $urandom} : 64'h0;
    seen = rst_now && rst_prev;
    in_flit = tx_active;
    if (garbage) begin
      vld = ($urandom % 3) != 0;
      sof = ($urandom % 5) == 0;
      if (seen) begin
        fail("garbage beats are driven outside reset");
      end
      return;
    end
    if (now >= tx_down_at) begin
      return;
    end
    if (in_flit && bubble_percent > 0 && ($urandom % 100) < bubble_percent) begin
      return;
    end
    if (!in_flit && tx_idle > 0) begin
      tx_idle--;
      return;
    end

    // a new sof abandons the flit in assembly
    if (in_flit && tx_current.abandon_at != 0 && tx_beat == tx_current.abandon_at && tx_queue.size() > 0) begin
      if (tx_current.had_credit && seen) begin
        due_crc.push_back(now + EVENT_LATENCY);
        free_flit(OWED_DROP, now, now + 2, en_now && en_prev);
      end
      next = tx_queue.pop_front();
      tx_begin(next, now, seen);
    end else if (!in_flit && stray_beats > 0) begin
      stray_beats--;
      vld = 1;
      data = {$urandom, $urandom};
      if (seen) begin
        due_crc.push_back(now + EVENT_LATENCY);
      end
      return;
    end else if (!in_flit && tx_queue.size() > 0 && now >= inject_check_at + 1) begin
      if (tx_queue[0].idle_before > 0) begin
        tx_queue[0].idle_before--;
        return;
      end
      if ((en_now && credits > 0) || tx_queue[0].force_start) begin
        next = tx_queue.pop_front();
        tx_begin(next, now, seen);
      end else begin
        return;
      end
    end else if (!in_flit) begin
      return;
    end

    // fail the link at the flit's chosen beat, until a retrain
    if (tx_current.fail_after != 0 && tx_beat == tx_current.fail_after) begin
      tx_down_at = now;
      return;
    end

    // beats of a flit whose start the partition missed are stray
    vld = 1;
    sof = tx_beat == 0;
    data = tx_current.beats[tx_beat];
    if (tx_current.lost && tx_beat != 0 && seen) begin
      due_crc.push_back(now + EVENT_LATENCY);
    end
    tx_beat++;
    if (tx_beat == 9) begin
      if (!tx_current.lost) begin
        tx_end(tx_current, now);
      end
      tx_current = null;
      tx_active = 0;
    end
  endfunction

  // The partition closes the flit in assembly when it sees cfg_en fall, unless the beat that it
  // sees with the fall ends that flit or starts another. A credited flit is dropped without a
  // framing error, and any later beat of it is stray.
  function void close_flit(longint now);
    if (!tx_active || tx_current.lost || tx_current.start_cycle == now) begin
      return;
    end
    tx_current.lost = 1;
    if (tx_current.had_credit) begin
      free_flit(OWED_DROP, now, now + 2, 0);
    end
  endfunction

  // Retrain the link: the transmitter sends the flit that its link lost again, whole, with a credit
  function void retrain();
    if (tx_active) begin
      if (!tx_current.lost && tx_current.had_credit) begin
        fail($sformatf("link retrained while the partition still assembles flit %0d", tx_current.abs_seq[11:0]));
      end
      tx_current.fail_after = 0;
      tx_current.force_start = 0;
      tx_queue.push_front(tx_current);
      tx_current = null;
      tx_active = 0;
    end
    tx_down_at = NEVER;
  endfunction

  // A reset empties the partition; the link and software start again
  function void reset_model(longint now);
    stored.delete();
    pops.delete();
    heads.delete();
    owed.delete();
    due_crc.delete();
    due_lseq.delete();
    due_ovf.delete();
    strobe_at.delete();
    head_now = null;
    shown = 0;
    held = 0;
    held_steps.delete();
    held_shown = 0;
    credits = 0;
    debt = 0;
    lseq_armed = 0;
    tx_current = null;
    tx_active = 0;
    tx_queue.delete();
    stray_beats = 0;
    tx_down_at = NEVER;
    ignore_until = now + 1;
    rsq_sram_inject_pkg::match_mask = '0;
  endfunction

  function void drive();
    longint now;
    bit vld;
    bit sof;
    logic [63:0] data;
    now = cycle;

    // reset
    rst_prev = rst_now;
    rst_now = want_rst_n;
    if (!rst_now && rst_prev) begin
      reset_model(now);
      want_en = 0;
    end
    rst_n <= rst_now;

    // configuration
    en_prev = en_now;
    if (enable_change_at == now) begin
      want_en = enable_change_value;
      enable_change_at = -1;
    end
    en_now = want_en;
    cfg_en <= en_now;
    cfg_pool <= want_pool;
    if (!en_now && en_prev) begin
      credits = 0;
      disabled_at = now;
    end

    // injection check, once the flit's last word is written
    if (now == inject_check_at) begin
      if (inject_expected >= 0 && rsq_sram_inject_pkg::hits - inject_hits_before != inject_expected) begin
        fail($sformatf("%0d injected writes, expected %0d", rsq_sram_inject_pkg::hits - inject_hits_before, inject_expected));
      end
      rsq_sram_inject_pkg::match_mask = '0;
      rsq_sram_inject_pkg::flip = '0;
    end

    // link, and the flit that a disable closes
    tx_step(now, vld, sof, data);
    if (!en_now && en_prev && rst_now && rst_prev) begin
      close_flit(now);
    end
    lnk_vld <= vld;
    lnk_sof <= sof;
    lnk_data <= data;

    // release, counted before an enable in the same cycle samples the pool
    rel_now = spine_decide(now);
    if (rel_now) begin
      strobe(now);
    end
    rel <= rel_now;

    // enable: the pool less the flits still held, or a debt that frees repay
    if (en_now && !en_prev) begin
      pool = int'(want_pool);
      enabled_at = now;
      enable_grant = -1;
      credits = 0;
      lseq_armed = 0;
      if (pool > held) begin
        debt = 0;
        owe(OWED_GRANT, now, now + 2, pool - held);
      end else begin
        debt = held - pool;
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // test steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function bit tx_idle_now();
    return !tx_active && tx_queue.size() == 0 && stray_beats == 0;
  endfunction

  function bit drained();
    return tx_idle_now() && stored.size() == 0 && pops.size() == 0 && heads.size() == 0 && owed.size() == 0 &&
           due_crc.size() == 0 && due_lseq.size() == 0 && due_ovf.size() == 0 && strobe_at.size() == 0;
  endfunction

  task automatic wait_until_drained(string what, int limit = 20000);
    longint start;
    start = cycle;
    while (!drained() && cycle - start < limit) begin
      wait_cycles(1);
    end
    if (!drained()) begin
      fail($sformatf("%s: not drained after %0d cycles (%0d held, %0d owed, %0d queued)", what, limit, stored.size(), owed.size(), tx_queue.size()));
    end
  endtask

  // Drain, then the transmitter holds the whole pool again
  task automatic settle(string what);
    wait_until_drained(what);
    wait_cycles(8);
    if (held != 0) begin
      fail($sformatf("%s: %0d flits still counted as held", what, held));
    end
    if (en_now && credits != pool) begin
      fail($sformatf("%s: transmitter holds %0d credits after drain, pool %0d", what, credits, pool));
    end
    progress($sformatf("%s: settled, %0d releases so far", what, releases));
  endtask

  task automatic wait_tx_idle(string what, int limit = 5000);
    longint start;
    start = cycle;
    while (!(tx_idle_now() && due_crc.size() == 0 && due_ovf.size() == 0 && due_lseq.size() == 0) && cycle - start < limit) begin
      wait_cycles(1);
    end
    if (!tx_idle_now()) begin
      fail($sformatf("%s: transmitter still busy after %0d cycles", what, limit));
    end
    wait_cycles(4);
  endtask

  task automatic wait_held(int count, int limit = 5000);
    longint start;
    start = cycle;
    while (!(held == count && credits == 0 && tx_idle_now()) && cycle - start < limit) begin
      wait_cycles(1);
    end
    if (held != count || credits != 0) begin
      fail($sformatf("%0d flits held and %0d credits, expected %0d and none", held, credits, count));
    end
  endtask

  task automatic wait_shown(int count, int limit = 2000);
    longint start;
    start = cycle;
    while ((shown - pops.size() < count) && cycle - start < limit) begin
      wait_cycles(1);
    end
    if (shown - pops.size() < count) begin
      fail($sformatf("window did not fill to %0d heads", count));
    end
  endtask

  // Wait until the transmitter has sent the first count beats of flit
  task automatic wait_beats(link_flit flit, int count);
    longint start;
    start = cycle;
    while (!(tx_active && tx_current == flit && tx_beat == count) && cycle - start < 200) begin
      wait_cycles(1);
    end
    if (!(tx_active && tx_current == flit && tx_beat == count)) begin
      fail($sformatf("flit %0d did not reach beat %0d", flit.abs_seq[11:0], count));
    end
  endtask

  task automatic wait_link_down(int limit = 200);
    longint start;
    start = cycle;
    while (tx_down_at == NEVER && cycle - start < limit) begin
      wait_cycles(1);
    end
    if (tx_down_at == NEVER) begin
      fail("the link did not fail");
    end
  endtask

  task automatic power_up();
    want_rst_n = 0;
    wait_cycles(RESET_CYCLES);
    want_rst_n = 1;
    wait_cycles(3);
  endtask

  task automatic core_reset(int length = RESET_CYCLES);
    want_rst_n = 0;
    wait_cycles(length);
    want_rst_n = 1;
  endtask

  task automatic enable(int pool_value);
    want_pool = 8'(pool_value);
    wait_cycles(2);
    want_en = 1;
    wait_cycles(ENABLE_TO_GRANT + 2);
  endtask

  task automatic disable_link();
    want_en = 0;
    wait_cycles(3);
  endtask

  function void send(link_flit flit);
    tx_queue.push_back(flit);
  endfunction

  function void send_stream(int count, int wait_range = 0);
    link_flit flit;
    for (int i = 0; i < count; i++) begin
      flit = new_flit();
      flit.release_wait = wait_range > 0 ? int'($urandom % (wait_range + 1)) : 0;
      send(flit);
    end
  endfunction

  // ----------------------------------------------------------------------
  // workload: one link at full load, one flit every nine cycles, releases keeping up

  task automatic test_workload();
    longint from_cycle;
    longint first;
    real rate;
    link_flit flit;
    power_up();
    enable(POOL_MAX);
    idle_random = 0;
    progress("sustained traffic, one flit every nine cycles");
    for (int i = 0; i < 1200; i++) begin
      flit = new_flit();
      flit.release_wait = ($urandom % 8) == 0 ? int'($urandom % 4) : 0;
      send(flit);
    end
    while (releases < 60) begin
      wait_cycles(1);
    end
    from_cycle = cycle;
    first = releases;
    wait_cycles(9000);
    rate = real'(releases - first) * 1000.0 / 9000.0;
    $display("FIGURE flits_per_kcycle %0.1f", rate);
    $display("FIGURE workload_from_ns %0.1f", real'(from_cycle) * period_ns);
    $display("FIGURE workload_to_ns %0.1f", real'(cycle) * period_ns);
    if (rate < 111.0) begin
      fail($sformatf("sustained rate %0.1f flits per 1000 cycles, below one in nine", rate));
    end
    settle("workload");
    print_release_figure();
  endtask

  // ----------------------------------------------------------------------
  // idle: link enabled and trained, no traffic

  task automatic test_idle();
    longint from_cycle;
    longint first;
    power_up();
    enable(POOL_MAX);
    progress("training flits");
    send_stream(16, 3);
    settle("training");
    idle_random = 0;
    wait_cycles(100);
    from_cycle = cycle;
    first = releases;
    progress("idle window");
    wait_cycles(4000);
    $display("FIGURE idle_from_ns %0.1f", real'(from_cycle) * period_ns);
    $display("FIGURE idle_to_ns %0.1f", real'(cycle) * period_ns);
    if (releases != first || head_vld != 0 || head_held) begin
      fail("the partition moved during the idle window");
    end
    print_release_figure();
  endtask

  // ----------------------------------------------------------------------
  // releases: single, back to back, and backlogs that keep the credit port busy

  task automatic test_releases();
    link_flit flit;
    int bursts[$];
    power_up();
    enable(POOL_MAX);

    progress("single releases, each after a wait of 0 to 19 cycles");
    for (int w = 0; w < 20; w++) begin
      flit = new_flit();
      flit.release_wait = w;
      send(flit);
      wait_until_drained("single release");
      wait_cycles(w % 3);
    end

    progress("back-to-back releases from a full window with traffic running");
    rel_mode = REL_OFF;
    send_stream(60);
    bursts = '{2, 3, 4, 4, 1, 4, 3, 2, 4, 4};
    foreach (bursts[i]) begin
      wait_shown(DEPTH);
      burst_left = bursts[i];
      rel_mode = REL_BURST;
      while (burst_left > 0) begin
        wait_cycles(1);
      end
      rel_mode = REL_OFF;
      wait_cycles(i % 4);
    end
    rel_mode = REL_EAGER;
    settle("back-to-back releases");

    progress("a backlog of the whole pool, then releases at full rate while the link refills");
    rel_mode = REL_OFF;
    send_stream(400);
    wait_held(POOL_MAX, 10000);
    progress($sformatf("%0d flits held, transmitter out of credits", held));
    rel_mode = REL_EAGER;
    settle("full pool backlog");

    progress("small pool, random release timing");
    disable_link();
    enable(6);
    rel_percent = 40;
    send_stream(150, 2);
    settle("small pool");
    rel_percent = 100;

    progress("one credit in the pool");
    disable_link();
    enable(1);
    send_stream(20);
    settle("pool of one");
    disable_link();
    enable(POOL_MAX);
    print_release_figure();
  endtask

  // ----------------------------------------------------------------------
  // errors: CRC, framing, stray beats, link sequence and overflow

  task automatic test_errors();
    link_flit flit;
    int crc_before;
    int expected;
    int fall_from_last[3] = '{0, -1, -5};
    power_up();
    enable(64);
    idle_random = 1;

    progress("bad CRC");
    for (int i = 0; i < 6; i++) begin
      flit = new_flit();
      flit.bad_crc = 1;
      send(flit);
      send_stream(i % 3);
    end
    settle("bad CRC");

    progress("flits abandoned by a new sof at every beat");
    for (int b = 1; b <= 8; b++) begin
      flit = new_flit();
      flit.abandon_at = b;
      send(flit);
      send_stream(1);
    end
    settle("abandoned flits");

    progress("stray beats between and after flits");
    stray_beats = 3;
    send_stream(2);
    wait_until_drained("stray beats");
    stray_beats = 1;
    send_stream(1);
    wait_until_drained("stray beats");
    stray_beats = 2;
    settle("stray beats");

    progress("link sequence repeated and skipped");
    send_stream(2);
    flit = new_flit();
    flit.lseq_mode = 1;
    send(flit);
    send_stream(2);
    flit = new_flit();
    flit.lseq_mode = 2;
    send(flit);
    send_stream(1);
    flit = new_flit();
    flit.bad_crc = 1;
    send(flit);
    send_stream(2);
    settle("link sequence");

    progress("bubbles between beats");
    bubble_percent = 35;
    send_stream(20, 2);
    settle("bubbles");
    bubble_percent = 0;

    progress("a release in each cycle around a CRC drop");
    for (int offset = 0; offset < 4; offset++) begin
      rel_mode = REL_OFF;
      send_stream(1);
      wait_shown(1);
      flit = new_flit();
      flit.bad_crc = 1;
      flit.strobe_after_last = offset;
      send(flit);
      wait_until_drained("release beside a drop");
      rel_mode = REL_EAGER;
      settle("release beside a drop");
    end

    progress("overflow: a flit with no credit, then a release in the cycle it starts");
    disable_link();
    enable(3);
    rel_mode = REL_OFF;
    send_stream(3);
    wait_held(3);
    wait_shown(3);
    wait_cycles(4);
    flit = new_flit();
    flit.force_start = 1;
    send(flit);
    wait_tx_idle("overflow");

    // an overflow flit is dropped without any write, so its marked words never reach a macro
    flit = new_flit();
    flit.force_start = 1;
    mark_payload(flit, 64'h1, 8'hFF);
    send(flit);
    wait_tx_idle("overflow without writes");
    wait_cycles(3);
    flit = new_flit();
    flit.force_start = 1;
    flit.strobe_at_start = 0;
    send(flit);
    flit = new_flit();
    flit.idle_before = 4;
    send(flit);
    wait_cycles(40);
    rel_mode = REL_EAGER;
    settle("overflow");

    progress("overflow abandoned by a good flit");
    rel_mode = REL_OFF;
    send_stream(3);
    wait_held(3);
    wait_cycles(4);
    flit = new_flit();
    flit.force_start = 1;
    flit.abandon_at = 4;
    send(flit);
    flit = new_flit();
    flit.force_start = 1;
    send(flit);
    wait_tx_idle("overflow abandoned");
    rel_mode = REL_EAGER;
    settle("overflow abandoned");

    // Beats after the fall are outside the link rules, and each one is stray
    progress("disable in the last beats of a flit: a last beat at the fall ends it, later beats are stray");
    foreach (fall_from_last[i]) begin
      crc_before = event_count[0];
      flit = new_flit();
      flit.bad_crc = fall_from_last[i] == 0;
      send(flit);
      wait_beats(flit, 1);
      enable_change_at = cycle + 8 + fall_from_last[i];
      enable_change_value = 0;
      wait_until_drained("disable in the last beats");
      expected = fall_from_last[i] == 0 ? 1 : -fall_from_last[i];
      if (event_count[0] - crc_before != expected) begin
        fail($sformatf("%0d framing errors for cfg_en falling %0d cycles from the last beat, expected %0d",
                       event_count[0] - crc_before, fall_from_last[i], expected));
      end
      enable(3);
      send_stream(2);
      settle($sformatf("cfg_en falling %0d cycles from the last beat", fall_from_last[i]));
    end

    progress("beats on a disabled link");
    disable_link();
    flit = new_flit();
    flit.force_start = 1;
    send(flit);
    stray_beats = 2;
    wait_until_drained("disabled link beats");
    enable(64);
    send_stream(4);
    settle("disabled link beats");
    print_release_figure();
  endtask

  // ----------------------------------------------------------------------
  // ecc: stored errors in every payload and header position

  function logic [63:0] triple_flip(int kind);
    int a;
    int b;
    int c;
    int syndrome;
    bit found;
    found = 0;
    while (!found) begin
      a = $urandom % 64;
      b = $urandom % 64;
      c = $urandom % 64;
      syndrome = secded_position(a) ^ secded_position(b) ^ secded_position(c);
      if (a != b && b != c && a != c) begin
        case (kind)
          0: found = syndrome > 71;
          1: found = syndrome <= 71 && (syndrome & (syndrome - 1)) != 0;
          default: found = syndrome != 0 && (syndrome & (syndrome - 1)) == 0;
        endcase
      end
    end
    return (64'h1 << a) | (64'h1 << b) | (64'h1 << c);
  endfunction

  // Two payload bits whose syndrome is the position of data bit j
  function logic [63:0] double_flip(int j);
    for (int a = 0; a < 64; a++) begin
      for (int b = a + 1; b < 64; b++) begin
        if (a != j && b != j && (secded_position(a) ^ secded_position(b)) == secded_position(j)) begin
          return (64'h1 << a) | (64'h1 << b);
        end
      end
    end
    fail($sformatf("no double error points at data bit %0d", j));
    return 64'h3;
  endfunction

  function void send_payload_error(logic [63:0] flip, logic [7:0] words = 8'hFF);
    link_flit flit;
    flit = new_flit();
    mark_payload(flit, flip, words);
    send(flit);
  endfunction

  function void send_header_error(logic [63:0] flip);
    link_flit flit;
    flit = new_flit();
    mark_header(flit, flip);
    send(flit);
  endfunction

  task automatic test_ecc();
    link_flit flit;
    power_up();
    enable(POOL_MAX);
    idle_random = 1;

    progress("single payload bit in every position of every word");
    for (int b = 0; b < 64; b++) begin
      send_payload_error(64'h1 << b);
    end
    settle("single payload bits");

    progress("double and triple payload bits");
    send_payload_error(64'h3);
    send_payload_error((64'h1 << 5) | (64'h1 << 63));
    send_payload_error((64'h1 << 62) | (64'h1 << 63));
    for (int r = 0; r < 3; r++) begin
      send_payload_error(triple_flip(r));
      send_payload_error(triple_flip(r));
    end
    for (int j = 0; j < 64; j += 3) begin
      send_payload_error(double_flip(j));
    end
    settle("double and triple payload bits");

    progress("one word alone, single and double");
    for (int k = 0; k < 8; k++) begin
      send_payload_error(64'h1 << (8 * k + 3), 8'h1 << k);
      send_payload_error(64'h3 << (8 * k + 1), 8'h1 << k);
    end
    settle("one word alone");

    progress("check byte bits of payload word 0");
    for (int i = 0; i < 8; i++) begin
      flit = new_flit();
      mark_check(flit, 8'h1 << i);
      send(flit);
    end
    settle("check byte bits");

    progress("single header bit in every data and check position");
    for (int b = 0; b < 39; b++) begin
      send_header_error(64'h1 << b);
    end
    settle("single header bits");

    progress("double header bits, discarded by their strobe");
    send_header_error(64'h3);
    send_stream(2);
    send_header_error((64'h1 << 32) | (64'h1 << 38));
    send_header_error((64'h1 << 5) | (64'h1 << 36));
    send_stream(1);
    send_header_error((64'h1 << 11) | (64'h1 << 20));
    settle("double header bits");

    progress("mixed errors with back-to-back releases");
    rel_mode = REL_OFF;
    for (int i = 0; i < 12; i++) begin
      case (i % 4)
        0: send_payload_error(64'h1 << ($urandom % 64), 8'h1 << ($urandom % 8));
        1: send_header_error(64'h1 << ($urandom % 39));
        2: send_header_error(64'h3 << ($urandom % 30));
        default: send_stream(1);
      endcase
    end
    wait_shown(DEPTH);
    rel_mode = REL_EAGER;
    settle("mixed errors");
    progress($sformatf("%0d flits with stored errors", injected_flits));
    print_release_figure();
  endtask

  // ----------------------------------------------------------------------
  // credits: grants at enable, pool changes, strobes beside cfg_en edges, link failure and disable in a flit

  // A link fails in a flit and software recovers it: disable, retrain, enable. The grant is
  // the pool less the flits buffered, and the lost flit counts no framing error.
  task automatic link_failure(int pool_value, int buffered);
    link_flit flit;
    int crc_before;
    string what;
    what = $sformatf("link failure, pool %0d, %0d buffered", pool_value, buffered);
    disable_link();
    enable(pool_value);
    send_stream(1);
    settle(what);

    // leave flits buffered ahead of the one that the link loses
    if (buffered > 0) begin
      rel_mode = REL_OFF;
      send_stream(buffered);
      wait_until_committed(buffered);
      progress($sformatf("%0d flits buffered, releases held back", buffered));
    end

    // fail the link after beats 0 to 2 of the next flit
    crc_before = event_count[0];
    flit = new_flit();
    flit.fail_after = 3;
    send(flit);
    wait_link_down();
    progress($sformatf("link failed after beat 2 of flit %0d", flit.abs_seq[11:0]));

    // software disables the link while it is down
    wait_cycles(20);
    disable_link();
    wait_cycles(4);
    if (head_held != (buffered != 0)) begin
      fail($sformatf("%s: head_held %0d after the disable, %0d flits buffered", what, head_held, buffered));
    end

    // retrain and enable; the transmitter sends the lost flit again
    retrain();
    enable(pool_value);
    progress($sformatf("grant %0d at the enable", enable_grant));
    if (enable_grant != pool_value - buffered) begin
      fail($sformatf("%s: grant %0d at the enable, expected %0d", what, enable_grant, pool_value - buffered));
    end
    rel_mode = REL_EAGER;
    send_stream(4);
    settle(what);
    if (event_count[0] != crc_before) begin
      fail($sformatf("%s: %0d framing errors counted for the lost flit", what, event_count[0] - crc_before));
    end
  endtask

  task automatic test_credits();
    link_flit flit;
    longint at;
    int crc_before;
    int expected;
    bit completed;
    string what;
    power_up();

    progress("first grant of the pool");
    enable(16);
    send_stream(40, 3);
    settle("pool of 16");

    progress("pool changed while enabled applies at the next enable");
    want_pool = 4;
    send_stream(40, 2);
    settle("pool changed while enabled");
    disable_link();
    enable(4);
    send_stream(12);
    settle("new pool of 4");
    want_pool = 100;
    disable_link();
    enable(100);

    progress("flits held across a disable, released while disabled, granted less at enable");
    rel_mode = REL_OFF;
    send_stream(10);
    wait_until_committed(10);
    disable_link();
    burst_left = 5;
    rel_mode = REL_BURST;
    wait_cycles(20);
    rel_mode = REL_OFF;
    want_pool = 12;
    wait_cycles(3);
    want_en = 1;
    wait_cycles(ENABLE_TO_GRANT + 2);
    rel_mode = REL_EAGER;
    settle("held across a disable");

    progress("pool lowered below the flits held: frees repay it first");
    rel_mode = REL_OFF;
    send_stream(12);
    wait_until_committed(12);
    disable_link();
    enable(4);
    if (debt != 8) begin
      fail($sformatf("model debt %0d, expected 8", debt));
    end

    // while frees repay the pool the transmitter holds nothing, so a flit is an overflow
    flit = new_flit();
    flit.force_start = 1;
    send(flit);
    wait_tx_idle("flit while the pool is repaid");
    burst_left = 3;
    rel_mode = REL_BURST;
    wait_cycles(12);
    flit = new_flit();
    flit.force_start = 1;
    send(flit);
    wait_tx_idle("flit while the pool is repaid");
    rel_mode = REL_EAGER;
    settle("pool below held");
    send_stream(10);
    settle("after the repaid pool");

    progress("strobes in each cycle around cfg_en falling and rising");
    disable_link();
    enable(40);
    for (int offset = -3; offset <= 3; offset++) begin
      rel_mode = REL_OFF;
      send_stream(6);
      wait_until_committed(6);
      wait_shown(DEPTH);
      at = cycle + 4;
      enable_change_at = at;
      enable_change_value = 0;
      strobe_at.push_back(at + offset);
      wait_cycles(12);
      at = cycle + 4;
      enable_change_at = at;
      enable_change_value = 1;
      strobe_at.push_back(at + offset);
      wait_cycles(12);
      rel_mode = REL_EAGER;
      settle("strobe beside cfg_en");
    end

    progress("link failure in a flit, pool of one");
    link_failure(1, 0);
    progress("link failure in a flit, pool of 25");
    link_failure(25, 0);
    progress("link failure in a flit behind buffered flits, pool of 25");
    link_failure(25, 3);

    // A flit that started with no credit is closed too, and still frees nothing
    progress("link failure in a flit that started with no credit");
    disable_link();
    enable(3);
    rel_mode = REL_OFF;
    send_stream(3);
    wait_held(3);
    wait_cycles(4);
    flit = new_flit();
    flit.force_start = 1;
    flit.fail_after = 4;
    send(flit);
    wait_link_down();
    wait_cycles(10);
    disable_link();
    wait_cycles(4);
    if (!head_held) begin
      fail("head_held fell at the disable with 3 flits buffered");
    end
    retrain();
    enable(3);
    if (enable_grant != 0) begin
      fail($sformatf("grant %0d at the enable with the pool of 3 buffered, expected none", enable_grant));
    end
    rel_mode = REL_EAGER;
    settle("flit with no credit closed");
    disable_link();
    enable(40);

    // The link stops with cfg_en falling, or after one more beat in that cycle. A last beat in
    // that cycle completes the flit, else the flit is closed and sent again after the enable.
    progress("disable while a flit is in assembly, at every beat");
    for (int b = 1; b < 9; b++) begin
      for (int beat_at_fall = 0; beat_at_fall < 2; beat_at_fall++) begin
        crc_before = event_count[0];
        completed = b == 8 && beat_at_fall == 1;
        if (completed) begin
          what = "last beat with the disable";
        end else if (beat_at_fall == 1) begin
          what = $sformatf("beat %0d with the disable, flit sent again", b);
        end else begin
          what = $sformatf("link down with the disable after %0d beats, flit sent again", b);
        end
        flit = new_flit();
        send(flit);
        wait_beats(flit, b);
        at = cycle + 1;
        enable_change_at = at;
        enable_change_value = 0;
        tx_down_at = at + beat_at_fall;
        wait_cycles(8);
        if (!completed && head_held) begin
          fail($sformatf("%s: head_held still set after the disable closed flit %0d", what, flit.abs_seq[11:0]));
        end
        wait_cycles(12);
        retrain();
        expected = 40 - held;
        enable(40);
        if (enable_grant != expected) begin
          fail($sformatf("%s: grant %0d at the enable, expected %0d", what, enable_grant, expected));
        end
        send_stream(2);
        settle(what);
        if (event_count[0] != crc_before) begin
          fail($sformatf("%s: %0d framing errors counted", what, event_count[0] - crc_before));
        end
      end
    end

    progress("largest pool granted in one count");
    disable_link();
    enable(POOL_MAX);
    send_stream(20);
    settle("largest pool");
    print_release_figure();
  endtask

  task automatic wait_until_committed(int count, int limit = 3000);
    longint start;
    start = cycle;
    while (!(stored.size() >= count && tx_idle_now()) && cycle - start < limit) begin
      wait_cycles(1);
    end
    wait_cycles(8);
  endtask

  // ----------------------------------------------------------------------
  // reset: power-up from any state, rst_n in mid-traffic, a beat in the first cycle after it

  task automatic reset_in_traffic(int length, int variant);
    link_flit flit;
    send_stream(200, 3);
    wait_cycles(40 + int'($urandom % 150));
    if (variant == 1) begin
      rel_mode = REL_OFF;
      wait_shown(DEPTH);
      burst_left = 3;
      rel_mode = REL_BURST;
      wait_cycles(2);
    end
    want_rst_n = 0;
    wait_cycles(2);
    garbage = 1;
    wait_cycles(length - 3);
    garbage = 0;
    wait_cycles(1);
    rel_mode = REL_EAGER;
    want_rst_n = 1;
    case (variant)
      // a flit whose sof comes in the cycle that rst_n rises, so its other beats are stray
      0: begin
        flit = new_flit();
        flit.force_start = 1;
        send(flit);
      end
      // a flit in the first cycle that the partition runs, with no enable yet
      2: begin
        flit = new_flit();
        flit.force_start = 1;
        flit.idle_before = 1;
        send(flit);
      end
      // a stray beat in that cycle
      3: begin
        wait_cycles(1);
        stray_beats = 1;
      end
      default: begin
      end
    endcase
    wait_until_drained("reset access");
    wait_cycles(3);
    enable(POOL_MAX);
    send_stream(30, 2);
    settle("after reset");
  endtask

  task automatic test_reset();
    power_up();
    enable(POOL_MAX);
    for (int i = 0; i < 8; i++) begin
      progress($sformatf("rst_n in mid-traffic, case %0d", i % 4));
      reset_in_traffic(i < 4 ? RESET_CYCLES : 3 + i, i % 4);
    end
    print_release_figure();
  endtask

  // ----------------------------------------------------------------------
  // random: mixed traffic, errors, release timing, pool changes and resets

  task automatic test_random(bit with_resets);
    link_flit flit;
    int action;
    int count;
    power_up();
    enable(8 + int'($urandom % 121));
    for (int round = 0; round < 40; round++) begin
      action = $urandom % 100;
      if (action < 8) begin
        progress("pool change");
        settle("before pool change");
        disable_link();
        enable(1 + int'($urandom % POOL_MAX));
      end else if (action < 12 && with_resets) begin
        progress("reset");
        core_reset(RESET_CYCLES);
        wait_cycles(3);
        enable(1 + int'($urandom % POOL_MAX));
      end
      rel_mode = ($urandom % 4) == 0 ? REL_OFF : REL_EAGER;
      rel_percent = 30 + int'($urandom % 71);
      bubble_percent = ($urandom % 3) == 0 ? int'($urandom % 25) : 0;
      idle_random = $urandom % 2;
      count = 5 + int'($urandom % 30);
      for (int i = 0; i < count; i++) begin
        flit = new_flit();
        flit.release_wait = int'($urandom % 7);
        case ($urandom % 40)
          0: flit.bad_crc = 1;
          1: flit.abandon_at = 1 + int'($urandom % 8);
          2: flit.lseq_mode = 1 + int'($urandom % 2);
          3: mark_payload(flit, 64'h1 << ($urandom % 64), 8'h1 << ($urandom % 8));
          4: mark_header(flit, 64'h1 << ($urandom % 39));
          5: mark_header(flit, 64'h3 << ($urandom % 30));
          6: flit.idle_before = int'($urandom % 5);
          default: begin
          end
        endcase
        send(flit);
      end
      if (($urandom % 10) == 0) begin
        stray_beats = 1 + int'($urandom % 3);
      end
      wait_cycles(50 + int'($urandom % 300));
      rel_mode = REL_EAGER;
      rel_percent = 100;
      if (($urandom % 3) == 0) begin
        settle("random round");
      end
    end
    bubble_percent = 0;
    settle("random");
    print_release_figure();
  endtask

  // ----------------------------------------------------------------------

  initial begin
    errors = 0;
    step_errors = 0;
    cycle = 0;
    next_sequence = 0;
    rst_n = 0;
    lnk_vld = 0;
    lnk_sof = 0;
    lnk_data = '0;
    cfg_en = 0;
    cfg_pool = 8'd128;
    rel = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    want_rst_n = 0;
    want_en = 0;
    want_pool = 8'd128;
    enable_change_at = -1;
    enable_change_value = 0;
    strobe_at.delete();
    garbage = 0;
    idle_random = 1;
    bubble_percent = 0;
    stray_beats = 0;
    tx_down_at = NEVER;
    rel_mode = REL_EAGER;
    rel_percent = 100;
    burst_left = 0;
    releases = 0;
    rst_now = 0;
    rst_prev = 0;
    en_now = 0;
    en_prev = 0;
    rel_now = 0;
    tx_queue.delete();
    tx_current = null;
    tx_active = 0;
    tx_beat = 0;
    tx_idle = 0;
    tx_lseq = 8'h0;
    credits = 0;
    inject_check_at = -10;
    inject_hits_before = 0;
    inject_expected = 0;
    stored.delete();
    pops.delete();
    heads.delete();
    head_now = null;
    head_value = '0;
    shown = 0;
    held = 0;
    held_steps.delete();
    held_shown = 0;
    pool = POOL_MAX;
    debt = 0;
    owed.delete();
    lseq_armed = 0;
    lseq_expect = 0;
    ignore_until = 2;
    disabled_at = 0;
    enabled_at = -100;
    enable_grant = -1;
    worst_release_to_credit = -1;
    figure_printed = 0;
    release_samples = 0;
    for (int k = 0; k < 8; k++) begin
      latency_count[k] = 0;
    end
    injected_flits = 0;
    for (int k = 0; k < 5; k++) begin
      event_count[k] = 0;
    end
    rsq_sram_inject_pkg::match_mask = '0;
    rsq_sram_inject_pkg::match_value = '0;
    rsq_sram_inject_pkg::flip = '0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    tx_lseq = 8'($urandom);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("[0] %s: seed %0d, core clock period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "releases": test_releases();
      "errors": test_errors();
      "ecc": test_ecc();
      "credits": test_credits();
      "reset": test_reset();
      "random": test_random(0);
      "random_reset": test_random(1);
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
