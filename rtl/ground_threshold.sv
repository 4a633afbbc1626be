// Ground subtraction and threshold

module ground_threshold
  import obstacle_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  list_start,

  input  logic                  beat_valid,
  output logic                  beat_ready,
  input  logic [LANES*32-1:0]   beat_cells,
  input  logic [6:0]            beat_row,
  input  logic [5:0]            beat_col,
  input  logic                  beat_row_last,
  input  logic                  beat_frame_last,

  output logic                  fetch_req,
  output logic [6:0]            fetch_row,
  input  logic                  fetch_valid,
  input  logic [31:0]           fetch_entry,

  output logic                  cell_valid,
  input  logic                  cell_ready,
  output logic [LANES-1:0]      cell_fg,
  output logic [LANES*10-1:0]   cell_excess,
  output logic [LANES*11-1:0]   cell_top,
  output logic [LANES*11-1:0]   cell_bottom,
  output logic [6:0]            cell_row,
  output logic [5:0]            cell_col,
  output logic                  cell_row_last,
  output logic                  cell_frame_last,

  output logic                  readout_end
);

  localparam logic [6:0] LAST_ROW = 7'(MAP_ROWS - 1);

  logic [15:0]            row_ground;
  logic [15:0]            next_ground;
  logic [16:0]            row_limit;
  logic [16:0]            next_limit;
  logic                   next_ready;
  logic                   row_start;
  logic [15:0]            ground;
  logic [16:0]            limit;
  logic                   load;
  logic [LANES-1:0]       fg;
  logic [LANES*10-1:0]    excess;

  // A row's first beat waits for its table entry
  assign row_start = beat_col == 6'd0;
  assign ground = row_start ? next_ground : row_ground;
  assign limit = row_start ? next_limit : row_limit;
  assign beat_ready = (!cell_valid || cell_ready) && (!row_start || next_ready);
  assign load = beat_valid && beat_ready;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [9:0] count;
    logic [10:0] difference;

    assign count = beat_cells[32*i + 22 +: 10];
    assign difference = {1'b0, count} - {1'b0, ground[9:0]};

    // Floor the excess at zero, a ground above 1023 clears every cell
    assign excess[10*i +: 10] = (ground[15:10] != 6'd0 || difference[10]) ? 10'd0 : difference[9:0];

    // Compare the count with ground plus threshold, which equals excess above threshold
    assign fg[i] = {7'd0, count} > limit;
  end

  // Register the beat for the labeler
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
      cell_fg <= '0;
      cell_excess <= '0;
      cell_top <= '0;
      cell_bottom <= '0;
      cell_row <= 7'd0;
      cell_col <= 6'd0;
      cell_row_last <= 1'b0;
      cell_frame_last <= 1'b0;
    end else if (load) begin
      cell_valid <= 1'b1;
      cell_fg <= fg;
      cell_excess <= excess;
      for (int i = 0; i < LANES; i++) begin
        cell_top[11*i +: 11] <= beat_cells[32*i + 11 +: 11];
        cell_bottom[11*i +: 11] <= beat_cells[32*i +: 11];
      end
      cell_row <= beat_row;
      cell_col <= beat_col;
      cell_row_last <= beat_row_last;
      cell_frame_last <= beat_frame_last;
    end else if (cell_ready) begin
      cell_valid <= 1'b0;
    end
  end

  assign readout_end = load && beat_frame_last;

  // Fetch row 0 at readout start and each next row as a row starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_req <= 1'b0;
      fetch_row <= 7'd0;
    end else begin
      fetch_req <= 1'b0;
      if (list_start) begin
        fetch_req <= 1'b1;
        fetch_row <= 7'd0;
      end else if (load && row_start && beat_row != LAST_ROW) begin
        fetch_req <= 1'b1;
        fetch_row <= beat_row + 7'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_ground <= '0;
      next_ground <= '0;
      row_limit <= '0;
      next_limit <= '0;
      next_ready <= 1'b0;
    end else begin
      if (fetch_valid) begin
        next_ground <= fetch_entry[15:0];
        next_limit <= {1'b0, fetch_entry[31:16]} + {1'b0, fetch_entry[15:0]};
      end
      if (load && row_start) begin
        row_ground <= next_ground;
        row_limit <= next_limit;
      end
      if (fetch_valid) begin
        next_ready <= 1'b1;
      end else if (list_start || (load && row_start)) begin
        next_ready <= 1'b0;
      end
    end
  end

endmodule
