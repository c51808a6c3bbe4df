#!/bin/sh
set -u
proof=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$proof")
log=${1:-${TMPDIR:-/tmp}/starved_count.log}
sources="$root/rtl/epc_pkg.sv $root/rtl/common/*.sv $root/rtl/tile/*.sv $root/rtl/top/*.sv $root/tb/models/*.sv"
blackboxes="--blackboxed-module epc_tile --blackboxed-module fakeram_256x128 --blackboxed-module ICGx1_ASAP7_75t_L"

# The tiles, the SRAMs and the clock gates are cut out, so their outputs
# are free, and the solver steps every flop on every edge, gated or not.
# The properties hold for any sequence of decisions. The count, its two
# delay stages and the read multiplexer sit on step_clk alone, so the proof
# still covers them as built.

# The first run takes the count through the wrap, from 2^32-2 with an
# empty-lane decision in each of the two stages and a read of 0x0004 held
# in the request register, and the second prints that trace into the log. The two plain flops of the step reset synchronizer
# start released, which keeps the reset away for the three steps.
node=u_cluster.u_ring_node
released="-set-init u_cluster.u_step_rst_sync.first_q 1 -set-init u_cluster.u_step_rst_sync.second_q 1"
pin_high="-set-at 1 rst_step_n 1 -set-at 2 rst_step_n 1 -set-at 3 rst_step_n 1"
wrap_count="-set-init $node.starved_high_q 16'hffff -set-init $node.starved_low_q 16'hfffe -set-init $node.req_addr_q 16'h0004"
wrap_stages="-set-init u_cluster.starved_q 1 -set-init u_cluster.starved_part_q 1 -set-init u_cluster.stall_q 1 -set-init u_cluster.stall_part_q 1"
wrap_reference="-set-init decided_q 32'h00000000 -set-init decided_one_back_q 32'hffffffff -set-init decided_two_back_q 32'hfffffffe"
wrap_end="-set-at 3 count 32'h00000000"
wrap="$released $pin_high $wrap_count $wrap_stages $wrap_reference"
wrap_show="-show decision,u_cluster.starved_q,u_cluster.starved_part_q,decided_two_back_q,count,$node.read_value"

# The induction then covers every count from reset.
yosys -q -l "$log" -p "
  read_slang $sources $proof/starved_count.sv --top starved_count $blackboxes
  hierarchy -top starved_count
  proc
  flatten
  opt_clean
  async2sync
  dffunmap
  sat -seq 3 -prove-asserts -set-init-zero $wrap -ignore_unknown_cells -verify
  sat -seq 3 -set-init-zero $wrap $wrap_end $wrap_show -ignore_unknown_cells
  sat -tempinduct -prove-asserts -set-init-zero -maxsteps 8 -ignore_unknown_cells -verify
" > /dev/null 2>&1
status=$?

# An induction that runs out of steps is a failure, like a counterexample,
# and so is a wrap trace that the solver cannot build.
if [ $status -eq 0 ] && grep -q "Induction step proven: SUCCESS" "$log" \
    && grep -q "SAT proof finished - no model found: SUCCESS" "$log" \
    && grep -q "SAT solving finished - model found" "$log"; then
  echo "PROOF PASS: STARVED counts the empty-lane decisions two edges later, from reset, wrap included ($log)"
  exit 0
fi
echo "PROOF FAIL: STARVED against the empty-lane decisions, yosys status $status ($log)"
grep -e "failed" -e "FAIL" -e "ERROR" "$log" | head -5
exit 1
