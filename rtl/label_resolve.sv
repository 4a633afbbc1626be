// Beat label resolution

module label_resolve
  import obstacle_pkg::*;
#(
  parameter int SW = $clog2(LABELS)
) (
  input  logic [LANES-1:0]              in_run0,
  input  logic [LANES-1:0]              in_run1,
  input  logic [LANES+2:0]              touch0,
  input  logic [LANES+2:0]              touch1,
  input  logic                          new0,
  input  logic                          new1,
  input  logic [LANES-1:0][9:0]         beat_excess,
  input  logic [LANES-1:0][10:0]        beat_top,
  input  logic [LANES-1:0][10:0]        beat_bottom,
  input  logic [6:0]                    beat_row,
  input  logic [5:0]                    beat_col,

  input  logic [LANES+2:0][SW-1:0]      node_label,
  input  logic [LANES-1:0][SW-1:0]      enter_label,

  input  logic                          last_valid,
  input  logic [LANES+2:0][SW-1:0]      last_label,
  input  logic [LANES+2:0]              last_class0,
  input  logic [LANES+2:0]              last_class1,
  input  logic [SW-1:0]                 last_root0,
  input  logic [SW-1:0]                 last_root1,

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
  output logic [LANES+2:0]              class0,
  output logic [LANES+2:0]              class1,
  output logic [SW-1:0]                 root0,
  output logic [SW-1:0]                 root1,

  output logic                          op0_valid,
  output logic                          op0_new,
  output logic [SW-1:0]                 op0_label,
  output logic [63:0]                   op0_record,
  output logic                          op1_valid,
  output logic                          op1_new,
  output logic [SW-1:0]                 op1_label,
  output logic [63:0]                   op1_record
);

  localparam int NODES = LANES + 3;

  logic [NODES-1:0]             same [NODES];
  logic [NODES-1:0]             precedes [NODES];
  logic                         joined;
  logic [NODES-1:0]             win0;
  logic [NODES-1:0]             win1;
  logic [NODES-1:0]             in_class0;
  logic [NODES-1:0]             in_class1;
  logic [NODES-1:0][SW-1:0]     node_next;
  logic [LANES-1:0]             enter_last0;
  logic [LANES-1:0]             enter_last1;
  logic [LANES-1:0][SW-1:0]     enter_current;
  logic [LANES-1:0]             enter_class0;
  logic [LANES-1:0]             enter_class1;
  logic [SW-1:0]                label0;
  logic [SW-1:0]                label1;
  logic [63:0]                  segment0;
  logic [63:0]                  segment1;
  logic [63:0]                  segment_both;

  // Order the neighbour labels
  always_comb begin
    for (int n = 0; n < NODES; n++) begin
      for (int m = 0; m < NODES; m++) begin
        same[n][m] = node_label[n] == node_label[m];
        precedes[n][m] = node_label[n] < node_label[m] || (same[n][m] && n < m);
      end
    end
  end

  // Join the runs when they share a root, then pick each class's smallest label as its root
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

  // Rename every neighbour that carries a label of a class to the class root
  always_comb begin
    for (int n = 0; n < NODES; n++) begin
      in_class0[n] = 1'b0;
      in_class1[n] = 1'b0;
      for (int m = 0; m < NODES; m++) begin
        in_class0[n] = in_class0[n] | (class0[m] & same[n][m]);
        in_class1[n] = in_class1[n] | (class1[m] & same[n][m]);
      end
      node_next[n] = in_class0[n] ? root0 : in_class1[n] ? root1 : node_label[n];
    end
  end

  assign above_left_label = node_next[NODES-2];
  assign above_next_label = node_next[NODES-1];

  // Rename the entries that enter the window next, by the last beat's classes and by this beat's
  always_comb begin
    for (int q = 0; q < LANES; q++) begin
      enter_last0[q] = 1'b0;
      enter_last1[q] = 1'b0;
      for (int m = 0; m < NODES; m++) begin
        enter_last0[q] = enter_last0[q] | (last_valid && last_class0[m] && enter_label[q] == last_label[m]);
        enter_last1[q] = enter_last1[q] | (last_valid && last_class1[m] && enter_label[q] == last_label[m]);
      end
      enter_current[q] = enter_last0[q] ? last_root0 : enter_last1[q] ? last_root1 : enter_label[q];
      enter_class0[q] = 1'b0;
      enter_class1[q] = 1'b0;
      for (int m = 0; m < NODES; m++) begin
        logic match;
        if (enter_last0[q]) begin
          match = last_root0 == node_label[m];
        end else if (enter_last1[q]) begin
          match = last_root1 == node_label[m];
        end else begin
          match = enter_label[q] == node_label[m];
        end
        enter_class0[q] = enter_class0[q] | (class0[m] & match);
        enter_class1[q] = enter_class1[q] | (class1[m] & match);
      end
      enter_next_label[q] = enter_class0[q] ? root0 : enter_class1[q] ? root1 : enter_current[q];
    end
  end

  // Give runs without a labeled neighbour a new label
  assign alloc_used = 2'(new0) + 2'(new1);
  assign alloc_enough = alloc_used == 2'd0
                     || (alloc_used == 2'd1 && alloc0_valid)
                     || (alloc_used == 2'd2 && alloc1_valid);

  assign label0 = new0 ? alloc0 : root0;
  assign label1 = joined ? label0 : new1 ? (new0 ? alloc1 : alloc0) : root1;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_label[i] = in_run1[i] ? label1 : label0;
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
  assign op0_label = label0;
  assign op0_record = joined ? segment_both : segment0;
  assign op1_valid = |in_run1 & !joined;
  assign op1_new = new1;
  assign op1_label = label1;
  assign op1_record = segment1;

endmodule
