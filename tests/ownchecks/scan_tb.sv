// Scan shift through every chain of the cluster netlist, between a program load and its read-back over the ring.
module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real STEP_PERIOD = 1.111;
  localparam real RING_PERIOD = 10.0;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int COMPARED_BITS = 256;        // bits seen at the output of the longest chain

  `include "chains.svh"

  localparam int SHIFT_CYCLES = LONGEST_CHAIN + COMPARED_BITS;

  // PORTS
  logic         step_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_step_n;
  logic         rst_ring_n;
  logic [15:0]  ctl_last_cycle;
  logic         ctl_hold;
  logic         sts_running;
  logic         sts_stalled;
  logic         sts_cycle_done;
  logic [3:0]   sts_overflow;
  logic [127:0] ic_in_data;
  logic [3:0]   ic_in_valid;
  logic [127:0] ic_out_data;
  logic [3:0]   ic_out_valid;
  logic         ring_in_valid;
  logic [1:0]   ring_in_kind;
  logic [5:0]   ring_in_hop;
  logic [15:0]  ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [1:0]   ring_out_kind;
  logic [5:0]   ring_out_hop;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  epc_cluster dut (.*);

  `include "ring_access.svh"

  // FUNCTIONAL CLOCKS
  bit clocks_free = 0;

  initial forever begin
    #(STEP_PERIOD / 2.0);
    if (clocks_free)
      step_clk = ~step_clk;
  end

  initial begin
    #3.217;
    forever begin
      #(RING_PERIOD / 2.0);
      if (clocks_free)
        ring_clk = ~ring_clk;
    end
  end

  task automatic stop_clocks();
    clocks_free = 0;
    #(RING_PERIOD);
    step_clk = 1'b0;
    ring_clk = 1'b0;
    #(RING_PERIOD);
  endtask

  // PROGRAM
  int row_stride;

  function automatic logic [31:0] program_word(input int sram, input int row, input int word);
    return {8'(8'hc0 + sram), 8'(row), 8'(word), 8'(row) ^ 8'h5a};
  endfunction

  task automatic load_program();
    for (int sram = 0; sram < 5; sram++)
      for (int row = 0; row < 256; row += row_stride)
        for (int word = 0; word < 4; word++)
          ring_write(sram_address(sram, row, word), program_word(sram, row, word));
  endtask

  int readback_errors = 0;
  int readback_words = 0;

  task automatic read_back();
    logic [31:0] data;
    for (int sram = 0; sram < 5; sram++)
      for (int row = 0; row < 256; row += row_stride)
        for (int word = 0; word < 4; word++) begin
          ring_read(sram_address(sram, row, word), data);
          readback_words++;
          if (data !== program_word(sram, row, word)) begin
            readback_errors++;
            if (readback_errors <= 10)
              $display("read-back of SRAM %0d row %0d word %0d: %h, expected %h",
                       sram, row, word, data, program_word(sram, row, word));
          end
        end
  endtask

  // SHIFT
  // Chain k sees random bits first and its park bits last, so after the
  // shift every register holds its parked value.
  logic [SHIFT_CYCLES-1:0] shifted [CHAINS];
  int shift_errors [CHAINS];

  task automatic prepare_shift();
    for (int k = 0; k < CHAINS; k++) begin
      for (int c = 0; c < SHIFT_CYCLES - CHAIN_LENGTH[k]; c++)
        shifted[k][c] = 1'($urandom);
      for (int c = 0; c < CHAIN_LENGTH[k]; c++)
        shifted[k][SHIFT_CYCLES - CHAIN_LENGTH[k] + c] = CHAIN_PARK[k][c];
      shift_errors[k] = 0;
    end
  endtask

  task automatic shift_all();
    for (int c = 0; c < SHIFT_CYCLES; c++) begin
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = shifted[k][c];
      #(SHIFT_PERIOD / 4.0);
      step_clk = 1'b1;
      ring_clk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      step_clk = 1'b0;
      ring_clk = 1'b0;
      #(SHIFT_PERIOD / 4.0);
      for (int k = 0; k < CHAINS; k++) begin
        int first;
        first = c + 1 - CHAIN_LENGTH[k];
        if (first >= 0 && scan_out[k] !== (shifted[k][first] ^ CHAIN_INVERTS[k])) begin
          shift_errors[k]++;
          if (shift_errors[k] <= 3)
            $display("chain %0d after shift edge %0d: scan_out %b, expected %b", k, c + 1, scan_out[k],
                     shifted[k][first] ^ CHAIN_INVERTS[k]);
        end
      end
    end
  endtask

  // SEQUENCE
  initial begin
    bit passed;
    int total_errors;
    if (!$value$plusargs("row_stride=%d", row_stride))
      row_stride = 1;
    rst_step_n = 1'b0;
    rst_ring_n = 1'b0;
    ctl_last_cycle = 16'd0;
    ctl_hold = 1'b0;
    ic_in_valid = '0;
    ic_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_kind = '0;
    ring_in_hop = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    clocks_free = 1;
    #(4 * RING_PERIOD);
    rst_step_n = 1'b1;
    rst_ring_n = 1'b1;
    #(4 * RING_PERIOD);

    // functional load
    load_program();
    stop_clocks();

    // shift mode, both clocks at 100 MHz
    prepare_shift();
    scan_en = 1'b1;
    #(SHIFT_PERIOD);
    shift_all();

    // Both resets are asserted three shift edges before scan_en falls, so
    // the synchronized resets have closed the SRAM gate before the first
    // functional edge. The parked state is a second guard.
    rst_step_n = 1'b0;
    rst_ring_n = 1'b0;
    scan_in = '0;
    repeat (3) begin
      #(SHIFT_PERIOD / 4.0);
      step_clk = 1'b1;
      ring_clk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      step_clk = 1'b0;
      ring_clk = 1'b0;
      #(SHIFT_PERIOD / 4.0);
    end
    #(SHIFT_PERIOD);
    scan_en = 1'b0;
    #(SHIFT_PERIOD);
    clocks_free = 1;
    #(4 * RING_PERIOD);
    rst_step_n = 1'b1;
    rst_ring_n = 1'b1;
    #(4 * RING_PERIOD);
    read_back();

    total_errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong", k, CHAIN_LENGTH[k],
               CHAIN_INVERTS[k] ? "inverting" : "not inverting", SHIFT_CYCLES - CHAIN_LENGTH[k], shift_errors[k]);
      total_errors += shift_errors[k];
    end
    passed = total_errors == 0 && readback_errors == 0 && ring_failures == 0 && readback_words != 0;
    $display("%s chains=%0d shift_edges=%0d shift_errors=%0d readback_words=%0d readback_errors=%0d ring_failures=%0d",
             passed ? "SCAN PASS" : "SCAN FAIL", CHAINS, SHIFT_CYCLES, total_errors, readback_words,
             readback_errors, ring_failures);
    if (!passed)
      $error("scan shift or program read-back failed");
    $finish;
  end

endmodule
