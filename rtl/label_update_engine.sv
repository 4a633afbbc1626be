// Record read-modify-write engine

module label_update_engine
  import obstacle_pkg::*;
#(
  parameter int SW = $clog2(RECORD_SLOTS),
  parameter int LW = $clog2(LABELS)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  op_valid,
  input  logic                  op_new,
  input  logic                  op_odd,
  input  logic [LW-1:0]         op_label,
  input  logic [63:0]           op_record,

  output logic                  issue_valid,
  output logic                  issue_odd,
  output logic [LW-1:0]         issue_label,
  input  logic [SW-1:0]         lookup_slot,

  output logic                  stage_valid,
  output logic [SW-1:0]         stage_slot,
  input  logic                  fold_valid,
  input  logic                  fold_alone,
  input  logic [SW-1:0]         fold_slot,
  input  logic [63:0]           fold_record,
  output logic                  fold_hit,
  output logic                  fold_busy,
  output logic                  busy,

  output logic [SW-1:0]         read_slot,
  input  logic [63:0]           read_record,
  input  logic                  other_valid,
  input  logic [SW-1:0]         other_slot,
  input  logic [63:0]           other_record,

  output logic                  write_valid,
  output logic [SW-1:0]         write_slot,
  output logic [63:0]           write_record
);

  logic          issue_new;
  logic [63:0]   issue_record;

  logic          stage_new;
  logic [63:0]   stage_record;

  logic [63:0]   op_with_fold;
  logic [63:0]   contribution;
  logic          read_valid;
  logic          read_new;
  logic          read_fold;
  logic [63:0]   read_contribution;
  logic [63:0]   base;

  logic          update_valid;
  logic          update_new;
  logic          update_fold;
  logic [SW-1:0] update_slot;
  logic [63:0]   update_base;
  logic [63:0]   update_contribution;
  logic [63:0]   update_merged;

  // Issue stage: register the labeled update, its slot is looked up from the label
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_new <= 1'b0;
      issue_odd <= 1'b0;
      issue_label <= '0;
      issue_record <= '0;
    end else begin
      issue_valid <= op_valid;
      if (op_valid) begin
        issue_new <= op_new;
        issue_odd <= op_odd;
        issue_label <= op_label;
        issue_record <= op_record;
      end
    end
  end

  // Join stage: a waiting fold joins an update of its slot, or runs alone in an idle engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_new <= 1'b0;
      stage_slot <= '0;
      stage_record <= '0;
    end else begin
      stage_valid <= issue_valid;
      if (issue_valid) begin
        stage_new <= issue_new;
        stage_slot <= lookup_slot;
        stage_record <= issue_record;
      end
    end
  end

  assign fold_hit = fold_valid && stage_valid && stage_slot == fold_slot;

  label_record_combine u_fold_combine (
    .first (stage_record),
    .second(fold_record),
    .merged(op_with_fold)
  );

  assign contribution = !stage_valid ? fold_record : fold_hit ? op_with_fold : stage_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_new <= 1'b0;
      read_fold <= 1'b0;
      read_slot <= '0;
      read_contribution <= '0;
    end else begin
      read_valid <= stage_valid || fold_alone;
      read_fold <= fold_hit || fold_alone;
      if (stage_valid || fold_alone) begin
        read_new <= stage_valid && stage_new;
        read_slot <= stage_valid ? stage_slot : fold_slot;
        read_contribution <= contribution;
      end
    end
  end

  // Read stage: forward a record that is written in this clock

  always_comb begin
    if (write_valid && write_slot == read_slot) begin
      base = write_record;
    end else if (other_valid && other_slot == read_slot) begin
      base = other_record;
    end else begin
      base = read_record;
    end
  end

  // Update stage: merge and write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_new <= 1'b0;
      update_fold <= 1'b0;
      update_slot <= '0;
      update_base <= '0;
      update_contribution <= '0;
    end else begin
      update_valid <= read_valid;
      update_fold <= read_valid && read_fold;
      if (read_valid) begin
        update_new <= read_new;
        update_slot <= read_slot;
        update_base <= base;
        update_contribution <= read_contribution;
      end
    end
  end

  label_record_combine u_update_combine (
    .first (update_base),
    .second(update_contribution),
    .merged(update_merged)
  );

  assign write_valid = update_valid;
  assign write_slot = update_slot;
  assign write_record = update_new ? update_contribution : update_merged;
  assign fold_busy = (read_valid && read_fold) || update_fold;
  assign busy = issue_valid || stage_valid || read_valid || update_valid;

endmodule
