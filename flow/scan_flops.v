// Scan flip-flop map

(* techmap_celltype = "sg13g2_dfrbpq_1" *)
module scan_flop (
  input  CLK,
  input  D,
  input  RESET_B,
  output Q
);

  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (1'b0),
    .SCE     (1'b0),
    .Q       (Q)
  );

endmodule
