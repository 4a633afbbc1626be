// Blob record merge

module label_record_combine (
  input  logic [63:0] first,
  input  logic [63:0] second,
  output logic [63:0] merged
);

  logic [5:0]  col_min;
  logic [5:0]  col_max;
  logic [6:0]  disp_min;
  logic [6:0]  disp_max;
  logic [10:0] row_top;
  logic [10:0] row_bottom;
  logic [16:0] mass_sum;
  logic [15:0] mass;

  // Take extents field by field
  assign col_min    = first[63:58] < second[63:58] ? first[63:58] : second[63:58];
  assign col_max    = first[57:52] > second[57:52] ? first[57:52] : second[57:52];
  assign disp_min   = first[51:45] < second[51:45] ? first[51:45] : second[51:45];
  assign disp_max   = first[44:38] > second[44:38] ? first[44:38] : second[44:38];
  assign row_top    = first[37:27] < second[37:27] ? first[37:27] : second[37:27];
  assign row_bottom = first[26:16] > second[26:16] ? first[26:16] : second[26:16];

  // Saturate the mass at 65535
  assign mass_sum = {1'b0, first[15:0]} + {1'b0, second[15:0]};
  assign mass     = mass_sum[16] ? 16'hFFFF : mass_sum[15:0];

  assign merged = {col_min, col_max, disp_min, disp_max, row_top, row_bottom, mass};

endmodule
