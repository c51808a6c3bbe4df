#!/bin/sh
set -u
proof=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$proof")
log=${1:-${TMPDIR:-/tmp}/starved_count.log}
sources="$root/rtl/epc_pkg.sv $root/rtl/common/epc_sync.sv $root/rtl/top/epc_ring_node.sv $proof/starved_count.sv"

# The first run takes the count through the wrap, from 2^32-2 with three
# counts in a row, the second prints that trace into the log, and the
# induction then covers every count from reset.
wrap_start="-set-init reference_q 32'hfffffffe -set-init u_node.starved_high_q 16'hffff -set-init u_node.starved_low_q 16'hfffe"
wrap_counts="-set-at 1 starved 1 -set-at 2 starved 1 -set-at 3 starved 1"
wrap_running="-set-at 1 step_rst_n 1 -set-at 2 step_rst_n 1 -set-at 3 step_rst_n 1 -set-at 4 step_rst_n 1"
wrap_show="-show reference_q,u_node.starved_high_q,u_node.starved_low_q"

# Both clocks advance together in the solver. The counter, its carry flag
# and the read multiplexer sit on step_clk alone, so the proof covers them.
yosys -q -l "$log" -p "
  read_slang $sources --top starved_count
  hierarchy -top starved_count
  proc
  flatten
  opt_clean
  async2sync
  dffunmap
  sat -seq 4 -prove-asserts -set-init-zero $wrap_start $wrap_counts $wrap_running -verify
  sat -seq 4 -set-init-zero $wrap_start $wrap_counts $wrap_running $wrap_show
  sat -tempinduct -prove-asserts -set-init-zero -maxsteps 8 -verify
" > /dev/null 2>&1
status=$?

# An induction that runs out of steps is a failure, like a counterexample.
if [ $status -eq 0 ] && grep -q "Induction step proven: SUCCESS" "$log" \
    && grep -q "SAT proof finished - no model found: SUCCESS" "$log"; then
  echo "PROOF PASS: STARVED equals a 32-bit reference counter from reset, wrap included ($log)"
  exit 0
fi
echo "PROOF FAIL: STARVED against the reference counter, yosys status $status ($log)"
grep -e "failed" -e "FAIL" -e "ERROR" "$log" | head -5
exit 1
