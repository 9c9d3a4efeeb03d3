// NoC output queue

module rsq_noc_out #(
  parameter int DEPTH = 6,
  parameter int DATA_W = 512,
  parameter int SIDE_W = 32,
  parameter int OUT_SLICES = 8,
  localparam int CNT_W = $clog2(DEPTH + 1),
  localparam int ENTRY_W = DATA_W + SIDE_W,
  localparam int FIFO_DEPTH = DEPTH - 1,
  localparam int SLICE_W = (ENTRY_W + OUT_SLICES - 1) / OUT_SLICES
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              push,
  input  logic [DATA_W-1:0] push_data,
  input  logic [SIDE_W-1:0] push_side,
  input  logic              reserve,
  output logic [CNT_W-1:0]  free_count,

  output logic              noc_vld,
  input  logic              noc_rdy,
  output logic [DATA_W-1:0] noc_data,
  output logic [SIDE_W-1:0] noc_side
);

  logic                  handshake;
  logic                  out_free;
  logic                  fifo_empty;
  logic                  bypass;
  logic                  fifo_write;
  logic                  fifo_read;
  logic                  out_load;
  logic                  out_avail;
  logic [CNT_W-1:0]      fifo_count;
  logic [FIFO_DEPTH-1:0] wr_ptr;
  logic [FIFO_DEPTH-1:0] rd_ptr;
  logic [ENTRY_W-1:0]    push_entry;
  logic [ENTRY_W-1:0]    fifo_head;
  logic [ENTRY_W-1:0]    out_entry;
  logic [OUT_SLICES-1:0] out_clk;
  logic [OUT_SLICES*SLICE_W-1:0] out_wide;
  logic [OUT_SLICES*SLICE_W-1:0] out_reg;

  logic [FIFO_DEPTH-1:0][ENTRY_W-1:0] fifo_entry;
  logic [FIFO_DEPTH-1:0][ENTRY_W-1:0] fifo_pick;
  logic [FIFO_DEPTH-1:0]              entry_clk;

  assign push_entry = {push_side, push_data};

  // steer by the output register state and noc_rdy
  assign handshake = noc_vld & noc_rdy;
  assign out_free = ~noc_vld | noc_rdy;
  assign fifo_empty = (fifo_count == '0);
  assign bypass = push & out_free & fifo_empty;
  assign fifo_write = push & ~bypass;
  assign fifo_read = out_free & ~fifo_empty;
  assign out_load = fifo_read | bypass;

  // write the FIFO entries, each behind its own clock gate
  // The entry at the write pointer is free on every push, so it is written
  // on every push and the bypass only decides whether the pointer moves. This
  // keeps noc_rdy off the gate enables, which are clocked early (run T2).
  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_entry
    rsq_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (push & wr_ptr[k]),
      .test_en (scan_en),
      .gclk    (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      fifo_entry[k] <= push_entry;
    end

    assign fifo_pick[k] = fifo_entry[k] & {ENTRY_W{rd_ptr[k]}};
  end

  // select the oldest FIFO entry
  always_comb begin
    fifo_head = '0;
    for (int k = 0; k < FIFO_DEPTH; k++) begin
      fifo_head = fifo_head | fifo_pick[k];
    end
  end

  // move the pointers and the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= FIFO_DEPTH'(1);
      rd_ptr <= FIFO_DEPTH'(1);
      fifo_count <= '0;
    end else begin
      if (fifo_write) begin
        wr_ptr <= {wr_ptr[FIFO_DEPTH-2:0], wr_ptr[FIFO_DEPTH-1]};
      end
      if (fifo_read) begin
        rd_ptr <= {rd_ptr[FIFO_DEPTH-2:0], rd_ptr[FIFO_DEPTH-1]};
      end
      fifo_count <= fifo_count + CNT_W'(fifo_write) - CNT_W'(fifo_read);
    end
  end

  // load the output register from the FIFO, or straight from the head bus when it is empty
  assign out_entry = fifo_empty ? push_entry : fifo_head;

  // Gate the output register by whether it may load, which comes from
  // registers only, and take noc_rdy at its D input. With noc_rdy in the
  // gate enable, the gates were clocked 200 ps before the register and the
  // port missed setup by 134 ps (run T3). Slices keep each gate's tree short.
  // An edge passes the gate only with out_avail high, and then out_load
  // equals out_free, so the register's own enable is out_free: noc_rdy then
  // reaches the 544 input muxes through one gate instead of two, as its 445
  // ps input delay needs (sign-off of run T6: -26.6 ps on these paths).
  assign out_avail = push | ~fifo_empty;
  assign out_wide = (OUT_SLICES*SLICE_W)'(out_entry);

  for (genvar s = 0; s < OUT_SLICES; s++) begin : g_out
    rsq_clock_gate u_out_gate (
      .clk     (clk),
      .en      (out_avail),
      .test_en (scan_en),
      .gclk    (out_clk[s])
    );

    logic [SLICE_W-1:0] value;

    always_ff @(posedge out_clk[s]) begin
      if (out_free) begin
        value <= out_wide[s*SLICE_W +: SLICE_W];
      end
    end

    assign out_reg[s*SLICE_W +: SLICE_W] = value;
  end

  assign noc_side = out_reg[ENTRY_W-1:DATA_W];
  assign noc_data = out_reg[DATA_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_vld <= 1'b0;
    end else begin
      noc_vld <= out_load | ~out_free;
    end
  end

  // count the slots that the merge may still reserve
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= CNT_W'(DEPTH);
    end else begin
      free_count <= free_count + CNT_W'(handshake) - CNT_W'(reserve);
    end
  end

  // Arm the checks after twelve cycles of reset. Random start values in the
  // reset pipeline give at most two such cycles before the real reset
  // arrives, and a minimum reset gives fifteen.
  logic [11:0]           reset_run;
  logic                  check_off;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_run <= {reset_run[10:0], 1'b1};
    end else if (reset_run != '1) begin
      reset_run <= '0;
    end
  end

  assign check_off = !rst_n || (reset_run != '1);

  // the merge never reserves more slots than the queue has
  assert property (@(posedge clk) disable iff (check_off) !(fifo_write && !fifo_read && fifo_count == CNT_W'(FIFO_DEPTH)));
  assert property (@(posedge clk) disable iff (check_off) !(reserve && !handshake && free_count == '0));

endmodule
