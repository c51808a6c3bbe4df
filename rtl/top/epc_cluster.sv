// Control top of the cluster around sixteen tiles.
module epc_cluster
  import epc_pkg::*;
(
  input  logic         step_clk,
  input  logic         ring_clk,
  input  logic         rst_step_n,
  input  logic         rst_ring_n,

  input  logic [15:0]  ctl_last_cycle,
  input  logic         ctl_hold,
  output logic         sts_running,
  output logic         sts_stalled,
  output logic         sts_cycle_done,
  output logic [3:0]   sts_overflow,

  input  logic [127:0] ic_in_data,
  input  logic [3:0]   ic_in_valid,
  output logic [127:0] ic_out_data,
  output logic [3:0]   ic_out_valid,

  input  logic         ring_in_valid,
  input  logic [1:0]   ring_in_kind,
  input  logic [5:0]   ring_in_hop,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [1:0]   ring_out_kind,
  output logic [5:0]   ring_out_hop,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]   scan_in,          // chains 8 and 9 are stitched by the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]   scan_out
);

  localparam int IMEMS = 5;
  localparam int IMEM_BITS = 128;
  localparam int STEP_BITS = IMEMS * IMEM_BITS;
  localparam int DST_LSB = 29;
  localparam int SRC_A_LSB = 22;
  localparam int SRC_B_LSB = 15;
  localparam int SRC_C_LSB = 8;

  function automatic logic [LANES-1:0] input_lane(input logic [6:0] code);
    input_lane = '0;
    if (code[6:2] == SRC_INPUT[6:2])
      input_lane[code[1:0]] = 1'b1;
  endfunction

  function automatic logic [LANES-1:0] output_lane(input logic [6:0] code);
    output_lane = '0;
    if (code[6:2] == DST_LANE[6:2])
      output_lane[code[1:0]] = 1'b1;
  endfunction

  // RESETS
  logic step_rst_n;
  logic ring_rst_n;
  logic step_rst_ring_n;                 // step reset on ring_clk
  logic ring_rst_step_n;                 // ring reset on step_clk

  epc_reset_sync u_step_rst_sync (
    .clk(step_clk),
    .rst_in_n(rst_step_n),
    .rst_out_n(step_rst_n)
  );

  epc_reset_sync u_ring_rst_sync (
    .clk(ring_clk),
    .rst_in_n(rst_ring_n),
    .rst_out_n(ring_rst_n)
  );

  epc_reset_sync u_step_rst_ring_sync (
    .clk(ring_clk),
    .rst_in_n(rst_step_n),
    .rst_out_n(step_rst_ring_n)
  );

  epc_reset_sync u_ring_rst_step_sync (
    .clk(step_clk),
    .rst_in_n(rst_ring_n),
    .rst_out_n(ring_rst_step_n)
  );

  // CLOCK GATES
  // The root gate is held open during reset, because the stopped cluster
  // holds stall_q and a closed gate would keep the reset from the gated flops.
  logic stall_q;
  logic stall_part_q;
  logic advance;                         // the root gate passes the next edge
  logic root_enable;
  logic gated_clk;
  logic sram_access;
  logic imem_enable;
  logic imem_clk;

  assign advance = ~stall_part_q;
  assign root_enable = advance | ~step_rst_n;

  epc_clock_gate u_root_gate (
    .clk_in(step_clk),
    .enable(root_enable),
    .test_enable(scan_en),
    .clk_out(gated_clk)
  );

  // The SRAM gate takes no test enable and closes during scan shift, so
  // shifting flops never reach the SRAM write and address pins. It also
  // stays closed during a step reset, because the first edges after shift
  // still see the shifted state on those pins until the reset has acted.
  assign imem_enable = (advance | sram_access) & ~scan_en & step_rst_n;

  epc_clock_gate u_imem_gate (
    .clk_in(step_clk),
    .enable(imem_enable),
    .test_enable(1'b0),
    .clk_out(imem_clk)
  );

  // PIN REGISTERS
  logic [15:0]                     ctl_last_cycle_q;
  logic                            ctl_hold_q;
  logic [LANES-1:0]                ic_in_valid_q;
  logic [LANES-1:0][WORD_BITS-1:0] ic_in_data_q;

  always_ff @(posedge step_clk) begin
    if (!step_rst_n) begin
      ctl_last_cycle_q <= '0;
      ctl_hold_q <= 1'b0;
      ic_in_valid_q <= '0;
    end else begin
      ctl_last_cycle_q <= ctl_last_cycle;
      ctl_hold_q <= ctl_hold;
      ic_in_valid_q <= ic_in_valid;
    end
  end

  always_ff @(posedge step_clk)
    ic_in_data_q <= ic_in_data;

  // INPUT FIFOS
  logic [LANES-1:0]                pop_stage2_q;
  logic [LANES-1:0]                clear_overflow;
  logic [LANES-1:0][3:0]           lane_count;
  logic [LANES-1:0][WORD_BITS-1:0] lane_head;
  logic [LANES-1:0]                lane_overflow;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    epc_input_fifo u_fifo (
      .step_clk(step_clk),
      .gated_clk(gated_clk),
      .rst_n(step_rst_n),
      .scan_en(scan_en),
      .push(ic_in_valid_q[j]),
      .push_data(ic_in_data_q[j]),
      .pop(pop_stage2_q[j]),
      .advance(advance),
      .clear_overflow(clear_overflow[j]),
      .count(lane_count[j]),
      .head(lane_head[j]),
      .overflow(lane_overflow[j])
    );
  end

  // FETCH CONTROL
  // The stop is decided on the edge that would read step 0 of the next
  // emulated cycle, from the number of the last cycle to run. Every cluster
  // of the chip gets the same number, so all stop after the same cycle
  // however far their stalls have set them apart. The number is compared
  // modulo 2^16 within a window of 2^15 cycles ahead of the count. The
  // first read after a start is not checked, so a start always runs at
  // least one whole cycle.
  logic        ctrl_run;
  logic [7:0]  length;
  logic [7:0]  pc_q;
  logic [15:0] cycles_begun_q;           // emulated cycles begun since reset
  logic [15:0] cycles_left;
  logic [15:0] cycles_left_after;
  logic        cycle_begins;
  logic        cycle_begun_q;
  logic        allowed_q;
  logic        allowed_after_q;
  logic        cycle_allowed;
  logic       running_q;
  logic       fetch_on_q;
  logic       first_read_q;
  logic [2:0] drain_count_q;
  logic       fetch_valid_q;             // SRAM outputs hold a step
  logic       fetch_last_q;              // and it is the last of its cycle
  logic       pc_last;
  logic       fetch_read;
  logic       start;
  logic       stop_fetch;
  logic       stop_done;
  logic       running_next;

  assign pc_last = pc_q == length;
  assign fetch_read = fetch_on_q & ((pc_q != 8'd0) | cycle_allowed | first_read_q);
  assign start = ~running_q & ctrl_run & cycle_allowed;
  assign stop_fetch = advance & fetch_on_q & ~fetch_read;
  assign stop_done = advance & running_q & ~fetch_on_q & (drain_count_q == 3'd7);
  assign running_next = running_q ? ~stop_done : start;

  always_ff @(posedge gated_clk) begin
    if (!step_rst_n) begin
      pc_q <= '0;
      fetch_valid_q <= 1'b0;
      fetch_last_q <= 1'b0;
    end else begin
      fetch_valid_q <= fetch_read;
      fetch_last_q <= fetch_read & pc_last;
      if (fetch_read)
        pc_q <= pc_last ? 8'd0 : pc_q + 8'd1;
    end
  end

  // The window is compared from flops, for the count as it stands and for
  // the count one higher, and the flop of the last edge's increment picks
  // one. The limit's pin register is far from the fetch logic, and the
  // subtraction would otherwise run in series with it.
  assign cycle_begins = advance & fetch_read & (pc_q == 8'd0);
  assign cycles_left = ctl_last_cycle_q - cycles_begun_q;
  assign cycles_left_after = cycles_left - 16'd1;
  assign cycle_allowed = cycle_begun_q ? allowed_after_q : allowed_q;

  always_ff @(posedge step_clk) begin
    if (!step_rst_n) begin
      cycles_begun_q <= '0;
      cycle_begun_q <= 1'b0;
      allowed_q <= 1'b0;
      allowed_after_q <= 1'b0;
    end else begin
      if (cycle_begins)
        cycles_begun_q <= cycles_begun_q + 16'd1;
      cycle_begun_q <= cycle_begins;
      allowed_q <= (cycles_left != 16'd0) & ~cycles_left[15];
      allowed_after_q <= (cycles_left_after != 16'd0) & ~cycles_left_after[15];
    end
  end

  // The drain counts enabled edges after the last read. The eighth sends the
  // output words of the last step, and the cluster stops on it.
  always_ff @(posedge step_clk) begin
    if (!step_rst_n) begin
      running_q <= 1'b0;
      fetch_on_q <= 1'b0;
      first_read_q <= 1'b0;
      drain_count_q <= '0;
    end else begin
      running_q <= running_next;
      if (start)
        fetch_on_q <= 1'b1;
      else if (stop_fetch)
        fetch_on_q <= 1'b0;
      if (start)
        first_read_q <= 1'b1;
      else if (advance & fetch_on_q)
        first_read_q <= 1'b0;
      if (stop_fetch)
        drain_count_q <= 3'd1;
      else if (advance & running_q & ~fetch_on_q)
        drain_count_q <= drain_count_q + 3'd1;
    end
  end

  // INSTRUCTION SRAMS
  logic [IMEMS-1:0]     sram_select;
  logic                 sram_write;
  logic [7:0]           sram_row;
  logic [IMEM_BITS-1:0] sram_data;
  logic [7:0]           imem_row;
  logic [STEP_BITS-1:0] step_word;

  assign imem_row = sram_access ? sram_row : pc_q;

  for (genvar k = 0; k < IMEMS; k++) begin : g_imem
    epc_imem u_imem (
      .clk(imem_clk),
      .enable(fetch_read | sram_select[k]),
      .write(sram_write),
      .row(imem_row),
      .write_data(sram_data),
      .read_data(step_word[IMEM_BITS*k +: IMEM_BITS])
    );
  end

  // INPUT LANE READS
  logic [LANES-1:0] fetch_reads;
  logic [LANES-1:0] pop_fetch;

  always_comb begin
    fetch_reads = '0;
    for (int t = 0; t < TILES; t++) begin
      fetch_reads = fetch_reads | input_lane(step_word[INSTR_BITS*t + SRC_A_LSB +: 7]);
      fetch_reads = fetch_reads | input_lane(step_word[INSTR_BITS*t + SRC_B_LSB +: 7]);
      fetch_reads = fetch_reads | input_lane(step_word[INSTR_BITS*t + SRC_C_LSB +: 7]);
    end
  end

  assign pop_fetch = fetch_reads & {LANES{fetch_valid_q}};

  // STALL
  // Every lane must hold the words for all three steps in flight. The two
  // staged counts are compared from flops, and the step at the SRAM outputs
  // only picks one of the two results.
  logic [LANES-1:0] pop_stage1_q;
  logic [LANES-1:0] lane_short;
  logic             short;

  for (genvar j = 0; j < LANES; j++) begin : g_cover
    logic [3:0] staged;
    logic       cover_staged;
    logic       cover_all;

    assign staged = {3'd0, pop_stage1_q[j]} + {3'd0, pop_stage2_q[j]};
    assign cover_staged = lane_count[j] >= staged;
    assign cover_all = lane_count[j] > staged;
    assign lane_short[j] = pop_fetch[j] ? ~cover_all : ~cover_staged;
  end

  assign short = |lane_short;

  always_ff @(posedge step_clk) begin
    if (!step_rst_n) begin
      stall_q <= 1'b1;
      stall_part_q <= 1'b1;
    end else begin
      stall_q <= ~running_next | ctl_hold_q | short;
      stall_part_q <= stall_q;
    end
  end

  // EMPTY-LANE STALLS
  // starved_q is stall_q's empty-lane cause alone, and starved_part_q is high
  // ahead of each edge that an empty lane keeps from the gated registers.
  logic starved_q;
  logic starved_part_q;

  always_ff @(posedge step_clk) begin
    if (!step_rst_n) begin
      starved_q <= 1'b0;
      starved_part_q <= 1'b0;
    end else begin
      starved_q <= running_next & short;
      starved_part_q <= starved_q;
    end
  end

  // STAGING
  // step_last_q marks the last step of an emulated cycle from stage1 (bit 0)
  // through the tile stages I to W (bits 2 to 6).
  logic [STEP_BITS-1:0] stage1_q;
  logic [STEP_BITS-1:0] stage2_q;
  logic [6:0]           step_last_q;

  always_ff @(posedge gated_clk) begin
    if (!step_rst_n) begin
      stage1_q <= '0;
      stage2_q <= '0;
      pop_stage1_q <= '0;
      pop_stage2_q <= '0;
      step_last_q <= '0;
    end else begin
      stage1_q <= fetch_valid_q ? step_word : '0;
      stage2_q <= stage1_q;
      pop_stage1_q <= pop_fetch;
      pop_stage2_q <= pop_stage1_q;
      step_last_q <= {step_last_q[5:0], fetch_last_q};
    end
  end

  // INPUT WORDS
  logic [LANES-1:0][WORD_BITS-1:0] input_word_q;

  always_ff @(posedge gated_clk) begin
    if (!step_rst_n) begin
      input_word_q <= '0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        if (pop_stage2_q[j])
          input_word_q[j] <= lane_head[j];
      end
    end
  end

  // BROADCAST BUS
  logic [TILES-1:0][WORD_BITS-1:0] tile_result;
  logic [BUS_BITS-1:0]             bcast;

  assign bcast = {input_word_q, tile_result};

  // OUTPUT LANE SELECT
  // The lowest tile that names a lane is sent. Its number follows the step
  // through I, D, R and E, and turns one-hot at W for the bus select.
  logic [LANES-1:0]                   tile_sends;
  logic [LANES-1:0]                   send_valid;
  logic [LANES-1:0][3:0]              send_tile;
  logic [3:0][LANES-1:0]              send_valid_q;
  logic [3:0][LANES-1:0][3:0]         send_tile_q;
  logic [LANES-1:0][TILES-1:0]        send_select_q;
  logic [LANES-1:0]                   send_now;
  logic [LANES-1:0][WORD_BITS-1:0]    send_word;
  logic [LANES-1:0][WORD_BITS-1:0]    ic_out_data_q;
  logic [LANES-1:0]                   ic_out_valid_q;

  always_comb begin
    send_valid = '0;
    send_tile = '0;
    for (int t = TILES - 1; t >= 0; t--) begin
      tile_sends = output_lane(stage2_q[INSTR_BITS*t + DST_LSB +: 7]);
      for (int k = 0; k < LANES; k++) begin
        if (tile_sends[k]) begin
          send_valid[k] = 1'b1;
          send_tile[k] = 4'(t);
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!step_rst_n) begin
      send_valid_q <= '0;
      send_tile_q <= '0;
      send_select_q <= '0;
    end else begin
      send_valid_q <= {send_valid_q[2:0], send_valid};
      send_tile_q <= {send_tile_q[2:0], send_tile};
      for (int k = 0; k < LANES; k++) begin
        send_select_q[k] <= {{(TILES-1){1'b0}}, send_valid_q[3][k]} << send_tile_q[3][k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      send_now[k] = |send_select_q[k];
      send_word[k] = '0;
      for (int t = 0; t < TILES; t++) begin
        send_word[k] = send_word[k] | ({WORD_BITS{send_select_q[k][t]}} & tile_result[t]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!step_rst_n) begin
      ic_out_data_q <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (send_now[k])
          ic_out_data_q[k] <= send_word[k];
      end
    end
  end

  // STATUS
  logic       cycle_done;
  logic       sts_running_q;
  logic       sts_stalled_q;
  logic       sts_cycle_done_q;
  logic [3:0] sts_overflow_q;

  assign cycle_done = advance & step_last_q[6];

  always_ff @(posedge step_clk) begin
    if (!step_rst_n) begin
      ic_out_valid_q <= '0;
      sts_running_q <= 1'b0;
      sts_stalled_q <= 1'b0;
      sts_cycle_done_q <= 1'b0;
      sts_overflow_q <= '0;
    end else begin
      ic_out_valid_q <= send_now & {LANES{advance}};
      sts_running_q <= running_next | running_q;
      sts_stalled_q <= running_next & (ctl_hold_q | short);
      sts_cycle_done_q <= cycle_done;
      sts_overflow_q <= lane_overflow;
    end
  end

  assign ic_out_data = ic_out_data_q;
  assign ic_out_valid = ic_out_valid_q;
  assign sts_running = sts_running_q;
  assign sts_stalled = sts_stalled_q;
  assign sts_cycle_done = sts_cycle_done_q;
  assign sts_overflow = sts_overflow_q;

  // TILES
  // Chain k of the cluster runs through chain k mod 2 of the tiles in column
  // k/2, from the north row to the south row.
  logic [TILES-1:0][1:0] tile_scan_in;
  logic [TILES-1:0][1:0] tile_scan_out;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    if (t < 4) begin : g_north
      assign tile_scan_in[t] = scan_in[2*t +: 2];
    end else begin : g_below
      assign tile_scan_in[t] = tile_scan_out[t-4];
    end

    epc_tile u_tile (
      .step_clk(step_clk),
      .rst_step_n(step_rst_n),
      .stall_in(stall_q),
      .instr(stage2_q[INSTR_BITS*t +: INSTR_BITS]),
      .bcast(bcast),
      .result(tile_result[t]),
      .scan_en(scan_en),
      .scan_in(tile_scan_in[t]),
      .scan_out(tile_scan_out[t])
    );
  end

  // SCAN
  // Chains 8 and 9 hold the top's own step and ring flops and are stitched
  // after synthesis.
  for (genvar c = 0; c < 4; c++) begin : g_scan_out
    assign scan_out[2*c +: 2] = tile_scan_out[12+c];
  end

  assign scan_out[9:8] = 2'b00;

  // REGISTER RING
  logic cluster_idle;

  assign cluster_idle = ~running_q & ~(ctrl_run & cycle_allowed);

  epc_ring_node u_ring_node (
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
    .ring_out_valid(ring_out_valid),
    .ring_out_kind(ring_out_kind),
    .ring_out_hop(ring_out_hop),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .cluster_idle(cluster_idle),
    .running(sts_running_q),
    .stalled(sts_stalled_q),
    .starved(starved_part_q),
    .overflow(lane_overflow),
    .cycle_done(sts_cycle_done_q),
    .step_word(step_word),
    .ctrl_run(ctrl_run),
    .length(length),
    .clear_overflow(clear_overflow),
    .sram_access(sram_access),
    .sram_select(sram_select),
    .sram_write(sram_write),
    .sram_row(sram_row),
    .sram_data(sram_data)
  );

endmodule
