// Label line buffer with union rename

module label_line_buffer
  import obstacle_pkg::*;
#(
  parameter int LW = $clog2(LABELS)
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          shift,
  input  logic                          clear,
  input  logic [LANES-1:0]              lane_fg,
  input  logic [LANES-1:0][LW-1:0]      lane_label,
  input  logic [LW-1:0]                 above_left_label,
  input  logic [LW-1:0]                 above_next_label,
  input  logic [LANES-1:0][LW-1:0]      enter_next_label,

  input  logic                          union0_valid,
  input  logic [LW-1:0]                 union0_from,
  input  logic                          union1_valid,
  input  logic [LW-1:0]                 union1_from,
  input  logic [LW-1:0]                 union_to,

  output logic [LANES+2:0][LW-1:0]      node_label,
  output logic [LANES-1:0][LW-1:0]      enter_label
);

  localparam int DEPTH = MAP_COLUMNS;

  // Entry 0 is the oldest: the row above from column c on, then the current row up to column c-1
  logic [DEPTH-1:0][LW-1:0]   entry;
  logic [DEPTH-1:0]           entry_valid;
  logic [DEPTH-1:0][LW-1:0]   entry_renamed;
  logic [LW-1:0]              left;
  logic [LW-1:0]              above_left;

  // Apply the unions of the last beat to the whole line, which lags the window by one beat
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if ((union0_valid && entry[i] == union0_from) || (union1_valid && entry[i] == union1_from)) begin
        entry_renamed[i] = union_to;
      end else begin
        entry_renamed[i] = entry[i];
      end
    end
  end

  // Present the window and the entries that enter it next
  always_comb begin
    node_label[0] = left;
    node_label[1] = above_left;
    for (int j = 0; j <= LANES; j++) begin
      node_label[j+2] = entry[j];
    end
    for (int q = 0; q < LANES; q++) begin
      enter_label[q] = entry[LANES+1+q];
    end
  end

  // Mark the entries of foreground cells, which are the only ones that refer to a label
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (clear) begin
      entry_valid <= '0;
    end else if (shift) begin
      for (int i = 0; i < DEPTH - LANES; i++) begin
        entry_valid[i] <= entry_valid[i+LANES];
      end
      for (int i = 0; i < LANES; i++) begin
        entry_valid[DEPTH-LANES+i] <= lane_fg[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
      left <= '0;
      above_left <= '0;
    end else if (shift) begin
      entry[0] <= above_next_label;
      for (int q = 0; q < LANES; q++) begin
        entry[q+1] <= enter_next_label[q];
      end
      for (int i = LANES + 1; i < DEPTH - LANES; i++) begin
        entry[i] <= entry_renamed[i+LANES];
      end
      for (int i = 0; i < LANES; i++) begin
        entry[DEPTH-LANES+i] <= lane_label[i];
      end
      left <= lane_label[LANES-1];
      above_left <= above_left_label;
    end else begin
      entry <= entry_renamed;
    end
  end

endmodule
