// Beat label resolution

module label_resolve
  import obstacle_pkg::*;
#(
  parameter int SW = 6
) (
  input  logic [LANES-1:0]              beat_fg,
  input  logic [LANES-1:0][9:0]         beat_excess,
  input  logic [LANES-1:0][10:0]        beat_top,
  input  logic [LANES-1:0][10:0]        beat_bottom,
  input  logic [6:0]                    beat_row,
  input  logic [5:0]                    beat_col,
  input  logic                          beat_row_last,

  input  logic [LANES+2:0]              node_fg,
  input  logic [LANES+2:0][SW-1:0]      node_label,
  input  logic [LANES-1:0][SW-1:0]      enter_label,

  input  logic                          alloc0_valid,
  input  logic                          alloc1_valid,
  input  logic [SW-1:0]                 alloc0,
  input  logic [SW-1:0]                 alloc1,
  output logic                          alloc_enough,
  output logic [1:0]                    alloc_used,

  output logic [LANES-1:0][SW-1:0]      lane_label,
  output logic [SW-1:0]                 above_left_label,
  output logic [SW-1:0]                 above_next_label,
  output logic [LANES-1:0][SW-1:0]      enter_next_label,

  output logic                          union0_valid,
  output logic [SW-1:0]                 union0_from,
  output logic [SW-1:0]                 union0_to,
  output logic                          union1_valid,
  output logic [SW-1:0]                 union1_from,
  output logic [SW-1:0]                 union1_to,

  output logic                          op0_valid,
  output logic                          op0_new,
  output logic [SW-1:0]                 op0_slot,
  output logic [63:0]                   op0_record,
  output logic                          op1_valid,
  output logic                          op1_new,
  output logic [SW-1:0]                 op1_slot,
  output logic [63:0]                   op1_record
);

  // Node 0 is the cell to the left, node 1 the cell above column c-1, node 2+j the cell above column c+j
  localparam int NODES = LANES + 3;

  logic [NODES-1:0]             fg;
  logic [LANES-1:0]             in_run0;
  logic [LANES-1:0]             in_run1;
  logic [NODES-1:0]             touch0;
  logic [NODES-1:0]             touch1;
  logic [NODES-1:0][NODES-1:0]  same;
  logic [NODES-1:0][NODES-1:0]  precedes;
  logic                         joined;
  logic [NODES-1:0]             class0;
  logic [NODES-1:0]             class1;
  logic [NODES-1:0]             win0;
  logic [NODES-1:0]             win1;
  logic [SW-1:0]                root0;
  logic [SW-1:0]                root1;
  logic [NODES-1:0]             is_root0;
  logic [NODES-1:0]             is_root1;
  logic [NODES-1:0]             retire;
  logic [NODES-1:0]             retire_first;
  logic [NODES-1:0]             pick0;
  logic [NODES-1:0]             pick1;
  logic [NODES-1:0]             hit0;
  logic [NODES-1:0]             hit1;
  logic [LANES-1:0]             enter_hit0;
  logic [LANES-1:0]             enter_hit1;
  logic [NODES-1:0][SW-1:0]     node_next;
  logic                         new0;
  logic                         new1;
  logic [SW-1:0]                slot0;
  logic [SW-1:0]                slot1;
  logic [63:0]                  segment0;
  logic [63:0]                  segment1;
  logic [63:0]                  segment_both;

  // Mask neighbours outside the map
  always_comb begin
    fg = node_fg;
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

  // Find the neighbours each run touches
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

  // Order the node labels
  always_comb begin
    for (int n = 0; n < NODES; n++) begin
      for (int m = 0; m < NODES; m++) begin
        same[n][m] = node_label[n] == node_label[m];
        precedes[n][m] = node_label[n] < node_label[m] || (same[n][m] && n < m);
      end
    end
  end

  // Join the runs when they share a root, then pick each class's smallest label
  always_comb begin
    joined = 1'b0;
    for (int n = 0; n < NODES; n++) begin
      for (int m = 0; m < NODES; m++) begin
        joined = joined | (touch0[n] & touch1[m] & same[n][m]);
      end
    end
    class0 = joined ? (touch0 | touch1) : touch0;
    class1 = joined ? '0 : touch1;
    for (int n = 0; n < NODES; n++) begin
      win0[n] = class0[n];
      win1[n] = class1[n];
      for (int m = 0; m < NODES; m++) begin
        if (m != n) begin
          win0[n] = win0[n] & (!class0[m] | precedes[n][m]);
          win1[n] = win1[n] & (!class1[m] | precedes[n][m]);
        end
      end
    end
    root0 = '0;
    root1 = '0;
    for (int n = 0; n < NODES; n++) begin
      root0 = root0 | (win0[n] ? node_label[n] : '0);
      root1 = root1 | (win1[n] ? node_label[n] : '0);
    end
  end

  // Retire every other label of a class, at most two distinct ones per beat
  always_comb begin
    for (int n = 0; n < NODES; n++) begin
      is_root0[n] = 1'b0;
      is_root1[n] = 1'b0;
      for (int m = 0; m < NODES; m++) begin
        is_root0[n] = is_root0[n] | (win0[m] & same[n][m]);
        is_root1[n] = is_root1[n] | (win1[m] & same[n][m]);
      end
      retire[n] = (class0[n] & !is_root0[n]) | (class1[n] & !is_root1[n]);
    end
    for (int n = 0; n < NODES; n++) begin
      retire_first[n] = retire[n];
      for (int m = 0; m < n; m++) begin
        retire_first[n] = retire_first[n] & !(retire[m] & same[n][m]);
      end
    end
    pick0 = retire_first & (~retire_first + 1'b1);
    pick1 = (retire_first & ~pick0) & (~(retire_first & ~pick0) + 1'b1);
  end

  always_comb begin
    union0_valid = |pick0;
    union1_valid = |pick1;
    union0_from = '0;
    union1_from = '0;
    for (int n = 0; n < NODES; n++) begin
      union0_from = union0_from | (pick0[n] ? node_label[n] : '0);
      union1_from = union1_from | (pick1[n] ? node_label[n] : '0);
    end
    union0_to = |(pick0 & class0) ? root0 : root1;
    union1_to = |(pick1 & class0) ? root0 : root1;
  end

  // Rename the neighbours and the entries that enter the window next
  always_comb begin
    for (int n = 0; n < NODES; n++) begin
      hit0[n] = 1'b0;
      hit1[n] = 1'b0;
      for (int m = 0; m < NODES; m++) begin
        hit0[n] = hit0[n] | (pick0[m] & same[n][m]);
        hit1[n] = hit1[n] | (pick1[m] & same[n][m]);
      end
      node_next[n] = hit0[n] ? union0_to : hit1[n] ? union1_to : node_label[n];
    end
    for (int q = 0; q < LANES; q++) begin
      enter_hit0[q] = 1'b0;
      enter_hit1[q] = 1'b0;
      for (int m = 0; m < NODES; m++) begin
        enter_hit0[q] = enter_hit0[q] | (pick0[m] & enter_label[q] == node_label[m]);
        enter_hit1[q] = enter_hit1[q] | (pick1[m] & enter_label[q] == node_label[m]);
      end
      enter_next_label[q] = enter_hit0[q] ? union0_to : enter_hit1[q] ? union1_to : enter_label[q];
    end
  end

  assign above_left_label = node_next[NODES-2];
  assign above_next_label = node_next[NODES-1];

  // Give runs without a labeled neighbour a new slot
  assign new0 = |in_run0 & !(|touch0);
  assign new1 = |in_run1 & !(|touch1);
  assign alloc_used = 2'(new0) + 2'(new1);
  assign alloc_enough = alloc_used == 2'd0
                     || (alloc_used == 2'd1 && alloc0_valid)
                     || (alloc_used == 2'd2 && alloc1_valid);

  assign slot0 = new0 ? alloc0 : root0;
  assign slot1 = joined ? slot0 : new1 ? (new0 ? alloc1 : alloc0) : root1;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_label[i] = in_run1[i] ? slot1 : slot0;
    end
  end

  // Sum each run's cells into a segment record
  always_comb begin
    logic [5:0]  first_col [3];
    logic [5:0]  last_col [3];
    logic [10:0] top [3];
    logic [10:0] bottom [3];
    logic [11:0] mass [3];
    logic [LANES-1:0] member [3];
    member[0] = in_run0;
    member[1] = in_run1;
    member[2] = in_run0 | in_run1;
    for (int r = 0; r < 3; r++) begin
      first_col[r] = beat_col;
      last_col[r] = beat_col;
      top[r] = 11'h7FF;
      bottom[r] = 11'd0;
      mass[r] = 12'd0;
      for (int i = LANES - 1; i >= 0; i--) begin
        if (member[r][i]) begin
          first_col[r] = beat_col + 6'(i);
        end
      end
      for (int i = 0; i < LANES; i++) begin
        if (member[r][i]) begin
          last_col[r] = beat_col + 6'(i);
          mass[r] = mass[r] + 12'(beat_excess[i]);
          if (beat_top[i] < top[r]) begin
            top[r] = beat_top[i];
          end
          if (beat_bottom[i] > bottom[r]) begin
            bottom[r] = beat_bottom[i];
          end
        end
      end
    end
    segment0 = {first_col[0], last_col[0], beat_row, beat_row, top[0], bottom[0], 4'd0, mass[0]};
    segment1 = {first_col[1], last_col[1], beat_row, beat_row, top[1], bottom[1], 4'd0, mass[1]};
    segment_both = {first_col[2], last_col[2], beat_row, beat_row, top[2], bottom[2], 4'd0, mass[2]};
  end

  // Send one record update per class
  assign op0_valid = |in_run0;
  assign op0_new = new0;
  assign op0_slot = slot0;
  assign op0_record = joined ? segment_both : segment0;
  assign op1_valid = |in_run1 & !joined;
  assign op1_new = new1;
  assign op1_slot = slot1;
  assign op1_record = segment1;

endmodule
