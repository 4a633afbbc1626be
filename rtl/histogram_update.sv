// Histogram bin update

module histogram_update
  import obstacle_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  // count and top row of each bank, bank 0 lowest
  input  logic [83:0]  read_words,
  input  logic [3:0]   select_bank,
  input  logic         select_last,
  input  logic         select_previous,
  input  logic         pixel,
  input  logic [10:0]  row,
  output logic [31:0]  write_data
);

  logic [20:0] last_word;
  logic [20:0] previous_word;
  logic [20:0] source;
  logic [9:0]  count;
  logic [10:0] top;
  logic [9:0]  count_next;
  logic [10:0] top_next;

  // Select newest copy of the bin
  always_comb begin
    source = ({21{select_last}} & last_word) | ({21{select_previous}} & previous_word);
    for (int b = 0; b < BANKS; b++) begin
      source = source | ({21{select_bank[b]}} & read_words[21 * b +: 21]);
    end
  end

  assign count = source[20:11];
  assign top = source[10:0];

  // Count with saturation and move rows
  assign count_next = (count == 10'(COUNT_MAX)) ? count : count + 10'd1;
  assign top_next = (count == '0) ? row : top;
  assign write_data = pixel ? {count_next, top_next, row} : '0;

  // Keep the last two written words for forwarding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_word <= '0;
      previous_word <= '0;
    end else begin
      last_word <= {count_next, top_next};
      previous_word <= last_word;
    end
  end

endmodule
