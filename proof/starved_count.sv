// Proof harness that holds STARVED to the top's empty-lane decisions.
module starved_count (
  input  logic         step_clk,
  input  logic         ring_clk,
  input  logic         rst_step_n,
  input  logic         rst_ring_n,
  input  logic [15:0]  ctl_last_cycle,
  input  logic         ctl_hold,
  input  logic [127:0] ic_in_data,
  input  logic [3:0]   ic_in_valid,
  input  logic         ring_in_valid,
  input  logic [1:0]   ring_in_kind,
  input  logic [5:0]   ring_in_hop,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  input  logic         scan_en,
  input  logic [9:0]   scan_in
);

  epc_cluster u_cluster (
    .step_clk(step_clk),
    .ring_clk(ring_clk),
    .rst_step_n(rst_step_n),
    .rst_ring_n(rst_ring_n),
    .ctl_last_cycle(ctl_last_cycle),
    .ctl_hold(ctl_hold),
    .sts_running(),
    .sts_stalled(),
    .sts_cycle_done(),
    .sts_overflow(),
    .ic_in_data(ic_in_data),
    .ic_in_valid(ic_in_valid),
    .ic_out_data(),
    .ic_out_valid(),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out()
  );

  // DECISION
  // The running cluster stalls for an empty lane, whether or not a hold
  // comes at the same time.
  logic decision;

  assign decision = u_cluster.running_next & u_cluster.short;

  // REFERENCE
  logic [31:0] decided_q;                // decisions since the step reset
  logic [31:0] decided_one_back_q;       // decided_q one edge earlier
  logic [31:0] decided_two_back_q;       // decided_q two edges earlier
  logic [31:0] count;

  always_ff @(posedge step_clk) begin
    if (!u_cluster.step_rst_n) begin
      decided_q <= '0;
      decided_one_back_q <= '0;
      decided_two_back_q <= '0;
    end else begin
      if (decision)
        decided_q <= decided_q + 32'd1;
      decided_one_back_q <= decided_q;
      decided_two_back_q <= decided_one_back_q;
    end
  end

  assign count = {u_cluster.u_ring_node.starved_high_q, u_cluster.u_ring_node.starved_low_q};

  // PROPERTIES
  // The two delay stages and the carry flag are asserted as well as the
  // count, so that the induction starts only from states that a reset reaches.
  always_comb begin
    assert ({31'd0, u_cluster.starved_q} == decided_q - decided_one_back_q);
    assert ({31'd0, u_cluster.starved_part_q} == decided_one_back_q - decided_two_back_q);
    assert (u_cluster.u_ring_node.starved_low_full_q == (u_cluster.u_ring_node.starved_low_q == 16'hffff));
    assert (count == decided_two_back_q);
    if (u_cluster.u_ring_node.is_starved)
      assert (u_cluster.u_ring_node.read_value == count);
    if (u_cluster.starved_q)
      assert (u_cluster.stall_q);
    if (u_cluster.starved_part_q)
      assert (u_cluster.stall_part_q);
  end

endmodule
