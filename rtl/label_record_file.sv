// Live blob record file

module label_record_file
  import obstacle_pkg::*;
#(
  parameter int SLOTS = RECORD_SLOTS,
  parameter int SW = $clog2(RECORD_SLOTS)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  write0_valid,
  input  logic [SW-1:0]         write0_slot,
  input  logic [63:0]           write0_record,
  input  logic                  write1_valid,
  input  logic [SW-1:0]         write1_slot,
  input  logic [63:0]           write1_record,

  input  logic [SW-1:0]         read0_slot,
  output logic [63:0]           read0_record,
  input  logic [SW-1:0]         read1_slot,
  output logic [63:0]           read1_record,
  input  logic [SW-1:0]         read2_slot,
  output logic [63:0]           read2_record,

  input  logic [6:0]            drain_row,
  output logic [SLOTS-1:0]      ends_on_row
);

  logic [SLOTS-1:0][63:0] record;
  logic [63:0]            entry;

  // Write both engines, which never target the same slot in one clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (write0_valid && write0_slot == SW'(s)) begin
          record[s] <= write0_record;
        end else if (write1_valid && write1_slot == SW'(s)) begin
          record[s] <= write1_record;
        end
      end
    end
  end

  // Read as an OR of selected words, which balances into a shallow tree
  // Ports 0 and 1 serve the update engines and port 2 the closure, whose read
  // address then comes straight from a register.
  always_comb begin
    read0_record = '0;
    read1_record = '0;
    read2_record = '0;
    for (int s = 0; s < SLOTS; s++) begin
      read0_record = read0_record | ({64{read0_slot == SW'(s)}} & record[s]);
      read1_record = read1_record | ({64{read1_slot == SW'(s)}} & record[s]);
      read2_record = read2_record | ({64{read2_slot == SW'(s)}} & record[s]);
    end
  end

  // Mark the records whose last row is the drain row
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      entry = record[s];
      ends_on_row[s] = entry[44:38] == drain_row;
    end
  end

endmodule
