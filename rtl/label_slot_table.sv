// Record slot states and fold targets

module label_slot_table
  import obstacle_pkg::*;
#(
  parameter int SLOTS = RECORD_SLOTS,
  parameter int SW = $clog2(RECORD_SLOTS),
  parameter int LW = $clog2(LABELS)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  reserve0_valid,
  input  logic [SW-1:0]         reserve0_slot,
  input  logic [LW-1:0]         reserve0_label,
  input  logic                  reserve1_valid,
  input  logic [SW-1:0]         reserve1_slot,
  input  logic [LW-1:0]         reserve1_label,

  input  logic [LW-1:0]         lookup0_label,
  output logic [SW-1:0]         lookup0_slot,
  input  logic [LW-1:0]         lookup1_label,
  output logic [SW-1:0]         lookup1_slot,

  input  logic                  union0_valid,
  input  logic [LW-1:0]         union0_label,
  input  logic                  union1_valid,
  input  logic [LW-1:0]         union1_label,
  input  logic [SW-1:0]         union_to,
  output logic [SW-1:0]         union0_from,
  output logic [SW-1:0]         union1_from,

  input  logic                  scan_valid,
  input  logic [2:0]            scan_group,
  input  logic [15:0]           scan_bits,

  input  logic                  pick_valid,
  input  logic                  pick_fold,
  input  logic [SW-1:0]         pick_slot,
  input  logic                  release_valid,
  input  logic [SW-1:0]         release_slot,
  output logic [LW-1:0]         release_label,

  input  logic [SW-1:0]         parent_slot,
  output logic [SW-1:0]         parent,

  output logic [SLOTS-1:0]      slot_free,
  output logic [SLOTS-1:0]      closed_slot,
  output logic [SLOTS-1:0]      fold_ready,
  output logic                  any_retired,
  output logic                  any_busy
);

  logic [SLOTS-1:0]           held;
  logic [SLOTS-1:0]           retired;
  logic [SLOTS-1:0]           aged;
  logic [SLOTS-1:0]           settled;
  logic [SLOTS-1:0]           closed;
  logic [SLOTS-1:0]           draining;
  logic [SLOTS-1:0][SW-1:0]   fold_to;
  logic [SLOTS-1:0][LW-1:0]   owner;
  logic [SLOTS-1:0]           close_mark;
  logic [SLOTS-1:0]           match0;
  logic [SLOTS-1:0]           match1;
  logic [SLOTS-1:0]           retire0;
  logic [SLOTS-1:0]           retire1;

  function automatic logic [SW-1:0] slot_index(input logic [SLOTS-1:0] onehot);
    slot_index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (onehot[s]) begin
        slot_index = slot_index | SW'(s);
      end
    end
  endfunction

  // Find the slot of a live label by its owner; a held slot belongs to a reserved or root label, and
  // no two held slots have the same owner
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      match0[s] = held[s] && owner[s] == lookup0_label;
      match1[s] = held[s] && owner[s] == lookup1_label;
      retire0[s] = union0_valid && held[s] && owner[s] == union0_label;
      retire1[s] = union1_valid && held[s] && owner[s] == union1_label;
    end
  end

  assign lookup0_slot = slot_index(match0);
  assign lookup1_slot = slot_index(match1);
  assign union0_from = slot_index(retire0);
  assign union1_from = slot_index(retire1);

  // Close the slots whose owners the closure scan takes in this clock
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      close_mark[s] = scan_valid && held[s] && owner[s][LW-1:4] == scan_group && scan_bits[owner[s][3:0]];
    end
  end

  // Step every slot through held, retired or closed, draining and free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      retired <= '0;
      aged <= '0;
      settled <= '0;
      closed <= '0;
      draining <= '0;
      fold_to <= '0;
      owner <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        logic reserve0;
        logic reserve1;
        logic picked;
        reserve0 = reserve0_valid && reserve0_slot == SW'(s);
        reserve1 = reserve1_valid && reserve1_slot == SW'(s);
        picked = pick_valid && pick_slot == SW'(s);
        held[s] <= (held[s] | reserve0 | reserve1) & !retire0[s] & !retire1[s] & !close_mark[s];
        retired[s] <= (retired[s] | retire0[s] | retire1[s]) & !(picked && pick_fold);
        aged[s] <= retired[s] & !(picked && pick_fold);
        settled[s] <= aged[s] & !(picked && pick_fold);
        closed[s] <= (closed[s] | close_mark[s]) & !(picked && !pick_fold);
        draining[s] <= (draining[s] | picked) & !(release_valid && release_slot == SW'(s));
        if (reserve0) begin
          owner[s] <= reserve0_label;
        end else if (reserve1) begin
          owner[s] <= reserve1_label;
        end
        if (retire0[s] || retire1[s]) begin
          fold_to[s] <= union_to;
        end else if ((union0_valid && fold_to[s] == union0_from) || (union1_valid && fold_to[s] == union1_from)) begin
          fold_to[s] <= union_to;
        end
      end
    end
  end

  assign parent = fold_to[parent_slot];
  assign release_label = owner[release_slot];
  assign slot_free = ~(held | retired | closed | draining);
  assign closed_slot = closed;
  // Fold a retired slot two clocks after it was retired, once every update and fold on its way to it has landed
  assign fold_ready = retired & aged & settled;
  assign any_retired = |retired;
  assign any_busy = |(retired | closed | draining);

endmodule
