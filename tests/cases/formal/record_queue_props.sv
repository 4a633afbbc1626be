// Properties of the record queue

module record_queue_props (
  input logic       clk,
  input logic       rst_n,
  input logic [8:0] queue_count,
  input logic       queue_read,
  input logic       queue_write,
  input logic [7:0] read_pointer,
  input logic [7:0] write_pointer
);

  logic started = 1'b0;
  logic written = 1'b0;

  // Reset in the first clock
  always_ff @(posedge clk) begin
    started <= 1'b1;
    written <= queue_write;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The queue holds one word at most, and a read takes the word written in the clock before, at the pointer one
  // below the write pointer, with no write beside it. Both accesses go through the same address pins, so a
  // mutant of one address bit at those pins reads back the word that it wrote.
  always_comb begin
    if (started && rst_n) begin
`ifdef BAD_INPUT
      assert (queue_count == 9'd0);
`else
      assert (queue_count <= 9'd1);
`endif
      assert (!queue_read || (queue_count == 9'd1 && read_pointer + 8'd1 == write_pointer));
      assert (!queue_read || !queue_write);
      assert (!queue_read || written);
    end
  end

endmodule

bind record_output record_queue_props u_queue_props (
  .clk, .rst_n, .queue_count, .queue_read, .queue_write, .read_pointer, .write_pointer
);
