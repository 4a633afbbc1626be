// Region reset select

module reset_mux (
  input  logic sync_rst_n,
  input  logic rst_n,
  input  logic test_mode,
  output logic region_rst_n
);

  // Use the raw reset in test mode, so a shift through the synchronizer never resets the region
  sg13g2_mux2_1 u_mux (
    .A0(sync_rst_n),
    .A1(rst_n),
    .S (test_mode),
    .X (region_rst_n)
  );

endmodule
