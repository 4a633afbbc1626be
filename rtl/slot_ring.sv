// Scan shift slot ring

module slot_ring
  import obstacle_pkg::*;
(
  input  logic               test_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  output logic [REGIONS-1:0] slot
);

  localparam logic [REGIONS-1:0] FIRST_SLOT = REGIONS'(1);

  // Hold slot 0 outside shift, rotate one region per test clock in shift
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= FIRST_SLOT;
    end else if (!scan_en) begin
      slot <= FIRST_SLOT;
    end else begin
      slot <= {slot[REGIONS-2:0], slot[REGIONS-1]};
    end
  end

endmodule
