// Skid FIFO and AXI4-Stream port registers of one family output.
module cgm_out
  import cgm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  output logic              busy,

  // FROM THE RESOLVER
  input  logic              res_valid,
  input  logic [DESC_W-1:0] res_data,
  input  logic              res_keep,
  input  logic              res_last,
  input  logic [KEY_W-1:0]  res_key,
  output logic              pop_credit,

  // FAMILY PORT
  output logic              tvalid_q,
  input  logic              tready,
  output logic [DESC_W-1:0] tdata,
  output logic [15:0]       tkeep,
  output logic              tlast,
  output logic [KEY_W-1:0]  tuser
);

  // The port register holds one of the lane's OUT_DEPTH credits, so the FIFO needs one entry fewer.
  localparam int FIFO_DEPTH = OUT_DEPTH - 1;
  localparam int PTR_W      = 3;

  // LOCAL RESET
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // FLOW CONTROL
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;
  logic             fifo_empty;
  logic             port_free;
  logic             port_load;
  logic             fifo_write;
  logic             fifo_read;

  assign fifo_empty = count == '0;
  assign port_free  = !tvalid_q || tready;
  assign port_load  = port_free && (res_valid || !fifo_empty);
  assign fifo_read  = port_free && !fifo_empty;
  assign fifo_write = res_valid && !(fifo_empty && port_free);

  // Both outcomes of tready are formed ahead of it, because it arrives late from the port. The port register
  // is always valid while the FIFO holds entries.
  logic [PTR_W:0] count_if_ready;
  logic [PTR_W:0] count_if_held;

  assign count_if_ready = (fifo_empty || res_valid) ? count : count - 1'b1;
  assign count_if_held  = (tvalid_q && res_valid) ? count + 1'b1 : count;

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    next_ptr = (ptr == PTR_W'(FIFO_DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (fifo_write) begin
        write_ptr <= next_ptr(write_ptr);
      end
      if (fifo_read) begin
        read_ptr <= next_ptr(read_ptr);
      end
      count <= tready ? count_if_ready : count_if_held;
    end
  end

  // FIFO ENTRIES
  localparam int ENTRY_W = DESC_W + 2 + KEY_W;

  logic [ENTRY_W-1:0] entry [FIFO_DEPTH];
  logic [ENTRY_W-1:0] head;
  logic [ENTRY_W-1:0] incoming;

  assign incoming = {res_key, res_last, res_keep, res_data};

  // An entry also loads when the beat bypasses the FIFO. The slot at the write pointer is free then, and this
  // keeps tready off the data enables of every entry.
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic               entry_select;
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;

    assign entry_select = res_valid && write_ptr == PTR_W'(i);

    cgm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((entry_select && fifo_write) || !rst_local_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_select) begin
        stored <= incoming;
      end
    end

    assign entry[i] = stored;
  end

  // The read pointer never reaches FIFO_DEPTH, so the mux covers only real entries
  always_comb begin
    head = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (read_ptr == PTR_W'(i)) begin
        head = entry[i];
      end
    end
  end

  // PORT REGISTERS
  logic port_clk;
  logic port_keep;

  cgm_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load || !rst_local_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // An entry that finds the FIFO empty goes straight from the resolver to the port.
  logic [ENTRY_W-1:0] port_next;

  assign port_next = fifo_empty ? incoming : head;

  always_ff @(posedge port_clk) begin
    if (!rst_local_n) begin
      port_keep <= 1'b0;
      tlast     <= 1'b0;
    end else if (port_load) begin
      tdata     <= port_next[DESC_W-1:0];
      port_keep <= port_next[DESC_W];
      tlast     <= port_next[DESC_W+1];
      tuser     <= port_next[DESC_W+2 +: KEY_W];
    end
  end

  assign tkeep = {16{port_keep}};

  // Credits return one cycle after the handshake to keep tready off the lane's credit logic.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      tvalid_q   <= 1'b0;
      pop_credit <= 1'b0;
    end else begin
      if (port_load) begin
        tvalid_q <= 1'b1;
      end else if (tready) begin
        tvalid_q <= 1'b0;
      end
      pop_credit <= tvalid_q && tready;
    end
  end

  assign busy = !fifo_empty || tvalid_q || pop_credit;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_local_n && fifo_write) begin
      fifo_overflow : assert (count < (PTR_W + 1)'(FIFO_DEPTH))
        else $error("output FIFO written while full");
    end
    if (rst_local_n) begin
      port_behind_fifo : assert (fifo_empty || tvalid_q)
        else $error("output FIFO holds entries while the port register is empty");
    end
  end

endmodule
