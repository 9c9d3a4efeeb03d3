// AHB-Lite register slave

module rsq_ahb_regs #(
  parameter int LINKS = 8
) (
  input  logic              hclk,
  input  logic              hrst_n,

  input  logic              hsel,
  input  logic [11:0]       haddr,
  input  logic [1:0]        htrans,
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  input  logic [31:0]       hwdata,
  input  logic              hready,
  output logic [31:0]       hrdata,
  output logic              hreadyout,
  output logic              hresp,

  input  logic              core_status,
  output logic              core_in_reset,
  input  logic              cfg_busy,
  output logic              cfg_write,
  output logic [LINKS-1:0]  ctrl_en,
  output logic [LINKS-1:0]  ctrl_stripe,
  output logic [7:0]        pool,
  output logic [15:0]       gap_timeout,
  output logic [11:0]       start_seq,

  output logic              cnt_req,
  output logic [6:0]        cnt_index,
  input  logic              cnt_ack,
  input  logic [15:0]       cnt_data
);

  localparam logic [7:0] POOL_MAX = 8'd128;

  logic        access;
  logic        word_ok;
  logic [9:0]  word;
  logic        sel_cnt;
  logic [6:0]  addr_index;
  logic        cnt_ack_sync;
  logic        cnt_idle;

  logic        wr_pend;
  logic [4:0]  wr_sel;
  logic [4:0]  addr_sel;
  logic        wr_ctrl;
  logic        wr_pool;
  logic        wr_timeout;
  logic        wr_start;
  logic        wr_status;
  logic        reset_seen;
  logic        cnt_wait;
  logic        cnt_issued;
  logic [6:0]  wait_index;

  logic [LINKS-1:0] en_next;
  logic [LINKS-1:0] stripe_next;
  logic [7:0]       pool_next;
  logic [15:0]      timeout_next;
  logic [11:0]      start_next;
  logic             seen_next;
  logic [31:0]      read_value;

  // bring the core reset status and the counter acknowledge into hclk
  rsq_sync_2ff u_status_sync (
    .clk (hclk),
    .d   (core_status),
    .q   (core_in_reset)
  );

  rsq_sync_2ff u_ack_sync (
    .clk (hclk),
    .d   (cnt_ack),
    .q   (cnt_ack_sync)
  );

  assign cnt_idle = (cnt_req == cnt_ack_sync);

  // decode the address phase
  assign access = hsel & htrans[1] & hready;
  assign word_ok = (hsize == 3'd2) & (haddr[1:0] == 2'b00);
  assign word = haddr[11:2];
  assign addr_sel[0] = (word == 10'h000);
  assign addr_sel[1] = (word == 10'h001);
  assign addr_sel[2] = (word == 10'h002);
  assign addr_sel[3] = (word == 10'h003);
  assign addr_sel[4] = (word == 10'h004);
  assign sel_cnt = ((haddr[11:8] == 4'h1) & (haddr[4:2] <= 3'd4)) | (word == 10'h080) | (word == 10'h081);
  assign addr_index = {haddr[9], haddr[7:2]};

  // apply the write of the current data phase
  assign wr_ctrl = wr_pend & wr_sel[0];
  assign wr_pool = wr_pend & wr_sel[1];
  assign wr_timeout = wr_pend & wr_sel[2];
  assign wr_start = wr_pend & wr_sel[3];
  assign wr_status = wr_pend & wr_sel[4];
  assign cfg_write = wr_ctrl | wr_pool | wr_timeout | wr_start;

  // clear the enables while the core is in reset, so that links stay off until software enables them
  assign en_next = core_in_reset ? '0 : (wr_ctrl ? hwdata[LINKS-1:0] : ctrl_en);
  assign stripe_next = wr_ctrl ? hwdata[15:8] : ctrl_stripe;
  assign timeout_next = wr_timeout ? hwdata[15:0] : gap_timeout;
  assign start_next = wr_start ? hwdata[11:0] : start_seq;
  assign seen_next = core_in_reset | (reset_seen & ~(wr_status & hwdata[0]));

  // clamp the pool to 1 to 128
  always_comb begin
    if (!wr_pool) begin
      pool_next = pool;
    end else if ((hwdata[7:0] == 8'd0) | (hwdata[7:0] > POOL_MAX)) begin
      pool_next = POOL_MAX;
    end else begin
      pool_next = hwdata[7:0];
    end
  end

  // Read the values after this cycle's write, so that a read right after a
  // write sees it. For the same reason the transfer counts as running from
  // the data phase of the write that starts it.
  always_comb begin
    read_value = '0;
    if (addr_sel[0]) begin
      read_value = {16'd0, stripe_next, en_next};
    end
    if (addr_sel[1]) begin
      read_value = {24'd0, pool_next};
    end
    if (addr_sel[2]) begin
      read_value = {16'd0, timeout_next};
    end
    if (addr_sel[3]) begin
      read_value = {20'd0, start_next};
    end
    if (addr_sel[4]) begin
      read_value = {29'd0, cfg_busy | cfg_write, core_in_reset, seen_next};
    end
  end

  // update the registers
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ctrl_en <= '0;
      ctrl_stripe <= '1;
      pool <= POOL_MAX;
      gap_timeout <= 16'h0400;
      start_seq <= '0;
      // Set the sticky status, because a core reset that falls within the fabric reset goes unseen.
      reset_seen <= 1'b1;
    end else begin
      ctrl_en <= en_next;
      ctrl_stripe <= stripe_next;
      pool <= pool_next;
      gap_timeout <= timeout_next;
      start_seq <= start_next;
      reset_seen <= seen_next;
    end
  end

  // run the bus transfer
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      wr_pend <= 1'b0;
      wr_sel <= '0;
      cnt_wait <= 1'b0;
      cnt_issued <= 1'b0;
      cnt_req <= 1'b0;
      cnt_index <= '0;
      wait_index <= '0;
    end else begin
      wr_pend <= 1'b0;
      if (!hreadyout & hresp) begin
        // finish the two-cycle error response
        hreadyout <= 1'b1;
      end else if (cnt_wait) begin
        // wait for the counter snapshot, or give up when the core enters reset
        if (core_in_reset) begin
          hresp <= 1'b1;
          cnt_wait <= 1'b0;
        end else if (cnt_idle & cnt_issued) begin
          hrdata <= {16'd0, cnt_data};
          hreadyout <= 1'b1;
          cnt_wait <= 1'b0;
        end else if (cnt_idle) begin
          cnt_req <= ~cnt_req;
          cnt_index <= wait_index;
          cnt_issued <= 1'b1;
        end
      end else begin
        hresp <= 1'b0;
        if (access) begin
          if (!word_ok | (sel_cnt & !hwrite & core_in_reset)) begin
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (hwrite) begin
            wr_pend <= 1'b1;
            wr_sel <= addr_sel;
          end else if (sel_cnt) begin
            hreadyout <= 1'b0;
            cnt_wait <= 1'b1;
            wait_index <= addr_index;
            cnt_issued <= cnt_idle;
            if (cnt_idle) begin
              cnt_req <= ~cnt_req;
              cnt_index <= addr_index;
            end
          end else begin
            hrdata <= read_value;
          end
        end
      end
    end
  end

endmodule
