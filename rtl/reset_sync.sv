// Reset release synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      sync_rst_n <= first_stage;
    end
  end

endmodule
