// Miter for read_fold with and without its reset

module read_fold_miter
  import obstacle_pkg::*;
#(
  parameter int SLOTS = RECORD_SLOTS,
  parameter int SW = $clog2(RECORD_SLOTS)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       scans_done,
  input  logic             final_done,
  input  logic             labeling_idle,
  input  logic [SLOTS-1:0] closed,
  input  logic [SLOTS-1:0] fold_ready,
  input  logic             any_retired,
  input  logic             any_busy,
  input  logic [SLOTS-1:0] ends_on_row,
  input  logic [63:0]      read_record,
  input  logic [SW-1:0]    parent,
  input  logic             union0_valid,
  input  logic [SW-1:0]    union0_from,
  input  logic [SW-1:0]    union0_to,
  input  logic             union1_valid,
  input  logic [SW-1:0]    union1_from,
  input  logic [SW-1:0]    union1_to,
  input  logic             stage1_valid,
  input  logic             fold_hit0,
  input  logic             fold_hit1,
  input  logic             engine_folding,
  input  logic             union_pending,
  input  logic             rec_ready
);

  // Outputs of both copies
  typedef struct packed {
    logic [6:0]    drain_row;
    logic          pick_valid;
    logic          pick_fold;
    logic [SW-1:0] pick_slot;
    logic          release_valid;
    logic [SW-1:0] release_slot;
    logic [SW-1:0] read_slot;
    logic          fold_valid;
    logic          fold_alone1;
    logic [SW-1:0] fold_slot;
    logic [63:0]   fold_record;
    logic          rec_valid;
    logic [63:0]   rec_data;
    logic          list_end;
  } outputs_t;

  outputs_t reference;
  outputs_t mutant;

  label_closure #(.SLOTS(SLOTS), .SW(SW)) u_reference (
    .clk, .rst_n, .scans_done, .final_done, .labeling_idle, .closed, .fold_ready, .any_retired, .any_busy,
    .drain_row(reference.drain_row), .ends_on_row,
    .pick_valid(reference.pick_valid), .pick_fold(reference.pick_fold), .pick_slot(reference.pick_slot),
    .release_valid(reference.release_valid), .release_slot(reference.release_slot),
    .read_slot(reference.read_slot), .read_record, .parent,
    .union0_valid, .union0_from, .union0_to, .union1_valid, .union1_from, .union1_to,
    .stage1_valid, .fold_hit0, .fold_hit1, .engine_folding, .union_pending,
    .fold_valid(reference.fold_valid), .fold_alone1(reference.fold_alone1), .fold_slot(reference.fold_slot),
    .fold_record(reference.fold_record),
    .rec_valid(reference.rec_valid), .rec_ready, .rec_data(reference.rec_data), .list_end(reference.list_end)
  );

  label_closure_mutant #(.SLOTS(SLOTS), .SW(SW)) u_mutant (
    .clk, .rst_n, .scans_done, .final_done, .labeling_idle, .closed, .fold_ready, .any_retired, .any_busy,
    .drain_row(mutant.drain_row), .ends_on_row,
    .pick_valid(mutant.pick_valid), .pick_fold(mutant.pick_fold), .pick_slot(mutant.pick_slot),
    .release_valid(mutant.release_valid), .release_slot(mutant.release_slot),
    .read_slot(mutant.read_slot), .read_record, .parent,
    .union0_valid, .union0_from, .union0_to, .union1_valid, .union1_from, .union1_to,
    .stage1_valid, .fold_hit0, .fold_hit1, .engine_folding, .union_pending,
    .fold_valid(mutant.fold_valid), .fold_alone1(mutant.fold_alone1), .fold_slot(mutant.fold_slot),
    .fold_record(mutant.fold_record),
    .rec_valid(mutant.rec_valid), .rec_ready, .rec_data(mutant.rec_data), .list_end(mutant.list_end)
  );

  // Reset both copies in the first clock
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Compare the outputs, and the registers that induction needs
  always_comb begin
    if (started) begin
      assert (reference == mutant);
      assert (u_reference.read_valid == u_mutant.read_valid);
      assert (!u_reference.read_valid || u_reference.read_fold == u_mutant.read_fold);
    end
  end

endmodule
