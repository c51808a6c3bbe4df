// RING ACCESS
// Requests go out with hop 0 just after a ring clock edge. The first access
// after a step reset is refused with error 4 and is sent again once.
localparam logic [1:0] KIND_WRITE = 2'd0;
localparam logic [1:0] KIND_READ = 2'd1;
localparam logic [1:0] KIND_RESPONSE = 2'd2;
localparam logic [1:0] KIND_ERROR = 2'd3;
localparam logic [31:0] ERROR_AFTER_RESET = 32'd4;
localparam int RING_TIMEOUT = 200;

int ring_failures = 0;

task automatic ring_frame(input logic [1:0] kind, input logic [15:0] addr, input logic [31:0] data,
                          output logic [1:0] answer_kind, output logic [31:0] answer_data);
  int waited;
  @(posedge ring_clk);
  #1.0;
  ring_in_valid = 1'b1;
  ring_in_kind = kind;
  ring_in_hop = 6'd0;
  ring_in_addr = addr;
  ring_in_data = data;
  @(posedge ring_clk);
  #1.0;
  ring_in_valid = 1'b0;
  waited = 0;
  while (ring_out_valid !== 1'b1 && waited < RING_TIMEOUT) begin
    @(posedge ring_clk);
    #1.0;
    waited++;
  end
  answer_kind = ring_out_kind;
  answer_data = ring_out_data;
  if (ring_out_valid !== 1'b1) begin
    answer_kind = 2'bxx;
    answer_data = 'x;
  end else if (ring_out_addr !== addr || ring_out_hop !== 6'd0) begin
    answer_kind = 2'bxx;
  end
endtask

task automatic ring_access(input logic [1:0] kind, input logic [15:0] addr, input logic [31:0] data,
                           output logic [31:0] answer_data);
  logic [1:0] answer_kind;
  ring_frame(kind, addr, data, answer_kind, answer_data);
  if (answer_kind === KIND_ERROR && answer_data === ERROR_AFTER_RESET)
    ring_frame(kind, addr, data, answer_kind, answer_data);
  if (answer_kind !== KIND_RESPONSE) begin
    ring_failures++;
    $display("ring %s of %h: answer kind %b data %h", kind == KIND_WRITE ? "write" : "read",
             addr, answer_kind, answer_data);
  end
endtask

task automatic ring_write(input logic [15:0] addr, input logic [31:0] data);
  logic [31:0] answer;
  ring_access(KIND_WRITE, addr, data, answer);
endtask

task automatic ring_read(input logic [15:0] addr, output logic [31:0] data);
  ring_access(KIND_READ, addr, 32'h0, data);
endtask

function automatic logic [15:0] sram_address(input int sram, input int row, input int word);
  return 16'h8000 + 16'(1024 * sram + 4 * row + word);
endfunction
