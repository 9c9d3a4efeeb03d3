// Error counters and their snapshot

module rsq_err_count #(
  parameter int LINKS = 8,
  localparam int TYPES = 5,
  localparam int CNT_W = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [LINKS-1:0][TYPES-1:0] link_event,
  input  logic                        gap_event,
  input  logic                        discard_event,

  input  logic                        req,
  input  logic [6:0]                  index,
  output logic                        ack,
  output logic [CNT_W-1:0]            snapshot
);

  logic [LINKS-1:0][TYPES-1:0]             event_q;
  logic                                    gap_q;
  logic                                    discard_q;
  logic [LINKS-1:0][TYPES-1:0][CNT_W-1:0]  link_count;
  logic [LINKS-1:0][TYPES-1:0][CNT_W-1:0]  count_next;
  logic [TYPES-1:0][CNT_W-1:0]             link_row;
  logic [CNT_W-1:0]                        gap_count;
  logic [CNT_W-1:0]                        discard_count;
  logic                                    count_clk;
  logic                                    req_sync;
  logic [CNT_W-1:0]                        selected;

  // register the events that arrive along the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
      gap_q <= 1'b0;
      discard_q <= 1'b0;
    end else begin
      event_q <= link_event;
      gap_q <= gap_event;
      discard_q <= discard_event;
    end
  end

  // step each counter that saw an event, saturating
  for (genvar l = 0; l < LINKS; l++) begin : g_link
    for (genvar t = 0; t < TYPES; t++) begin : g_type
      assign count_next[l][t] = link_count[l][t] + CNT_W'(event_q[l][t] & (link_count[l][t] != '1));
    end
  end

  // count, clocked only when an event arrives
  rsq_clock_gate u_count_gate (
    .clk     (clk),
    .en      ((|event_q) | gap_q | discard_q | ~rst_n),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      link_count <= '0;
      gap_count <= '0;
      discard_count <= '0;
    end else begin
      link_count <= count_next;
      if (gap_q & (gap_count != '1)) begin
        gap_count <= gap_count + CNT_W'(1);
      end
      if (discard_q & (discard_count != '1)) begin
        discard_count <= discard_count + CNT_W'(1);
      end
    end
  end

  // pick the counter that the fabric asks for; the index is held stable while the request is open
  assign link_row = link_count[index[5:3]];

  always_comb begin
    if (index[6]) begin
      selected = index[0] ? discard_count : gap_count;
    end else if (index[2:0] < 3'(TYPES)) begin
      selected = link_row[index[2:0]];
    end else begin
      selected = '0;
    end
  end

  // take the snapshot on each request toggle and answer with the same toggle
  rsq_sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      snapshot <= '0;
    end else if (req_sync != ack) begin
      ack <= req_sync;
      snapshot <= selected;
    end
  end

endmodule
