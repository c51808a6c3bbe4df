// Four-state check that no control output of the cluster is unknown once both resets have acted.
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real STEP_PERIOD = 1.111;
  localparam int RUN_STEPS = 300;
  localparam int HOLD_STEPS = 20;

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

  // CLOCKS
  always #(STEP_PERIOD / 2.0) step_clk = ~step_clk;

  initial begin
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // CONTROL OUTPUT MONITOR
  bit monitor_on = 0;
  int unsigned edges_checked = 0;
  int unsigned unknown_edges = 0;
  int unsigned words_out = 0;
  bit running_seen = 0;
  bit stalled_seen = 0;
  bit unknown_at_start = 0;

  // The check means little unless the run really starts from unknown registers.
  initial begin
    #0.2;
    unknown_at_start = $isunknown({sts_running, ic_out_valid, ring_out_valid});
  end

  always @(posedge step_clk) begin
    if (monitor_on) begin
      edges_checked++;
      if ($isunknown({sts_running, sts_stalled, sts_cycle_done, sts_overflow, ic_out_valid,
                      ring_out_valid, ring_out_kind, ring_out_hop})) begin
        unknown_edges++;
        if (unknown_edges <= 10)
          $display("unknown control output at %0t ns: running=%b stalled=%b cycle_done=%b overflow=%b out_valid=%b ring_valid=%b ring_kind=%b ring_hop=%b",
                   $time, sts_running, sts_stalled, sts_cycle_done, sts_overflow, ic_out_valid,
                   ring_out_valid, ring_out_kind, ring_out_hop);
      end
      if (!$isunknown(ic_out_valid))
        words_out += $countones(ic_out_valid);
      running_seen |= sts_running === 1'b1;
      stalled_seen |= sts_stalled === 1'b1;
    end
  end

  // PROGRAM
  // One step: tile 0 increments an immediate and sends it on output lane 0,
  // and every other tile has a no-op, so each emulated cycle sends one word.
  localparam logic [39:0] SEND_INCREMENT = {4'd5, 7'd64, 7'd96, 7'd0, 7'd0, 8'h11};

  task automatic load_program();
    logic [639:0] step_word;
    step_word = '0;
    step_word[39:0] = SEND_INCREMENT;
    for (int sram = 0; sram < 5; sram++)
      for (int word = 0; word < 4; word++)
        ring_write(sram_address(sram, 0, word), step_word[128 * sram + 32 * word +: 32]);
    ring_write(16'h0001, 32'h0);
  endtask

  task automatic step_edges(input int count);
    repeat (count) @(posedge step_clk);
    #0.1;
  endtask

  // SEQUENCE
  // Only the step clock, the resets and the pins the cluster samples are
  // driven at time zero; every register starts unknown.
  initial begin
    bit passed;
    rst_step_n = 1'b0;
    rst_ring_n = 1'b0;
    ctl_last_cycle = 16'd0;
    ctl_hold = 1'b0;
    ic_in_valid = '0;
    ic_in_data = {4{32'h5a5a_0f0f}};
    ring_in_valid = 1'b0;
    ring_in_kind = '0;
    ring_in_hop = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Each domain takes its reset on the third edge of its own clock, so
    // the check waits for four ring clock edges.
    repeat (4) @(posedge ring_clk);
    step_edges(3);
    monitor_on = 1;
    repeat (4) @(posedge ring_clk);
    #0.3;
    rst_step_n = 1'b1;
    #2.1;
    rst_ring_n = 1'b1;
    step_edges(20);

    load_program();
    ring_write(16'h0000, 32'h1);
    step_edges(1);
    ctl_last_cycle = 16'd1000;
    step_edges(RUN_STEPS / 2);
    ctl_hold = 1'b1;
    step_edges(HOLD_STEPS);
    ctl_hold = 1'b0;
    step_edges(RUN_STEPS / 2);
    ctl_last_cycle = 16'd0;
    step_edges(40);

    passed = unknown_at_start && unknown_edges == 0 && ring_failures == 0 && running_seen && stalled_seen
             && words_out != 0;
    $display("%s unknown_edges=%0d edges_checked=%0d unknown_at_start=%0d words_out=%0d running_seen=%0d stalled_seen=%0d ring_failures=%0d",
             passed ? "RESET-X PASS" : "RESET-X FAIL", unknown_edges, edges_checked, unknown_at_start,
             words_out, running_seen, stalled_seen, ring_failures);
    if (!passed)
      $error("control outputs unknown after reset, or the run did not take place");
    $finish;
  end

endmodule
