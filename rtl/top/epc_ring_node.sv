// Register ring node: frames on ring_clk, register and SRAM access on step_clk.
module epc_ring_node
  import epc_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  step_clk,
  input  logic                  ring_rst_n,       // ring reset on ring_clk
  input  logic                  step_rst_ring_n,  // step reset on ring_clk
  input  logic                  step_rst_n,       // step reset on step_clk
  input  logic                  ring_rst_step_n,  // ring reset on step_clk

  input  logic                  ring_in_valid,
  input  logic [1:0]            ring_in_kind,
  input  logic [5:0]            ring_in_hop,
  input  logic [15:0]           ring_in_addr,
  input  logic [31:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [1:0]            ring_out_kind,
  output logic [5:0]            ring_out_hop,
  output logic [15:0]           ring_out_addr,
  output logic [31:0]           ring_out_data,

  input  logic                  cluster_idle,     // stopped, and not starting on this edge
  input  logic                  running,
  input  logic                  stalled,
  input  logic                  starved,          // the next edge is frozen by an empty lane
  input  logic [LANES-1:0]      overflow,
  input  logic                  cycle_done,
  input  logic [639:0]          step_word,
  output logic                  ctrl_run,
  output logic [7:0]            length,
  output logic [LANES-1:0]      clear_overflow,

  output logic                  sram_access,
  output logic [4:0]            sram_select,
  output logic                  sram_write,
  output logic [7:0]            sram_row,
  output logic [127:0]          sram_data
);

  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  localparam logic [31:0] ERROR_BUSY = 32'd1;
  localparam logic [31:0] ERROR_RUNNING = 32'd2;
  localparam logic [31:0] ERROR_ADDRESS = 32'd3;
  localparam logic [31:0] ERROR_AFTER_RESET = 32'd4;
  localparam logic [31:0] ERROR_IN_RESET = 32'd5;

  // RING PIN REGISTERS IN
  logic        in_valid_q;
  logic [1:0]  in_kind_q;
  logic [5:0]  in_hop_q;
  logic [15:0] in_addr_q;
  logic [31:0] in_data_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid_q <= 1'b0;
      in_kind_q <= '0;
      in_hop_q <= '0;
      in_addr_q <= '0;
      in_data_q <= '0;
    end else begin
      in_valid_q <= ring_in_valid;
      in_kind_q <= ring_in_kind;
      in_hop_q <= ring_in_hop;
      in_addr_q <= ring_in_addr;
      in_data_q <= ring_in_data;
    end
  end

  // FRAME DECODE
  logic waiting_q;                        // request handed to the step side
  logic sending_q;                        // reply waits for an empty slot
  logic step_reset_seen_q;
  logic busy;
  logic for_node;
  logic forward_request;
  logic refuse_in_reset;
  logic refuse_busy;
  logic refuse_after_reset;
  logic take;

  assign busy = waiting_q | sending_q;
  assign for_node = in_valid_q & ~in_kind_q[1] & (in_hop_q == 6'd0);
  assign forward_request = in_valid_q & ~in_kind_q[1] & (in_hop_q != 6'd0);
  assign refuse_in_reset = for_node & ~step_rst_ring_n;
  assign refuse_busy = for_node & step_rst_ring_n & busy;
  assign refuse_after_reset = for_node & step_rst_ring_n & ~busy & step_reset_seen_q;
  assign take = for_node & step_rst_ring_n & ~busy & ~step_reset_seen_q;

  // STEP RESET FLAG
  // Set by the step reset itself and cleared only by the refusal it causes,
  // so a ring reset alone leaves it as it is.
  always_ff @(posedge ring_clk) begin
    if (!step_rst_ring_n)
      step_reset_seen_q <= 1'b1;
    else if (refuse_after_reset)
      step_reset_seen_q <= 1'b0;
  end

  // REQUEST CROSSING, RING SIDE
  // Both halves of the handshake reset while either reset is active, so a
  // reset of one domain alone neither replays nor invents an access.
  logic        ring_link_rst_n;
  logic        req_toggle_q;
  logic        req_write_q;
  logic [15:0] req_addr_q;
  logic [31:0] req_data_q;
  logic        ack_toggle_q;
  logic        ack_seen;

  assign ring_link_rst_n = ring_rst_n & step_rst_ring_n;

  // The ring half's reset, registered for the step side's synchronizer
  logic ring_link_ready_q;

  always_ff @(posedge ring_clk)
    ring_link_ready_q <= ring_link_rst_n;

  always_ff @(posedge ring_clk) begin
    if (!ring_link_rst_n)
      req_toggle_q <= 1'b0;
    else if (take)
      req_toggle_q <= ~req_toggle_q;
  end

  // The request's fields have no reset: the step side reads them behind
  // the request toggle, and a ring reset that it has not seen yet must not
  // change them under it.
  always_ff @(posedge ring_clk) begin
    if (take) begin
      req_write_q <= ~in_kind_q[0];
      req_addr_q <= in_addr_q;
      req_data_q <= in_data_q;
    end
  end

  epc_sync u_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_link_rst_n),
    .async_in(ack_toggle_q),
    .sync_out(ack_seen)
  );

  // NODE STATE
  logic        rsp_error_q;
  logic [31:0] rsp_data_q;
  logic        reply_error_q;
  logic [31:0] reply_data_q;
  logic        abort;
  logic        answered;
  logic        send;

  assign abort = waiting_q & ~step_rst_ring_n;
  assign answered = waiting_q & step_rst_ring_n & (ack_seen == req_toggle_q);
  assign send = sending_q & ~in_valid_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      waiting_q <= 1'b0;
      sending_q <= 1'b0;
    end else begin
      if (take)
        waiting_q <= 1'b1;
      else if (abort | answered)
        waiting_q <= 1'b0;
      if (abort | answered)
        sending_q <= 1'b1;
      else if (send)
        sending_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reply_error_q <= 1'b0;
      reply_data_q <= '0;
    end else if (abort) begin
      reply_error_q <= 1'b1;
      reply_data_q <= ERROR_IN_RESET;
    end else if (answered) begin
      reply_error_q <= rsp_error_q;
      reply_data_q <= rsp_data_q;
    end
  end

  // OUTGOING FRAME
  logic        next_valid;
  logic [1:0]  next_kind;
  logic [5:0]  next_hop;
  logic [15:0] next_addr;
  logic [31:0] next_data;

  always_comb begin
    next_valid = in_valid_q;
    next_kind = in_kind_q;
    next_hop = in_hop_q;
    next_addr = in_addr_q;
    next_data = in_data_q;
    if (refuse_in_reset) begin
      next_kind = KIND_ERROR;
      next_data = ERROR_IN_RESET;
    end else if (refuse_busy) begin
      next_kind = KIND_ERROR;
      next_data = ERROR_BUSY;
    end else if (refuse_after_reset) begin
      next_kind = KIND_ERROR;
      next_data = ERROR_AFTER_RESET;
    end else if (take) begin
      next_valid = 1'b0;
    end else if (forward_request) begin
      next_hop = in_hop_q - 6'd1;
    end else if (send) begin
      next_valid = 1'b1;
      next_kind = reply_error_q ? KIND_ERROR : KIND_RESPONSE;
      next_hop = 6'd0;
      next_addr = req_addr_q;
      next_data = reply_data_q;
    end
  end

  // RING PIN REGISTERS OUT
  logic        out_valid_q;
  logic [1:0]  out_kind_q;
  logic [5:0]  out_hop_q;
  logic [15:0] out_addr_q;
  logic [31:0] out_data_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
      out_kind_q <= '0;
      out_hop_q <= '0;
      out_addr_q <= '0;
      out_data_q <= '0;
    end else begin
      out_valid_q <= next_valid;
      out_kind_q <= next_kind;
      out_hop_q <= next_hop;
      out_addr_q <= next_addr;
      out_data_q <= next_data;
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_kind = out_kind_q;
  assign ring_out_hop = out_hop_q;
  assign ring_out_addr = out_addr_q;
  assign ring_out_data = out_data_q;

  // REQUEST CROSSING, STEP SIDE
  logic step_link_rst_n;
  logic request_seen;
  logic sram_access_q;                    // the SRAM gate passes the next edge
  logic sram_wait_q;                      // read data on the SRAM outputs
  logic request;

  // A reset pulse can be over in the step domain before the ring domain
  // has even seen it. The step side therefore leaves its reset only after
  // the ring half has been in reset since the step side's reset began, and
  // has left it again. Otherwise it would take the ring side's old request
  // toggle for a new request and replay the last access.
  logic step_reset_n;
  logic step_reset_prev_q;
  logic ring_link_ready;
  logic ring_reset_seen_q;

  assign step_reset_n = step_rst_n & ring_rst_step_n;

  epc_sync u_ring_link_sync (
    .clk(step_clk),
    .rst_n(1'b1),
    .async_in(ring_link_ready_q),
    .sync_out(ring_link_ready)
  );

  always_ff @(posedge step_clk) begin
    step_reset_prev_q <= step_reset_n;
    if (step_reset_prev_q & ~step_reset_n)
      ring_reset_seen_q <= ~ring_link_ready;
    else if (~ring_link_ready)
      ring_reset_seen_q <= 1'b1;
  end

  assign step_link_rst_n = step_reset_n & ring_reset_seen_q & ring_link_ready;

  epc_sync u_request_sync (
    .clk(step_clk),
    .rst_n(step_link_rst_n),
    .async_in(req_toggle_q),
    .sync_out(request_seen)
  );

  assign request = (request_seen != ack_toggle_q) & ~sram_access_q & ~sram_wait_q;

  // ADDRESS DECODE
  logic [2:0] sram_index;
  logic [1:0] sram_word;
  logic       is_ctrl;
  logic       is_length;
  logic       is_status;
  logic       is_cycles;
  logic       is_starved;
  logic       is_sram;
  logic       refuse_address;
  logic       refuse_running;
  logic       sram_start;
  logic       register_write;
  logic       buffer_write;

  assign sram_index = req_addr_q[12:10];
  assign sram_word = req_addr_q[1:0];
  assign is_ctrl = req_addr_q == 16'h0000;
  assign is_length = req_addr_q == 16'h0001;
  assign is_status = req_addr_q == 16'h0002;
  assign is_cycles = req_addr_q == 16'h0003;
  assign is_starved = req_addr_q == 16'h0004;
  assign is_sram = (req_addr_q[15:13] == 3'b100) & (sram_index < 3'd5);
  assign refuse_address = ~(is_ctrl | is_length | is_status | is_cycles | is_starved | is_sram)
                          | ((is_cycles | is_starved) & req_write_q);
  assign refuse_running = ~cluster_idle & (is_sram | (is_length & req_write_q));
  assign sram_start = request & is_sram & cluster_idle & (~req_write_q | (sram_word == 2'd3));
  assign register_write = request & req_write_q & ~refuse_address & ~refuse_running;
  assign buffer_write = register_write & is_sram & (sram_word != 2'd3);

  // REGISTERS
  // CYCLES and STARVED count in two halves, and the carry into the upper
  // half is known one count ahead, so the increment stays short.
  logic        ctrl_run_q;
  logic [7:0]  length_q;
  logic [15:0] cycles_low_q;
  logic [15:0] cycles_high_q;
  logic        cycles_low_full_q;         // cycles_low_q is all ones
  logic [15:0] starved_low_q;
  logic [15:0] starved_high_q;
  logic        starved_low_full_q;        // starved_low_q is all ones
  logic [31:0] read_value;

  always_ff @(posedge step_clk) begin
    if (!step_rst_n) begin
      ctrl_run_q <= 1'b0;
      length_q <= '0;
      cycles_low_q <= '0;
      cycles_high_q <= '0;
      cycles_low_full_q <= 1'b0;
      starved_low_q <= '0;
      starved_high_q <= '0;
      starved_low_full_q <= 1'b0;
    end else begin
      if (register_write & is_ctrl)
        ctrl_run_q <= req_data_q[0];
      if (register_write & is_length)
        length_q <= req_data_q[7:0];
      if (cycle_done) begin
        cycles_low_q <= cycles_low_q + 16'd1;
        cycles_low_full_q <= cycles_low_q == 16'hfffe;
        if (cycles_low_full_q)
          cycles_high_q <= cycles_high_q + 16'd1;
      end
      if (starved) begin
        starved_low_q <= starved_low_q + 16'd1;
        starved_low_full_q <= starved_low_q == 16'hfffe;
        if (starved_low_full_q)
          starved_high_q <= starved_high_q + 16'd1;
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (is_ctrl)
      read_value[0] = ctrl_run_q;
    if (is_length)
      read_value[7:0] = length_q;
    if (is_status)
      read_value[7:0] = {overflow, 2'b00, stalled, running};
    if (is_cycles)
      read_value = {cycles_high_q, cycles_low_q};
    if (is_starved)
      read_value = {starved_high_q, starved_low_q};
  end

  assign ctrl_run = ctrl_run_q;
  assign length = length_q;
  assign clear_overflow = {LANES{register_write & is_status}} & req_data_q[7:4];

  // ROW BUFFER AND SRAM ACCESS
  logic [2:0][31:0]  row_buffer_q;
  logic [31:0]       last_word_q;
  logic [2:0]        sram_index_q;
  logic [1:0]        sram_word_q;
  logic [7:0]        sram_row_q;
  logic              sram_write_q;
  logic [31:0]       sram_read_word;

  always_ff @(posedge step_clk) begin
    if (!step_rst_n) begin
      row_buffer_q <= '0;
      last_word_q <= '0;
      sram_index_q <= '0;
      sram_word_q <= '0;
      sram_row_q <= '0;
      sram_write_q <= 1'b0;
    end else begin
      if (buffer_write)
        row_buffer_q[sram_word] <= req_data_q;
      if (sram_start) begin
        last_word_q <= req_data_q;
        sram_index_q <= sram_index;
        sram_word_q <= sram_word;
        sram_row_q <= req_addr_q[9:2];
        sram_write_q <= req_write_q;
      end
    end
  end

  always_comb begin
    sram_read_word = '0;
    for (int s = 0; s < 5; s++) begin
      if (sram_index_q == 3'(s))
        sram_read_word = step_word[128*s + 32*sram_word_q +: 32];
    end
  end

  assign sram_access = sram_access_q;
  assign sram_write = sram_access_q & sram_write_q;
  assign sram_row = sram_row_q;
  assign sram_data = {last_word_q, row_buffer_q};

  for (genvar s = 0; s < 5; s++) begin : g_select
    assign sram_select[s] = sram_access_q & (sram_index_q == 3'(s));
  end

  // RESPONSE CROSSING, STEP SIDE
  // An SRAM access opens the SRAM gate for one edge and answers two edges
  // later, once the read data stands on the SRAM outputs.
  always_ff @(posedge step_clk) begin
    if (!step_link_rst_n) begin
      ack_toggle_q <= 1'b0;
      sram_access_q <= 1'b0;
      sram_wait_q <= 1'b0;
    end else begin
      sram_access_q <= sram_start;
      sram_wait_q <= sram_access_q;
      if ((request & ~sram_start) | sram_wait_q)
        ack_toggle_q <= ~ack_toggle_q;
    end
  end

  // The response has no reset: the ring side reads it behind the
  // acknowledge toggle, and a step reset that it has not seen yet must not
  // change it under it.
  always_ff @(posedge step_clk) begin
    if (request & ~sram_start) begin
      rsp_error_q <= refuse_address | refuse_running;
      if (refuse_address)
        rsp_data_q <= ERROR_ADDRESS;
      else if (refuse_running)
        rsp_data_q <= ERROR_RUNNING;
      else if (req_write_q)
        rsp_data_q <= req_data_q;
      else
        rsp_data_q <= read_value;
    end else if (sram_wait_q) begin
      rsp_error_q <= 1'b0;
      rsp_data_q <= sram_write_q ? last_word_q : sram_read_word;
    end
  end

endmodule
