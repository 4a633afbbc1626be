// Live slot states and fold targets

module label_slot_table
  import obstacle_pkg::*;
#(
  parameter int SLOTS = LIVE_SLOTS,
  parameter int SW = $clog2(LIVE_SLOTS)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  output logic                  alloc0_valid,
  output logic                  alloc1_valid,
  output logic [SW-1:0]         alloc0,
  output logic [SW-1:0]         alloc1,
  input  logic [1:0]            alloc_used,

  input  logic                  union0_valid,
  input  logic [SW-1:0]         union0_from,
  input  logic [SW-1:0]         union0_to,
  input  logic                  union1_valid,
  input  logic [SW-1:0]         union1_from,
  input  logic [SW-1:0]         union1_to,

  input  logic                  pick_valid,
  input  logic                  pick_fold,
  input  logic [SW-1:0]         pick_slot,
  input  logic                  release_valid,
  input  logic [SW-1:0]         release_slot,

  input  logic [SW-1:0]         parent_slot,
  output logic [SW-1:0]         parent,

  output logic [SLOTS-1:0]      settled_root,
  output logic [SLOTS-1:0]      fold_ready,
  output logic                  any_retired,
  output logic                  any_busy
);

  logic [SLOTS-1:0]           reserved;
  logic [SLOTS-1:0]           root;
  logic [SLOTS-1:0]           young;
  logic [SLOTS-1:0]           settled;
  logic [SLOTS-1:0]           retired;
  logic [SLOTS-1:0]           aged;
  logic [SLOTS-1:0]           draining;
  logic [SLOTS-1:0][SW-1:0]   fold_to;
  logic [SLOTS-1:0]           free;
  logic [SLOTS-1:0]           first_free;
  logic [SLOTS-1:0]           second_free;
  logic [SW-1:0]              first_slot;
  logic [SW-1:0]              second_slot;
  logic                       next0_valid;
  logic                       next1_valid;
  logic [SW-1:0]              next0;
  logic [SW-1:0]              next1;
  logic [SLOTS-1:0]           take;
  logic [SLOTS-1:0]           reserve;

  function automatic logic [SW-1:0] encode(input logic [SLOTS-1:0] onehot);
    encode = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (onehot[s]) begin
        encode = encode | SW'(s);
      end
    end
  endfunction

  assign free = ~(reserved | root | retired | draining);
  assign first_free = free & (~free + 1'b1);
  assign second_free = (free & ~first_free) & (~(free & ~first_free) + 1'b1);
  assign first_slot = encode(first_free);
  assign second_slot = encode(second_free);

  // Hand out reserved slots in order, then refill from the free ones
  always_comb begin
    take = '0;
    next0_valid = alloc0_valid;
    next1_valid = alloc1_valid;
    next0 = alloc0;
    next1 = alloc1;
    for (int s = 0; s < SLOTS; s++) begin
      take[s] = (alloc_used != 2'd0 && alloc0 == SW'(s)) || (alloc_used == 2'd2 && alloc1 == SW'(s));
    end
    if (alloc_used == 2'd1) begin
      next0_valid = alloc1_valid;
      next0 = alloc1;
      next1_valid = 1'b0;
    end else if (alloc_used == 2'd2) begin
      next0_valid = 1'b0;
      next1_valid = 1'b0;
    end
    reserve = '0;
    if (!next0_valid) begin
      next0_valid = |first_free;
      next0 = first_slot;
      next1_valid = |second_free;
      next1 = second_slot;
      reserve = first_free | second_free;
    end else if (!next1_valid) begin
      next1_valid = |first_free;
      next1 = first_slot;
      reserve = first_free;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc0_valid <= 1'b0;
      alloc1_valid <= 1'b0;
      alloc0 <= '0;
      alloc1 <= '0;
    end else begin
      alloc0_valid <= next0_valid;
      alloc1_valid <= next1_valid;
      alloc0 <= next0;
      alloc1 <= next1;
    end
  end

  // Step every slot through reserved, root, retired or draining, and free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      root <= '0;
      retired <= '0;
      aged <= '0;
      young <= '0;
      settled <= '0;
      draining <= '0;
      fold_to <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        logic retire0;
        logic retire1;
        logic picked;
        retire0 = union0_valid && union0_from == SW'(s);
        retire1 = union1_valid && union1_from == SW'(s);
        picked = pick_valid && pick_slot == SW'(s);
        reserved[s] <= (reserved[s] | reserve[s]) & !take[s];
        root[s] <= (root[s] | take[s]) & !retire0 & !retire1 & !(picked && !pick_fold);
        retired[s] <= (retired[s] | retire0 | retire1) & !(picked && pick_fold);
        aged[s] <= retired[s] & !(picked && pick_fold);
        young[s] <= root[s];
        settled[s] <= young[s];
        draining[s] <= (draining[s] | picked) & !(release_valid && release_slot == SW'(s));
        if (retire0) begin
          fold_to[s] <= union0_to;
        end else if (retire1) begin
          fold_to[s] <= union1_to;
        end else if (union0_valid && fold_to[s] == union0_from) begin
          fold_to[s] <= union0_to;
        end else if (union1_valid && fold_to[s] == union1_from) begin
          fold_to[s] <= union1_to;
        end
      end
    end
  end

  assign parent = fold_to[parent_slot];
  // Show a new root to the closure only after its first record write has landed
  assign settled_root = root & settled;
  assign fold_ready = retired & aged;
  assign any_retired = |retired;
  assign any_busy = |(root | retired | draining);

endmodule
