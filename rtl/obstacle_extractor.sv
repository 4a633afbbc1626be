// Obstacle extractor top level

module obstacle_extractor
  import obstacle_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        px0_valid,
  input  logic [6:0]  px0_disparity,
  input  logic        px0_sof,
  input  logic        px0_eol,
  input  logic        px1_valid,
  input  logic [6:0]  px1_disparity,
  input  logic        px1_sof,
  input  logic        px1_eol,
  input  logic        px2_valid,
  input  logic [6:0]  px2_disparity,
  input  logic        px2_sof,
  input  logic        px2_eol,
  input  logic        px3_valid,
  input  logic [6:0]  px3_disparity,
  input  logic        px3_sof,
  input  logic        px3_eol,

  output logic        obs_valid,
  input  logic        obs_ready,
  output logic [63:0] obs_data,
  output logic        obs_last,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  // the top's own chains are stitched in the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  localparam int TOP = REGIONS - 1;

  logic [REGIONS-1:0]       slot;
  logic [REGIONS-1:0]       region_clk;
  logic [REGIONS-1:0]       region_rst_n;

  logic                     hist_accept;
  logic [STRIPES-1:0]       hist_ready;
  logic [STRIPES-1:0]       hist_busy;
  logic [STRIPES-1:0]       hist_frame_done;
  logic [STRIPES-1:0]       hist_overrun;
  logic [STRIPES-1:0]       hist_error;
  logic [STRIPES-1:0]       rd_req;
  logic [8:0]               rd_addr;
  logic [STRIPES-1:0]       rd_valid;
  logic [STRIPES*128-1:0]   rd_data;

  logic                     enable;
  logic                     list_start;
  logic                     list_busy;
  logic                     readout_busy;
  logic                     readout_end;
  logic                     list_complete;
  logic                     record_sent;
  logic                     answer_valid;
  logic [127:0]             answer_data;
  logic                     answer_take;

  logic                     beat_valid;
  logic                     beat_ready;
  logic [LANES*32-1:0]      beat_cells;
  logic [6:0]               beat_row;
  logic [5:0]               beat_col;
  logic                     beat_row_last;
  logic                     beat_frame_last;

  logic                     fetch_req;
  logic [6:0]               fetch_row;
  logic                     fetch_valid;
  logic [31:0]              fetch_entry;

  logic                     cell_valid;
  logic                     cell_ready;
  logic [LANES-1:0]         cell_fg;
  logic [LANES*10-1:0]      cell_excess;
  logic [LANES*11-1:0]      cell_top;
  logic [LANES*11-1:0]      cell_bottom;
  logic [6:0]               cell_row;
  logic [5:0]               cell_col;
  logic                     cell_row_last;
  logic                     cell_frame_last;

  logic                     rec_valid;
  logic                     rec_ready;
  logic [63:0]              rec_data;
  logic                     list_end;

  // Region clocks, partition k is region k and the top's own logic is the last
  logic [REGIONS-1:0] mux_clk;

  for (genvar k = 0; k < REGIONS; k++) begin : g_region
    clock_mux u_clock_mux (
      .clk      (clk),
      .test_clk (test_clk),
      .test_mode(test_mode),
      .clk_out  (mux_clk[k])
    );

    // Open every gate outside shift, and in shift only in the region's own slot
    clock_gate u_clock_gate (
      .clk      (mux_clk[k]),
      .enable   (!scan_en || slot[k]),
      .gated_clk(region_clk[k])
    );
  end

  // Run the slot ring on the top's ungated clock, so it keeps turning through shift
  slot_ring u_slot_ring (
    .test_clk(mux_clk[TOP]),
    .rst_n   (region_rst_n[TOP]),
    .scan_en (scan_en),
    .slot    (slot)
  );

  // Top region reset, the partitions synchronize their own
  logic top_sync_rst_n;

  reset_sync u_reset_sync (
    .clk       (region_clk[TOP]),
    .rst_n     (rst_n),
    .sync_rst_n(top_sync_rst_n)
  );

  reset_mux u_reset_mux (
    .sync_rst_n  (top_sync_rst_n),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .region_rst_n(region_rst_n[TOP])
  );

  for (genvar k = 0; k < TOP; k++) begin : g_partition_reset
    assign region_rst_n[k] = rst_n;
  end

  // Histogram partitions, stripe n in instance n
  disparity_histogram u_histogram_0 (
    .clk            (region_clk[0]),
    .rst_n          (region_rst_n[0]),
    .px_valid       (px0_valid),
    .px_disparity   (px0_disparity),
    .px_sof         (px0_sof),
    .px_eol         (px0_eol),
    .hist_accept    (hist_accept),
    .rd_req         (rd_req[0]),
    .rd_addr        (rd_addr),
    .rd_valid       (rd_valid[0]),
    .rd_data        (rd_data[0 +: 128]),
    .hist_ready     (hist_ready[0]),
    .hist_busy      (hist_busy[0]),
    .hist_frame_done(hist_frame_done[0]),
    .hist_overrun   (hist_overrun[0]),
    .hist_error     (hist_error[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0 +: 4]),
    .scan_out       ()
  );

  disparity_histogram u_histogram_1 (
    .clk            (region_clk[1]),
    .rst_n          (region_rst_n[1]),
    .px_valid       (px1_valid),
    .px_disparity   (px1_disparity),
    .px_sof         (px1_sof),
    .px_eol         (px1_eol),
    .hist_accept    (hist_accept),
    .rd_req         (rd_req[1]),
    .rd_addr        (rd_addr),
    .rd_valid       (rd_valid[1]),
    .rd_data        (rd_data[128 +: 128]),
    .hist_ready     (hist_ready[1]),
    .hist_busy      (hist_busy[1]),
    .hist_frame_done(hist_frame_done[1]),
    .hist_overrun   (hist_overrun[1]),
    .hist_error     (hist_error[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4 +: 4]),
    .scan_out       ()
  );

  disparity_histogram u_histogram_2 (
    .clk            (region_clk[2]),
    .rst_n          (region_rst_n[2]),
    .px_valid       (px2_valid),
    .px_disparity   (px2_disparity),
    .px_sof         (px2_sof),
    .px_eol         (px2_eol),
    .hist_accept    (hist_accept),
    .rd_req         (rd_req[2]),
    .rd_addr        (rd_addr),
    .rd_valid       (rd_valid[2]),
    .rd_data        (rd_data[256 +: 128]),
    .hist_ready     (hist_ready[2]),
    .hist_busy      (hist_busy[2]),
    .hist_frame_done(hist_frame_done[2]),
    .hist_overrun   (hist_overrun[2]),
    .hist_error     (hist_error[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8 +: 4]),
    .scan_out       ()
  );

  disparity_histogram u_histogram_3 (
    .clk            (region_clk[3]),
    .rst_n          (region_rst_n[3]),
    .px_valid       (px3_valid),
    .px_disparity   (px3_disparity),
    .px_sof         (px3_sof),
    .px_eol         (px3_eol),
    .hist_accept    (hist_accept),
    .rd_req         (rd_req[3]),
    .rd_addr        (rd_addr),
    .rd_valid       (rd_valid[3]),
    .rd_data        (rd_data[384 +: 128]),
    .hist_ready     (hist_ready[3]),
    .hist_busy      (hist_busy[3]),
    .hist_frame_done(hist_frame_done[3]),
    .hist_overrun   (hist_overrun[3]),
    .hist_error     (hist_error[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[12 +: 4]),
    .scan_out       ()
  );

  // Tie the chain outputs, every chain is stitched in the flow
  assign scan_out = '0;

  readout_sequencer u_readout_sequencer (
    .clk            (region_clk[TOP]),
    .rst_n          (region_rst_n[TOP]),
    .enable         (enable),
    .px_valid       ({px3_valid, px2_valid, px1_valid, px0_valid}),
    .px_sof         ({px3_sof, px2_sof, px1_sof, px0_sof}),
    .hist_ready     (hist_ready),
    .hist_busy      (hist_busy),
    .hist_frame_done(hist_frame_done),
    .hist_accept    (hist_accept),
    .rd_req         (rd_req),
    .rd_addr        (rd_addr),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .list_start     (list_start),
    .list_busy      (list_busy),
    .readout_busy   (readout_busy),
    .readout_end    (readout_end),
    .list_complete  (list_complete),
    .answer_valid   (answer_valid),
    .answer_data    (answer_data),
    .answer_take    (answer_take)
  );

  cell_gearbox u_cell_gearbox (
    .clk            (region_clk[TOP]),
    .rst_n          (region_rst_n[TOP]),
    .answer_valid   (answer_valid),
    .answer_data    (answer_data),
    .answer_take    (answer_take),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_cells     (beat_cells),
    .beat_row       (beat_row),
    .beat_col       (beat_col),
    .beat_row_last  (beat_row_last),
    .beat_frame_last(beat_frame_last)
  );

  ground_threshold u_ground_threshold (
    .clk            (region_clk[TOP]),
    .rst_n          (region_rst_n[TOP]),
    .list_start     (list_start),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_cells     (beat_cells),
    .beat_row       (beat_row),
    .beat_col       (beat_col),
    .beat_row_last  (beat_row_last),
    .beat_frame_last(beat_frame_last),
    .fetch_req      (fetch_req),
    .fetch_row      (fetch_row),
    .fetch_valid    (fetch_valid),
    .fetch_entry    (fetch_entry),
    .cell_valid     (cell_valid),
    .cell_ready     (cell_ready),
    .cell_fg        (cell_fg),
    .cell_excess    (cell_excess),
    .cell_top       (cell_top),
    .cell_bottom    (cell_bottom),
    .cell_row       (cell_row),
    .cell_col       (cell_col),
    .cell_row_last  (cell_row_last),
    .cell_frame_last(cell_frame_last),
    .readout_end    (readout_end)
  );

  blob_labeler u_labeler (
    .clk            (region_clk[TOP]),
    .rst_n          (region_rst_n[TOP]),
    .cell_valid     (cell_valid),
    .cell_ready     (cell_ready),
    .cell_fg        (cell_fg),
    .cell_excess    (cell_excess),
    .cell_top       (cell_top),
    .cell_bottom    (cell_bottom),
    .cell_row       (cell_row),
    .cell_col       (cell_col),
    .cell_row_last  (cell_row_last),
    .cell_frame_last(cell_frame_last),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .list_end       (list_end)
  );

  record_output u_record_output (
    .clk          (region_clk[TOP]),
    .rst_n        (region_rst_n[TOP]),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .list_end     (list_end),
    .obs_valid    (obs_valid),
    .obs_ready    (obs_ready),
    .obs_data     (obs_data),
    .obs_last     (obs_last),
    .record_sent  (record_sent),
    .list_complete(list_complete)
  );

  register_port u_register_port (
    .clk            (region_clk[TOP]),
    .rst_n          (region_rst_n[TOP]),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .enable         (enable),
    .hist_accept    (hist_accept),
    .hist_ready     (hist_ready),
    .hist_frame_done(hist_frame_done),
    .hist_overrun   (hist_overrun),
    .hist_error     (hist_error),
    .readout_busy   (readout_busy),
    .list_busy      (list_busy),
    .list_start     (list_start),
    .list_complete  (list_complete),
    .record_sent    (record_sent),
    .fetch_req      (fetch_req),
    .fetch_row      (fetch_row),
    .fetch_valid    (fetch_valid),
    .fetch_entry    (fetch_entry)
  );

endmodule
