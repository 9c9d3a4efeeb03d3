// Configuration crossing from hclk to core_clk

module rsq_cfg_sync #(
  parameter int LINKS = 8
) (
  input  logic             hclk,
  input  logic             hrst_n,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             cfg_write,
  input  logic             core_in_reset,
  input  logic [LINKS-1:0] fabric_en,
  input  logic [LINKS-1:0] fabric_stripe,
  input  logic [7:0]       fabric_pool,
  input  logic [15:0]      fabric_timeout,
  input  logic [11:0]      fabric_start,
  output logic             busy,

  output logic [LINKS-1:0] core_en,
  output logic [LINKS-1:0] core_stripe,
  output logic [7:0]       core_pool,
  output logic [15:0]      core_timeout,
  output logic [11:0]      core_start
);

  logic             pending;
  logic             req;
  logic             ack_sync;
  logic             load;
  logic             xfer_clk;
  logic [LINKS-1:0] xfer_en;
  logic [LINKS-1:0] xfer_stripe;
  logic [7:0]       xfer_pool;
  logic [15:0]      xfer_timeout;
  logic [11:0]      xfer_start;

  logic             req_sync;
  logic             ack;
  logic             capture;
  logic             copy_clk;

  // fabric side: start a transfer when idle and something changed
  rsq_sync_2ff u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  assign load = pending & ~req & ~ack_sync & ~core_in_reset;
  assign busy = pending | req | ack_sync;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      pending <= 1'b1;
      req <= 1'b0;
    end else begin
      pending <= cfg_write | core_in_reset | (pending & ~load);
      if (core_in_reset) begin
        req <= 1'b0;
      end else if (load) begin
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end
    end
  end

  // hold the transfer register between handshakes; it has no reset so that a fabric reset cannot tear it
  rsq_clock_gate u_xfer_gate (
    .clk     (hclk),
    .en      (load | core_in_reset),
    .test_en (scan_en),
    .gclk    (xfer_clk)
  );

  always_ff @(posedge xfer_clk) begin
    if (core_in_reset) begin
      xfer_en <= '0;
    end else begin
      xfer_en <= fabric_en;
      xfer_stripe <= fabric_stripe;
      xfer_pool <= fabric_pool;
      xfer_timeout <= fabric_timeout;
      xfer_start <= fabric_start;
    end
  end

  // core side: capture once per request and acknowledge
  rsq_sync_2ff u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_sync)
  );

  assign capture = req_sync & ~ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  rsq_clock_gate u_copy_gate (
    .clk     (core_clk),
    .en      (capture | ~core_rst_n),
    .test_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!core_rst_n) begin
      core_en <= '0;
      core_stripe <= '1;
      core_pool <= 8'd128;
      core_timeout <= 16'h0400;
      core_start <= '0;
    end else begin
      core_en <= xfer_en;
      core_stripe <= xfer_stripe;
      core_pool <= xfer_pool;
      core_timeout <= xfer_timeout;
      core_start <= xfer_start;
    end
  end

endmodule
