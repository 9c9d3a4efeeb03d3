// Link receiver and flit framing

module rsq_link_rx
  import rsq_pkg::*;
(
  input  logic              clk,
  input  logic              datapath_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              lnk_vld,
  input  logic              lnk_sof,
  input  logic [BEAT_W-1:0] lnk_data,

  input  logic              credit_held,
  input  logic              enable_rise,
  input  logic              enable_fall,

  output logic              flit_start,
  output logic              flit_drop,

  output logic              hdr_wr,
  output logic [HDR_W-1:0]  hdr_data,
  output logic              hdr_lseq_err,
  output logic              word_wr,
  output logic [WORDS-1:0]  word_sel,
  output logic [BEAT_W-1:0] word_data,
  output logic              commit,

  output logic              evt_crc,
  output logic              evt_lseq,
  output logic              evt_ovf,
  output logic              busy
);

  logic              beat_vld;
  logic              beat_sof;
  logic [BEAT_W-1:0] beat_data;
  logic              data_clk;
  logic              beat_clk;

  logic              in_flit;
  logic              keep;
  logic [3:0]        beat_cnt;
  logic [WORDS-1:0]  word_onehot;
  logic [31:0]       upper_half;
  logic [LSEQ_W-1:0] lseq;
  logic              lseq_err;
  logic [LSEQ_W-1:0] lseq_expect;
  logic              lseq_armed;

  logic              start_beat;
  logic              next_beat;
  logic              stray_beat;
  logic              last_beat;
  logic              abandon;
  logic              closed;
  logic              crc_match;
  logic              crc_bad;
  logic [LSEQ_W-1:0] beat_lseq;

  // register the link inputs, data only on valid beats
  rsq_clock_gate u_data_gate (
    .clk     (clk),
    .en      (lnk_vld),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= lnk_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_vld <= 1'b0;
      beat_sof <= 1'b0;
    end else begin
      beat_vld <= lnk_vld;
      beat_sof <= lnk_sof;
    end
  end

  // classify the beat in the input register
  assign start_beat = beat_vld & beat_sof;
  assign next_beat = beat_vld & ~beat_sof & in_flit;
  assign stray_beat = beat_vld & ~beat_sof & ~in_flit;
  assign last_beat = next_beat & (beat_cnt == 4'(FLIT_BEATS - 1));
  assign abandon = start_beat & in_flit & keep;

  // A disable closes the flit in assembly, since by the link rules its link
  // is down and its tail cannot come. A held flit is dropped, without a
  // framing error, unless a beat in the same cycle ends it anyway.
  assign closed = enable_fall & in_flit & keep & ~start_beat & ~last_beat;

  // accept a flit only while the transmitter holds a credit
  assign flit_start = start_beat & credit_held;

  // check the CRC on the input register output
  rsq_crc32 u_crc (
    .clk   (beat_clk),
    .first (beat_sof),
    .data  (beat_data),
    .match (crc_match)
  );

  assign crc_bad = last_beat & keep & ~crc_match;
  assign commit = last_beat & keep & crc_match;

  // track the beat count of the flit in assembly
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      in_flit <= 1'b0;
      keep <= 1'b0;
      beat_cnt <= 4'd0;
    end else if (start_beat) begin
      in_flit <= 1'b1;
      keep <= credit_held;
      beat_cnt <= 4'd1;
    end else if (enable_fall) begin
      in_flit <= 1'b0;
      keep <= 1'b0;
    end else if (next_beat) begin
      in_flit <= ~last_beat;
      beat_cnt <= beat_cnt + 4'd1;
    end
  end

  // Keep the word that the next beat completes as a one-hot register beside
  // the beat count. The check-byte write mask of its macro then comes straight
  // from flops, because a decode of the count could not reach the mask pins
  // within the cycle.
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      word_onehot <= '0;
    end else if (start_beat) begin
      word_onehot <= WORDS'(1);
    end else if (next_beat) begin
      word_onehot <= {word_onehot[WORDS-2:0], word_onehot[WORDS-1]};
    end
  end

  // hold the upper half of each beat for the next payload word
  rsq_clock_gate u_beat_gate (
    .clk     (datapath_clk),
    .en      (beat_vld),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    upper_half <= beat_data[63:32];
  end

  // write the header at beat 0 and each payload word once complete
  assign hdr_wr = flit_start;
  assign hdr_data = beat_data[HDR_W-1:0];
  assign hdr_lseq_err = lseq_armed & (beat_lseq != lseq_expect);
  assign word_wr = next_beat & keep;
  assign word_sel = word_onehot;
  assign word_data = {beat_data[31:0], upper_half};

  // check the link sequence against the expected value
  assign beat_lseq = beat_data[LSEQ_LSB+LSEQ_W-1:LSEQ_LSB];

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      lseq <= '0;
      lseq_err <= 1'b0;
    end else if (flit_start) begin
      lseq <= beat_lseq;
      lseq_err <= hdr_lseq_err;
    end
  end

  // resynchronise on every committed flit and after an enable
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      lseq_expect <= '0;
      lseq_armed <= 1'b0;
    end else if (enable_rise) begin
      lseq_armed <= 1'b0;
    end else if (commit) begin
      lseq_expect <= lseq + LSEQ_W'(1);
      lseq_armed <= 1'b1;
    end
  end

  // register events and the credit return of dropped flits
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      flit_drop <= 1'b0;
      evt_crc <= 1'b0;
      evt_lseq <= 1'b0;
      evt_ovf <= 1'b0;
    end else begin
      flit_drop <= crc_bad | abandon | closed;
      evt_crc <= crc_bad | abandon | stray_beat;
      evt_lseq <= commit & lseq_err;
      evt_ovf <= start_beat & ~credit_held;
    end
  end

  // request the datapath clock for a beat and for a set event to fall
  assign busy = beat_vld | flit_drop | evt_crc | evt_lseq | evt_ovf;

endmodule
