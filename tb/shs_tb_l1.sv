// L1 texture cache model for the raw-depth port
module shs_tb_l1 (
  input  logic         sclk,
  input  logic         sample,
  input  logic         flush,
  input  logic         live,
  input  logic [1:0]   mode,
  input  int           latency_min,
  input  int           latency_max,
  input  int           ready_percent,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [31:0]  req_addr,
  input  logic [7:0]   req_id,
  output logic         ret_valid,
  output logic [7:0]   ret_id,
  output logic [511:0] ret_data,
  output int           pending,
  output int           errors,
  output int           requests
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] MODE_RANDOM = 2'd0;
  localparam logic [1:0] MODE_HOLD = 2'd1;
  localparam int LINE_DEPTH = 4096;

  logic [547:0] line_file [0:LINE_DEPTH-1];
  logic [511:0] lines [logic [31:0]];

  logic        waiting  [256];
  logic [31:0] address  [256];
  longint      due      [256];
  longint      cycle = 0;
  longint      hold_start = 0;
  logic        releasing = 1'b0;
  logic [1:0]  last_mode = MODE_RANDOM;

  initial begin
    errors = 0;
    for (int i = 0; i < 256; i++)
      waiting[i] = 1'b0;
    pending = 0;
    requests = 0;
    req_ready = 1'b1;
    ret_valid = 1'b0;
    ret_id = '0;
    ret_data = '0;
  end

  // Raw surface of a case, in place of the one before; the bench loads it while nothing
  // is outstanding
  task automatic load(input string folder);
    lines.delete();
    $readmemh({folder, "/raw.hex"}, line_file);
    if (line_file[0][547:544] !== 4'hA)
      fail({"no line count at the start of ", folder, "/raw.hex"});
    for (int i = 1; i < LINE_DEPTH; i++) begin
      if (line_file[i][547:544] != 4'h1)
        break;
      lines[line_file[i][543:512]] = line_file[i][511:0];
    end
    if (lines.num() != int'(line_file[0][543:512]))
      fail($sformatf("%0d lines read from raw.hex, its first line says %0d", lines.num(), line_file[0][543:512]));
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: L1 model: %s at %0t", message, $time);
    $error("%s", message);
  endfunction

  function automatic longint pick_latency();
    if (latency_max <= latency_min)
      return longint'(latency_min);
    return longint'(latency_min) + longint'($urandom_range(latency_max - latency_min));
  endfunction

  // Inputs as the coming rising edge samples them
  logic        sampled_flush = '0;
  logic        sampled_live = '0;
  logic        sampled_req_valid = '0;
  logic        sampled_req_ready = '0;
  logic [31:0] sampled_req_addr = '0;
  logic [7:0]  sampled_req_id = '0;

  always @(posedge sample) begin
    sampled_flush = flush;
    sampled_live = live;
    sampled_req_valid = req_valid;
    sampled_req_ready = req_ready;
    sampled_req_addr = req_addr;
    sampled_req_id = req_id;
  end

  // Outputs change at the falling edge
  logic         next_req_ready = '0;
  logic         next_ret_valid = '0;
  logic [7:0]   next_ret_id = '0;
  logic [511:0] next_ret_data = '0;

  always @(negedge sclk) begin
    req_ready = next_req_ready;
    ret_valid = next_ret_valid;
    ret_id = next_ret_id;
    ret_data = next_ret_data;
  end

  always @(posedge sclk) begin
    int start;
    int found;
    cycle = cycle + 1;

    // Accept
    if (sampled_live && sampled_req_valid && sampled_req_ready) begin
      requests++;
      if (waiting[sampled_req_id])
        fail($sformatf("id %02x reused while outstanding", sampled_req_id));
      else if (!lines.exists(sampled_req_addr))
        fail($sformatf("request for line %08x outside the raw surface", sampled_req_addr));
      else begin
        waiting[sampled_req_id] = 1'b1;
        address[sampled_req_id] = sampled_req_addr;
        due[sampled_req_id] = (mode == MODE_HOLD && !releasing) ? 64'h7FFF_FFFF_FFFF_FFFF : cycle + pick_latency();
        if (pending == 0)
          hold_start = cycle;
        pending++;
      end
    end

    // Mode changes release held lines
    if (mode != last_mode) begin
      for (int i = 0; i < 256; i++)
        if (waiting[i])
          due[i] = cycle + pick_latency();
      releasing = 1'b0;
    end
    last_mode = mode;

    if (mode == MODE_HOLD && !releasing && pending > 0
        && (pending >= latency_min || (latency_max > 0 && cycle - hold_start >= latency_max))) begin
      releasing = 1'b1;
      for (int i = 0; i < 256; i++)
        if (waiting[i])
          due[i] = cycle;
    end
    if (pending == 0)
      releasing = 1'b0;

    // Returns: junk while the sampler is in reset, else one due line in any order
    if (sampled_flush) begin
      for (int i = 0; i < 256; i++)
        waiting[i] = 1'b0;
      pending = 0;
      releasing = 1'b0;
      next_ret_valid = 1'b1;
      next_ret_id = 8'($urandom);
      next_ret_data = {16{$urandom}};
    end else begin
      found = -1;
      if (pending > 0) begin
        start = $urandom_range(255);
        for (int i = 0; i < 256; i++) begin
          int id;
          id = (start + i) % 256;
          if (found < 0 && waiting[id] && due[id] <= cycle)
            found = id;
        end
      end
      if (found >= 0) begin
        waiting[found] = 1'b0;
        pending--;
        next_ret_valid = 1'b1;
        next_ret_id = 8'(found);
        next_ret_data = lines[address[found]];
      end else begin
        next_ret_valid = 1'b0;
      end
    end

    next_req_ready = ($urandom_range(99) < ready_percent);
  end

endmodule
