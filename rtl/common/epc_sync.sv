// Two-flop synchronizer for a level crossing into the clock of its output.
module epc_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,                  // synchronous, active low
  input  logic async_in,
  output logic sync_out
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= RESET_VALUE;
      second_q <= RESET_VALUE;
    end else begin
      first_q <= async_in;
      second_q <= first_q;
    end
  end

  assign sync_out = second_q;

endmodule
