// Label merge table and row-end closure

module label_merge_table
  import obstacle_pkg::*;
#(
  parameter int SLOTS = RECORD_SLOTS,
  parameter int SW = $clog2(RECORD_SLOTS),
  parameter int LW = $clog2(LABELS)
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [SLOTS-1:0]          slot_free,
  output logic                      alloc0_valid,
  output logic                      alloc1_valid,
  output logic [LW-1:0]             alloc0,
  output logic [LW-1:0]             alloc1,
  input  logic [1:0]                alloc_used,
  input  logic                      take_odd,
  output logic                      reserve0_valid,
  output logic [SW-1:0]             reserve0_slot,
  output logic [LW-1:0]             reserve0_label,
  output logic                      reserve1_valid,
  output logic [SW-1:0]             reserve1_slot,
  output logic [LW-1:0]             reserve1_label,

  input  logic                      seen0_valid,
  input  logic [LW-1:0]             seen0_label,
  input  logic                      seen0_odd,
  input  logic                      seen1_valid,
  input  logic [LW-1:0]             seen1_label,
  input  logic                      seen1_odd,

  input  logic                      union0_valid,
  input  logic [LW-1:0]             union0_from,
  input  logic                      union1_valid,
  input  logic [LW-1:0]             union1_from,

  input  logic                      release_valid,
  input  logic [LW-1:0]             release_label,

  input  logic                      row_done,
  input  logic                      frame_done,
  input  logic                      list_end,
  output logic [7:0]                scans_done,
  output logic                      final_done,
  output logic                      final_capture,

  output logic                      scan_valid,
  output logic [2:0]                scan_group,
  output logic [15:0]               scan_bits
);

  logic [LABELS-1:0]            reserved;
  logic [LABELS-1:0]            root;
  logic [LABELS-1:0]            retired;
  logic [LABELS-1:0]            closed;
  logic [1:0][LABELS-1:0]       seen;
  logic [LABELS-1:0][1:0]       retire_age;
  logic [LABELS-1:0]            folded;
  logic [LABELS-1:0]            in_use;
  logic [LABELS-1:0]            allocate;

  logic [LABELS-1:0]            label_free;
  logic [LABELS-1:0]            label_open;
  logic [LABELS-1:0]            label_reversed;
  logic [LABELS-1:0]            lowest_label;
  logic [LABELS-1:0]            highest_reversed;
  logic [LABELS-1:0]            highest_label;
  logic [SLOTS-1:0]             slot_open;
  logic [SLOTS-1:0]             slot_reversed;
  logic [SLOTS-1:0]             lowest_slot;
  logic [SLOTS-1:0]             highest_reversed_slot;
  logic [SLOTS-1:0]             highest_slot;
  // Keep the candidates out of FSM extraction, whose search over their
  // next-state logic did not end in synthesis
  (* fsm_encoding = "none" *) logic                candidate0_valid;
  (* fsm_encoding = "none" *) logic                candidate1_valid;
  (* fsm_encoding = "none" *) logic [LW-1:0]       candidate0_label;
  (* fsm_encoding = "none" *) logic [LW-1:0]       candidate1_label;
  (* fsm_encoding = "none" *) logic [SW-1:0]       candidate0_slot;
  (* fsm_encoding = "none" *) logic [SW-1:0]       candidate1_slot;
  logic [SW-1:0]                alloc0_slot;
  logic [SW-1:0]                alloc1_slot;
  logic                         next0_valid;
  logic                         next1_valid;
  logic [LW-1:0]                next0;
  logic [LW-1:0]                next1;
  logic [SW-1:0]                next0_slot;
  logic [SW-1:0]                next1_slot;
  logic [LABELS-1:0]            take;
  logic [LABELS-1:0]            released;
  logic [LABELS-1:0]            seen_even;
  logic [LABELS-1:0]            seen_odd;

  logic                         row_odd;
  logic                         final_pending;
  logic                         final_scan;
  logic                         scan_busy;
  logic [LABELS-1:0]            retiring;
  logic                         capture;
  logic                         row_capture;
  logic [LABELS-1:0]            closing;
  logic [LABELS-1:0]            scan_close;

  // Decode a label through two predecoded halves, which the per-label logic shares
  function automatic logic [LABELS-1:0] label_decode(input logic valid, input logic [LW-1:0] label);
    logic [LABELS/16-1:0] high;
    logic [15:0]          low;
    high = '0;
    low = '0;
    high[label[LW-1:4]] = valid;
    low[label[3:0]] = 1'b1;
    for (int l = 0; l < LABELS; l++) begin
      label_decode[l] = high[l / 16] & low[l % 16];
    end
  endfunction

  function automatic logic [LW-1:0] label_index(input logic [LABELS-1:0] onehot);
    label_index = '0;
    for (int l = 0; l < LABELS; l++) begin
      if (onehot[l]) begin
        label_index = label_index | LW'(l);
      end
    end
  endfunction

  function automatic logic [SLOTS-1:0] slot_decode(input logic valid, input logic [SW-1:0] slot);
    slot_decode = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_decode[s] = valid && slot == SW'(s);
    end
  endfunction

  function automatic logic [SW-1:0] slot_index(input logic [SLOTS-1:0] onehot);
    slot_index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (onehot[s]) begin
        slot_index = slot_index | SW'(s);
      end
    end
  endfunction

  assign in_use = reserved | root | retired | closed;
  assign label_free = ~in_use;

  // Find the pairs for the next clock
  // The search over 128 labels is a carry chain, so it runs one clock ahead and
  // leaves out this clock's two candidates, whether or not they are reserved:
  // waiting for the labeling's decision put it 0.87 ns over the clock on the
  // routed top. The lowest and the highest open label and slot are found side
  // by side rather than the two lowest one after the other, which took two
  // chains in series. A label or slot freed in one clock can be reserved from
  // the next but one, and a candidate that was not taken from the next but
  // two.
  assign label_open = label_free & ~label_decode(candidate0_valid, candidate0_label)
                      & ~label_decode(candidate1_valid, candidate1_label);
  assign slot_open = slot_free & ~slot_decode(candidate0_valid, candidate0_slot)
                     & ~slot_decode(candidate1_valid, candidate1_slot);
  assign label_reversed = {<<{label_open}};
  assign slot_reversed = {<<{slot_open}};
  assign lowest_label = label_open & (~label_open + 1'b1);
  assign highest_reversed = label_reversed & (~label_reversed + 1'b1);
  assign highest_label = {<<{highest_reversed}};
  assign lowest_slot = slot_open & (~slot_open + 1'b1);
  assign highest_reversed_slot = slot_reversed & (~slot_reversed + 1'b1);
  assign highest_slot = {<<{highest_reversed_slot}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate0_valid <= 1'b0;
      candidate1_valid <= 1'b0;
      candidate0_label <= '0;
      candidate1_label <= '0;
      candidate0_slot <= '0;
      candidate1_slot <= '0;
    end else begin
      candidate0_valid <= |lowest_label && |lowest_slot;
      candidate1_valid <= |(label_open & ~lowest_label) && |(slot_open & ~lowest_slot);
      candidate0_label <= label_index(lowest_label);
      candidate1_label <= label_index(highest_label);
      candidate0_slot <= slot_index(lowest_slot);
      candidate1_slot <= slot_index(highest_slot);
    end
  end

  // Hand out reserved pairs in order, then refill from the free ones; a beat of two lanes holds one run at most,
  // so it needs one pair
  always_comb begin
    take = label_decode(alloc_used != 2'd0, alloc0) | label_decode(alloc_used == 2'd2, alloc1);
    next0_valid = alloc0_valid;
    next1_valid = alloc1_valid;
    next0 = alloc0;
    next1 = alloc1;
    next0_slot = alloc0_slot;
    next1_slot = alloc1_slot;
    if (alloc_used == 2'd1) begin
      next0_valid = alloc1_valid;
      next0 = alloc1;
      next0_slot = alloc1_slot;
      next1_valid = 1'b0;
    end else if (alloc_used == 2'd2) begin
      next0_valid = 1'b0;
      next1_valid = 1'b0;
    end
    reserve0_valid = 1'b0;
    reserve1_valid = 1'b0;
    reserve0_label = candidate0_label;
    reserve0_slot = candidate0_slot;
    reserve1_label = candidate1_label;
    reserve1_slot = candidate1_slot;
    if (!next0_valid) begin
      reserve0_valid = candidate0_valid;
      reserve1_valid = candidate1_valid;
      next0_valid = reserve0_valid;
      next0 = reserve0_label;
      next0_slot = reserve0_slot;
      next1_valid = reserve1_valid;
      next1 = reserve1_label;
      next1_slot = reserve1_slot;
    end else if (!next1_valid && LANES > 2) begin
      reserve0_valid = candidate0_valid;
      next1_valid = reserve0_valid;
      next1 = reserve0_label;
      next1_slot = reserve0_slot;
    end
    if (LANES < 3) begin
      reserve1_valid = 1'b0;
      next1_valid = 1'b0;
    end
    allocate = label_decode(reserve0_valid, reserve0_label) | label_decode(reserve1_valid, reserve1_label);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc0_valid <= 1'b0;
      alloc1_valid <= 1'b0;
      alloc0 <= '0;
      alloc1 <= '0;
      alloc0_slot <= '0;
      alloc1_slot <= '0;
    end else begin
      alloc0_valid <= next0_valid;
      alloc1_valid <= next1_valid;
      alloc0 <= next0;
      alloc1 <= next1;
      alloc0_slot <= next0_slot;
      alloc1_slot <= next1_slot;
    end
  end

  // Capture each row end at once, and the final closure once the scan of row 127 has ended
  assign row_capture = row_done;
  assign final_capture = final_pending && !scan_busy && !row_done;
  assign capture = row_capture || final_capture;

  // A row has at least 15 beats and its closure ends nine clocks after its row end, so no row end meets a scan.
  // The check starts at the first reset, since the registers hold any value before it in gate-level runs.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always @(negedge rst_n) reset_seen = 1'b1;
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(row_done && scan_busy));
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_odd <= 1'b0;
      final_pending <= 1'b0;
      final_scan <= 1'b0;
      final_done <= 1'b0;
      scans_done <= 8'd0;
      scan_busy <= 1'b0;
      scan_group <= 3'd0;
      closing <= '0;
    end else if (list_end) begin
      row_odd <= 1'b0;
      final_pending <= 1'b0;
      final_scan <= 1'b0;
      final_done <= 1'b0;
      scans_done <= 8'd0;
      scan_busy <= 1'b0;
      scan_group <= 3'd0;
      closing <= '0;
    end else begin
      if (frame_done) begin
        final_pending <= 1'b1;
      end else if (final_capture) begin
        final_pending <= 1'b0;
      end
      if (row_capture) begin
        row_odd <= !row_odd;
      end
      if (capture) begin
        closing <= final_capture ? root & ~retiring : root & ~retiring & ~seen[0] & ~seen[1];
        final_scan <= final_capture;
        scan_busy <= 1'b1;
        scan_group <= 3'd0;
      end else if (scan_busy) begin
        scan_group <= scan_group + 3'd1;
        if (scan_group == 3'd7) begin
          scan_busy <= 1'b0;
        end
      end
      if (scan_busy && scan_group == 3'd7 && final_scan) begin
        final_done <= 1'b1;
      end
      if (scan_busy && scan_group == 3'd7 && !final_scan) begin
        scans_done <= scans_done + 8'd1;
      end
    end
  end

  // Scan sixteen labels per clock; the slot table closes their slots in the same clock
  always_comb begin
    scan_close = '0;
    for (int l = 0; l < LABELS; l++) begin
      scan_close[l] = scan_busy && scan_group == 3'(l / 16) && closing[l];
    end
  end

  assign scan_valid = scan_busy;
  assign scan_bits = closing[{scan_group, 4'd0} +: 16];

  // Leave out of a capture the labels that the unions of this clock retire
  assign retiring = label_decode(union0_valid, union0_from) | label_decode(union1_valid, union1_from);
  assign released = label_decode(release_valid, release_label);
  assign seen_even = label_decode(seen0_valid && !seen0_odd, seen0_label) | label_decode(seen1_valid && !seen1_odd, seen1_label);
  assign seen_odd = label_decode(seen0_valid && seen0_odd, seen0_label) | label_decode(seen1_valid && seen1_odd, seen1_label);

  // Step every label through reserved, root, retired or closed, and free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      root <= '0;
      retired <= '0;
      closed <= '0;
      seen <= '0;
      retire_age <= '0;
      folded <= '0;
    end else begin
      for (int l = 0; l < LABELS; l++) begin
        reserved[l] <= (reserved[l] | allocate[l]) & !take[l];
        root[l] <= (root[l] | take[l]) & !retiring[l] & !scan_close[l];
        closed[l] <= (closed[l] | scan_close[l]) & !released[l];

        // A retired label waits for two row ends, a capture in its union's own clock counting as the first, and
        // for its fold
        if (retiring[l]) begin
          retired[l] <= 1'b1;
          retire_age[l] <= row_capture ? 2'd1 : 2'd0;
          folded[l] <= 1'b0;
        end else if (retired[l]) begin
          if (retire_age[l] == 2'd2 && (folded[l] || released[l])) begin
            retired[l] <= 1'b0;
          end
          if (final_capture) begin
            retire_age[l] <= 2'd2;
          end else if (row_capture && retire_age[l] != 2'd2) begin
            retire_age[l] <= retire_age[l] + 2'd1;
          end
          if (released[l]) begin
            folded[l] <= 1'b1;
          end
        end

        // Keep row flags for the current row of each parity
        if (take[l]) begin
          seen[0][l] <= !take_odd;
          seen[1][l] <= take_odd;
        end else begin
          if ((row_capture && !row_odd) || final_capture) begin
            seen[0][l] <= 1'b0;
          end else if (seen_even[l]) begin
            seen[0][l] <= 1'b1;
          end
          if ((row_capture && row_odd) || final_capture) begin
            seen[1][l] <= 1'b0;
          end else if (seen_odd[l]) begin
            seen[1][l] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
