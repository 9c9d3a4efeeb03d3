// Link partition package

package rsq_pkg;

  // flit and link widths
  localparam int BEAT_W = 64;
  localparam int FLIT_BEATS = 9;
  localparam int HDR_W = 32;
  localparam int PAYLOAD_W = 512;
  localparam int WORDS = PAYLOAD_W / BEAT_W;
  localparam int HEAD_W = HDR_W + PAYLOAD_W;

  // header fields
  localparam int SEQ_W = 12;
  localparam int SEQ_LSB = 0;
  localparam int LSEQ_W = 8;
  localparam int LSEQ_LSB = 12;
  localparam int TAG_W = 12;
  localparam int TAG_LSB = 20;

  // skew buffer
  localparam int SLOT_W = 7;
  localparam int PTR_W = SLOT_W + 1;
  localparam int MACRO_W = 64;
  localparam int MACROS = 10;

  // credits
  localparam int CRD_W = 8;

  // head prefetch
  localparam int PREFETCH_DEPTH = 4;

  // released head status bits
  localparam int STAT_W = 4;
  localparam int STAT_PAY_COR = 0;
  localparam int STAT_PAY_UNC = 1;
  localparam int STAT_HDR_COR = 2;
  localparam int STAT_LSEQ = 3;

  // SEC-DED check widths
  localparam int ECC64_W = 8;
  localparam int ECC32_W = 7;

  // header macro layout
  localparam int HDR_CHK_LSB = HDR_W;
  localparam int HDR_LSEQ_FLAG = HDR_W + ECC32_W;
  localparam int HDR_ENTRY_W = HDR_LSEQ_FLAG + 1;

  // raw read layout: payload words, check macro, header entry
  localparam int RAW_CHK_LSB = PAYLOAD_W;
  localparam int RAW_HDR_LSB = PAYLOAD_W + MACRO_W;
  localparam int RAW_W = RAW_HDR_LSB + HDR_ENTRY_W;

  // SEC-DED check masks of the (72,64) payload code, top row is the overall parity
  localparam logic [511:0] ECC64_MASK = {
    64'h972cd2d32da65cb7,
    64'hfe00000000000000,
    64'h01fffffffc000000,
    64'h01fffe0003fff800,
    64'h01fe01fe03fc07f0,
    64'hf1e1e1e1e3c3c78e,
    64'hcd9999999b33366d,
    64'hab55555556aaad5b
  };

  // data bit positions in the (72,64) codeword
  localparam logic [447:0] ECC64_POS = {
    7'd71, 7'd70, 7'd69, 7'd68, 7'd67, 7'd66, 7'd65, 7'd63,
    7'd62, 7'd61, 7'd60, 7'd59, 7'd58, 7'd57, 7'd56, 7'd55,
    7'd54, 7'd53, 7'd52, 7'd51, 7'd50, 7'd49, 7'd48, 7'd47,
    7'd46, 7'd45, 7'd44, 7'd43, 7'd42, 7'd41, 7'd40, 7'd39,
    7'd38, 7'd37, 7'd36, 7'd35, 7'd34, 7'd33, 7'd31, 7'd30,
    7'd29, 7'd28, 7'd27, 7'd26, 7'd25, 7'd24, 7'd23, 7'd22,
    7'd21, 7'd20, 7'd19, 7'd18, 7'd17, 7'd15, 7'd14, 7'd13,
    7'd12, 7'd11, 7'd10, 7'd9, 7'd7, 7'd6, 7'd5, 7'd3
  };

  // SEC-DED check masks of the (39,32) header code, top row is the overall parity
  localparam logic [223:0] ECC32_MASK = {
    32'h2da65cb7,
    32'hfc000000,
    32'h03fff800,
    32'h03fc07f0,
    32'he3c3c78e,
    32'h9b33366d,
    32'h56aaad5b
  };

  // data bit positions in the (39,32) codeword
  localparam logic [191:0] ECC32_POS = {
    6'd38, 6'd37, 6'd36, 6'd35, 6'd34, 6'd33, 6'd31, 6'd30,
    6'd29, 6'd28, 6'd27, 6'd26, 6'd25, 6'd24, 6'd23, 6'd22,
    6'd21, 6'd20, 6'd19, 6'd18, 6'd17, 6'd15, 6'd14, 6'd13,
    6'd12, 6'd11, 6'd10, 6'd9, 6'd7, 6'd6, 6'd5, 6'd3
  };

endpackage
