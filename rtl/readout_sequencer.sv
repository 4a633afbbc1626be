// Histogram readout sequencer

module readout_sequencer
  import obstacle_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       enable,
  input  logic [STRIPES-1:0]         px_valid,
  input  logic [STRIPES-1:0]         px_sof,
  input  logic [STRIPES-1:0]         hist_ready,
  input  logic [STRIPES-1:0]         hist_busy,
  input  logic [STRIPES-1:0]         hist_frame_done,
  output logic                       hist_accept,

  output logic [STRIPES-1:0]         rd_req,
  output logic [8:0]                 rd_addr,
  input  logic [STRIPES-1:0]         rd_valid,
  input  logic [STRIPES*128-1:0]     rd_data,

  output logic                       list_start,
  output logic                       list_busy,
  output logic                       readout_busy,
  input  logic                       readout_end,
  input  logic                       list_complete,

  output logic                       answer_valid,
  output logic [127:0]               answer_data,
  input  logic                       answer_take
);

  // Answer buffer slots, enough for one request per clock over the round trip,
  // which the answer register below makes one clock longer
  localparam int DEPTH = 7;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_SLOT = POINTER_BITS'(DEPTH - 1);
  localparam logic [2:0] SLOTS = 3'(DEPTH);

  // Clocks after a frame's first sof in which the other stripes' sof still see the flag
  localparam int SOF_SKEW = 16;

  logic              frame_sof;
  logic       [4:0]  sof_quiet;
  logic              accept_open;
  logic              window;
  logic       [4:0]  window_count;
  logic              window_end;
  logic       [1:0]  accept_idle;
  logic              start;
  logic              issuing;
  logic       [10:0] request_index;
  logic       [2:0]  occupancy;
  logic              issue;
  logic              capture;
  logic       [127:0] capture_data;
  logic              answer_arrived;
  logic       [127:0] answer_word;
  logic       [127:0] slot_data [DEPTH];
  logic [POINTER_BITS-1:0] write_slot;
  logic [POINTER_BITS-1:0] read_slot;
  logic       [2:0]  stored;

  // Count clocks since the last sof on any stripe
  assign frame_sof = (px_valid & px_sof) != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_quiet <= 5'd0;
    end else if (frame_sof) begin
      sof_quiet <= 5'd0;
    end else if (sof_quiet != 5'(SOF_SKEW)) begin
      sof_quiet <= sof_quiet + 5'd1;
    end
  end

  // Open the flag only with every partition idle and no frame's sof under way
  // A frame's four sof arrive within SOF_SKEW clocks, so with none in the last
  // SOF_SKEW + 1 clocks no frame has a sof on both sides of the opening.
  assign accept_open = enable
                    && (&hist_ready)
                    && hist_busy == '0
                    && hist_frame_done == '0
                    && !frame_sof
                    && sof_quiet == 5'(SOF_SKEW);

  // Time the window from the first sof that the open flag takes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 1'b0;
      window_count <= 5'd0;
    end else if (!hist_accept || window_end) begin
      window <= 1'b0;
      window_count <= 5'd0;
    end else if (window) begin
      window_count <= window_count + 5'd1;
    end else if (frame_sof) begin
      window <= 1'b1;
      window_count <= 5'd1;
    end
  end

  assign window_end = window && window_count == 5'(SOF_SKEW);

  // Close the flag at the window's end, or at once when disabled outside a window
  // Closed, it stays low until the readout has cleared every partition's frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_accept <= 1'b0;
    end else if (hist_accept) begin
      hist_accept <= window ? !window_end : enable || frame_sof;
    end else begin
      hist_accept <= accept_open;
    end
  end

  // Count clocks with the accept flag low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_idle <= 2'd0;
    end else if (hist_accept) begin
      accept_idle <= 2'd0;
    end else if (accept_idle != 2'd2) begin
      accept_idle <= accept_idle + 2'd1;
    end
  end

  assign start = !hist_accept
              && accept_idle == 2'd2
              && (&hist_ready)
              && hist_busy == '0
              && hist_frame_done != '0
              && !list_busy;

  // Track the list from readout start to list complete
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_start <= 1'b0;
      list_busy <= 1'b0;
      readout_busy <= 1'b0;
    end else begin
      list_start <= start;
      if (start) begin
        list_busy <= 1'b1;
      end else if (list_complete) begin
        list_busy <= 1'b0;
      end
      if (start) begin
        readout_busy <= 1'b1;
      end else if (readout_end) begin
        readout_busy <= 1'b0;
      end
    end
  end

  // Issue requests in map-row order, d then partition then group
  assign issue = issuing && (occupancy != SLOTS || answer_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      request_index <= 11'd0;
      rd_req <= '0;
      rd_addr <= 9'd0;
    end else begin
      rd_req <= '0;
      if (start) begin
        issuing <= 1'b1;
        request_index <= 11'd0;
      end else if (issue) begin
        rd_req[request_index[3:2]] <= 1'b1;
        rd_addr <= {request_index[10:4], request_index[1:0]};
        request_index <= request_index + 11'd1;
        if (request_index == 11'h7FF) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  // Count requests in flight plus answers held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= 3'd0;
    end else if (issue && !answer_take) begin
      occupancy <= occupancy + 3'd1;
    end else if (!issue && answer_take) begin
      occupancy <= occupancy - 3'd1;
    end
  end

  // Collect answers, one partition answers per clock
  always_comb begin
    capture = 1'b0;
    capture_data = '0;
    for (int p = 0; p < STRIPES; p++) begin
      capture = capture | rd_valid[p];
      capture_data = capture_data | (rd_data[p*128 +: 128] & {128{rd_valid[p]}});
    end
  end

  // Register the answer next to the partitions' pins
  // The answer crosses the die from a partition's corner, so the slots'
  // write enables and data do not hang on the partitions' output wires.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_arrived <= 1'b0;
      answer_word <= '0;
    end else begin
      answer_arrived <= capture;
      if (capture) begin
        answer_word <= capture_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        slot_data[i] <= '0;
      end
    end else if (answer_arrived) begin
      slot_data[write_slot] <= answer_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      stored <= 3'd0;
    end else begin
      if (answer_arrived) begin
        write_slot <= (write_slot == LAST_SLOT) ? '0 : write_slot + 1'b1;
      end
      if (answer_take) begin
        read_slot <= (read_slot == LAST_SLOT) ? '0 : read_slot + 1'b1;
      end
      if (answer_arrived && !answer_take) begin
        stored <= stored + 3'd1;
      end else if (!answer_arrived && answer_take) begin
        stored <= stored - 3'd1;
      end
    end
  end

  assign answer_valid = stored != 3'd0;
  assign answer_data = slot_data[read_slot];

endmodule
