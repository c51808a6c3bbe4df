// Eight-word FIFO of one input lane.
module epc_input_fifo
  import epc_pkg::*;
(
  input  logic                 step_clk,
  input  logic                 gated_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [WORD_BITS-1:0] push_data,
  input  logic                 pop,             // the step in stage2_q reads this lane
  input  logic                 advance,         // the root gate passes this edge
  input  logic                 clear_overflow,
  output logic [3:0]           count,
  output logic [WORD_BITS-1:0] head,
  output logic                 overflow
);

  localparam int DEPTH = 8;

  logic [2:0]                        write_ptr_q;
  logic [2:0]                        read_ptr_q;
  logic [3:0]                        count_q;
  logic                              overflow_q;
  logic                              pop_now;
  logic                              full;
  logic                              accept;
  logic [DEPTH-1:0][WORD_BITS-1:0]   entries;

  // ARRIVAL
  // A word that meets a pop on a full FIFO is kept, because the pop reads
  // the old entry on the same edge that the new word replaces it.
  assign pop_now = pop & advance;
  assign full = count_q[3];
  assign accept = push & (~full | pop_now);

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 write;
    logic                 entry_clk;
    logic [WORD_BITS-1:0] word_q;

    assign write = accept & (write_ptr_q == 3'(i));

    epc_clock_gate u_write_gate (
      .clk_in(step_clk),
      .enable(write),
      .test_enable(scan_en),
      .clk_out(entry_clk)
    );

    always_ff @(posedge entry_clk)
      word_q <= push_data;

    assign entries[i] = word_q;
  end

  // WRITE SIDE AND COUNT
  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      count_q <= '0;
      overflow_q <= 1'b0;
    end else begin
      if (accept)
        write_ptr_q <= write_ptr_q + 3'd1;
      count_q <= count_q + {3'd0, accept} - {3'd0, pop_now};
      if (push & ~accept)
        overflow_q <= 1'b1;
      else if (clear_overflow)
        overflow_q <= 1'b0;
    end
  end

  // READ SIDE
  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      read_ptr_q <= '0;
    else if (pop)
      read_ptr_q <= read_ptr_q + 3'd1;
  end

  assign head = entries[read_ptr_q];
  assign count = count_q;
  assign overflow = overflow_q;

endmodule
