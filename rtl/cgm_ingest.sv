// West-edge input registers, slot split, protocol checks and credit port registers.
module cgm_ingest
  import cgm_pkg::*;
#(
  parameter int FANIN = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 job_error,
  output logic                 busy,

  // CELL INPUT
  input  logic                 cin_tvalid,
  output logic                 cin_tready_q,
  input  logic [511:0]         cin_tdata,
  input  logic [63:0]          cin_tkeep,
  input  logic [RUN_W-1:0]     cin_tdest,

  // ROW-INDEX INPUT
  input  logic                 rin_tvalid,
  output logic                 rin_tready_q,
  input  logic [ROW_W-1:0]     rin_tdata,
  input  logic [RUN_W-1:0]     rin_tdest,
  input  logic                 rin_tlast,

  // CREDITS
  input  logic [3:0]           lane_credit_valid,
  input  logic [RUN_W-1:0]     lane_credit_run [FAMILIES],
  input  logic                 row_credit_valid,
  input  logic [RUN_W-1:0]     row_credit_run,
  output logic [3:0]           cin_credit_valid_q,
  output logic [4*RUN_W-1:0]   cin_credit_run_q,
  output logic                 rin_credit_valid_q,
  output logic [RUN_W-1:0]     rin_credit_run_q,

  // QUEUE WRITES
  output logic [3:0]           cell_valid,
  output logic [RUN_W-1:0]     cell_run,
  output logic [DESC_W-1:0]    cell_data [FAMILIES],
  output logic                 row_wr_valid,
  output logic [RUN_W-1:0]     row_wr_run,
  output logic [ROW_W-1:0]     row_wr_data,
  output logic                 row_wr_last,

  // ERRORS
  output logic                 err_tkeep,
  output logic                 err_tdest
);

  // LOCAL RESET
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // READY AND BEAT VALID
  // These flops take rst_n itself, so that the ports accept a beat in the first cycle after reset and the units
  // behind them take it in the next.
  logic cin_take;
  logic rin_take;
  logic cin_beat_valid;
  logic rin_beat_valid;

  assign cin_take = cin_tvalid && cin_tready_q;
  assign rin_take = rin_tvalid && rin_tready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cin_tready_q   <= 1'b0;
      rin_tready_q   <= 1'b0;
      cin_beat_valid <= 1'b0;
      rin_beat_valid <= 1'b0;
    end else begin
      cin_tready_q   <= 1'b1;
      rin_tready_q   <= 1'b1;
      cin_beat_valid <= cin_take;
      rin_beat_valid <= rin_take;
    end
  end

  // CELL INPUT REGISTER
  // Reduce the keep bits ahead of the register to a full flag per slot and one mixed flag, so that the queue
  // write enables come almost straight from flops.
  logic [DESC_W-1:0] slot_data [FAMILIES];
  logic [3:0]        slot_full;
  logic              cin_keep_bad;
  logic [RUN_W-1:0]  cin_dest;
  logic [3:0]        keep_full;
  logic [3:0]        keep_mixed;

  for (genvar f = 0; f < FAMILIES; f++) begin : g_keep
    assign keep_full[f]  = &cin_tkeep[f*16 +: 16];
    assign keep_mixed[f] = |cin_tkeep[f*16 +: 16] && !keep_full[f];
  end

  // The beat registers are read only in the cycle after a take, so they need no hold and load on every edge
  // that reaches them.
  always_ff @(posedge clk) begin
    cin_dest     <= cin_tdest;
    slot_full    <= keep_full;
    cin_keep_bad <= |keep_mixed;
  end

  for (genvar f = 0; f < FAMILIES; f++) begin : g_slot
    logic              slot_clk;
    logic [DESC_W-1:0] data;

    cgm_clock_gate u_gate (
      .clk         (clk),
      .enable      (cin_take || !rst_local_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= cin_tdata[f*DESC_W +: DESC_W];
    end

    assign slot_data[f] = data;
  end

  // ROW-INDEX INPUT REGISTER
  logic [ROW_W-1:0] rin_data;
  logic [RUN_W-1:0] rin_dest;
  logic             rin_last;
  logic             rin_clk;

  cgm_clock_gate u_rin_gate (
    .clk         (clk),
    .enable      (rin_take || !rst_local_n),
    .test_enable (scan_en),
    .gated_clk   (rin_clk)
  );

  always_ff @(posedge rin_clk) begin
    rin_data <= rin_tdata;
    rin_dest <= rin_tdest;
    rin_last <= rin_tlast;
  end

  // PROTOCOL CHECKS
  logic cin_dest_bad;
  logic rin_dest_bad;

  if (FANIN < (1 << RUN_W)) begin : g_dest_check
    assign cin_dest_bad = cin_dest >= RUN_W'(FANIN);
    assign rin_dest_bad = rin_dest >= RUN_W'(FANIN);
  end else begin : g_dest_full
    assign cin_dest_bad = 1'b0;
    assign rin_dest_bad = 1'b0;
  end

  // Beats that arrive while the job error is raised are discarded without further checks.
  assign err_tkeep = cin_beat_valid && !job_error && cin_keep_bad;
  assign err_tdest = !job_error && ((cin_beat_valid && cin_dest_bad) || (rin_beat_valid && rin_dest_bad));

  // QUEUE WRITES
  logic cin_beat_good;

  assign cin_beat_good = cin_beat_valid && !job_error && !cin_keep_bad && !cin_dest_bad;

  for (genvar f = 0; f < FAMILIES; f++) begin : g_cell
    assign cell_valid[f] = cin_beat_good && slot_full[f];
    assign cell_data[f]  = slot_data[f];
  end

  assign cell_run = cin_dest;

  assign row_wr_valid = rin_beat_valid && !job_error && !rin_dest_bad;
  assign row_wr_run   = rin_dest;
  assign row_wr_data  = rin_data;
  assign row_wr_last  = rin_last;

  // CREDIT PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      cin_credit_valid_q <= '0;
      cin_credit_run_q   <= '0;
      rin_credit_valid_q <= 1'b0;
      rin_credit_run_q   <= '0;
    end else begin
      cin_credit_valid_q <= lane_credit_valid;
      for (int f = 0; f < FAMILIES; f++) begin
        cin_credit_run_q[f*RUN_W +: RUN_W] <= lane_credit_run[f];
      end
      rin_credit_valid_q <= row_credit_valid;
      rin_credit_run_q   <= row_credit_run;
    end
  end

  // The ready flops are in the list so that the root gate runs until they rise after reset.
  assign busy = cin_beat_valid || rin_beat_valid || (|cin_credit_valid_q) || rin_credit_valid_q ||
                !cin_tready_q || !rin_tready_q;

endmodule
