// Histogram stripe framing

module histogram_framing
  import obstacle_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // registered pixel
  input  logic        pixel_valid,
  input  logic        pixel_sof,
  input  logic        pixel_eol,
  input  logic        accept,

  // pipeline
  input  logic        writes_pending,
  input  logic        readout_last,
  output logic        pixel_take,
  output logic [3:0]  column_bin,
  output logic [10:0] line,
  output logic        sweep,
  output logic [8:0]  sweep_address,

  // status
  output logic        hist_ready,
  output logic        hist_busy,
  output logic        hist_frame_done,
  output logic        hist_overrun,
  output logic        hist_error
);

  typedef enum logic [1:0] {
    SWEEP    = 2'd0,
    IDLE     = 2'd1,
    IN_FRAME = 2'd2,
    DONE     = 2'd3
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [8:0]  column;
  logic [11:0] wait_count;
  logic        start;
  logic        restart;
  logic        dropped_sof;
  logic        idle_clock;
  logic        timeout;
  logic        sweep_end;
  logic        last_column;
  logic        last_line;
  logic        line_end;
  logic        frame_end;
  logic        framing_error;

  // Decode pixel events
  assign start = (state == IDLE) && pixel_valid && pixel_sof && accept;
  assign restart = (state == IN_FRAME) && pixel_valid && pixel_sof;
  assign pixel_take = start || ((state == IN_FRAME) && pixel_valid && !pixel_sof);
  assign dropped_sof = pixel_valid && pixel_sof && (((state == IDLE) && !accept) || (state == DONE));

  // Count idle clocks and sweep words
  // One counter serves both, because the sweep ends before any frame opens.
  assign sweep = (state == SWEEP);
  assign sweep_address = wait_count[8:0];
  assign sweep_end = sweep && (sweep_address == 9'(BANK_WORDS - 1));
  assign idle_clock = (state == IN_FRAME) && !pixel_valid;
  assign timeout = idle_clock && (wait_count == 12'(IDLE_TIMEOUT - 1));

  // Find line and frame ends
  assign column_bin = column[8:5];
  assign last_column = (column == 9'(STRIPE_COLUMNS - 1));
  assign last_line = (line == 11'(FRAME_LINES - 1));
  assign line_end = pixel_take && (last_column || pixel_eol);
  assign frame_end = (line_end && last_line) || restart || timeout;
  assign framing_error = (pixel_take && (last_column != pixel_eol)) || restart || timeout;

  // Select next state
  always_comb begin
    state_next = state;
    case (state)
      SWEEP:    if (sweep_end) state_next = IDLE;
      IDLE:     if (start) state_next = IN_FRAME;
      IN_FRAME: if (frame_end) state_next = DONE;
      DONE:     if (readout_last) state_next = IDLE;
    endcase
  end

  // Update state and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SWEEP;
      wait_count <= '0;
      column <= '0;
      line <= '0;
    end else begin
      state <= state_next;

      if (sweep || idle_clock) begin
        wait_count <= wait_count + 12'd1;
      end else begin
        wait_count <= '0;
      end

      if (frame_end) begin
        column <= '0;
        line <= '0;
      end else if (line_end) begin
        column <= '0;
        line <= line + 11'd1;
      end else if (pixel_take) begin
        column <= column + 9'd1;
      end
    end
  end

  // Register status outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_ready <= 1'b0;
      hist_busy <= 1'b0;
      hist_frame_done <= 1'b0;
      hist_overrun <= 1'b0;
      hist_error <= 1'b0;
    end else begin
      hist_ready <= (state_next != SWEEP);
      hist_busy <= (state_next == IN_FRAME) || ((state_next == DONE) && writes_pending);
      hist_frame_done <= (state_next == DONE) && !writes_pending;
      hist_overrun <= dropped_sof;
      hist_error <= framing_error;
    end
  end

endmodule
