// Proof harness that holds STARVED to a plain 32-bit counter.
module starved_count (
  input  logic         ring_clk,
  input  logic         step_clk,
  input  logic         ring_rst_n,
  input  logic         step_rst_ring_n,
  input  logic         step_rst_n,
  input  logic         ring_rst_step_n,
  input  logic         ring_in_valid,
  input  logic [1:0]   ring_in_kind,
  input  logic [5:0]   ring_in_hop,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  input  logic         cluster_idle,
  input  logic         running,
  input  logic         stalled,
  input  logic         starved,
  input  logic [3:0]   overflow,
  input  logic         cycle_done,
  input  logic [639:0] step_word
);

  epc_ring_node u_node (
    .ring_clk(ring_clk),
    .step_clk(step_clk),
    .ring_rst_n(ring_rst_n),
    .step_rst_ring_n(step_rst_ring_n),
    .step_rst_n(step_rst_n),
    .ring_rst_step_n(ring_rst_step_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_kind(ring_in_kind),
    .ring_in_hop(ring_in_hop),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(),
    .ring_out_kind(),
    .ring_out_hop(),
    .ring_out_addr(),
    .ring_out_data(),
    .cluster_idle(cluster_idle),
    .running(running),
    .stalled(stalled),
    .starved(starved),
    .overflow(overflow),
    .cycle_done(cycle_done),
    .step_word(step_word),
    .ctrl_run(),
    .length(),
    .clear_overflow(),
    .sram_access(),
    .sram_select(),
    .sram_write(),
    .sram_row(),
    .sram_data()
  );

  // REFERENCE
  logic [31:0] reference_q;

  always_ff @(posedge step_clk) begin
    if (!step_rst_n)
      reference_q <= '0;
    else if (starved)
      reference_q <= reference_q + 32'd1;
  end

  // PROPERTIES
  // The carry flag must match the low half, or the induction could start
  // from a state that no reset reaches.
  always_comb begin
    assert (u_node.starved_low_full_q == (u_node.starved_low_q == 16'hffff));
    assert ({u_node.starved_high_q, u_node.starved_low_q} == reference_q);
    if (u_node.is_starved)
      assert (u_node.read_value == reference_q);
  end

endmodule
