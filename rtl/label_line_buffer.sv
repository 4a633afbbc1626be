// Label line buffer with union rename

module label_line_buffer
  import obstacle_pkg::*;
#(
  parameter int SW = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          shift,
  input  logic [LANES-1:0]              beat_fg,
  input  logic [LANES-1:0][SW-1:0]      lane_label,
  input  logic [SW-1:0]                 above_left_label,
  input  logic [SW-1:0]                 above_next_label,
  input  logic [LANES-1:0][SW-1:0]      enter_next_label,

  input  logic                          union0_valid,
  input  logic [SW-1:0]                 union0_from,
  input  logic [SW-1:0]                 union0_to,
  input  logic                          union1_valid,
  input  logic [SW-1:0]                 union1_from,
  input  logic [SW-1:0]                 union1_to,

  output logic [LANES+2:0]              node_fg,
  output logic [LANES+2:0][SW-1:0]      node_label,
  output logic [LANES-1:0][SW-1:0]      enter_label
);

  localparam int DEPTH = MAP_COLUMNS;

  // Entry 0 is the oldest: the row above from column c on, then the current row up to column c-1
  logic [DEPTH-1:0]           entry_fg;
  logic [DEPTH-1:0][SW-1:0]   entry_label;
  logic [DEPTH-1:0][SW-1:0]   entry_renamed;
  logic                       left_fg;
  logic [SW-1:0]              left_label;
  logic                       above_left_fg;
  logic [SW-1:0]              above_left;

  // Registered union of the previous beat, applied to the whole line one clock late
  logic                       late0_valid;
  logic [SW-1:0]              late0_from;
  logic [SW-1:0]              late0_to;
  logic                       late1_valid;
  logic [SW-1:0]              late1_from;
  logic [SW-1:0]              late1_to;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (late0_valid && entry_label[i] == late0_from) begin
        entry_renamed[i] = late0_to;
      end else if (late1_valid && entry_label[i] == late1_from) begin
        entry_renamed[i] = late1_to;
      end else begin
        entry_renamed[i] = entry_label[i];
      end
    end
  end

  // Present the window of the next beat
  always_comb begin
    node_fg[0] = left_fg;
    node_label[0] = left_label;
    node_fg[1] = above_left_fg;
    node_label[1] = above_left;
    for (int j = 0; j <= LANES; j++) begin
      node_fg[j+2] = entry_fg[j];
      node_label[j+2] = entry_label[j];
    end
    for (int q = 0; q < LANES; q++) begin
      enter_label[q] = entry_renamed[LANES+1+q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_fg <= '0;
      entry_label <= '0;
      left_fg <= 1'b0;
      left_label <= '0;
      above_left_fg <= 1'b0;
      above_left <= '0;
    end else if (shift) begin
      entry_fg <= {beat_fg, entry_fg[DEPTH-1:LANES]};
      entry_label[0] <= above_next_label;
      for (int q = 0; q < LANES; q++) begin
        entry_label[q+1] <= enter_next_label[q];
      end
      for (int i = LANES + 1; i < DEPTH - LANES; i++) begin
        entry_label[i] <= entry_renamed[i+LANES];
      end
      for (int i = 0; i < LANES; i++) begin
        entry_label[DEPTH-LANES+i] <= lane_label[i];
      end
      left_fg <= beat_fg[LANES-1];
      left_label <= lane_label[LANES-1];
      above_left_fg <= entry_fg[LANES-1];
      above_left <= above_left_label;
    end else begin
      entry_label <= entry_renamed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late0_valid <= 1'b0;
      late0_from <= '0;
      late0_to <= '0;
      late1_valid <= 1'b0;
      late1_from <= '0;
      late1_to <= '0;
    end else begin
      late0_valid <= shift && union0_valid;
      late0_from <= union0_from;
      late0_to <= union0_to;
      late1_valid <= shift && union1_valid;
      late1_from <= union1_from;
      late1_to <= union1_to;
    end
  end

endmodule
