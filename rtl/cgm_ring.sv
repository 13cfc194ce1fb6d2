// Control ring node: register map, job configuration and counter snapshots.
module cgm_ring
  import cgm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // RING
  input  logic              ring_in_valid,
  input  logic [15:0]       ring_in_data,
  output logic              ring_out_valid,
  output logic [15:0]       ring_out_data,

  // CONFIGURATION TO THE CORE
  output logic              cfg_start,
  output logic              cfg_major,
  output logic [7:0]        cfg_run_enable,
  output logic [TS_W-1:0]   cfg_ctime,
  output logic [TS_W-1:0]   cfg_ttl [FAMILIES],
  output logic [15:0]       cfg_max_versions [FAMILIES],
  output logic              cfg_snapshot,

  // STATUS FROM THE CORE
  input  logic              core_start_ack,
  input  logic              core_busy,
  input  logic              core_done,
  input  logic              core_error,
  input  logic [3:0]        core_error_cause,
  input  logic              core_snapshot_ack,
  output logic              done_seen,         // DONE as STATUS shows it, back to the core
  input  logic [31:0]       snap_rows,
  input  logic [31:0]       snap_cells_in [FAMILIES],
  input  logic [31:0]       snap_cells_out [FAMILIES]
);

  localparam logic [15:0] ID_VALUE = 16'h4347;
  // Major revision in [15:8], minor in [7:0]: release 1.4
  localparam logic [15:0] REVISION_VALUE = 16'h0104;
  localparam int          MAP_WORDS = 64;

  localparam int ADDR_ID       = 'h00;
  localparam int ADDR_CONTROL  = 'h01;
  localparam int ADDR_STATUS   = 'h02;
  localparam int ADDR_SNAPSHOT = 'h03;
  localparam int ADDR_CTIME    = 'h04;
  localparam int ADDR_REVISION = 'h07;
  localparam int ADDR_FAMILY   = 'h08;
  localparam int ADDR_ROWS     = 'h20;
  localparam int ADDR_CELLS    = 'h22;

  // LOCAL RESET
  // START and SNAP_REQ reset on rst_n itself and the ring outputs are gated with it, so no write or word gets
  // through at the first edge in reset. The rest keeps the local copy, so the configuration returns to its
  // defaults only after START has fallen and the gate enables stay synchronous.
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // STATUS SYNCHRONIZERS
  // The status levels have no reset, as the ring reset does not touch them, so STATUS is right from the first
  // cycle after a ring reset. The snapshot acknowledge keeps its reset, so no shadow loads after one.
  logic       status_ack;
  logic       status_busy;
  logic       status_done;
  logic       status_error;
  logic [3:0] status_cause;
  logic       snapshot_ack_sync;

  cgm_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (core_start_ack),
    .sync_out (status_ack)
  );

  cgm_sync u_busy_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (core_busy),
    .sync_out (status_busy)
  );

  cgm_sync u_done_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (core_done),
    .sync_out (status_done)
  );

  cgm_sync u_error_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (core_error),
    .sync_out (status_error)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_cause_sync
    cgm_sync u_sync (
      .clk      (clk),
      .rst_n    (1'b1),
      .async_in (core_error_cause[bit_index]),
      .sync_out (status_cause[bit_index])
    );
  end

  assign done_seen = status_done;

  cgm_sync u_snapshot_sync (
    .clk      (clk),
    .rst_n    (rst_local_n),
    .async_in (core_snapshot_ack),
    .sync_out (snapshot_ack_sync)
  );

  // FRAME DECODE
  logic       data_phase;        // next valid word is a data word
  logic       frame_taken;
  logic       frame_write;
  logic [7:0] frame_address;
  logic       header_valid;
  logic       header_done;
  logic [3:0] header_hop;
  logic       header_take;
  logic       access_read;
  logic       access_write;

  assign header_valid = ring_in_valid & !data_phase;
  assign header_done  = ring_in_data[15];
  assign header_hop   = ring_in_data[14:11];
  assign header_take  = header_valid & !header_done & (header_hop == 4'd0);
  assign access_read  = ring_in_valid & data_phase & frame_taken & !frame_write;
  assign access_write = ring_in_valid & data_phase & frame_taken & frame_write;

  // A word with valid low ends any open frame, so a broken frame cannot shift the phase of later ones
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      data_phase    <= 1'b0;
      frame_taken   <= 1'b0;
      frame_write   <= 1'b0;
      frame_address <= '0;
    end else begin
      data_phase <= header_valid;
      if (header_valid) begin
        frame_taken   <= header_take;
        frame_write   <= ring_in_data[10];
        frame_address <= ring_in_data[7:0];
      end
    end
  end

  // WRITE DECODE
  logic [MAP_WORDS-1:0] write_word;
  logic                 config_unlocked;
  logic                 config_load;

  always_comb begin
    write_word = '0;
    if (access_write && frame_address < 8'(MAP_WORDS)) begin
      write_word[frame_address[5:0]] = 1'b1;
    end
  end

  assign config_unlocked = !cfg_start;
  assign config_load     = config_unlocked & (write_word[ADDR_CONTROL] | (|write_word[ADDR_CTIME +: 3]) |
                                              (|write_word[ADDR_FAMILY +: 4 * FAMILIES]));

  // CONTROL AND SNAPSHOT REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_start    <= 1'b0;
      cfg_snapshot <= 1'b0;
    end else begin
      if (write_word[ADDR_CONTROL]) begin
        cfg_start <= ring_in_data[0];
      end
      if (write_word[ADDR_SNAPSHOT]) begin
        cfg_snapshot <= ring_in_data[0];
      end
    end
  end

  // CONFIGURATION REGISTERS
  logic config_clk;

  cgm_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load | !rst_local_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_local_n) begin
      cfg_major        <= 1'b0;
      cfg_run_enable   <= 8'hFF;
      cfg_ctime        <= '0;
      cfg_ttl          <= '{default: '0};
      cfg_max_versions <= '{default: '0};
    end else if (config_load) begin
      if (write_word[ADDR_CONTROL]) begin
        cfg_major      <= ring_in_data[1];
        cfg_run_enable <= ring_in_data[15:8];
      end

      for (int word = 0; word < 3; word++) begin
        if (write_word[ADDR_CTIME + word]) begin
          cfg_ctime[16 * word +: 16] <= ring_in_data;
        end
      end

      for (int family = 0; family < FAMILIES; family++) begin
        for (int word = 0; word < 3; word++) begin
          if (write_word[ADDR_FAMILY + 4 * family + word]) begin
            cfg_ttl[family][16 * word +: 16] <= ring_in_data;
          end
        end
        if (write_word[ADDR_FAMILY + 4 * family + 3]) begin
          cfg_max_versions[family] <= ring_in_data;
        end
      end
    end
  end

  // SNAPSHOT SHADOW REGISTERS
  // The core holds its snapshot until the request falls, so the values are stable once the synchronized ack rises
  logic        snapshot_ack_seen;
  logic        snapshot_load;
  logic        shadow_clk;
  logic [31:0] shadow_rows;
  logic [31:0] shadow_cells_in [FAMILIES];
  logic [31:0] shadow_cells_out [FAMILIES];

  assign snapshot_load = snapshot_ack_sync & !snapshot_ack_seen;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      snapshot_ack_seen <= 1'b0;
    end else begin
      snapshot_ack_seen <= snapshot_ack_sync;
    end
  end

  cgm_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (snapshot_load | !rst_local_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_local_n) begin
      shadow_rows      <= '0;
      shadow_cells_in  <= '{default: '0};
      shadow_cells_out <= '{default: '0};
    end else if (snapshot_load) begin
      shadow_rows      <= snap_rows;
      shadow_cells_in  <= snap_cells_in;
      shadow_cells_out <= snap_cells_out;
    end
  end

  // READ MUX
  logic [15:0] map_word [MAP_WORDS];
  logic [15:0] read_data;

  // SNAP_ACK shows the delayed ack, which rises in the cycle the shadow registers are loaded
  always_comb begin
    map_word = '{default: '0};
    map_word[ADDR_ID]       = ID_VALUE;
    map_word[ADDR_CONTROL]  = {cfg_run_enable, 6'd0, cfg_major, cfg_start};
    map_word[ADDR_STATUS]   = {7'd0, snapshot_ack_seen, status_cause, status_error, status_done, status_busy,
                               status_ack};
    map_word[ADDR_SNAPSHOT] = {15'd0, cfg_snapshot};
    map_word[ADDR_REVISION] = REVISION_VALUE;

    for (int word = 0; word < 3; word++) begin
      map_word[ADDR_CTIME + word] = cfg_ctime[16 * word +: 16];
    end

    for (int family = 0; family < FAMILIES; family++) begin
      for (int word = 0; word < 3; word++) begin
        map_word[ADDR_FAMILY + 4 * family + word] = cfg_ttl[family][16 * word +: 16];
      end
      map_word[ADDR_FAMILY + 4 * family + 3] = cfg_max_versions[family];
    end

    map_word[ADDR_ROWS]     = shadow_rows[15:0];
    map_word[ADDR_ROWS + 1] = shadow_rows[31:16];

    for (int family = 0; family < FAMILIES; family++) begin
      map_word[ADDR_CELLS + 4 * family]     = shadow_cells_in[family][15:0];
      map_word[ADDR_CELLS + 4 * family + 1] = shadow_cells_in[family][31:16];
      map_word[ADDR_CELLS + 4 * family + 2] = shadow_cells_out[family][15:0];
      map_word[ADDR_CELLS + 4 * family + 3] = shadow_cells_out[family][31:16];
    end
  end

  assign read_data = (frame_address < 8'(MAP_WORDS)) ? map_word[frame_address[5:0]] : 16'd0;

  // RING OUTPUT
  logic        ring_out_valid_q;
  logic [15:0] ring_out_data_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      ring_out_valid_q <= 1'b0;
      ring_out_data_q  <= '0;
    end else begin
      ring_out_valid_q <= ring_in_valid;
      if (!ring_in_valid) begin
        ring_out_data_q <= '0;
      end else if (header_take) begin
        ring_out_data_q <= {1'b1, ring_in_data[14:0]};
      end else if (header_valid && !header_done) begin
        ring_out_data_q <= {1'b0, header_hop - 4'd1, ring_in_data[10:0]};
      end else if (access_read) begin
        ring_out_data_q <= read_data;
      end else begin
        ring_out_data_q <= ring_in_data;
      end
    end
  end

  // Valid and data fall with the reset pin, ahead of the local reset
  assign ring_out_valid = ring_out_valid_q & rst_n;
  assign ring_out_data  = ring_out_data_q & {16{rst_n}};

endmodule
