// One word picked from the broadcast bus by a one-hot select.
module epc_bcast_select
  import epc_pkg::*;
(
  input  logic [BUS_BITS-1:0]  bcast,
  input  logic [BUS_WORDS-1:0] word_select,
  output logic [WORD_BITS-1:0] word
);

  // The select is decoded a stage early and settles long before the bus does,
  // so the bus enters at the first gate of the AND-OR tree.
  always_comb begin
    word = '0;
    for (int index = 0; index < BUS_WORDS; index++)
      word |= bcast[index*WORD_BITS +: WORD_BITS] & {WORD_BITS{word_select[index]}};
  end

endmodule
