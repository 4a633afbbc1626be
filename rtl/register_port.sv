// Register port and table window

module register_port
  import obstacle_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [7:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  output logic                enable,
  input  logic                hist_accept,
  input  logic [STRIPES-1:0]  hist_ready,
  input  logic [STRIPES-1:0]  hist_frame_done,
  input  logic [STRIPES-1:0]  hist_overrun,
  input  logic [STRIPES-1:0]  hist_error,
  input  logic                readout_busy,
  input  logic                list_busy,
  input  logic                list_start,
  input  logic                list_complete,
  input  logic                record_sent,

  input  logic                fetch_req,
  input  logic [6:0]          fetch_row,
  output logic                fetch_valid,
  output logic [31:0]         fetch_entry
);

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h02;
  localparam logic [7:0] ADDR_RECORD_COUNT = 8'h03;
  localparam logic [7:0] ADDR_LIST_LATENCY = 8'h04;
  localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h05;
  localparam logic [7:0] ADDR_ERROR_COUNT = 8'h06;
  localparam logic [7:0] ADDR_CONFIG = 8'h07;

  logic        request;
  logic        write;
  logic [7:0]  addr;
  logic [31:0] wdata;
  logic        acked;
  logic        table_wait;
  logic        pending;
  logic        table_access;
  logic        table_go;
  logic        register_done;
  logic        clear_counts;
  logic [31:0] register_value;

  logic [1:0]  fetch_stage;
  logic        fetch_half;
  logic [1:0]  read_stage;
  logic [63:0] table_rdata;
  logic [63:0] table_word;

  logic [31:0] frame_count;
  logic [15:0] record_total;
  logic [15:0] record_count;
  logic [31:0] latency_total;
  logic [31:0] list_latency;
  logic [31:0] overrun_count;
  logic [31:0] error_count;
  logic        error_seen;
  logic        list_error;
  logic        frame_error;
  logic [2:0]  overrun_events;
  logic [2:0]  error_events;
  logic [32:0] overrun_sum;
  logic [32:0] error_sum;

  // Register the request, the master sits across the die
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      write <= 1'b0;
      addr <= 8'd0;
      wdata <= 32'd0;
      acked <= 1'b0;
    end else begin
      request <= reg_req;
      write <= reg_write;
      addr <= reg_addr;
      wdata <= reg_wdata;
      acked <= reg_ack;
    end
  end

  // Ignore the two samples of a request that is being or was just acknowledged
  assign pending = request && !reg_ack && !acked && !table_wait;
  assign table_access = addr[7];
  assign table_go = pending && table_access && !fetch_req;
  assign register_done = pending && !table_access;
  assign clear_counts = register_done && write && addr == ADDR_CONTROL && wdata[1];

  // Table macro, the labeling pipeline's fetch has priority
  sram_1p_64x64 u_table (
    .clk  (clk),
    .read (fetch_req || (table_go && !write)),
    .write(table_go && write),
    .addr (fetch_req ? fetch_row[6:1] : addr[6:1]),
    .wdata({wdata, wdata}),
    .mask (addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}),
    .rdata(table_rdata)
  );

  // Capture the read data at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_word <= '0;
    end else begin
      table_word <= table_rdata;
    end
  end

  // Track reads, their data sits in the capture register two clocks after issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_stage <= 2'd0;
      fetch_half <= 1'b0;
      read_stage <= 2'd0;
      table_wait <= 1'b0;
    end else begin
      fetch_stage <= {fetch_stage[0], fetch_req};
      if (fetch_req) begin
        fetch_half <= fetch_row[0];
      end
      read_stage <= {read_stage[0], table_go && !write};
      if (table_go && !write) begin
        table_wait <= 1'b1;
      end else if (read_stage[1]) begin
        table_wait <= 1'b0;
      end
    end
  end

  assign fetch_valid = fetch_stage[1];
  assign fetch_entry = fetch_half ? table_word[63:32] : table_word[31:0];

  // Select the read value
  always_comb begin
    case (addr)
      ADDR_CONTROL:       register_value = {31'd0, enable};
      ADDR_STATUS:        register_value = {16'd0, hist_frame_done, hist_ready, 3'd0, hist_accept,
                                            frame_error, list_busy, readout_busy, &hist_ready};
      ADDR_FRAME_COUNT:   register_value = frame_count;
      ADDR_RECORD_COUNT:  register_value = {16'd0, record_count};
      ADDR_LIST_LATENCY:  register_value = list_latency;
      ADDR_OVERRUN_COUNT: register_value = overrun_count;
      ADDR_ERROR_COUNT:   register_value = error_count;
      ADDR_CONFIG:        register_value = 32'(LANES);
      default:            register_value = 32'd0;
    endcase
  end

  // Acknowledge registers at once and table reads when the word is back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= register_done || (table_go && write) || read_stage[1];
      if (read_stage[1]) begin
        reg_rdata <= addr[0] ? table_word[63:32] : table_word[31:0];
      end else if (register_done && !write) begin
        reg_rdata <= register_value;
      end else begin
        reg_rdata <= 32'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (register_done && write && addr == ADDR_CONTROL) begin
      enable <= wdata[0];
    end
  end

  // Count lists, records and list latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 32'd0;
      record_total <= 16'd0;
      record_count <= 16'd0;
      latency_total <= 32'd0;
      list_latency <= 32'd0;
    end else begin
      if (clear_counts) begin
        frame_count <= 32'd0;
      end else if (list_complete) begin
        frame_count <= frame_count + 32'd1;
      end
      if (list_start) begin
        record_total <= 16'd0;
      end else if (record_sent) begin
        record_total <= record_total + 16'd1;
      end
      if (list_complete) begin
        record_count <= record_total + 16'(record_sent);
      end
      if (list_start) begin
        latency_total <= 32'd1;
      end else if (list_busy && latency_total != '1) begin
        latency_total <= latency_total + 32'd1;
      end
      if (list_complete) begin
        list_latency <= latency_total;
      end
    end
  end

  // Sum the partitions' event pulses, saturating
  always_comb begin
    overrun_events = 3'd0;
    error_events = 3'd0;
    for (int p = 0; p < STRIPES; p++) begin
      overrun_events = overrun_events + 3'(hist_overrun[p]);
      error_events = error_events + 3'(hist_error[p]);
    end
  end

  assign overrun_sum = {1'b0, overrun_count} + 33'(overrun_events);
  assign error_sum = {1'b0, error_count} + 33'(error_events);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= 32'd0;
      error_count <= 32'd0;
    end else if (clear_counts) begin
      overrun_count <= 32'd0;
      error_count <= 32'd0;
    end else begin
      overrun_count <= overrun_sum[32] ? '1 : overrun_sum[31:0];
      error_count <= error_sum[32] ? '1 : error_sum[31:0];
    end
  end

  // Flag framing errors between readout starts, and partitions not done at start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_seen <= 1'b0;
      list_error <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      if (list_start) begin
        error_seen <= 1'b0;
        list_error <= error_seen || hist_error != '0 || !(&hist_frame_done);
      end else if (hist_error != '0) begin
        error_seen <= 1'b1;
      end
      if (list_complete) begin
        frame_error <= list_error;
      end
    end
  end

endmodule
