// Answer to beat repacking

module cell_gearbox
  import obstacle_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  answer_valid,
  input  logic [127:0]          answer_data,
  output logic                  answer_take,

  output logic                  beat_valid,
  input  logic                  beat_ready,
  output logic [LANES*32-1:0]   beat_cells,
  output logic [6:0]            beat_row,
  output logic [5:0]            beat_col,
  output logic                  beat_row_last,
  output logic                  beat_frame_last
);

  localparam int RESIDUE = 3;
  localparam int SPAN = RESIDUE + 4;
  localparam logic [2:0] LANE_COUNT = 3'(LANES);
  localparam logic [5:0] LAST_COL = 6'(MAP_COLUMNS - LANES);
  localparam logic [6:0] LAST_ROW = 7'(MAP_ROWS - 1);

  logic [31:0] residue [RESIDUE];
  logic [1:0]  residue_count;
  logic [1:0]  group;
  logic [2:0]  answer_cells;
  logic        wanted;
  logic [2:0]  available;
  logic        emit;
  logic [31:0] answer_cell [4];
  logic [31:0] joined [SPAN];
  logic [1:0]  next_count;

  // Group 3 carries only three cells, its bank 3 word is padding
  assign answer_cells = (group == 2'd3) ? 3'd3 : 3'd4;

  for (genvar b = 0; b < 4; b++) begin : g_answer
    assign answer_cell[b] = answer_data[32*b +: 32];
  end

  // Join the residue and the next answer in column order
  for (genvar j = 0; j < SPAN; j++) begin : g_join
    always_comb begin
      joined[j] = '0;
      for (int r = 0; r < 4; r++) begin
        if (residue_count == 2'(r)) begin
          if (j < r) begin
            joined[j] = residue[j % RESIDUE];
          end else if (j - r < 4) begin
            joined[j] = answer_cell[(j - r) % 4];
          end
        end
      end
    end
  end

  // Take an answer only while the residue is short of a beat
  assign wanted = answer_valid && (3'(residue_count) < LANE_COUNT);
  assign available = 3'(residue_count) + (wanted ? answer_cells : 3'd0);
  assign beat_valid = available >= LANE_COUNT;
  assign emit = beat_valid && beat_ready;
  assign answer_take = wanted && beat_ready;
  assign next_count = 2'(emit ? available - LANE_COUNT : available);

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign beat_cells[32*i +: 32] = joined[i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < RESIDUE; j++) begin
        residue[j] <= '0;
      end
      residue_count <= 2'd0;
      group <= 2'd0;
    end else if (emit || answer_take) begin
      for (int j = 0; j < RESIDUE; j++) begin
        residue[j] <= emit ? joined[j + LANES] : joined[j];
      end
      residue_count <= next_count;
      if (answer_take) begin
        group <= group + 2'd1;
      end
    end
  end

  // Step column and row per beat, rows never share a beat
  assign beat_row_last = beat_col == LAST_COL;
  assign beat_frame_last = beat_row_last && beat_row == LAST_ROW;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_col <= 6'd0;
      beat_row <= 7'd0;
    end else if (emit) begin
      if (beat_row_last) begin
        beat_col <= 6'd0;
        beat_row <= beat_row + 7'd1;
      end else begin
        beat_col <= beat_col + 6'(LANES);
      end
    end
  end

endmodule
