// Reset synchronizer whose output asserts and releases on a clock edge.
module epc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic catch_q;
  logic first_q;
  logic second_q;

  // The pin clears only the catcher, so a pulse shorter than a clock period
  // is still seen. Both edges of the reset then pass two plain flops, and
  // every synchronous reset behind them changes on a clock edge, never at
  // the time of the pin.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      catch_q <= 1'b0;
    else
      catch_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    first_q <= catch_q;
    second_q <= first_q;
  end

  assign rst_out_n = second_q;

endmodule
