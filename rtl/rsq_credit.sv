// Link credit return

module rsq_credit
  import rsq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             enable,
  input  logic [CRD_W-1:0] pool,

  input  logic             flit_start,
  input  logic             flit_drop,
  input  logic             release_pop,

  output logic             credit_held,
  output logic             enable_rise,
  output logic             enable_fall,
  output logic [CRD_W-1:0] lnk_crd,
  output logic             head_held,
  output logic             release_credited
);

  // room is pool - (transmitter credits + held flits), signed, so a pool
  // lowered below the held flits is paid back by frees before any grant
  localparam int ROOM_W = CRD_W + 1;

  logic              enable_prev;
  logic              granting;
  logic [CRD_W-1:0]  tx_credits;
  logic [CRD_W-1:0]  held;
  logic [ROOM_W-1:0] room;
  logic [CRD_W-1:0]  room_low;

  logic [1:0]        freed;
  logic [ROOM_W-1:0] room_sum;
  logic              room_short;
  logic [CRD_W-1:0]  grant;
  logic [CRD_W-1:0]  tx_credits_granted;
  logic [CRD_W-1:0]  tx_credits_granted_used;
  logic [CRD_W-1:0]  tx_credits_used;
  logic [CRD_W-1:0]  tx_credits_next;
  logic [CRD_W-1:0]  held_kept;
  logic [CRD_W-1:0]  held_started;
  logic [CRD_W-1:0]  held_next;
  logic              held_any;
  logic [ROOM_W-1:0] room_next;
  logic [ROOM_W-1:0] room_enable;

  // grant from the cycle after the enable, once the pool is sampled
  assign enable_rise = enable & ~enable_prev;
  assign enable_fall = ~enable & enable_prev;
  assign granting = enable & enable_prev;

  // a disabled transmitter is taken to hold no credit
  assign credit_held = enable & (tx_credits != '0);

  // count the flits freed in this cycle
  assign freed = {1'b0, flit_drop} + {1'b0, release_pop};

  // grant whatever brings credits plus held flits up to the pool
  assign room_sum = room + ROOM_W'(freed);
  assign room_short = room_sum[ROOM_W-1];
  assign grant = (granting & ~room_short) ? room_sum[CRD_W-1:0] : '0;

  // Update the transmitter credits for both outcomes of a flit start and
  // select late, because the start depends on the credits themselves.
  assign room_low = room[CRD_W-1:0];
  assign tx_credits_granted = tx_credits + room_low + CRD_W'(freed);
  assign tx_credits_granted_used = tx_credits + room_low + CRD_W'(freed) - CRD_W'(1);
  assign tx_credits_used = tx_credits - CRD_W'(1);

  always_comb begin
    if (!granting) begin
      tx_credits_next = '0;
    end else if (room_short) begin
      tx_credits_next = flit_start ? tx_credits_used : tx_credits;
    end else begin
      tx_credits_next = flit_start ? tx_credits_granted_used : tx_credits_granted;
    end
  end

  // a release is paid back unless it only repays a lowered pool
  assign release_credited = release_pop & (grant != '0);

  // count held flits, again selecting on the start last
  assign held_kept = held - CRD_W'(freed);
  assign held_started = held + CRD_W'(1) - CRD_W'(freed);
  assign held_next = flit_start ? held_started : held_kept;
  assign held_any = flit_start ? (held_started != '0) : (held_kept != '0);

  // sample the pool while not granting; no flit starts then
  assign room_enable = ROOM_W'(pool) - ROOM_W'(held) + ROOM_W'(freed);

  always_comb begin
    if (!granting) begin
      room_next = room_enable;
    end else if (room_short) begin
      room_next = room_sum;
    end else begin
      room_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_prev <= 1'b0;
      tx_credits <= '0;
      held <= '0;
      room <= '0;
      lnk_crd <= '0;
      head_held <= 1'b0;
    end else begin
      enable_prev <= enable;
      tx_credits <= tx_credits_next;
      held <= held_next;
      room <= room_next;
      lnk_crd <= grant;
      head_held <= held_any;
    end
  end

endmodule
