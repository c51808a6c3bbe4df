// Data stack of the tile, with three one-hot read ports and one write port.
module epc_stack
  import epc_pkg::*;
#(
  parameter int STACK_DEPTH = 56
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          write_enable,
  input  logic [5:0]                    write_index,
  input  logic [WORD_BITS-1:0]          write_data,
  input  logic [2:0][STACK_DEPTH-1:0]   read_select,   // one-hot, all zero when unused
  output logic [2:0][WORD_BITS-1:0]     read_data
);

  logic [WORD_BITS-1:0] entry_value [STACK_DEPTH];

  // ENTRIES
  // Each entry has its own clock gate, so it toggles only when written. The
  // entries are not reset.
  for (genvar entry = 0; entry < STACK_DEPTH; entry++) begin : g_entry
    logic                 entry_write;
    logic                 entry_clk;
    logic [WORD_BITS-1:0] value_q;

    assign entry_write = write_enable & (write_index == 6'(entry));

    epc_clock_gate u_gate (
      .clk_in(clk),
      .enable(entry_write),
      .test_enable(scan_en),
      .clk_out(entry_clk)
    );

    always_ff @(posedge entry_clk)
      value_q <= write_data;

    assign entry_value[entry] = value_q;
  end

  // READ PORTS
  always_comb begin
    for (int port = 0; port < 3; port++) begin
      read_data[port] = '0;
      for (int entry = 0; entry < STACK_DEPTH; entry++)
        read_data[port] |= entry_value[entry] & {WORD_BITS{read_select[port][entry]}};
    end
  end

endmodule
