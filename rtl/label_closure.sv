// Blob closure, folds and record hand-over

module label_closure
  import obstacle_pkg::*;
#(
  parameter int SLOTS = RECORD_SLOTS,
  parameter int SW = $clog2(RECORD_SLOTS)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [7:0]            scans_done,
  input  logic                  final_done,
  input  logic                  labeling_idle,

  input  logic [SLOTS-1:0]      closed,
  input  logic [SLOTS-1:0]      fold_ready,
  input  logic                  any_retired,
  input  logic                  any_busy,
  output logic [6:0]            drain_row,
  input  logic [SLOTS-1:0]      ends_on_row,

  output logic                  pick_valid,
  output logic                  pick_fold,
  output logic [SW-1:0]         pick_slot,
  output logic                  release_valid,
  output logic [SW-1:0]         release_slot,
  output logic [SW-1:0]         read_slot,
  input  logic [63:0]           read_record,
  input  logic [SW-1:0]         parent,

  input  logic                  union0_valid,
  input  logic [SW-1:0]         union0_from,
  input  logic [SW-1:0]         union0_to,
  input  logic                  union1_valid,
  input  logic [SW-1:0]         union1_from,
  input  logic [SW-1:0]         union1_to,

  input  logic                  stage1_valid,
  input  logic                  fold_hit0,
  input  logic                  fold_hit1,
  input  logic                  engine_folding,
  input  logic                  union_pending,
  output logic                  fold_valid,
  output logic                  fold_alone1,
  output logic [SW-1:0]         fold_slot,
  output logic [63:0]           fold_record,

  output logic                  rec_valid,
  input  logic                  rec_ready,
  output logic [63:0]           rec_data,
  output logic                  list_end
);

  logic             advance;
  logic [SLOTS-1:0] candidates;
  logic [SLOTS-1:0] fold_first;
  logic [SLOTS-1:0] close_first;
  logic             folding;

  logic             read_valid;
  logic             read_fold;
  logic             read_advance;
  logic             read_open;
  logic             fold_taken;
  logic             fold_open;
  logic             output_open;
  logic [SW-1:0]    parent_renamed;
  logic [SW-1:0]    fold_renamed;
  logic             done;

  function automatic logic [SW-1:0] encode(input logic [SLOTS-1:0] onehot);
    encode = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (onehot[s]) begin
        encode = encode | SW'(s);
      end
    end
  endfunction

  // Send the closed records of the drain row, and move on once the closure of the next row has ended
  assign candidates = closed & ends_on_row;
  assign advance = !(|candidates) && (final_done || 8'(drain_row) + 8'd2 <= scans_done);
  assign fold_first = fold_ready & (~fold_ready + 1'b1);
  assign close_first = candidates & (~candidates + 1'b1);

  // Fold retired records first, and close nothing from the clock a union is found until its fold is written,
  // because a fold never moves a root's last row but may still add to a root of the drain row
  assign folding = union_pending || any_retired || (read_valid && read_fold) || fold_valid || engine_folding;

  assign output_open = !rec_valid || rec_ready;
  assign fold_open = !fold_valid || fold_taken;
  assign read_advance = read_valid && (read_fold ? fold_open : output_open);
  assign read_open = !read_valid || read_advance;

  always_comb begin
    pick_valid = 1'b0;
    pick_fold = 1'b0;
    pick_slot = '0;
    if (read_open && |fold_ready) begin
      pick_valid = 1'b1;
      pick_fold = 1'b1;
      pick_slot = encode(fold_first);
    end else if (read_open && !folding && |candidates) begin
      pick_valid = 1'b1;
      pick_slot = encode(close_first);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_row <= 7'd0;
      list_end <= 1'b0;
    end else begin
      list_end <= done;
      if (done || list_end) begin
        drain_row <= 7'd0;
      end else if (advance && drain_row != 7'(MAP_ROWS - 1)) begin
        drain_row <= drain_row + 7'd1;
      end
    end
  end

  // Read the picked record through an engine port that is idle, then free its slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_fold <= 1'b0;
      read_slot <= '0;
    end else if (read_open) begin
      read_valid <= pick_valid;
      if (pick_valid) begin
        read_fold <= pick_fold;
        read_slot <= pick_slot;
      end
    end
  end

  assign release_valid = read_advance;
  assign release_slot = read_slot;

  // Keep fold targets flat across the unions of this clock
  always_comb begin
    parent_renamed = parent;
    if (union0_valid && parent == union0_from) begin
      parent_renamed = union0_to;
    end else if (union1_valid && parent == union1_from) begin
      parent_renamed = union1_to;
    end
    fold_renamed = fold_slot;
    if (union0_valid && fold_slot == union0_from) begin
      fold_renamed = union0_to;
    end else if (union1_valid && fold_slot == union1_from) begin
      fold_renamed = union1_to;
    end
  end

  // Join a fold to an update of the same slot, or give it to engine 1 when that engine is idle
  assign fold_alone1 = fold_valid && !fold_hit0 && !stage1_valid;
  assign fold_taken = fold_hit0 || fold_hit1 || fold_alone1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
      fold_slot <= '0;
      fold_record <= '0;
    end else begin
      if (read_advance && read_fold) begin
        fold_valid <= 1'b1;
        fold_slot <= parent_renamed;
        fold_record <= read_record;
      end else begin
        if (fold_taken) begin
          fold_valid <= 1'b0;
        end
        fold_slot <= fold_renamed;
      end
    end
  end

  // Hand closed records over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_data <= '0;
    end else begin
      if (read_advance && !read_fold) begin
        rec_valid <= 1'b1;
        rec_data <= read_record;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
    end
  end

  // End the list when every blob of the frame has been handed over; the merge table clears its final flag with
  // the list end pulse, one clock after this decision
  assign done = final_done && !list_end && labeling_idle && !any_busy && !read_valid && !fold_valid && output_open;

endmodule
