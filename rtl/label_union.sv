// Unions of the last labeled beat

module label_union
  import obstacle_pkg::*;
#(
  parameter int SW = $clog2(LABELS)
) (
  input  logic                          beat_valid,
  input  logic [LANES+2:0][SW-1:0]      node_label,
  input  logic [LANES+2:0]              class0,
  input  logic [LANES+2:0]              class1,
  input  logic [SW-1:0]                 root0,
  input  logic [SW-1:0]                 root1,

  output logic                          union0_valid,
  output logic [SW-1:0]                 union0_from,
  output logic                          union1_valid,
  output logic [SW-1:0]                 union1_from,
  output logic [SW-1:0]                 union_to,
  output logic                          union_to_second
);

  localparam int NODES = LANES + 3;

  logic [NODES-1:0]             retire;
  logic [NODES-1:0]             retire_first;
  logic [NODES-1:0]             pick0;
  logic [NODES-1:0]             pick1;

  // Retire every label of a class other than its root
  always_comb begin
    for (int n = 0; n < NODES; n++) begin
      retire[n] = (class0[n] && node_label[n] != root0) || (class1[n] && node_label[n] != root1);
    end
    for (int n = 0; n < NODES; n++) begin
      retire_first[n] = retire[n];
      for (int m = 0; m < n; m++) begin
        retire_first[n] = retire_first[n] & !(retire[m] && node_label[m] == node_label[n]);
      end
    end
    pick0 = retire_first & (~retire_first + 1'b1);
    pick1 = (retire_first & ~pick0) & (~(retire_first & ~pick0) + 1'b1);
  end

  // Report at most two labels; a beat touches at most three roots, so two unions always share their root
  always_comb begin
    union0_valid = beat_valid && |pick0;
    union1_valid = beat_valid && |pick1;
    union0_from = '0;
    union1_from = '0;
    for (int n = 0; n < NODES; n++) begin
      union0_from = union0_from | (pick0[n] ? node_label[n] : '0);
      union1_from = union1_from | (pick1[n] ? node_label[n] : '0);
    end
    union_to_second = !(|(pick0 & class0));
    union_to = union_to_second ? root1 : root0;
  end

endmodule
