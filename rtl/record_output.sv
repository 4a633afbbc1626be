// Closed-record queue and obstacle stream

module record_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [63:0] rec_data,
  input  logic        list_end,

  output logic        obs_valid,
  input  logic        obs_ready,
  output logic [63:0] obs_data,
  output logic        obs_last,

  output logic        record_sent,
  output logic        list_complete
);

  localparam int SLOTS = 3;
  localparam logic [8:0] QUEUE_WORDS = 9'd256;

  logic        hold_valid;
  logic        hold_final;
  logic [63:0] hold_data;
  logic        take;
  logic        release_hold;

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  queue_count;
  logic        queue_full;
  logic        queue_read;
  logic        queue_write;
  logic [63:0] queue_rdata;
  logic        read_issued;
  logic        word_valid;
  logic [63:0] queue_word;

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0][63:0] slot_data;
  logic [SLOTS-1:0] slot_last;
  logic [1:0]       slot_count;
  logic [SLOTS-1:0] fill_here;
  logic [SLOTS-1:0] fill_above;
  logic             drained;
  logic             bypass;
  logic             push;
  logic [63:0]      push_data;
  logic             push_last;
  logic             pop;

  // Decide queue reads from registered state only, so the stream ready never reaches the macro
  assign queue_full = queue_count == QUEUE_WORDS;
  assign queue_read = queue_count != 9'd0
                   && 3'(slot_count) + 3'(word_valid) + 3'(read_issued) < 3'(SLOTS + 1);
  assign drained = queue_count == 9'd0 && !word_valid && !read_issued;
  assign bypass = drained && slot_count != 2'(SLOTS);

  // Hold the input while the queue's last word is on its way to a free slot
  // A record taken then would go into the queue behind it, and the one port
  // would alternate a write and a read for every record after a stall. With
  // every slot full that word waits, so the queue goes on taking records.
  assign rec_ready = !queue_full && !queue_read
                  && !(queue_count == 9'd0 && (read_issued || word_valid) && slot_count != 2'(SLOTS));
  assign take = rec_valid && rec_ready;
  assign queue_write = take && hold_valid && !bypass;

  // Keep the newest record back until a newer one or the list end comes
  assign release_hold = hold_valid && bypass && (take || hold_final);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_final <= 1'b0;
      hold_data <= '0;
    end else begin
      if (take) begin
        hold_valid <= 1'b1;
        hold_data <= rec_data;
      end else if (release_hold) begin
        hold_valid <= 1'b0;
      end
      if (list_end && (take || hold_valid)) begin
        hold_final <= 1'b1;
      end else if (release_hold && !take) begin
        hold_final <= 1'b0;
      end
    end
  end

  sram_1p_256x64 u_queue (
    .clk  (clk),
    .read (queue_read),
    .write(queue_write),
    .addr (queue_read ? read_pointer : write_pointer),
    .wdata(hold_data),
    .rdata(queue_rdata)
  );

  // Capture the read data at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_word <= '0;
    end else begin
      queue_word <= queue_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      queue_count <= 9'd0;
      read_issued <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (queue_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (queue_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (queue_write) begin
        queue_count <= queue_count + 9'd1;
      end else if (queue_read) begin
        queue_count <= queue_count - 9'd1;
      end
      read_issued <= queue_read;
      if (read_issued) begin
        word_valid <= 1'b1;
      end else if (push && word_valid) begin
        word_valid <= 1'b0;
      end
    end
  end

  // Move one record per clock into the output slots, queue words first
  assign push = (word_valid && slot_count != 2'(SLOTS)) || release_hold;
  assign push_data = word_valid ? queue_word : hold_data;
  assign push_last = !word_valid && hold_final;
  assign pop = obs_valid && obs_ready;

  always_comb begin
    slot_count = 2'd0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_count = slot_count + 2'(slot_valid[i]);
    end
  end

  // Shift the slots on a transfer and fill the first free one, slot 0 drives the stream
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      fill_here[i] = push && slot_count == 2'(i);
      fill_above[i] = push && slot_count == 2'(i + 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_last <= '0;
      slot_data <= '0;
    end else begin
      for (int i = 0; i < SLOTS - 1; i++) begin
        if (pop && !fill_above[i]) begin
          slot_valid[i] <= slot_valid[i+1];
          slot_data[i] <= slot_data[i+1];
          slot_last[i] <= slot_last[i+1];
        end else if (pop || fill_here[i]) begin
          slot_valid[i] <= 1'b1;
          slot_data[i] <= push_data;
          slot_last[i] <= push_last;
        end
      end
      if (pop) begin
        slot_valid[SLOTS-1] <= 1'b0;
      end else if (fill_here[SLOTS-1]) begin
        slot_valid[SLOTS-1] <= 1'b1;
        slot_data[SLOTS-1] <= push_data;
        slot_last[SLOTS-1] <= push_last;
      end
    end
  end

  assign obs_valid = slot_valid[0];
  assign obs_data = slot_data[0];
  assign obs_last = slot_last[0];

  // Report transfers and list complete one clock later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_sent <= 1'b0;
      list_complete <= 1'b0;
    end else begin
      record_sent <= pop;
      list_complete <= (pop && obs_last) || (list_end && !take && !hold_valid);
    end
  end

endmodule
