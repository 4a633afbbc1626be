// Run and neighbour geometry of a beat

module label_geometry
  import obstacle_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  push,
  input  logic [LANES-1:0]      beat_fg,
  input  logic [6:0]            beat_row,
  input  logic [5:0]            beat_col,
  input  logic                  beat_row_last,

  output logic [LANES-1:0]      in_run0,
  output logic [LANES-1:0]      in_run1,
  output logic [LANES+2:0]      touch0,
  output logic [LANES+2:0]      touch1,
  output logic                  new0,
  output logic                  new1
);

  // Node 0 is the cell to the left, node 1 the cell above column c-1, node 2+j the cell above column c+j
  localparam int NODES = LANES + 3;

  // Foreground of the row above from column c on, then of the current row, shifted as beats arrive
  logic [MAP_COLUMNS-1:0] line_fg;
  logic                   left_fg;
  logic                   above_left_fg;
  logic [NODES-1:0]       fg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_fg <= '0;
      left_fg <= 1'b0;
      above_left_fg <= 1'b0;
    end else if (push) begin
      line_fg <= {beat_fg, line_fg[MAP_COLUMNS-1:LANES]};
      left_fg <= beat_fg[LANES-1];
      above_left_fg <= line_fg[LANES-1];
    end
  end

  // Mask neighbours outside the map
  always_comb begin
    fg = {line_fg[LANES:0], above_left_fg, left_fg};
    if (beat_col == 6'd0) begin
      fg[1:0] = 2'b00;
    end
    if (beat_row == 7'd0) begin
      fg[NODES-1:1] = '0;
    end
    if (beat_row_last) begin
      fg[NODES-1] = 1'b0;
    end
  end

  // Split the beat into at most two runs
  always_comb begin
    int starts;
    logic previous;
    starts = 0;
    previous = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (beat_fg[i] && !previous) begin
        starts++;
      end
      in_run0[i] = beat_fg[i] && starts == 1;
      in_run1[i] = beat_fg[i] && starts == 2;
      previous = beat_fg[i];
    end
  end

  // Find the labeled neighbours of each run
  always_comb begin
    touch0 = '0;
    touch1 = '0;
    touch0[0] = in_run0[0];
    for (int i = 0; i < LANES; i++) begin
      for (int n = i + 1; n <= i + 3; n++) begin
        touch0[n] = touch0[n] | in_run0[i];
        touch1[n] = touch1[n] | in_run1[i];
      end
    end
    touch0 = touch0 & fg;
    touch1 = touch1 & fg;
  end

  assign new0 = |in_run0 && !(|touch0);
  assign new1 = |in_run1 && !(|touch1);

endmodule
