// L2 model for metadata misses, with the two fill credits
module shs_tb_l2 (
  input  logic         sclk,
  input  logic         sample,
  input  logic         flush,
  input  logic         live,
  input  int           latency_min,
  input  int           latency_max,
  input  int           ready_percent,
  input  logic [3:0]   version,
  input  int           spurious_requests,
  input  int           invalidates,
  input  int           invalidates_done,
  input  logic         miss_valid,
  output logic         miss_ready,
  input  logic [34:0]  miss_tile,
  input  logic [1:0]   miss_id,
  output logic         fill_valid,
  output logic [1:0]   fill_id,
  output logic [255:0] fill_data,
  input  logic         fill_credit,
  output int           credits,
  output int           spurious_sent,
  output int           pending,
  output int           errors,
  output int           misses
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORD_DEPTH = 4096;

  logic [299:0] word_file [0:WORD_DEPTH-1];
  logic [255:0] words [logic [38:0]];

  logic         waiting [4];
  logic [34:0]  tile    [4];
  logic [255:0] data    [4];
  longint       due     [4];
  int           epoch   [4];
  longint       cycle = 0;
  int           spurious_done = 0;

  initial begin
    errors = 0;
    for (int i = 0; i < 4; i++)
      waiting[i] = 1'b0;
    credits = 2;
    spurious_sent = 0;
    pending = 0;
    misses = 0;
    miss_ready = 1'b1;
    fill_valid = 1'b0;
    fill_id = '0;
    fill_data = '0;
  end

  // Metadata of a case by version and tile address, in place of the one before; the
  // bench loads it while no miss is outstanding
  task automatic load(input string folder);
    words.delete();
    $readmemh({folder, "/meta.hex"}, word_file);
    if (word_file[0][299:292] !== 8'hA0)
      fail({"no word count at the start of ", folder, "/meta.hex"});
    for (int i = 1; i < WORD_DEPTH; i++) begin
      if (word_file[i][299:296] != 4'h1)
        break;
      words[{word_file[i][295:292], word_file[i][290:256]}] = word_file[i][255:0];
    end
    if (words.num() != int'(word_file[0][290:256]))
      fail($sformatf("%0d words read from meta.hex, its first line says %0d", words.num(), word_file[0][290:256]));
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: L2 model: %s at %0t", message, $time);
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
  logic        sampled_miss_valid = '0;
  logic        sampled_miss_ready = '0;
  logic [34:0] sampled_miss_tile = '0;
  logic [1:0]  sampled_miss_id = '0;
  logic        sampled_fill_credit = '0;

  always @(posedge sample) begin
    sampled_flush = flush;
    sampled_live = live;
    sampled_miss_valid = miss_valid;
    sampled_miss_ready = miss_ready;
    sampled_miss_tile = miss_tile;
    sampled_miss_id = miss_id;
    sampled_fill_credit = fill_credit;
  end

  // Outputs change at the falling edge
  logic         next_miss_ready = '0;
  logic         next_fill_valid = '0;
  logic [1:0]   next_fill_id = '0;
  logic [255:0] next_fill_data = '0;

  always @(negedge sclk) begin
    miss_ready = next_miss_ready;
    fill_valid = next_fill_valid;
    fill_id = next_fill_id;
    fill_data = next_fill_data;
  end

  always @(posedge sclk) begin
    int start;
    int found;
    cycle = cycle + 1;

    if (sampled_live && sampled_fill_credit) begin
      credits++;
      if (credits > 2)
        fail("fill credit returned while L2 already holds both");
    end

    // Accept a miss
    if (sampled_live && sampled_miss_valid && sampled_miss_ready) begin
      misses++;
      if (waiting[sampled_miss_id])
        fail($sformatf("miss id %0d reused while outstanding", sampled_miss_id));
      else begin
        // A miss outstanding when an invalidate landed may be asked again
        for (int i = 0; i < 4; i++)
          if (waiting[i] && tile[i] == sampled_miss_tile && invalidates <= epoch[i])
            fail($sformatf("second miss for tile %09x while one is outstanding", sampled_miss_tile));
        if (words.exists({version, sampled_miss_tile}))
          data[sampled_miss_id] = words[{version, sampled_miss_tile}];
        else if (words.exists({4'h0, sampled_miss_tile}))
          data[sampled_miss_id] = words[{4'h0, sampled_miss_tile}];
        else
          fail($sformatf("miss for tile %09x, which holds no metadata", sampled_miss_tile));
        waiting[sampled_miss_id] = 1'b1;
        tile[sampled_miss_id] = sampled_miss_tile;
        epoch[sampled_miss_id] = invalidates_done;
        due[sampled_miss_id] = cycle + pick_latency();
        pending++;
      end
    end

    // Fills: junk while the sampler is in reset, else one due fill while a credit is held
    if (sampled_flush) begin
      for (int i = 0; i < 4; i++)
        waiting[i] = 1'b0;
      pending = 0;
      credits = 2;
      spurious_done = spurious_requests;
      next_fill_valid = 1'b1;
      next_fill_id = 2'($urandom);
      next_fill_data = {8{$urandom}};
    end else begin
      found = -1;
      if (credits > 0 && spurious_done != spurious_requests) begin
        for (int i = 0; i < 4; i++)
          if (found < 0 && !waiting[i])
            found = i;
        if (found >= 0) begin
          spurious_done++;
          spurious_sent++;
          credits--;
          next_fill_valid = 1'b1;
          next_fill_id = 2'(found);
          next_fill_data = {8{$urandom}};
          found = -2;
        end
      end
      if (found == -1 && credits > 0 && pending > 0) begin
        start = $urandom_range(3);
        for (int i = 0; i < 4; i++) begin
          int id;
          id = (start + i) % 4;
          if (found < 0 && waiting[id] && due[id] <= cycle)
            found = id;
        end
        if (found >= 0) begin
          waiting[found] = 1'b0;
          pending--;
          credits--;
          next_fill_valid = 1'b1;
          next_fill_id = 2'(found);
          next_fill_data = data[found];
        end
      end
      if (found == -1)
        next_fill_valid = 1'b0;
    end

    next_miss_ready = ($urandom_range(99) < ready_percent);
  end

endmodule
