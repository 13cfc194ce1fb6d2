// March C- engine driving the shared MBIST bus of the ten queue macros.
module cgm_mbist
  import cgm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              start_async,
  output logic              active,
  output logic              done,
  output logic [MACROS-1:0] fail,
  input  logic [MACROS-1:0] macro_fail,

  // MACRO BUS
  output logic              mem_ren,
  output logic [ADDR_W-1:0] mem_raddr,
  output logic              mem_wen,
  output logic [ADDR_W-1:0] mem_waddr,
  output logic              mem_wdata,
  output logic              mem_compare,
  output logic              mem_expect,
  output logic              mem_clear
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // The wrappers take the last compare one edge after DRAIN is entered, and the fail bits are sampled two edges later
  localparam logic [1:0] DRAIN_LAST = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN,
    FINISHED
  } mbist_state_t;

  // LOCAL RESET
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // START AND MODE GATING
  // Without test_mode the engine returns to idle on the next edge, whatever start and its reset do
  logic start_sync;
  logic stop;

  cgm_sync u_start_sync (
    .clk      (clk),
    .rst_n    (rst_local_n),
    .async_in (start_async),
    .sync_out (start_sync)
  );

  assign stop = !rst_local_n | !start_sync | !test_mode;

  // MARCH SEQUENCE
  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  // Each element ends with one idle step, because after a change of direction the first read would meet the
  // write of the same address still in flight.
  mbist_state_t    state;
  logic [2:0]      element;
  logic [ADDR_W:0] step;             // top bit marks the gap step after each element
  logic [1:0]      drain_count;
  logic            step_issue;
  logic            step_read;
  logic            step_write;
  logic            step_down;
  logic            read_value;
  logic            write_value;
  logic [ADDR_W-1:0] step_address;

  assign step_issue   = (state == MARCH) & !step[ADDR_W];
  assign step_read    = step_issue & (element != 3'd0);
  assign step_write   = step_issue & (element != LAST_ELEMENT);
  assign step_down    = (element == 3'd3) | (element == 3'd4);
  assign read_value   = (element == 3'd2) | (element == 3'd4);
  assign write_value  = (element == 3'd1) | (element == 3'd3);
  assign step_address = step_down ? ~step[ADDR_W-1:0] : step[ADDR_W-1:0];

  always_ff @(posedge clk) begin
    if (stop) begin
      state       <= IDLE;
      element     <= '0;
      step        <= '0;
      drain_count <= '0;
      active      <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          state  <= CLEAR;
          active <= 1'b1;
        end

        CLEAR: begin
          state <= MARCH;
        end

        MARCH: begin
          if (step[ADDR_W]) begin
            step <= '0;
            if (element == LAST_ELEMENT) begin
              state <= DRAIN;
            end else begin
              element <= element + 3'd1;
            end
          end else begin
            step <= step + 1'b1;
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == DRAIN_LAST) begin
            state <= FINISHED;
          end
        end

        FINISHED: begin
          state <= FINISHED;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESULT
  // DONE and the fail bits outlast START and test_mode, so the TAP can read them after the engine has stopped
  always_ff @(posedge clk) begin
    if (!rst_local_n || state == CLEAR) begin
      done <= 1'b0;
      fail <= '0;
    end else if (state == DRAIN && drain_count == DRAIN_LAST) begin
      done <= 1'b1;
      fail <= macro_fail;
    end
  end

  // MACRO BUS
  // The write of a read-modify step goes out one cycle after its read, on the write port, to overlap with the next read
  logic              write_pending;
  logic [ADDR_W-1:0] write_address;
  logic              write_data;
  logic              read_expect;

  always_ff @(posedge clk) begin
    if (stop) begin
      mem_clear     <= 1'b0;
      mem_ren       <= 1'b0;
      mem_raddr     <= '0;
      read_expect   <= 1'b0;
      mem_compare   <= 1'b0;
      mem_expect    <= 1'b0;
      write_pending <= 1'b0;
      write_address <= '0;
      write_data    <= 1'b0;
      mem_wen       <= 1'b0;
      mem_waddr     <= '0;
      mem_wdata     <= 1'b0;
    end else begin
      mem_clear <= (state == IDLE);

      mem_ren     <= step_read;
      mem_raddr   <= step_address;
      read_expect <= read_value;
      mem_compare <= mem_ren;
      mem_expect  <= read_expect;

      write_pending <= step_write;
      write_address <= step_address;
      write_data    <= write_value;
      mem_wen       <= write_pending;
      mem_waddr     <= write_address;
      mem_wdata     <= write_data;
    end
  end

  // A read and a write of one address in the same cycle would race in the macro
  no_address_collision : assert property (@(posedge clk) disable iff (!rst_n || !rst_local_n)
    !(mem_ren && mem_wen && mem_raddr == mem_waddr));

endmodule
