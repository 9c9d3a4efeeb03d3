// Resequencer testbench transmitter

package rsq_tb_pkg;

  import rsq_ref_pkg::*;

  class rsq_tx;
    int           link;
    rsq_ref_model model;
    rsq_flit      queue[$];
    rsq_flit      current;
    rsq_flit      stop_after;
    int           beat;
    bit           stop;
    bit           garbage;
    bit           idle_random;
    int           bubble_percent;
    int           stray_beats;
    logic [7:0]   last_lseq;
    int           started_flits;
    rsq_flit      cut_flit;
    int           cut_beats;
    bit           cut_resend;
    longint       down_cycle;

    function new(int link_value, rsq_ref_model model_handle);
      link = link_value;
      model = model_handle;
      current = null;
      stop_after = null;
      beat = 0;
      stop = 0;
      garbage = 0;
      bubble_percent = 0;
      stray_beats = 0;
      started_flits = 0;
      last_lseq = 8'($urandom);
      idle_random = 1;
      cut_flit = null;
      cut_beats = 0;
      cut_resend = 0;
      down_cycle = -1;
    endfunction

    function bit busy();
      return current != null || queue.size() > 0 || stray_beats > 0;
    endfunction

    // Link reset: drop everything, as the link layer does
    function void abort();
      current = null;
      queue.delete();
      stray_beats = 0;
      stop = 1;
      stop_after = null;
      cut_flit = null;
    endfunction

    // Link down: the flit on the wire is lost and nothing more goes out until the enable.
    // With resend set, the flit goes out again, whole and with its own link sequence, after
    // the retrain. The partition closes the part it holds when it sees the enable fall, and
    // counts nothing for it.
    function void link_down(bit resend);
      if (current != null) begin
        model.inflight[link]--;
        if (!current.had_credit) begin
          model.expect_count(link, CNT_OVF, 1, 1);
        end
        if (resend) begin
          current.lseq_mode = 1;
          queue.push_front(current);
        end
        current = null;
      end
      cut_flit = null;
      stop_after = null;
      stop = 1;
      down_cycle = model.cycle;
    endfunction

    // Take the link down once count beats of this flit have gone out
    function void cut(rsq_flit flit, int count, bit resend);
      cut_flit = flit;
      cut_beats = count;
      cut_resend = resend;
    endfunction

    function void begin_flit(rsq_flit flit);
      case (flit.lseq_mode)
        1: flit.lseq = last_lseq;
        2: flit.lseq = last_lseq + 8'd2;
        default: flit.lseq = last_lseq + 8'd1;
      endcase
      last_lseq = flit.lseq;
      flit.link = link;
      flit.build_beats();
      model.flit_start(flit);
      current = flit;
      beat = 0;
      started_flits++;
      if (stop_after == flit) begin
        stop = 1;
        stop_after = null;
      end
    endfunction

    // Start a flit now, whatever the credits (first cycle after a reset)
    function void start_now(rsq_flit flit);
      current = null;
      begin_flit(flit);
    endfunction

    function bit can_start();
      if (stop || queue.size() == 0) begin
        return 0;
      end
      if (model.cycle < queue[0].not_before) begin
        return 0;
      end
      return model.credits[link] > 0 || queue[0].force_start;
    endfunction

    // Drive one cycle of the link port
    function void step(output bit vld, output bit sof, output logic [63:0] data);
      vld = 0;
      sof = 0;
      data = idle_random ? {$urandom, $urandom} : 64'h0;
      if (garbage) begin
        vld = ($urandom % 4) != 0;
        sof = ($urandom % 9) == 0;
        return;
      end
      if (current != null && current == cut_flit && beat == cut_beats) begin
        link_down(cut_resend);
        return;
      end
      if (current != null && bubble_percent > 0 && ($urandom % 100) < bubble_percent) begin
        return;
      end
      if (current != null && current.abandon_at != 0 && beat == current.abandon_at) begin
        model.flit_abandon(current);
        current = null;
        if (!can_start()) begin
          model.fail($sformatf("link %0d: an abandoned flit needs a following flit with a credit", link));
          return;
        end
      end
      if (current == null && stray_beats > 0) begin
        stray_beats--;
        model.stray_beat(link);
        vld = 1;
        return;
      end
      if (current == null && can_start()) begin
        begin_flit(queue.pop_front());
      end
      if (current != null) begin
        vld = 1;
        sof = beat == 0;
        data = current.beats[beat];
        beat++;
        if (beat == 9) begin
          model.flit_end(current);
          current = null;
        end
      end
    endfunction
  endclass

endpackage
