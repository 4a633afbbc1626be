// Disparity histogram partition

module disparity_histogram
  import obstacle_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // stripe
  input  logic         px_valid,
  input  logic [6:0]   px_disparity,
  input  logic         px_sof,
  input  logic         px_eol,
  input  logic         hist_accept,

  // readout
  input  logic         rd_req,
  input  logic [8:0]   rd_addr,
  output logic         rd_valid,
  output logic [127:0] rd_data,

  // status
  output logic         hist_ready,
  output logic         hist_busy,
  output logic         hist_frame_done,
  output logic         hist_overrun,
  output logic         hist_error,

  // test, scan ports used only by the scan flow
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Region reset
  logic        sync_rst_n;
  logic        region_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .sync_rst_n(sync_rst_n)
  );

  reset_mux u_reset_mux (
    .sync_rst_n  (sync_rst_n),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .region_rst_n(region_rst_n)
  );

  // P1 pin registers
  logic        pixel_valid;
  logic [6:0]  pixel_disparity;
  logic        pixel_sof;
  logic        pixel_eol;
  logic        accept;
  logic        request;
  logic [8:0]  request_address;

  // P1 bin address
  logic        pixel_take;
  logic [3:0]  column_bin;
  logic [10:0] line;
  logic        pixel_write;
  logic [1:0]  pixel_bank;
  logic [3:0]  pixel_bank_hit;
  logic [8:0]  pixel_address;
  logic        near;
  logic        far;
  logic        pixel_read;

  // P2 read issue
  logic        p2_pixel;
  logic        p2_read;
  logic [3:0]  p2_read_bank;
  logic [1:0]  p2_bank;
  logic [8:0]  p2_address;
  logic [10:0] p2_row;
  logic        p2_near;
  logic        p2_far;

  // P3 bank access
  logic        p3_pixel;
  logic        p3_read;
  logic [3:0]  p3_load;
  logic [1:0]  p3_bank;
  logic [3:0]  p3_bank_hit;
  logic [8:0]  p3_address;
  logic [10:0] p3_row;
  logic        p3_near;
  logic        p3_far;

  // P4 read data and P5 update
  logic        p4_pixel;
  logic        p4_read;
  logic [3:0]  p4_write_bank;
  logic [3:0]  p4_select_bank;
  logic        p4_select_last;
  logic        p4_select_previous;
  logic [8:0]  p4_address;
  logic [10:0] p4_row;
  logic [31:0] read_data [BANKS];
  logic [83:0] read_words;
  logic [31:0] write_data;

  // banks
  logic [31:0] bank_read_data [BANKS];
  logic [3:0]  bank_write;
  logic [8:0]  bank_write_address;
  logic        sweep;
  logic [8:0]  sweep_address;
  logic        writes_pending;
  logic        readout_last;

  // Register pins
  always_ff @(posedge clk or negedge region_rst_n) begin
    if (!region_rst_n) begin
      pixel_valid <= 1'b0;
      pixel_disparity <= '0;
      pixel_sof <= 1'b0;
      pixel_eol <= 1'b0;
      accept <= 1'b0;
      request <= 1'b0;
      request_address <= '0;
    end else begin
      pixel_valid <= px_valid;
      accept <= hist_accept;
      request <= rd_req;

      if (px_valid) begin
        pixel_disparity <= px_disparity;
        pixel_sof <= px_sof;
        pixel_eol <= px_eol;
      end

      if (rd_req) begin
        request_address <= rd_addr;
      end
    end
  end

  // Track columns and lines
  histogram_framing u_framing (
    .clk             (clk),
    .rst_n           (region_rst_n),
    .pixel_valid     (pixel_valid),
    .pixel_sof       (pixel_sof),
    .pixel_eol       (pixel_eol),
    .accept          (accept),
    .writes_pending  (writes_pending),
    .readout_last    (readout_last),
    .pixel_take      (pixel_take),
    .column_bin      (column_bin),
    .line            (line),
    .sweep           (sweep),
    .sweep_address   (sweep_address),
    .hist_ready      (hist_ready),
    .hist_busy       (hist_busy),
    .hist_frame_done (hist_frame_done),
    .hist_overrun    (hist_overrun),
    .hist_error      (hist_error)
  );

  // Form bin address
  assign pixel_write = pixel_take && (pixel_disparity != '0);
  assign pixel_bank = column_bin[1:0];
  assign pixel_address = {pixel_disparity, column_bin[3:2]};

  // Decode banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pixel_bank_hit[b] = (pixel_bank == 2'(b));
      p3_bank_hit[b] = (p3_bank == 2'(b));
    end
  end

  // Compare with words in flight
  // Forward a bin that the pixel in P2 or P3 still holds, and skip the bank
  // read. The P2 pixel writes after this read, and the P3 pixel writes in the
  // same edge as the read, where the macro's read data is undefined.
  assign near = p2_pixel && ({p2_bank, p2_address} == {pixel_bank, pixel_address});
  assign far = p3_pixel && ({p3_bank, p3_address} == {pixel_bank, pixel_address});
  assign pixel_read = pixel_write && !near && !far;

  // Issue reads in P2
  always_ff @(posedge clk or negedge region_rst_n) begin
    if (!region_rst_n) begin
      p2_pixel <= 1'b0;
      p2_read <= 1'b0;
      p2_read_bank <= '0;
    end else begin
      p2_pixel <= pixel_write;
      p2_read <= request;
      p2_read_bank <= {BANKS{request}} | ({BANKS{pixel_read}} & pixel_bank_hit);
    end
  end

  always_ff @(posedge clk or negedge region_rst_n) begin
    if (!region_rst_n) begin
      p2_bank <= '0;
      p2_address <= '0;
      p2_row <= '0;
      p2_near <= 1'b0;
      p2_far <= 1'b0;
    end else if (pixel_write || request) begin
      p2_bank <= pixel_bank;
      p2_address <= request ? request_address : pixel_address;
      p2_row <= line;
      p2_near <= near;
      p2_far <= far;
    end
  end

  // Carry through the bank access in P3
  always_ff @(posedge clk or negedge region_rst_n) begin
    if (!region_rst_n) begin
      p3_pixel <= 1'b0;
      p3_read <= 1'b0;
      p3_load <= '0;
    end else begin
      p3_pixel <= p2_pixel;
      p3_read <= p2_read;
      p3_load <= p2_read_bank;
    end
  end

  always_ff @(posedge clk or negedge region_rst_n) begin
    if (!region_rst_n) begin
      p3_bank <= '0;
      p3_address <= '0;
      p3_row <= '0;
      p3_near <= 1'b0;
      p3_far <= 1'b0;
    end else if (p2_pixel || p2_read) begin
      p3_bank <= p2_bank;
      p3_address <= p2_address;
      p3_row <= p2_row;
      p3_near <= p2_near;
      p3_far <= p2_far;
    end
  end

  // Register read data at the bank pins
  always_ff @(posedge clk or negedge region_rst_n) begin
    if (!region_rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        read_data[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (p3_load[b]) begin
          read_data[b] <= bank_read_data[b];
        end
      end
    end
  end

  // Decode P4 source and write banks
  always_ff @(posedge clk or negedge region_rst_n) begin
    if (!region_rst_n) begin
      p4_pixel <= 1'b0;
      p4_read <= 1'b0;
      p4_write_bank <= '0;
    end else begin
      p4_pixel <= p3_pixel;
      p4_read <= p3_read;
      p4_write_bank <= {BANKS{p3_read}} | ({BANKS{p3_pixel}} & p3_bank_hit);
    end
  end

  always_ff @(posedge clk or negedge region_rst_n) begin
    if (!region_rst_n) begin
      p4_address <= '0;
    end else if (p3_pixel || p3_read) begin
      p4_address <= p3_address;
    end
  end

  always_ff @(posedge clk or negedge region_rst_n) begin
    if (!region_rst_n) begin
      p4_select_bank <= '0;
      p4_select_last <= 1'b0;
      p4_select_previous <= 1'b0;
      p4_row <= '0;
    end else if (p3_pixel) begin
      p4_select_bank <= {BANKS{!p3_near && !p3_far}} & p3_bank_hit;
      p4_select_last <= p3_near;
      p4_select_previous <= p3_far && !p3_near;
      p4_row <= p3_row;
    end
  end

  // Update the bin in P5
  assign read_words = {read_data[3][31:11], read_data[2][31:11], read_data[1][31:11], read_data[0][31:11]};

  histogram_update u_update (
    .clk             (clk),
    .rst_n           (region_rst_n),
    .read_words      (read_words),
    .select_bank     (p4_select_bank),
    .select_last     (p4_select_last),
    .select_previous (p4_select_previous),
    .pixel           (p4_pixel),
    .row             (p4_row),
    .write_data      (write_data)
  );

  // Write pixels, readout clears and the reset sweep on port B
  assign bank_write = {BANKS{sweep}} | p4_write_bank;
  assign bank_write_address = sweep ? sweep_address : p4_address;

  // Track the end of the pipeline
  assign writes_pending = pixel_write || p2_pixel || p3_pixel;
  assign readout_last = p4_read && (&p4_address);

  // Bank instances
  sram_2p_512x32 u_bank_0 (
    .clk           (clk),
    .read_enable   (p2_read_bank[0]),
    .read_address  (p2_address),
    .read_data     (bank_read_data[0]),
    .write_enable  (bank_write[0]),
    .write_address (bank_write_address),
    .write_data    (write_data)
  );

  sram_2p_512x32 u_bank_1 (
    .clk           (clk),
    .read_enable   (p2_read_bank[1]),
    .read_address  (p2_address),
    .read_data     (bank_read_data[1]),
    .write_enable  (bank_write[1]),
    .write_address (bank_write_address),
    .write_data    (write_data)
  );

  sram_2p_512x32 u_bank_2 (
    .clk           (clk),
    .read_enable   (p2_read_bank[2]),
    .read_address  (p2_address),
    .read_data     (bank_read_data[2]),
    .write_enable  (bank_write[2]),
    .write_address (bank_write_address),
    .write_data    (write_data)
  );

  sram_2p_512x32 u_bank_3 (
    .clk           (clk),
    .read_enable   (p2_read_bank[3]),
    .read_address  (p2_address),
    .read_data     (bank_read_data[3]),
    .write_enable  (bank_write[3]),
    .write_address (bank_write_address),
    .write_data    (write_data)
  );

  // Drive outputs
  assign rd_valid = p4_read;
  assign rd_data = {read_data[3], read_data[2], read_data[1], read_data[0]};
  assign scan_out = '0;

endmodule
