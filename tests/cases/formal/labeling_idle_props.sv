// Properties for the terms of labeling_idle

module labeling_idle_props (
  input logic clk,
  input logic rst_n,
  input logic head_valid,
  input logic tail_valid,
  input logic head_frame_last,
  input logic tail_frame_last,
  input logic frame_hold,
  input logic frame_issue,
  input logic frame_done,
  input logic final_pending,
  input logic final_scan,
  input logic last_valid,
  input logic late_union0,
  input logic slot_union0,
  input logic engine0_busy,
  input logic engine1_busy,
  input logic read0_valid,
  input logic update0_valid,
  input logic done,
  input logic final_done,
  input logic list_end,
  input logic any_busy,
  input logic closure_read_valid,
  input logic fold_valid,
  input logic output_open
);

  logic started = 1'b0;
  logic idle_mutant;
  logic frame_closing;

  // Reset in the first clock
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Build labeling_idle as the mutant has it
`ifdef LATE_UNION
  assign idle_mutant = !head_valid && !tail_valid && !last_valid && !slot_union0 && !engine0_busy && !engine1_busy;
`endif
`ifdef ENGINE_BUSY
  assign idle_mutant = !head_valid && !tail_valid && !last_valid && !late_union0 && !slot_union0
                    && !(read0_valid || update0_valid) && !engine1_busy;
`endif

  // The closure's end decision is the same with either labeling_idle, which nothing else reads.
  // The lemmas hold the beat buffer empty from the pop of the frame's last beat to the list end.
  assign frame_closing = frame_issue || frame_done || final_pending || final_scan || final_done;

  always_comb begin
    if (started) begin
      assert (done == (final_done && !list_end && idle_mutant && !any_busy && !closure_read_valid && !fold_valid
                       && output_open));
      assert (!tail_valid || head_valid);
      assert (!(head_valid && head_frame_last) || !tail_valid);
`ifdef BAD_INPUT
      assert (!frame_hold || frame_closing);
`else
      assert (!frame_hold || frame_closing || (head_valid && head_frame_last) || (tail_valid && tail_frame_last));
`endif
      assert (!frame_closing || (frame_hold && !head_valid && !tail_valid));
    end
  end

endmodule

bind blob_labeler labeling_idle_props u_idle_props (
  .clk, .rst_n, .head_valid, .tail_valid, .head_frame_last(beat_frame_last), .tail_frame_last(tail[LANES * 32 + 14]),
  .frame_hold, .frame_issue, .frame_done, .final_pending(u_table.final_pending), .final_scan(u_table.final_scan),
  .last_valid, .late_union0, .slot_union0, .engine0_busy, .engine1_busy,
  .read0_valid(u_engine0.read_valid), .update0_valid(u_engine0.update_valid),
  .done(u_closure.done), .final_done, .list_end(u_closure.list_end), .any_busy,
  .closure_read_valid(u_closure.read_valid), .fold_valid, .output_open(u_closure.output_open)
);
