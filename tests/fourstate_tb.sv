// Four-state reset check of shs_top with its partitions
module fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Reset lengths at their minimum
  localparam int SRST_CYCLES = 16;
  localparam int HRST_CYCLES = 8;

  // The first edge of each clock samples its reset low (edge A = 1). The top takes its reset
  // state at A + 2, so sclk outputs are sampled from A + 3. The AHB error responder has no reset
  // and is known two edges after the slave state, which is reset at A + 2, so hclk outputs are
  // sampled from A + 5.
  localparam int SCLK_CHECK_FROM = 4;
  localparam int HCLK_CHECK_FROM = 6;

  // The partitions' reset pin is known from sclk edge A + 2, and their concurrent assertions
  // would fail on unknown operands before it.
  localparam int ASSERT_FROM = 3;

  localparam int IDLE_CYCLES = 200;
  localparam int RESULT_WAIT_LIMIT = 3000;
  localparam int WATCHDOG_CYCLES = 6000;
  localparam int REPORT_LIMIT = 30;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_QUADS = 12'h080;
`ifdef SHS_REVISION_2
  localparam logic [31:0] ID_VALUE = 32'h5348_5302;
`else
  localparam logic [31:0] ID_VALUE = 32'h5348_5301;
`endif
  localparam logic [1:0]  HTRANS_IDLE = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0]  HSIZE_BYTE = 3'b000;
  localparam logic [2:0]  HSIZE_WORD = 3'b010;

  // Surface 0
  localparam logic [31:0] META_BASE = 32'h0000_1000;
  localparam logic [10:0] META_PITCH = 11'd200;
  localparam logic [31:0] RAW_BASE = 32'h0002_0000;
  localparam logic [15:0] RAW_PITCH = 16'd64;

  // Quads: tile, mask and tag; tile (4, 1) is raw, the rest are one-plane tiles
  localparam int QUADS = 10;
  localparam int RAW_TILE_X = 4;
  localparam int RAW_TILE_Y = 1;
  localparam int TILE_X [QUADS] = '{0, 1, 2, 3, 0, 1, 4, 5, 5, 2};
  localparam int TILE_Y [QUADS] = '{0, 0, 0, 0, 0, 1, 1, 2, 2, 3};
  localparam logic [3:0] MASK [QUADS] = '{4'hF, 4'hF, 4'h5, 4'hF, 4'hF, 4'h0, 4'hF, 4'hF, 4'hA, 4'hF};

  // Clocks, resets and scan
  logic sclk = 1'b0;
  logic hclk = 1'b0;
  logic srst_n = 1'b0;
  logic hrst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [43:0] scan_in = '0;
  logic [43:0] scan_out;

  // West and south ports
  logic         qreq_valid = 1'b0;
  logic         qreq_ready;
  logic [1:0]   qreq_surface = '0;
  logic [9:0]   qreq_tile_x = '0;
  logic [9:0]   qreq_tile_y = '0;
  logic [2:0]   qreq_func = '0;
  logic [3:0]   qreq_mask = '0;
  logic [11:0]  qreq_origin_x = '0;
  logic [11:0]  qreq_origin_y = '0;
  logic [31:0]  qreq_frac_x = '0;
  logic [31:0]  qreq_frac_y = '0;
  logic [127:0] qreq_ref = '0;
  logic [7:0]   qreq_tag = '0;
  logic         qres_valid;
  logic         qres_ready = 1'b1;
  logic [7:0]   qres_tag;
  logic [3:0]   qres_mask;
  logic [63:0]  qres_result;

  // L1 and L2 ports
  logic         l1_req_valid;
  logic         l1_req_ready = 1'b1;
  logic [31:0]  l1_req_addr;
  logic [7:0]   l1_req_id;
  logic         l1_ret_valid = 1'b0;
  logic [7:0]   l1_ret_id = '0;
  logic [511:0] l1_ret_data = '0;
  logic         l2_miss_valid;
  logic         l2_miss_ready = 1'b1;
  logic [34:0]  l2_miss_tile;
  logic [1:0]   l2_miss_id;
  logic         l2_fill_valid = 1'b0;
  logic [1:0]   l2_fill_id = '0;
  logic [255:0] l2_fill_data = '0;
  logic         l2_fill_credit;

  // AHB-Lite
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = HTRANS_IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = HSIZE_WORD;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  // A single-slave fabric feeds the slave's ready back once it is checked to be known.
  // Before that the fabric holds hready high, so that every input stays known.
  logic         fabric_loop = 1'b0;
  assign ahb_hready = fabric_loop ? ahb_hreadyout : 1'b1;

  shs_top dut (.*);

  // Clocks: sclk at 1 GHz, hclk at 500 MHz with an unrelated phase
  always #0.5ns sclk = ~sclk;

  initial begin
    #0.3ns;
    forever #1ns hclk = ~hclk;
  end

  // Edge counts, the resets and the checks
  int sclk_edge = 0;
  int hclk_edge = 0;
  int sclk_release = 0;
  int sclk_samples = 0;
  int hclk_samples = 0;
  int unknowns = 0;
  int failures = 0;
  int reports = 0;

  function automatic void fail(string message);
    failures++;
    if (reports < REPORT_LIMIT) begin
      reports++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endfunction

  function automatic void expect_known(string name, logic unknown, string clock, int edge_number);
    if (unknown) begin
      unknowns++;
      fail($sformatf("%s unknown at %s edge %0d", name, clock, edge_number));
    end
  endfunction

  always @(posedge sclk) begin
    sclk_edge++;
    if (sclk_edge >= SCLK_CHECK_FROM) begin
      sclk_samples++;
      expect_known("qreq_ready", $isunknown(qreq_ready), "sclk", sclk_edge);
      expect_known("qres_valid", $isunknown(qres_valid), "sclk", sclk_edge);
      expect_known("l1_req_valid", $isunknown(l1_req_valid), "sclk", sclk_edge);
      expect_known("l2_miss_valid", $isunknown(l2_miss_valid), "sclk", sclk_edge);
      expect_known("l2_fill_credit", $isunknown(l2_fill_credit), "sclk", sclk_edge);
      expect_known("scan_out", $isunknown(scan_out), "sclk", sclk_edge);

      // Payloads while their valid is high
      if (qres_valid === 1'b1)
        expect_known("qres_tag, qres_mask or qres_result", $isunknown({qres_tag, qres_mask, qres_result}),
                     "sclk", sclk_edge);
      if (l1_req_valid === 1'b1)
        expect_known("l1_req_addr or l1_req_id", $isunknown({l1_req_addr, l1_req_id}), "sclk", sclk_edge);
      if (l2_miss_valid === 1'b1)
        expect_known("l2_miss_tile or l2_miss_id", $isunknown({l2_miss_tile, l2_miss_id}), "sclk", sclk_edge);
    end
    if (sclk_edge > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      summary();
    end
  end

  always @(posedge hclk) begin
    hclk_edge++;
    if (hclk_edge >= HCLK_CHECK_FROM) begin
      hclk_samples++;
      expect_known("ahb_hreadyout", $isunknown(ahb_hreadyout), "hclk", hclk_edge);
      expect_known("ahb_hresp", $isunknown(ahb_hresp), "hclk", hclk_edge);
    end
  end

  initial begin
    $assertoff(0, dut);
    wait (sclk_edge == ASSERT_FROM);
    @(negedge sclk);
    $asserton(0, dut);
  end

  initial begin
    wait (sclk_edge == SRST_CYCLES);
    @(negedge sclk);
    srst_n = 1'b1;
    sclk_release = SRST_CYCLES + 1;
  end

  initial begin
    wait (hclk_edge == HRST_CYCLES);
    @(negedge hclk);
    hrst_n = 1'b1;
  end

  initial begin
    wait (hclk_edge == HCLK_CHECK_FROM);
    @(negedge hclk);
    fabric_loop = 1'b1;
  end

  // South port: ready low every fifth cycle
  always @(negedge sclk) begin
    qres_ready = (sclk_edge % 5) != 0;
  end

  // L2: one fill for each miss six cycles later, within its two credits
  typedef struct {
    logic [7:0]  id;
    logic [34:0] address;
    int          due;
  } request_t;

  request_t l2_misses [$];
  request_t l1_requests [$];
  int fill_credits = 2;
  int fills = 0;
  int returns = 0;

  function automatic logic [34:0] meta_address(int x, int y);
    return {META_BASE, 3'b000} + 35'(y) * 35'(META_PITCH) + 35'(x);
  endfunction

  function automatic logic [255:0] meta_word(logic [34:0] address);
    logic [255:0] word;
    word = '0;
    if (address == meta_address(RAW_TILE_X, RAW_TILE_Y)) begin
      word[253:252] = 2'd3;
    end else begin
      word[253:252] = 2'd1;
      word[95:64] = 32'h4000_0000 + {address[7:0], 16'h0000};
      word[126:96] = 31'h0000_1000;
      word[157:127] = 31'h7FFF_F800;
    end
    return word;
  endfunction

  always @(posedge sclk) begin
    if (l2_miss_valid === 1'b1 && l2_miss_ready)
      l2_misses.push_back('{8'(l2_miss_id), l2_miss_tile, sclk_edge + 6});
    if (l2_fill_credit === 1'b1)
      fill_credits++;
    if (l1_req_valid === 1'b1 && l1_req_ready)
      l1_requests.push_back('{l1_req_id, 35'(l1_req_addr), sclk_edge + 9});
  end

  always @(negedge sclk) begin
    l2_fill_valid = 1'b0;
    if (l2_misses.size() != 0 && l2_misses[0].due <= sclk_edge && fill_credits > 0) begin
      request_t miss;
      miss = l2_misses.pop_front();
      l2_fill_valid = 1'b1;
      l2_fill_id = miss.id[1:0];
      l2_fill_data = meta_word(miss.address);
      fill_credits--;
      fills++;
    end
  end

  // L1: each line returns nine cycles later, texels at a D24 depth taken from the line address
  always @(negedge sclk) begin
    l1_ret_valid = 1'b0;
    if (l1_requests.size() != 0 && l1_requests[0].due <= sclk_edge) begin
      request_t line;
      line = l1_requests.pop_front();
      l1_ret_valid = 1'b1;
      l1_ret_id = line.id;
      for (int t = 0; t < 16; t++)
        l1_ret_data[32 * t +: 32] = {8'h00, 8'h40 + 8'(t), line.address[15:0]};
      returns++;
    end
  end

  // AHB master
  task automatic ahb_access(input logic [11:0] address, input logic write, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = size;
    do
      @(posedge hclk);
    while (ahb_hready !== 1'b1);

    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    do
      @(posedge hclk);
    while (ahb_hreadyout !== 1'b1);
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    ahb_access(address, 1'b1, HSIZE_WORD, value, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("write of %08x to %03x ended with response %b", value, address, error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic error;
    ahb_access(address, 1'b0, HSIZE_WORD, '0, value, error);
    if (error !== 1'b0)
      fail($sformatf("read of %03x ended with response %b", address, error));
    if ($isunknown(value))
      fail($sformatf("read of %03x returned %08x", address, value));
  endtask

  // Quads
  int sent = 0;
  int received = 0;
  bit [QUADS-1:0] returned = '0;

  task automatic send_quad(int index);
    @(negedge sclk);
    qreq_valid = 1'b1;
    qreq_surface = 2'd0;
    qreq_tile_x = 10'(TILE_X[index]);
    qreq_tile_y = 10'(TILE_Y[index]);
    qreq_func = 3'(index % 8);
    qreq_mask = MASK[index];
    qreq_origin_x = {3'd7, 3'(index), 3'd2, 3'd0};
    qreq_origin_y = {3'd0, 3'd3, 3'(index), 3'd6};
    qreq_frac_x = {8'd0, 8'd64, 8'd128, 8'(17 * index)};
    qreq_frac_y = {8'd255, 8'd0, 8'(29 * index), 8'd192};
    qreq_ref = {4{32'h4000_0000 + 32'(index) * 32'h0010_0000}};
    qreq_tag = 8'(index);
    do
      @(posedge sclk);
    while (qreq_ready !== 1'b1);
    sent++;
    @(negedge sclk);
    qreq_valid = 1'b0;
  endtask

  always @(posedge sclk) begin
    if (qres_valid === 1'b1 && qres_ready) begin
      if (qres_tag >= QUADS || returned[qres_tag])
        fail($sformatf("result with tag %0d was not expected", qres_tag));
      else
        returned[qres_tag] = 1'b1;
      received++;
    end
  end

  // Sequence
  initial begin
    logic [31:0] value;
    logic error;
    int waited;

    wait (sclk_release != 0 && hrst_n);
    repeat (IDLE_CYCLES)
      @(posedge sclk);

    // Registers
    write_register(12'h010, META_BASE);
    write_register(12'h014, 32'(META_PITCH));
    write_register(12'h018, RAW_BASE);
    write_register(12'h01C, 32'(RAW_PITCH));
    write_register(REG_CONTROL, 32'h1);
    read_register(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %08x", value));
    ahb_access(REG_CONTROL, 1'b0, HSIZE_BYTE, '0, value, error);
    if (error !== 1'b1)
      fail("a byte read of CONTROL did not end with ERROR");

    // Traffic
    for (int q = 0; q < QUADS; q++)
      send_quad(q);
    waited = 0;
    while (received < QUADS && waited < RESULT_WAIT_LIMIT) begin
      @(posedge sclk);
      waited++;
    end
    if (received != QUADS)
      fail($sformatf("%0d of %0d results came back", received, QUADS));
    read_register(REG_QUADS, value);
    if (value !== QUADS)
      fail($sformatf("QUADS reads %0d after %0d quads", value, QUADS));

    // Idle again
    repeat (IDLE_CYCLES)
      @(posedge sclk);
    read_register(REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS reads %08x when idle", value));
    summary();
  end

  function automatic void summary();
    $display("FOURSTATE sclk edges %0d sampled %0d, hclk edges %0d sampled %0d", sclk_edge, sclk_samples,
             hclk_edge, hclk_samples);
    $display("FOURSTATE quads %0d sent %0d returned, L2 fills %0d, L1 returns %0d", sent, received, fills, returns);
    $display("FOURSTATE unknown samples %0d, failures %0d", unknowns, failures);
    if (failures == 0 && sent == QUADS && received == QUADS && fills > 0 && returns > 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
      $error("four-state reset check failed");
    end
    $finish;
  endfunction

endmodule
