// Streaming blob labeler

module blob_labeler
  import obstacle_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  cell_valid,
  output logic                  cell_ready,
  input  logic [LANES-1:0]      cell_fg,
  input  logic [LANES*10-1:0]   cell_excess,
  input  logic [LANES*11-1:0]   cell_top,
  input  logic [LANES*11-1:0]   cell_bottom,
  input  logic [6:0]            cell_row,
  input  logic [5:0]            cell_col,
  input  logic                  cell_row_last,
  input  logic                  cell_frame_last,

  output logic                  rec_valid,
  input  logic                  rec_ready,
  output logic [63:0]           rec_data,
  output logic                  list_end
);

  localparam int SLOTS = RECORD_SLOTS;
  localparam int SW = $clog2(RECORD_SLOTS);
  localparam int LW = $clog2(LABELS);
  localparam int NODES = LANES + 3;
  localparam int BEAT_BITS = LANES * 34 + 2 * NODES + 17;

  // Input beat buffer
  logic                         head_valid;
  logic [BEAT_BITS-1:0]         head;
  logic                         tail_valid;
  logic [BEAT_BITS-1:0]         tail;
  logic                         frame_hold;
  logic                         tail_next;
  logic                         hold_next;
  logic                         push;
  logic                         pop;
  logic [BEAT_BITS-1:0]         beat_in;

  logic [LANES-1:0]             in_run0;
  logic [LANES-1:0]             in_run1;
  logic [NODES-1:0]             in_touch0;
  logic [NODES-1:0]             in_touch1;
  logic                         in_new0;
  logic                         in_new1;
  logic [LANES-1:0]             beat_run0;
  logic [LANES-1:0]             beat_run1;
  logic [NODES-1:0]             beat_touch0;
  logic [NODES-1:0]             beat_touch1;
  logic                         beat_new0;
  logic                         beat_new1;
  logic [LANES-1:0][9:0]        beat_excess;
  logic [LANES-1:0][10:0]       beat_top;
  logic [LANES-1:0][10:0]       beat_bottom;
  logic [6:0]                   beat_row;
  logic [5:0]                   beat_col;
  logic                         beat_row_last;
  logic                         beat_frame_last;

  // Labeling
  logic [LANES+2:0][LW-1:0]     node_label;
  logic [LANES-1:0][LW-1:0]     enter_label;
  logic                         alloc0_valid;
  logic                         alloc1_valid;
  logic [LW-1:0]                alloc0;
  logic [LW-1:0]                alloc1;
  logic                         alloc_enough;
  logic [1:0]                   alloc_used;
  logic [LANES-1:0][LW-1:0]     lane_label;
  logic [LW-1:0]                above_left_label;
  logic [LW-1:0]                above_next_label;
  logic [LANES-1:0][LW-1:0]     enter_next_label;
  logic [NODES-1:0]             class0;
  logic [NODES-1:0]             class1;
  logic [LW-1:0]                root0;
  logic [LW-1:0]                root1;
  logic                         last_valid;
  logic [NODES-1:0][LW-1:0]     last_label;
  logic [NODES-1:0]             last_class0;
  logic [NODES-1:0]             last_class1;
  logic [LW-1:0]                last_root0;
  logic [LW-1:0]                last_root1;
  logic                         union0_valid;
  logic [LW-1:0]                union0_from;
  logic                         union1_valid;
  logic [LW-1:0]                union1_from;
  logic [LW-1:0]                union_to;
  logic                         union_to_second;
  logic                         op0_valid;
  logic                         op0_new;
  logic [LW-1:0]                op0_label;
  logic [63:0]                  op0_record;
  logic                         op1_valid;
  logic                         op1_new;
  logic [LW-1:0]                op1_label;
  logic [63:0]                  op1_record;
  logic                         fire;

  // Unions on their way to the merge table and the slot table
  logic                         late_union0;
  logic                         late_union1;
  logic [LW-1:0]                late_union0_from;
  logic [LW-1:0]                late_union1_from;
  logic                         late_union_to_second;
  logic                         slot_union0;
  logic                         slot_union1;
  logic [LW-1:0]                slot_union0_label;
  logic [LW-1:0]                slot_union1_label;
  logic [SW-1:0]                slot_union0_from;
  logic [SW-1:0]                slot_union1_from;
  logic [SW-1:0]                slot_union_to;

  // Merge table
  logic                         reserve0_valid;
  logic [SW-1:0]                reserve0_slot;
  logic [LW-1:0]                reserve0_label;
  logic                         reserve1_valid;
  logic [SW-1:0]                reserve1_slot;
  logic [LW-1:0]                reserve1_label;
  logic [LW-1:0]                release_label;
  logic [7:0]                   scans_done;
  logic                         final_done;
  logic                         final_capture;
  logic                         scan_valid;
  logic [2:0]                   scan_group;
  logic [15:0]                  scan_bits;

  // Record updates
  logic                         issue0_valid;
  logic                         issue0_odd;
  logic [LW-1:0]                issue0_label;
  logic [SW-1:0]                lookup0_slot;
  logic                         issue1_valid;
  logic                         issue1_odd;
  logic [LW-1:0]                issue1_label;
  logic [SW-1:0]                lookup1_slot;
  logic                         stage0_valid;
  logic [SW-1:0]                stage0_slot;
  logic                         stage1_valid;
  logic [SW-1:0]                stage1_slot;
  logic                         fold_valid;
  logic                         fold_hit0;
  logic                         fold_hit1;
  logic                         fold_alone1;
  logic                         fold_busy0;
  logic                         fold_busy1;
  logic                         engine0_busy;
  logic                         engine1_busy;
  logic [SW-1:0]                fold_slot;
  logic [63:0]                  fold_record;
  logic [SW-1:0]                read0_slot;
  logic [SW-1:0]                read1_slot;
  logic [63:0]                  read0_record;
  logic [63:0]                  read1_record;
  logic [SW-1:0]                drain_slot;
  logic [63:0]                  drain_record;
  logic                         write0_valid;
  logic [SW-1:0]                write0_slot;
  logic [63:0]                  write0_record;
  logic                         write1_valid;
  logic [SW-1:0]                write1_slot;
  logic [63:0]                  write1_record;
  logic                         row_issue;
  logic                         row_done;
  logic                         frame_issue;
  logic                         frame_done;

  // Slots and closure
  logic [SLOTS-1:0]             slot_free;
  logic [SLOTS-1:0]             closed_slot;
  logic [SLOTS-1:0]             fold_ready;
  logic                         any_retired;
  logic                         any_busy;
  logic [6:0]                   drain_row;
  logic [SLOTS-1:0]             ends_on_row;
  logic                         pick_valid;
  logic                         pick_fold;
  logic [SW-1:0]                pick_slot;
  logic                         release_valid;
  logic [SW-1:0]                release_slot;
  logic [SW-1:0]                parent;
  logic                         labeling_idle;

  // Find each beat's runs and neighbours as it arrives
  label_geometry u_geometry (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (push),
    .beat_fg      (cell_fg),
    .beat_row     (cell_row),
    .beat_col     (cell_col),
    .beat_row_last(cell_row_last),
    .in_run0      (in_run0),
    .in_run1      (in_run1),
    .touch0       (in_touch0),
    .touch1       (in_touch1),
    .new0         (in_new0),
    .new1         (in_new1)
  );

  // Buffer two beats, and take no beat of the next frame before the list has ended
  assign beat_in = {in_new1, in_new0, in_touch1, in_touch0, in_run1, in_run0, cell_frame_last, cell_row_last,
                    cell_col, cell_row, cell_bottom, cell_top, cell_excess};
  assign push = cell_valid && cell_ready;
  assign pop = head_valid && fire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head <= '0;
      tail_valid <= 1'b0;
      tail <= '0;
    end else begin
      if (pop) begin
        if (tail_valid) begin
          head <= tail;
          tail_valid <= push;
          if (push) begin
            tail <= beat_in;
          end
        end else begin
          head_valid <= push;
          if (push) begin
            head <= beat_in;
          end
        end
      end else if (push) begin
        if (head_valid) begin
          tail_valid <= 1'b1;
          tail <= beat_in;
        end else begin
          head_valid <= 1'b1;
          head <= beat_in;
        end
      end
    end
  end

  assign tail_next = pop ? tail_valid && push : tail_valid || (push && head_valid);
  assign hold_next = (push && cell_frame_last) || (frame_hold && !list_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_hold <= 1'b0;
      cell_ready <= 1'b0;
    end else begin
      frame_hold <= hold_next;
      cell_ready <= !tail_next && !hold_next;
    end
  end

  assign {beat_new1, beat_new0, beat_touch1, beat_touch0, beat_run1, beat_run0, beat_frame_last, beat_row_last,
          beat_col, beat_row, beat_bottom, beat_top, beat_excess} = head;

  // Label the head beat
  label_line_buffer #(.LW(LW)) u_line (
    .clk             (clk),
    .rst_n           (rst_n),
    .shift           (fire),
    .clear           (final_capture),
    .lane_fg         (beat_run0 | beat_run1),
    .lane_label      (lane_label),
    .above_left_label(above_left_label),
    .above_next_label(above_next_label),
    .enter_next_label(enter_next_label),
    .union0_valid    (union0_valid),
    .union0_from     (union0_from),
    .union1_valid    (union1_valid),
    .union1_from     (union1_from),
    .union_to        (union_to),
    .node_label      (node_label),
    .enter_label     (enter_label)
  );

  label_resolve #(.SW(LW)) u_resolve (
    .in_run0         (beat_run0),
    .in_run1         (beat_run1),
    .touch0          (beat_touch0),
    .touch1          (beat_touch1),
    .new0            (beat_new0),
    .new1            (beat_new1),
    .beat_excess     (beat_excess),
    .beat_top        (beat_top),
    .beat_bottom     (beat_bottom),
    .beat_row        (beat_row),
    .beat_col        (beat_col),
    .node_label      (node_label),
    .enter_label     (enter_label),
    .last_valid      (last_valid),
    .last_label      (last_label),
    .last_class0     (last_class0),
    .last_class1     (last_class1),
    .last_root0      (last_root0),
    .last_root1      (last_root1),
    .alloc0_valid    (alloc0_valid),
    .alloc1_valid    (alloc1_valid),
    .alloc0          (alloc0),
    .alloc1          (alloc1),
    .alloc_enough    (alloc_enough),
    .alloc_used      (alloc_used),
    .lane_label      (lane_label),
    .above_left_label(above_left_label),
    .above_next_label(above_next_label),
    .enter_next_label(enter_next_label),
    .class0          (class0),
    .class1          (class1),
    .root0           (root0),
    .root1           (root1),
    .op0_valid       (op0_valid),
    .op0_new         (op0_new),
    .op0_label       (op0_label),
    .op0_record      (op0_record),
    .op1_valid       (op1_valid),
    .op1_new         (op1_new),
    .op1_label       (op1_label),
    .op1_record      (op1_record)
  );

  // Keep the classes of the labeled beat, and find its unions one clock later off the labeling path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_label <= '0;
      last_class0 <= '0;
      last_class1 <= '0;
      last_root0 <= '0;
      last_root1 <= '0;
    end else begin
      last_valid <= fire;
      if (fire) begin
        last_label <= node_label;
        last_class0 <= class0;
        last_class1 <= class1;
        last_root0 <= root0;
        last_root1 <= root1;
      end
    end
  end

  label_union #(.SW(LW)) u_union (
    .beat_valid     (last_valid),
    .node_label     (last_label),
    .class0         (last_class0),
    .class1         (last_class1),
    .root0          (last_root0),
    .root1          (last_root1),
    .union0_valid   (union0_valid),
    .union0_from    (union0_from),
    .union1_valid   (union1_valid),
    .union1_from    (union1_from),
    .union_to       (union_to),
    .union_to_second(union_to_second)
  );

  // Stall a beat only when the allocator is short of label and slot pairs
  assign fire = head_valid && alloc_enough;

  // Take unions to the merge table one clock late, and to the slot table one more clock later; the slot of the
  // surviving root is the one that its engine looked up for the same beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_union0 <= 1'b0;
      late_union1 <= 1'b0;
      late_union0_from <= '0;
      late_union1_from <= '0;
      late_union_to_second <= 1'b0;
      slot_union0 <= 1'b0;
      slot_union1 <= 1'b0;
      slot_union0_label <= '0;
      slot_union1_label <= '0;
      slot_union_to <= '0;
    end else begin
      late_union0 <= union0_valid;
      late_union1 <= union1_valid;
      late_union0_from <= union0_from;
      late_union1_from <= union1_from;
      late_union_to_second <= union_to_second;
      slot_union0 <= late_union0;
      slot_union1 <= late_union1;
      slot_union0_label <= late_union0_from;
      slot_union1_label <= late_union1_from;
      slot_union_to <= late_union_to_second ? stage1_slot : stage0_slot;
    end
  end

  label_merge_table #(.SLOTS(SLOTS), .SW(SW), .LW(LW)) u_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot_free     (slot_free),
    .alloc0_valid  (alloc0_valid),
    .alloc1_valid  (alloc1_valid),
    .alloc0        (alloc0),
    .alloc1        (alloc1),
    .alloc_used    (fire ? alloc_used : 2'd0),
    .take_odd      (beat_row[0]),
    .reserve0_valid(reserve0_valid),
    .reserve0_slot (reserve0_slot),
    .reserve0_label(reserve0_label),
    .reserve1_valid(reserve1_valid),
    .reserve1_slot (reserve1_slot),
    .reserve1_label(reserve1_label),
    .seen0_valid   (issue0_valid),
    .seen0_label   (issue0_label),
    .seen0_odd     (issue0_odd),
    .seen1_valid   (issue1_valid),
    .seen1_label   (issue1_label),
    .seen1_odd     (issue1_odd),
    .union0_valid  (late_union0),
    .union0_from   (late_union0_from),
    .union1_valid  (late_union1),
    .union1_from   (late_union1_from),
    .release_valid (release_valid),
    .release_label (release_label),
    .row_done      (row_done),
    .frame_done    (frame_done),
    .list_end      (list_end),
    .scans_done    (scans_done),
    .final_done    (final_done),
    .final_capture (final_capture),
    .scan_valid    (scan_valid),
    .scan_group    (scan_group),
    .scan_bits     (scan_bits)
  );

  label_slot_table #(.SLOTS(SLOTS), .SW(SW), .LW(LW)) u_slots (
    .clk           (clk),
    .rst_n         (rst_n),
    .reserve0_valid(reserve0_valid),
    .reserve0_slot (reserve0_slot),
    .reserve0_label(reserve0_label),
    .reserve1_valid(reserve1_valid),
    .reserve1_slot (reserve1_slot),
    .reserve1_label(reserve1_label),
    .lookup0_label (issue0_label),
    .lookup0_slot  (lookup0_slot),
    .lookup1_label (issue1_label),
    .lookup1_slot  (lookup1_slot),
    .union0_valid  (slot_union0),
    .union0_label  (slot_union0_label),
    .union1_valid  (slot_union1),
    .union1_label  (slot_union1_label),
    .union_to      (slot_union_to),
    .union0_from   (slot_union0_from),
    .union1_from   (slot_union1_from),
    .scan_valid    (scan_valid),
    .scan_group    (scan_group),
    .scan_bits     (scan_bits),
    .pick_valid    (pick_valid),
    .pick_fold     (pick_fold),
    .pick_slot     (pick_slot),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .release_label (release_label),
    .parent_slot   (drain_slot),
    .parent        (parent),
    .slot_free     (slot_free),
    .closed_slot   (closed_slot),
    .fold_ready    (fold_ready),
    .any_retired   (any_retired),
    .any_busy      (any_busy)
  );

  // Update records in two engines
  label_update_engine #(.SW(SW), .LW(LW)) u_engine0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .op_valid    (fire && op0_valid),
    .op_new      (op0_new),
    .op_odd      (beat_row[0]),
    .op_label    (op0_label),
    .op_record   (op0_record),
    .issue_valid (issue0_valid),
    .issue_odd   (issue0_odd),
    .issue_label (issue0_label),
    .lookup_slot (lookup0_slot),
    .stage_valid (stage0_valid),
    .stage_slot  (stage0_slot),
    .fold_valid  (fold_valid),
    .fold_alone  (1'b0),
    .fold_slot   (fold_slot),
    .fold_record (fold_record),
    .fold_hit    (fold_hit0),
    .fold_busy   (fold_busy0),
    .busy        (engine0_busy),
    .read_slot   (read0_slot),
    .read_record (read0_record),
    .other_valid (write1_valid),
    .other_slot  (write1_slot),
    .other_record(write1_record),
    .write_valid (write0_valid),
    .write_slot  (write0_slot),
    .write_record(write0_record)
  );

  label_update_engine #(.SW(SW), .LW(LW)) u_engine1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .op_valid    (fire && op1_valid),
    .op_new      (op1_new),
    .op_odd      (beat_row[0]),
    .op_label    (op1_label),
    .op_record   (op1_record),
    .issue_valid (issue1_valid),
    .issue_odd   (issue1_odd),
    .issue_label (issue1_label),
    .lookup_slot (lookup1_slot),
    .stage_valid (stage1_valid),
    .stage_slot  (stage1_slot),
    .fold_valid  (fold_valid),
    .fold_alone  (fold_alone1),
    .fold_slot   (fold_slot),
    .fold_record (fold_record),
    .fold_hit    (fold_hit1),
    .fold_busy   (fold_busy1),
    .busy        (engine1_busy),
    .read_slot   (read1_slot),
    .read_record (read1_record),
    .other_valid (write0_valid),
    .other_slot  (write0_slot),
    .other_record(write0_record),
    .write_valid (write1_valid),
    .write_slot  (write1_slot),
    .write_record(write1_record)
  );

  label_record_file #(.SLOTS(SLOTS), .SW(SW)) u_records (
    .clk          (clk),
    .rst_n        (rst_n),
    .write0_valid (write0_valid),
    .write0_slot  (write0_slot),
    .write0_record(write0_record),
    .write1_valid (write1_valid),
    .write1_slot  (write1_slot),
    .write1_record(write1_record),
    .read0_slot   (read0_slot),
    .read0_record (read0_record),
    .read1_slot   (read1_slot),
    .read1_record (read1_record),
    .read2_slot   (drain_slot),
    .read2_record (drain_record),
    .drain_row    (drain_row),
    .ends_on_row  (ends_on_row)
  );

  // Mark a row end in the clock in which the unions of its last beat go into the merge table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_issue <= 1'b0;
      row_done <= 1'b0;
      frame_issue <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      row_issue <= pop && beat_row_last;
      row_done <= row_issue;
      frame_issue <= pop && beat_frame_last;
      frame_done <= frame_issue;
    end
  end

  // After the final capture a closed or retired label is freed in the clock in which its slot is released, so no
  // label is busy once the slots are free and no read is left
  assign labeling_idle = !head_valid && !tail_valid && !last_valid && !late_union0 && !slot_union0
                      && !engine0_busy && !engine1_busy;

  label_closure #(.SLOTS(SLOTS), .SW(SW)) u_closure (
    .clk           (clk),
    .rst_n         (rst_n),
    .scans_done    (scans_done),
    .final_done    (final_done),
    .labeling_idle (labeling_idle),
    .closed        (closed_slot),
    .fold_ready    (fold_ready),
    .any_retired   (any_retired),
    .any_busy      (any_busy),
    .drain_row     (drain_row),
    .ends_on_row   (ends_on_row),
    .pick_valid    (pick_valid),
    .pick_fold     (pick_fold),
    .pick_slot     (pick_slot),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .read_slot     (drain_slot),
    .read_record   (drain_record),
    .parent        (parent),
    .union0_valid  (slot_union0),
    .union0_from   (slot_union0_from),
    .union0_to     (slot_union_to),
    .union1_valid  (slot_union1),
    .union1_from   (slot_union1_from),
    .union1_to     (slot_union_to),
    .stage1_valid  (stage1_valid),
    .fold_hit0     (fold_hit0),
    .fold_hit1     (fold_hit1),
    .engine_folding(fold_busy0 || fold_busy1),
    .union_pending (union0_valid || late_union0 || slot_union0),
    .fold_valid    (fold_valid),
    .fold_alone1   (fold_alone1),
    .fold_slot     (fold_slot),
    .fold_record   (fold_record),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .list_end      (list_end)
  );

endmodule
