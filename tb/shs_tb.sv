// Self-checking top-level testbench of the shadow sampler
module shs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Record layout, as written by tests/gen_cases.py
  localparam int RECORD_BITS = 448;
  localparam int RECORD_DEPTH = 8192;
  localparam int SET_DEPTH = 16;

  localparam int F_ALT = 0;
  localparam int F_EXPECTED = 64;
  localparam int F_TAG = 128;
  localparam int F_REF = 136;
  localparam int F_FRAC_Y = 264;
  localparam int F_FRAC_X = 296;
  localparam int F_ORIGIN_Y = 328;
  localparam int F_ORIGIN_X = 340;
  localparam int F_MASK = 352;
  localparam int F_FUNC = 356;
  localparam int F_TILE_Y = 360;
  localparam int F_TILE_X = 372;
  localparam int F_SURFACE = 384;
  localparam int F_GAP = 388;
  localparam int F_FLAGS = 404;
  localparam int F_KEY = 420;
  localparam int F_KIND = 428;

  localparam logic [3:0] KIND_END = 4'd0;
  localparam logic [3:0] KIND_REQUEST = 4'd1;
  localparam logic [3:0] KIND_MARK = 4'd2;

  // Request flags
  localparam int WAIT_IDLE = 0;
  localparam int ALT_OK = 1;
  localparam int PROBE_HIT = 2;
  localparam int PROBE_MISS = 3;
  localparam int ORDER_LATE = 4;
  localparam int ORDER_EARLY = 5;
  localparam int FOLLOWER = 6;
  localparam int LEADER = 7;
  localparam int ALT_ANY = 8;
  localparam int RANKED = 9;

  // Mark actions
  localparam int ACT_STOP = 1;
  localparam int ACT_WAIT_IDLE = 2;
  localparam int ACT_SET_DESC = 3;
  localparam int ACT_SET_DESC_ASYNC = 4;
  localparam int ACT_JOIN = 5;
  localparam int ACT_INVALIDATE = 6;
  localparam int ACT_INVALIDATE_ASYNC = 7;
  localparam int ACT_META_VERSION = 8;
  localparam int ACT_L1_MODE = 9;
  localparam int ACT_L2_MODE = 10;
  localparam int ACT_SOUTH_MODE = 11;
  localparam int ACT_SPURIOUS_FILL = 12;
  localparam int ACT_WINDOW_START = 13;
  localparam int ACT_WINDOW_END = 14;
  localparam int ACT_CHECK_COUNTERS = 15;
  localparam int ACT_SNAPSHOT = 16;
  localparam int ACT_CHECK_DELTA = 17;
  localparam int ACT_IDLE_CYCLES = 18;
  localparam int ACT_CHECK_IDLE_BIT = 19;
  localparam int ACT_ENABLE = 20;
  localparam int ACT_EXPECT_BLOCKED = 21;
  localparam int ACT_PULSE_SRST = 22;
  localparam int ACT_RANK_START = 23;
  localparam int ACT_RANK_CHECK = 24;
  localparam int ACT_CHECK_L1 = 25;
  localparam int ACT_SET_DESC_BLOCKED = 26;
  localparam int ACT_DISABLE_BLOCKED = 27;

  // South port modes
  localparam int SOUTH_READY = 0;
  localparam int SOUTH_RANDOM = 1;
  localparam int SOUTH_STALL = 2;
  localparam int SOUTH_ALTERNATE = 3;

  // Registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_DESC = 12'h010;
  localparam logic [11:0] REG_QUADS = 12'h080;

  // Revision of the specification: its ID and its own cases
`ifdef SHS_REVISION_2
  localparam logic [31:0] ID_VALUE = 32'h5348_5302;
  localparam string CASES = "tests/cases_r2/";
`else
  localparam logic [31:0] ID_VALUE = 32'h5348_5301;
  localparam string CASES = "tests/cases/";
`endif

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_NONE = 2;

  localparam int AHB_WAIT_LIMIT = 400;
  localparam int BLOCKED_WAIT_LIMIT = 2000;
  localparam realtime NO_TIME = 1.0e18;

  // Limits of the specification's figures
  localparam longint QUADS_PER_1000_MIN = 980;
  localparam longint HIT_LATENCY_MAX = 14;
  localparam longint MISS_ADDED_MAX = 8;

  // By default hclk runs 0.3% slower than twice sclk, so that its phase drifts through
  // every position of sclk and each crossing is seen with every number of sclk edges.
  // +hclk_period_ns=P sets the hclk period on its own instead (the 1.1 GHz grade runs
  // sclk at 0.909 ns and hclk at 2.006 ns, whose phase drifts by 188 ps a cycle).
  localparam real HCLK_STRETCH = 1.003;
  localparam longint WATCHDOG_CYCLES = 20000;

  // Clocks, resets and scan
  logic sclk = 1'b0;
  logic hclk = 1'b0;
  logic sclk_sample = 1'b0;
  logic hclk_sample = 1'b0;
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
  logic         l1_req_ready;
  logic [31:0]  l1_req_addr;
  logic [7:0]   l1_req_id;
  logic         l1_ret_valid;
  logic [7:0]   l1_ret_id;
  logic [511:0] l1_ret_data;
  logic         l2_miss_valid;
  logic         l2_miss_ready;
  logic [34:0]  l2_miss_tile;
  logic [1:0]   l2_miss_id;
  logic         l2_fill_valid;
  logic [1:0]   l2_fill_id;
  logic [255:0] l2_fill_data;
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

  // Values for the pins at the next falling edge
  logic next_qreq_valid = '0;
  logic [1:0] next_qreq_surface = '0;
  logic [9:0] next_qreq_tile_x = '0;
  logic [9:0] next_qreq_tile_y = '0;
  logic [2:0] next_qreq_func = '0;
  logic [3:0] next_qreq_mask = '0;
  logic [11:0] next_qreq_origin_x = '0;
  logic [11:0] next_qreq_origin_y = '0;
  logic [31:0] next_qreq_frac_x = '0;
  logic [31:0] next_qreq_frac_y = '0;
  logic [127:0] next_qreq_ref = '0;
  logic [7:0] next_qreq_tag = '0;
  logic next_qres_ready = 1'b1;
  logic next_ahb_hsel = '0;
  logic [11:0] next_ahb_haddr = '0;
  logic [1:0] next_ahb_htrans = HTRANS_IDLE;
  logic next_ahb_hwrite = '0;
  logic [2:0] next_ahb_hsize = HSIZE_WORD;
  logic [31:0] next_ahb_hwdata = '0;

  // The fabric returns the slave's ready during its data phase and its default slave's
  // ready otherwise. The responder's flops have no reset, and a plain loop from hreadyout
  // to hready would hold them unknown from the start in a four-state simulator.
  logic fabric_data_phase = 1'b0;

  always @(posedge hclk)
    if (ahb_hready)
      fabric_data_phase <= ahb_hsel && ahb_htrans[1];

  assign ahb_hready = fabric_data_phase ? ahb_hreadyout : 1'b1;

  shs_top dut (
    .sclk           (sclk),
    .srst_n         (srst_n),
    .hclk           (hclk),
    .hrst_n         (hrst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .qreq_valid     (qreq_valid),
    .qreq_ready     (qreq_ready),
    .qreq_surface   (qreq_surface),
    .qreq_tile_x    (qreq_tile_x),
    .qreq_tile_y    (qreq_tile_y),
    .qreq_func      (qreq_func),
    .qreq_mask      (qreq_mask),
    .qreq_origin_x  (qreq_origin_x),
    .qreq_origin_y  (qreq_origin_y),
    .qreq_frac_x    (qreq_frac_x),
    .qreq_frac_y    (qreq_frac_y),
    .qreq_ref       (qreq_ref),
    .qreq_tag       (qreq_tag),
    .qres_valid     (qres_valid),
    .qres_ready     (qres_ready),
    .qres_tag       (qres_tag),
    .qres_mask      (qres_mask),
    .qres_result    (qres_result),
    .l1_req_valid   (l1_req_valid),
    .l1_req_ready   (l1_req_ready),
    .l1_req_addr    (l1_req_addr),
    .l1_req_id      (l1_req_id),
    .l1_ret_valid   (l1_ret_valid),
    .l1_ret_id      (l1_ret_id),
    .l1_ret_data    (l1_ret_data),
    .l2_miss_valid  (l2_miss_valid),
    .l2_miss_ready  (l2_miss_ready),
    .l2_miss_tile   (l2_miss_tile),
    .l2_miss_id     (l2_miss_id),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_credit (l2_fill_credit),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp)
  );

  // Memory side
  logic       partner_flush = 1'b0;
  logic       partners_live = 1'b0;
  int         invalidates = 0;
  int         invalidates_done = 0;
  logic [1:0] l1_mode = 2'd0;
  int         l1_latency_min = 4;
  int         l1_latency_max = 30;
  int         l1_ready_percent = 100;
  int         l1_pending;
  int         l1_errors;
  int         l1_requests;
  int         l2_latency_min = 4;
  int         l2_latency_max = 20;
  int         l2_ready_percent = 100;
  logic [3:0] l2_version = 4'd0;
  int         l2_spurious = 0;
  int         l2_credits;
  int         l2_spurious_sent;
  int         l2_pending;
  int         l2_errors;
  int         l2_misses;

  shs_tb_l1 u_l1 (
    .sclk          (sclk),
    .sample        (sclk_sample),
    .flush         (partner_flush),
    .live          (partners_live),
    .mode          (l1_mode),
    .latency_min   (l1_latency_min),
    .latency_max   (l1_latency_max),
    .ready_percent (l1_ready_percent),
    .req_valid     (l1_req_valid),
    .req_ready     (l1_req_ready),
    .req_addr      (l1_req_addr),
    .req_id        (l1_req_id),
    .ret_valid     (l1_ret_valid),
    .ret_id        (l1_ret_id),
    .ret_data      (l1_ret_data),
    .pending       (l1_pending),
    .errors        (l1_errors),
    .requests      (l1_requests)
  );

  shs_tb_l2 u_l2 (
    .sclk              (sclk),
    .sample            (sclk_sample),
    .flush             (partner_flush),
    .live              (partners_live),
    .latency_min       (l2_latency_min),
    .latency_max       (l2_latency_max),
    .ready_percent     (l2_ready_percent),
    .version           (l2_version),
    .spurious_requests (l2_spurious),
    .invalidates       (invalidates),
    .invalidates_done  (invalidates_done),
    .miss_valid        (l2_miss_valid),
    .miss_ready        (l2_miss_ready),
    .miss_tile         (l2_miss_tile),
    .miss_id           (l2_miss_id),
    .fill_valid        (l2_fill_valid),
    .fill_id           (l2_fill_id),
    .fill_data         (l2_fill_data),
    .fill_credit       (l2_fill_credit),
    .credits           (l2_credits),
    .spurious_sent     (l2_spurious_sent),
    .pending           (l2_pending),
    .errors            (l2_errors),
    .misses            (l2_misses)
  );

  // Run settings and inputs
  string  test_name = "workload";
  string  next_name = "";
  string  case_folder;
  int     seed = 1;
  real    period_ns = 1.0;
  real    hclk_period_ns = 0.0;
  logic [RECORD_BITS-1:0] records [0:RECORD_DEPTH-1];
  logic [127:0] set_file [0:SET_DEPTH];
  logic [127:0] descriptor_sets [0:SET_DEPTH-1];
  logic [31:0]  surface_registers [4][4];
  int     surface_set [4];

  // Bench state
  int     errors = 0;
  longint cycle = 0;
  longint hcycle = 0;
  int     hrst_high_edges = 0;
  int     next_record = 0;
  logic   ahb_busy = 1'b0;
  realtime data_phase_end = 0.0;
  logic   async_busy = 1'b0;
  logic   records_done = 1'b0;
  longint last_progress = 0;

  // Bounds of the descriptor write that ALT_OK quads meet, in ns
  logic    descriptor_write_timed = 1'b0;
  realtime descriptor_write_start = NO_TIME;
  realtime descriptor_write_end = NO_TIME;

  // Scoreboard
  logic   out_valid [256];
  int     out_record [256];
  longint out_cycle [256];
  longint out_sequence [256];
  logic [7:0] order_tag [4][256];
  int     order_head [4];
  int     order_tail [4];
  int     outstanding = 0;
  longint accepted_total = 0;
  longint results_total = 0;
  longint accepted_since_reset = 0;
  longint results_since_reset = 0;
  longint dropped_total = 0;
  int     early_outstanding = 0;
  longint leader_latency = 0;
  longint alt_newest_old = -1;
  longint alt_oldest_new = 64'h7FFF_FFFF_FFFF_FFFF;
  realtime out_time [256];
  longint hit_latency [256];
  longint hit_worst = -1;
  longint miss_added_worst = -1;
  longint probe_added = 0;
  longint blocked_until = 0;
  logic [7:0] last_accepted_tag = '0;
  int     rank_next = 0;
  logic   ready_forbidden = 1'b0;

  // Throughput windows
  longint window_cycle [2];
  longint window_accepts [2];
  longint window_results [2];
  longint window_rate [2];

  // South port
  int     south_mode = SOUTH_READY;
  int     south_percent = 100;
  longint south_stall_until = 0;
  longint south_stall_length = 0;
  int     post_stall_count = -1;
  logic [3:0] post_stall_partitions = '0;
  logic   held_valid = 1'b0;
  logic [7:0]  held_tag = '0;
  logic [3:0]  held_mask = '0;
  logic [63:0] held_result = '0;
  logic   l1_held = 1'b0;
  logic [31:0] l1_held_addr = '0;
  logic [7:0]  l1_held_id = '0;
  logic   l2_held = 1'b0;
  logic [34:0] l2_held_tile = '0;
  logic [1:0]  l2_held_id = '0;

  // Reset edges, counted from the edge that first samples the reset low
  logic   sreset_seen = 1'b0;
  logic   sreset_active = 1'b0;
  longint sreset_a = 0;
  longint sreset_b = 0;
  logic   hreset_seen = 1'b0;
  logic   hreset_active = 1'b0;
  longint hreset_a = 0;
  longint hreset_b = 0;

  // Counters read back, and the L1 model's count at the same time
  logic [31:0] counter_snapshot [5];
  int     l1_snapshot = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (sclk cycle %0d, %0t)", message, cycle, $time);
    $error("%s", message);
  endfunction

  function automatic logic [3:0] record_kind(input int index);
    return records[index][F_KIND +: 4];
  endfunction

  function automatic int record_partition(input int index);
    return int'(records[index][F_TILE_X +: 2] ^ records[index][F_TILE_Y +: 2]);
  endfunction

  function automatic logic record_flag(input int index, input int flag);
    return records[index][F_FLAGS + flag];
  endfunction

  // Clocks, and strobes that rise three quarters of a period after each clock
  task automatic run_clocks();
    real hclk_offset;
    real hclk_half;
    real sclk_first;
    real sclk_second;
    hclk_offset = period_ns * (0.3 + 0.13 * (seed % 5));
    if (hclk_period_ns > 0.0)
      hclk_half = hclk_period_ns / 2.0;
    else
      hclk_half = period_ns * HCLK_STRETCH;
    // The two halves of sclk are whole picoseconds that add up to the period, so that
    // an odd period (0.909 ns) is applied as given and not rounded up at each half.
    sclk_first = $floor(period_ns * 500.0 + 0.001) / 1000.0;
    sclk_second = period_ns - sclk_first;
    fork
      forever begin
        #(sclk_first) sclk = 1'b1;
        #(sclk_second) sclk = 1'b0;
      end
      begin
        #(period_ns * 1.25);
        forever begin
          sclk_sample = 1'b1;
          #(sclk_first) sclk_sample = 1'b0;
          #(sclk_second);
        end
      end
      begin
        #(hclk_offset);
        forever begin
          hclk = 1'b1;
          #(hclk_half) hclk = 1'b0;
          #(hclk_half);
        end
      end
      begin
        #(hclk_offset + hclk_half * 1.5);
        forever begin
          hclk_sample = 1'b1;
          #(hclk_half) hclk_sample = 1'b0;
          #(hclk_half);
        end
      end
    join_none
  endtask

  // The bench decides at rising edges, drives the pins at the falling edge after,
  // and reads the ports through copies taken three quarters into the cycle.
  // Simulators differ in whether a process woken by a rising edge sees the flops,
  // or lets the design see its own writes, before or after that edge.
  logic         s_srst_n = 1'b0;
  logic         s_qreq_ready = 1'b0;
  logic         s_qres_valid = 1'b0;
  logic         s_qres_ready = 1'b0;
  logic [7:0]   s_qres_tag = '0;
  logic [3:0]   s_qres_mask = '0;
  logic [63:0]  s_qres_result = '0;
  logic         s_l1_req_valid = 1'b0;
  logic         s_l1_req_ready = 1'b0;
  logic [31:0]  s_l1_req_addr = '0;
  logic [7:0]   s_l1_req_id = '0;
  logic         s_l2_miss_valid = 1'b0;
  logic         s_l2_miss_ready = 1'b0;
  logic [34:0]  s_l2_miss_tile = '0;
  logic [1:0]   s_l2_miss_id = '0;
  logic         s_l2_fill_credit = 1'b0;
  logic         h_hrst_n = 1'b0;
  logic         h_hsel = 1'b0;
  logic [1:0]   h_htrans = '0;
  logic         h_hreadyout = 1'b1;
  logic         h_hresp = 1'b0;
  logic [31:0]  h_hrdata = '0;

  always @(negedge sclk) begin
    qreq_valid = next_qreq_valid;
    qreq_surface = next_qreq_surface;
    qreq_tile_x = next_qreq_tile_x;
    qreq_tile_y = next_qreq_tile_y;
    qreq_func = next_qreq_func;
    qreq_mask = next_qreq_mask;
    qreq_origin_x = next_qreq_origin_x;
    qreq_origin_y = next_qreq_origin_y;
    qreq_frac_x = next_qreq_frac_x;
    qreq_frac_y = next_qreq_frac_y;
    qreq_ref = next_qreq_ref;
    qreq_tag = next_qreq_tag;
    qres_ready = next_qres_ready;
  end

  always @(negedge hclk) begin
    ahb_hsel = next_ahb_hsel;
    ahb_haddr = next_ahb_haddr;
    ahb_htrans = next_ahb_htrans;
    ahb_hwrite = next_ahb_hwrite;
    ahb_hsize = next_ahb_hsize;
    ahb_hwdata = next_ahb_hwdata;
  end

  // The cycle numbers and reset edges below are those of the coming rising edge
  always @(posedge sclk_sample) begin
    cycle = cycle + 1;
    s_srst_n = srst_n;
    s_qreq_ready = qreq_ready;
    s_qres_valid = qres_valid;
    s_qres_ready = qres_ready;
    s_qres_tag = qres_tag;
    s_qres_mask = qres_mask;
    s_qres_result = qres_result;
    s_l1_req_valid = l1_req_valid;
    s_l1_req_ready = l1_req_ready;
    s_l1_req_addr = l1_req_addr;
    s_l1_req_id = l1_req_id;
    s_l2_miss_valid = l2_miss_valid;
    s_l2_miss_ready = l2_miss_ready;
    s_l2_miss_tile = l2_miss_tile;
    s_l2_miss_id = l2_miss_id;
    s_l2_fill_credit = l2_fill_credit;
    if (!srst_n) begin
      if (!sreset_active) begin
        sreset_active = 1'b1;
        sreset_seen = 1'b1;
        sreset_a = cycle;
      end
    end else if (sreset_active) begin
      sreset_active = 1'b0;
      sreset_b = cycle;
    end
  end

  always @(posedge hclk_sample) begin
    hcycle = hcycle + 1;
    h_hrst_n = hrst_n;
    h_hsel = ahb_hsel;
    h_htrans = ahb_htrans;
    h_hreadyout = ahb_hreadyout;
    h_hresp = ahb_hresp;
    h_hrdata = ahb_hrdata;
    if (!hrst_n) begin
      hrst_high_edges = 0;
      if (!hreset_active) begin
        hreset_active = 1'b1;
        hreset_seen = 1'b1;
        hreset_a = hcycle;
      end
    end else begin
      hrst_high_edges++;
      if (hreset_active) begin
        hreset_active = 1'b0;
        hreset_b = hcycle;
      end
    end
  end

  function automatic logic hclk_closed(input longint at_edge);
    return hreset_seen && at_edge >= hreset_a + 2 && (hreset_active || at_edge <= hreset_b + 2);
  endfunction

  // Scoreboard updates

  task automatic drop_all();
    for (int tag = 0; tag < 256; tag++) begin
      if (out_valid[tag])
        dropped_total++;
      out_valid[tag] = 1'b0;
    end
    for (int part = 0; part < 4; part++) begin
      order_head[part] = 0;
      order_tail[part] = 0;
    end
    outstanding = 0;
    early_outstanding = 0;
    accepted_since_reset = 0;
    results_since_reset = 0;
    held_valid = 1'b0;
  endtask

  function automatic void accept(input int index);
    logic [7:0] tag;
    int part;
    tag = records[index][F_TAG +: 8];
    part = record_partition(index);
    if (cycle < blocked_until)
      fail("quad accepted while CONTROL.enable was 0");
    out_valid[tag] = 1'b1;
    out_record[tag] = index;
    out_cycle[tag] = cycle;
    out_time[tag] = $realtime;
    out_sequence[tag] = accepted_total;
    last_accepted_tag = tag;
    order_tag[part][order_tail[part] % 256] = tag;
    order_tail[part]++;
    outstanding++;
    accepted_total++;
    accepted_since_reset++;
    if (record_flag(index, ORDER_EARLY))
      early_outstanding++;
    last_progress = cycle;
  endfunction

  // A quad accepted before the descriptor write's address phase uses the old value, and one
  // accepted after its data phase ends uses the new one. In between either is right.
  function automatic void check_descriptor_rule(input logic [7:0] tag, input int index, input logic [63:0] old_result,
                                                input logic [63:0] new_result);
    if (s_qres_result === new_result && out_time[tag] < descriptor_write_start)
      fail($sformatf("tag %02x (record %0d) accepted at %0.3f ns, before the address phase of the descriptor write at %0.3f ns, returned %h of the new descriptor; a quad accepted before the address phase must use the old descriptor, %h",
                     tag, index, out_time[tag], descriptor_write_start, s_qres_result, old_result));
    if (s_qres_result === old_result && out_time[tag] > descriptor_write_end)
      fail($sformatf("tag %02x (record %0d) accepted at %0.3f ns, after the data phase of the descriptor write ended at %0.3f ns, returned %h of the old descriptor; a quad accepted after the data phase must use the new descriptor, %h",
                     tag, index, out_time[tag], descriptor_write_end, s_qres_result, new_result));
  endfunction

  function automatic void take_result();
    logic [7:0] tag;
    int index;
    int part;
    logic [63:0] expected;
    logic [63:0] alternate;
    longint latency;
    tag = s_qres_tag;
    last_progress = cycle;
    if (!out_valid[tag]) begin
      fail($sformatf("result with tag %02x, which is not outstanding", tag));
      return;
    end
    index = out_record[tag];
    part = record_partition(index);
    if (order_tag[part][order_head[part] % 256] != tag) begin
      fail($sformatf("partition %0d returned tag %02x (record %0d) ahead of tag %02x (record %0d)", part, tag,
                     index, order_tag[part][order_head[part] % 256],
                     out_record[order_tag[part][order_head[part] % 256]]));
      for (int i = order_head[part]; i < order_tail[part]; i++)
        if (order_tag[part][i % 256] == tag)
          order_tag[part][i % 256] = order_tag[part][order_head[part] % 256];
    end
    order_head[part]++;
    out_valid[tag] = 1'b0;
    outstanding--;
    results_total++;
    results_since_reset++;

    expected = records[index][F_EXPECTED +: 64];
    alternate = records[index][F_ALT +: 64];
    if (s_qres_mask !== records[index][F_MASK +: 4])
      fail($sformatf("tag %02x (record %0d): mask %h, expected %h", tag, index, s_qres_mask,
                     records[index][F_MASK +: 4]));
    if (s_qres_result === expected) begin
      if (record_flag(index, ALT_OK) && expected != alternate && out_sequence[tag] > alt_newest_old)
        alt_newest_old = out_sequence[tag];
    end else if (record_flag(index, ALT_OK) && s_qres_result === alternate) begin
      if (out_sequence[tag] < alt_oldest_new)
        alt_oldest_new = out_sequence[tag];
    end else if (record_flag(index, ALT_ANY) && s_qres_result === alternate) begin
    end else begin
      fail($sformatf("tag %02x (record %0d, tile %0d,%0d surface %0d func %0d): result %h, expected %h",
                     tag, index, records[index][F_TILE_X +: 12], records[index][F_TILE_Y +: 12],
                     records[index][F_SURFACE +: 4], records[index][F_FUNC +: 4], s_qres_result,
                     expected));
    end
    if (record_flag(index, ALT_OK) && alt_newest_old > alt_oldest_new)
      fail("a quad used the old descriptor after an earlier quad had used the new one");
    if (record_flag(index, ALT_OK) && expected != alternate)
      check_descriptor_rule(tag, index, expected, alternate);

    latency = cycle - out_cycle[tag];
    if (record_flag(index, PROBE_HIT)) begin
      hit_latency[records[index][F_KEY +: 8]] = latency;
      if (latency > hit_worst)
        hit_worst = latency;
    end
    if (record_flag(index, PROBE_MISS)) begin
      if (hit_latency[records[index][F_KEY +: 8]] < 0)
        fail("miss probe without the same quad's hit latency");
      else begin
        probe_added = latency - hit_latency[records[index][F_KEY +: 8]];
        if (probe_added > miss_added_worst)
          miss_added_worst = probe_added;
      end
    end
    if (record_flag(index, LEADER))
      leader_latency = latency;
    if (record_flag(index, FOLLOWER) && latency > leader_latency)
      fail($sformatf("quad behind a missing quad into its tile took %0d cycles, the missing quad %0d",
                     latency, leader_latency));
    if (record_flag(index, RANKED)) begin
      if (int'(records[index][F_KEY +: 8]) != rank_next)
        fail($sformatf("tag %02x (record %0d) returned as number %0d of its group, expected number %0d",
                       tag, index, rank_next, records[index][F_KEY +: 8]));
      rank_next++;
    end
    if (record_flag(index, ORDER_EARLY))
      early_outstanding--;
    if (record_flag(index, ORDER_LATE) && early_outstanding != 0)
      fail($sformatf("slow raw quad returned while %0d quads of another partition were still held",
                     early_outstanding));

    if (post_stall_count >= 0) begin
      post_stall_partitions[part] = 1'b1;
      post_stall_count++;
      if (post_stall_count == 8) begin
        if (post_stall_partitions != 4'hF)
          fail($sformatf("first 8 results after the stall came from partitions %b only",
                         post_stall_partitions));
        post_stall_count = -1;
      end
    end
  endfunction

  // Design assertions
  // The RTL's own assertions stay off until the first reset has reached the
  // partitions (edge A + 3). From a random start the state they judge is junk until
  // then, and a partition's reset pin comes from a top flop that may start high.
  logic design_assertions_on = 1'b0;

  initial $assertoff;

  // South port, port rules around the sclk reset, and the scoreboard's result side
  always @(posedge sclk) begin
    logic in_window;
    logic checks_on;

    if (sreset_seen && cycle == sreset_a + 3 && !design_assertions_on) begin
      $asserton;
      design_assertions_on <= 1'b1;
    end

    // The partners take no request or credit before the first reset has reached the
    // outputs. Until then they come from whatever state the flops started in.
    if (sreset_seen && cycle == sreset_a) begin
      partner_flush <= 1'b1;
      partners_live <= 1'b1;
      ready_forbidden = 1'b1;
    end
    if (sreset_seen && !sreset_active && cycle == sreset_b + 1)
      partner_flush <= 1'b0;
    in_window = sreset_seen && cycle >= sreset_a + 2 && (sreset_active || cycle <= sreset_b + 2);
    checks_on = sreset_seen && cycle >= sreset_a + 2;

    if (in_window) begin
      if (s_qreq_ready !== 1'b0)
        fail("qreq_ready not low while the sampler is in reset");
      if (s_qres_valid !== 1'b0)
        fail("qres_valid not low while the sampler is in reset");
      if (s_l1_req_valid !== 1'b0)
        fail("l1_req_valid not low while the sampler is in reset");
      if (s_l2_miss_valid !== 1'b0)
        fail("l2_miss_valid not low while the sampler is in reset");
      if (s_l2_fill_credit !== 1'b0)
        fail("l2_fill_credit pulsed while the sampler is in reset");
    end else if (checks_on) begin
      if ($isunknown({s_qreq_ready, s_qres_valid, s_l1_req_valid, s_l2_miss_valid, s_l2_fill_credit}))
        fail("unknown value on a control output");
      if (s_qres_valid && $isunknown({s_qres_tag, s_qres_mask, s_qres_result}))
        fail("unknown value on a valid result");
      if (s_l1_req_valid && $isunknown({s_l1_req_addr, s_l1_req_id}))
        fail("unknown value on a valid L1 request");
      if (s_l2_miss_valid && $isunknown({s_l2_miss_tile, s_l2_miss_id}))
        fail("unknown value on a valid L2 miss");
      if (ready_forbidden && s_qreq_ready)
        fail("qreq_ready high while CONTROL.enable is 0");
    end

    if (checks_on && !in_window) begin
      if (held_valid && (s_qres_valid !== 1'b1 || s_qres_tag !== held_tag || s_qres_mask !== held_mask
                         || s_qres_result !== held_result))
        fail("south port changed or withdrew a result before it was taken");
      if (s_qres_valid && s_qres_ready)
        take_result();
      held_valid = s_qres_valid && !s_qres_ready;
      held_tag = s_qres_tag;
      held_mask = s_qres_mask;
      held_result = s_qres_result;
    end else begin
      held_valid = 1'b0;
    end

    if (checks_on && !in_window) begin
      if (l1_held && (s_l1_req_valid !== 1'b1 || s_l1_req_addr !== l1_held_addr || s_l1_req_id !== l1_held_id))
        fail("l1_req changed or withdrawn before it was taken");
      if (l2_held && (s_l2_miss_valid !== 1'b1 || s_l2_miss_tile !== l2_held_tile || s_l2_miss_id !== l2_held_id))
        fail("l2_miss changed or withdrawn before it was taken");
      l1_held = s_l1_req_valid && !s_l1_req_ready;
      l1_held_addr = s_l1_req_addr;
      l1_held_id = s_l1_req_id;
      l2_held = s_l2_miss_valid && !s_l2_miss_ready;
      l2_held_tile = s_l2_miss_tile;
      l2_held_id = s_l2_miss_id;
    end else begin
      l1_held = 1'b0;
      l2_held = 1'b0;
    end

    if (sreset_seen && cycle == sreset_a + 2)
      drop_all();

    // Ready pattern for the next edge
    case (south_mode)
      SOUTH_RANDOM: next_qres_ready = ($urandom_range(99) < south_percent);
      SOUTH_STALL: begin
        next_qres_ready = (cycle + 1 >= south_stall_until);
        if (cycle + 1 >= south_stall_until) begin
          south_mode = SOUTH_READY;
          if (south_stall_length >= 300)
            post_stall_count = 0;
          post_stall_partitions = '0;
        end
      end
      SOUTH_ALTERNATE: next_qres_ready = cycle[0];
      default: next_qres_ready = 1'b1;
    endcase

    // Watchdog
    if (outstanding == 0 && records_done)
      last_progress = cycle;
    if (cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no quad in or out for %0d cycles, %0d outstanding, L2 %0d misses %0d pending %0d credits, L1 %0d requests %0d pending",
                     WATCHDOG_CYCLES, outstanding, l2_misses, l2_pending, l2_credits, l1_requests, l1_pending));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // AHB outputs are known from two edges after the first reset, and an idle bus is ready
  logic data_phase = 1'b0;

  always @(posedge hclk) begin
    if (hreset_seen && hcycle >= hreset_a + 2) begin
      if ($isunknown({h_hreadyout, h_hresp}))
        fail("unknown value on hreadyout or hresp");
      if (!data_phase && !hclk_closed(hcycle) && (h_hreadyout !== 1'b1 || h_hresp !== 1'b0))
        fail($sformatf("AHB slave not ready with OKAY while no transfer is open, hclk edge %0d", hcycle));
    end
    if (data_phase && h_hreadyout === 1'b1)
      data_phase = 1'b0;
    if (h_hsel && h_htrans == HTRANS_NONSEQ && h_hreadyout === 1'b1)
      data_phase = 1'b1;
  end

  // AHB-Lite master

  task automatic ahb_master_idle();
    next_ahb_hsel = 1'b0;
    next_ahb_htrans = HTRANS_IDLE;
    next_ahb_hwrite = 1'b0;
  endtask

  // Waits, when asked, until the address phase can be sampled at the first edge
  // after an hclk reset at which the slave runs again.
  task automatic ahb_start(input logic wait_open);
    @(posedge hclk);
    while (wait_open && !(h_hrst_n && hrst_high_edges >= 3))
      @(posedge hclk);
  endtask

  task automatic ahb_access(input logic [11:0] address, input logic write, input logic [31:0] wdata,
                            input logic [2:0] size, input logic wait_open, output logic [31:0] rdata,
                            output int response);
    int waits;
    logic error_cycle;
    logic must_fail;
    longint address_edge;
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1'b1;
    rdata = '0;
    response = RESPONSE_NONE;
    ahb_start(wait_open);
    if (descriptor_write_timed && write && descriptor_write_start == NO_TIME)
      descriptor_write_start = $realtime;
    next_ahb_hsel = 1'b1;
    next_ahb_haddr = address;
    next_ahb_htrans = HTRANS_NONSEQ;
    next_ahb_hwrite = write;
    next_ahb_hsize = size;

    // Address phase
    waits = 0;
    forever begin
      @(posedge hclk);
      if (h_hreadyout === 1'b1)
        break;
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB address phase to %03x never taken", address));
        ahb_master_idle();
        ahb_busy = 1'b0;
        return;
      end
    end
    must_fail = hclk_closed(hcycle);
    address_edge = hcycle;
    if (write && address == REG_CONTROL && wdata[0])
      ready_forbidden = 1'b0;
    ahb_master_idle();
    if (write)
      next_ahb_hwdata = wdata;

    // Data phase; one that meets the closed window must end with ERROR
    waits = 0;
    error_cycle = 1'b0;
    forever begin
      @(posedge hclk);
      if (hclk_closed(hcycle))
        must_fail = 1'b1;
      if (h_hreadyout === 1'b1)
        break;
      if (h_hresp === 1'b1)
        error_cycle = 1'b1;
      else if (error_cycle)
        fail("ERROR response withdrawn after its first cycle");
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB access to %03x still waiting after %0d cycles", address, waits));
        ahb_busy = 1'b0;
        return;
      end
    end
    data_phase_end = $realtime;
    if (h_hresp === 1'b1 && !error_cycle)
      fail("ERROR response without its first cycle");
    if (h_hresp !== 1'b1 && error_cycle)
      fail("ERROR response ended as OKAY");
    response = (h_hresp === 1'b1) ? RESPONSE_ERROR : RESPONSE_OKAY;
    if (write && address == REG_CONTROL && !wdata[0] && response == RESPONSE_OKAY)
      ready_forbidden = 1'b1;
    if (must_fail && response == RESPONSE_OKAY)
      fail($sformatf("AHB access to %03x met the hclk reset and ended with OKAY: address edge %0d, end edge %0d, reset edges %0d to %0d",
                     address, address_edge, hcycle, hreset_a, hreset_b));
    rdata = h_hrdata;
    if (!write && response == RESPONSE_OKAY && $isunknown(h_hrdata))
      fail($sformatf("unknown read data from %03x", address));
    last_progress = cycle;
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_transfer(input logic [11:0] address, input logic write, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output int response);
    ahb_access(address, write, wdata, size, 1'b1, rdata, response);
  endtask

  // Two transfers with the second address phase inside the first data phase
  task automatic ahb_pair(input logic [11:0] first_address, input logic first_write,
                          input logic [31:0] first_data, input logic [11:0] second_address,
                          output logic [31:0] first_read, output logic [31:0] second_read,
                          output int first_response, output int second_response);
    int waits;
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1'b1;
    ahb_start(1'b1);
    next_ahb_hsel = 1'b1;
    next_ahb_haddr = first_address;
    next_ahb_htrans = HTRANS_NONSEQ;
    next_ahb_hwrite = first_write;
    next_ahb_hsize = HSIZE_WORD;
    do
      @(posedge hclk);
    while (!h_hreadyout);
    next_ahb_haddr = second_address;
    next_ahb_hwrite = 1'b0;
    next_ahb_hwdata = first_data;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (!h_hreadyout && waits < AHB_WAIT_LIMIT);
    first_response = h_hresp ? RESPONSE_ERROR : RESPONSE_OKAY;
    first_read = h_hrdata;
    ahb_master_idle();
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (!h_hreadyout && waits < AHB_WAIT_LIMIT);
    if (waits >= AHB_WAIT_LIMIT)
      fail("pipelined AHB access never completed");
    second_response = h_hresp ? RESPONSE_ERROR : RESPONSE_OKAY;
    second_read = h_hrdata;
    ahb_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    int response;
    ahb_transfer(address, 1'b1, value, HSIZE_WORD, unused, response);
    if (response != RESPONSE_OKAY)
      fail($sformatf("write of %08x to %03x got response %0d", value, address, response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    int response;
    ahb_transfer(address, 1'b0, '0, HSIZE_WORD, value, response);
    if (response != RESPONSE_OKAY)
      fail($sformatf("read of %03x got response %0d", address, response));
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("register %03x reads %08x, expected %08x", address, value, expected));
  endtask

  // Retries while the AHB side still sees the sclk side in reset
  task automatic reg_write_retry(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    int response;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ahb_transfer(address, 1'b1, value, HSIZE_WORD, unused, response);
      if (response == RESPONSE_OKAY)
        return;
      repeat (4)
        @(posedge hclk);
    end
    fail($sformatf("write to %03x never answered OKAY after the reset", address));
  endtask

  task automatic reg_read_retry(input logic [11:0] address, output logic [31:0] value);
    int response;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ahb_transfer(address, 1'b0, '0, HSIZE_WORD, value, response);
      if (response == RESPONSE_OKAY)
        return;
      repeat (4)
        @(posedge hclk);
    end
    fail($sformatf("read of %03x never answered OKAY after the reset", address));
  endtask

  function automatic logic [11:0] descriptor_address(input int surface, input int register);
    return REG_DESC + 12'(16 * surface + 4 * register);
  endfunction

  task automatic write_descriptor(input int surface, input int set, input logic all);
    logic [31:0] value;
    for (int register = 0; register < 4; register++) begin
      value = descriptor_sets[set][32 * register +: 32];
      if (all || value != surface_registers[surface][register]) begin
        reg_write_retry(descriptor_address(surface, register), value);
        surface_registers[surface][register] = value;
      end
    end
    surface_set[surface] = set;
  endtask

  // The write's first address phase starts the window in which a quad may see either value,
  // and the end of its last data phase closes it
  task automatic write_descriptor_timed(input int surface, input int set);
    descriptor_write_start = NO_TIME;
    descriptor_write_end = NO_TIME;
    descriptor_write_timed = 1'b1;
    write_descriptor(surface, set, 1'b0);
    descriptor_write_timed = 1'b0;
    if (descriptor_write_start == NO_TIME)
      fail($sformatf("descriptor set %0d changes no register of surface %0d", set, surface));
    else
      descriptor_write_end = data_phase_end;
  endtask

  // Waits until the west port has held a presented quad back for the given number of edges
  task automatic wait_west_blocked(input int cycles, output logic blocked, output realtime since);
    int length;
    longint limit;
    length = 0;
    limit = cycle + BLOCKED_WAIT_LIMIT;
    blocked = 1'b0;
    since = NO_TIME;
    while (cycle < limit) begin
      @(posedge sclk);
      if (qreq_valid === 1'b1 && s_qreq_ready === 1'b0) begin
        if (length == 0)
          since = $realtime;
        length++;
      end else
        length = 0;
      if (length >= cycles) begin
        blocked = 1'b1;
        return;
      end
    end
  endtask

  // The quad in the west register was accepted before the write started, and it must still
  // be there when the write ends, or the run shows nothing about it
  task automatic write_descriptor_blocked(input int surface, input int set, input int cycles);
    logic blocked;
    realtime since;
    longint accepted;
    wait_west_blocked(cycles, blocked, since);
    if (!blocked) begin
      fail($sformatf("west port never held a quad back for %0d cycles, so the descriptor write did not start", cycles));
      return;
    end
    accepted = accepted_total;
    write_descriptor_timed(surface, set);
    $display("descriptor write to surface %0d from %0.3f to %0.3f ns, west port closed from %0.3f ns", surface,
             descriptor_write_start, descriptor_write_end, since);
    if (accepted_total != accepted)
      fail("a quad was accepted during the descriptor write, so none waited at the west port through it");
  endtask

  // The quad in the west register and every quad ahead of it were accepted before enable was
  // cleared, so they must complete while enable is 0. The quad presented behind them must wait
  // for enable to return, even once the west register has emptied.
  task automatic disable_blocked(input int cycles, input int disabled_cycles);
    logic blocked;
    realtime since;
    realtime write_start;
    realtime waiting_done;
    longint accepted;
    logic [7:0] waiting_tag;
    wait_west_blocked(cycles, blocked, since);
    if (!blocked) begin
      fail($sformatf("west port never held a quad back for %0d cycles, so CONTROL.enable was not cleared", cycles));
      return;
    end
    accepted = accepted_total;
    waiting_tag = last_accepted_tag;
    write_start = $realtime;
    reg_write(REG_CONTROL, 32'h0);
    if (accepted_total != accepted)
      fail("a quad was accepted during the write that cleared CONTROL.enable, so none waited at the west port through it");

    // Drain with enable at 0
    blocked_until = cycle + longint'(disabled_cycles);
    waiting_done = NO_TIME;
    while (cycle < blocked_until) begin
      @(posedge sclk);
      if (!out_valid[waiting_tag] && waiting_done == NO_TIME)
        waiting_done = $realtime;
    end
    $display("CONTROL.enable cleared from %0.3f to %0.3f ns, tag %02x waiting at the west port since %0.3f ns returned at %0.3f ns, enable set again from %0.3f ns",
             write_start, data_phase_end, waiting_tag, since, waiting_done, $realtime);
    if (out_valid[waiting_tag])
      fail($sformatf("tag %02x, which waited at the west port when CONTROL.enable was cleared, had not returned after %0d cycles with enable at 0",
                     waiting_tag, disabled_cycles));
    if (outstanding != 0)
      fail($sformatf("%0d quads accepted before CONTROL.enable was cleared had not returned after %0d cycles with enable at 0",
                     outstanding, disabled_cycles));
    reg_write(REG_CONTROL, 32'h1);
  endtask

  // Descriptors as the run last set them, then enable
  task automatic configure();
    for (int surface = 0; surface < 4; surface++)
      write_descriptor(surface, surface_set[surface], 1'b1);
    reg_write_retry(REG_CONTROL, 32'h1);
  endtask

  task automatic read_counters(output logic [31:0] values [5]);
    for (int i = 0; i < 5; i++)
      reg_read(REG_QUADS + 12'(4 * i), values[i]);
  endtask

  task automatic wait_idle();
    while (outstanding != 0)
      @(posedge sclk);
  endtask

  task automatic poll_status(input logic [1:0] mask, input logic [1:0] expected, input int limit,
                             input string what);
    logic [31:0] value;
    for (int attempt = 0; attempt < limit; attempt++) begin
      reg_read(REG_STATUS, value);
      if ((value[1:0] & mask) == expected)
        return;
    end
    fail($sformatf("STATUS reads %08x: %s", value, what));
  endtask

  // Request driver

  task automatic present(input int index);
    logic [7:0] tag;
    int gap;
    int l2_before;
    tag = records[index][F_TAG +: 8];
    gap = int'(records[index][F_GAP +: 16]);
    if (record_flag(index, WAIT_IDLE) || record_flag(index, PROBE_HIT) || record_flag(index, PROBE_MISS))
      wait_idle();
    repeat (gap)
      @(posedge sclk);
    while (out_valid[tag])
      @(posedge sclk);
    next_qreq_valid = 1'b1;
    next_qreq_surface = records[index][F_SURFACE +: 2];
    next_qreq_tile_x = records[index][F_TILE_X +: 10];
    next_qreq_tile_y = records[index][F_TILE_Y +: 10];
    next_qreq_func = records[index][F_FUNC +: 3];
    next_qreq_mask = records[index][F_MASK +: 4];
    next_qreq_origin_x = records[index][F_ORIGIN_X +: 12];
    next_qreq_origin_y = records[index][F_ORIGIN_Y +: 12];
    next_qreq_frac_x = records[index][F_FRAC_X +: 32];
    next_qreq_frac_y = records[index][F_FRAC_Y +: 32];
    next_qreq_ref = records[index][F_REF +: 128];
    next_qreq_tag = tag;
    @(negedge sclk);
    do
      @(posedge sclk);
    while (s_qreq_ready !== 1'b1);
    accept(index);
    next_qreq_valid = 1'b0;
    l2_before = l2_misses;
    probe_added = -1;
    if (record_flag(index, PROBE_HIT) || record_flag(index, PROBE_MISS))
      wait_idle();

    // A miss probe must miss L0 and hit the metadata cache, or its figure means nothing
    if (record_flag(index, PROBE_MISS)) begin
      if (l2_misses != l2_before)
        fail($sformatf("miss probe (record %0d) went to L2", index));
      if (probe_added < 1)
        fail($sformatf("miss probe (record %0d) took no longer than its hit", index));
    end
  endtask

  task automatic do_mark(input int index);
    int action;
    int a;
    int b;
    int c;
    logic [31:0] values [5];
    action = int'(records[index][F_KEY +: 8]);
    a = int'(records[index][F_TILE_X +: 12]);
    b = int'(records[index][F_TILE_Y +: 12]);
    c = int'(records[index][F_GAP +: 16]);
    case (action)
      ACT_WAIT_IDLE: wait_idle();
      ACT_SET_DESC: write_descriptor(a, b, 1'b0);
      ACT_SET_DESC_ASYNC: begin
        alt_newest_old = -1;
        alt_oldest_new = 64'h7FFF_FFFF_FFFF_FFFF;
        async_busy = 1'b1;
        fork
          begin
            write_descriptor_timed(a, b);
            async_busy = 1'b0;
          end
        join_none
      end
      ACT_SET_DESC_BLOCKED: begin
        alt_newest_old = -1;
        alt_oldest_new = 64'h7FFF_FFFF_FFFF_FFFF;
        descriptor_write_start = NO_TIME;
        descriptor_write_end = NO_TIME;
        async_busy = 1'b1;
        fork
          begin
            write_descriptor_blocked(a, b, c);
            async_busy = 1'b0;
          end
        join_none
      end
      ACT_DISABLE_BLOCKED: begin
        async_busy = 1'b1;
        fork
          begin
            disable_blocked(c, a);
            async_busy = 1'b0;
          end
        join_none
      end
      ACT_JOIN: begin
        while (async_busy)
          @(posedge sclk);
      end
      ACT_INVALIDATE: begin
        invalidates++;
        reg_write(REG_CONTROL, 32'h3);
        invalidates_done++;
      end
      ACT_INVALIDATE_ASYNC: begin
        while (async_busy)
          @(posedge sclk);
        async_busy = 1'b1;
        invalidates++;
        fork
          begin
            reg_write(REG_CONTROL, 32'h3);
            invalidates_done++;
            async_busy = 1'b0;
          end
        join_none
      end
      ACT_META_VERSION: l2_version = 4'(a);
      ACT_L1_MODE: begin
        l1_mode = 2'(a);
        l1_latency_min = b;
        l1_latency_max = c;
      end
      ACT_L2_MODE: begin
        l2_latency_min = a;
        l2_latency_max = b;
        l2_ready_percent = c;
      end
      ACT_SOUTH_MODE: begin
        south_mode = a;
        south_percent = b;
        south_stall_until = cycle + longint'(c);
        south_stall_length = c;
      end
      ACT_SPURIOUS_FILL: l2_spurious = l2_spurious + 1;
      ACT_WINDOW_START: begin
        window_cycle[a] = cycle;
        window_accepts[a] = accepted_total;
        window_results[a] = results_total;
      end
      ACT_WINDOW_END: begin
        longint accepts;
        longint results;
        longint cycles;
        cycles = cycle - window_cycle[a];
        accepts = accepted_total - window_accepts[a];
        results = results_total - window_results[a];
        if (results < accepts)
          accepts = results;
        window_rate[a] = (cycles > 0) ? accepts * 1000 / cycles : 0;
        $display("window %0d: %0d quads accepted and %0d results in %0d cycles", a,
                 accepted_total - window_accepts[a], results, cycles);
      end
      ACT_CHECK_COUNTERS: begin
        read_counters(values);
        for (int i = 0; i < 4; i++)
          if (values[i] != records[index][F_REF + 32 * i +: 32])
            fail($sformatf("counter %03x reads %0d, expected %0d", REG_QUADS + 12'(4 * i), values[i],
                           records[index][F_REF + 32 * i +: 32]));
        if (values[4] != 32'(c))
          fail($sformatf("RAW_LINES reads %0d, expected %0d", values[4], c));
      end
      ACT_SNAPSHOT: begin
        read_counters(counter_snapshot);
        l1_snapshot = l1_requests;
      end
      ACT_CHECK_L1: begin
        if (l1_requests - l1_snapshot != b)
          fail($sformatf("%0d L1 line requests, expected %0d", l1_requests - l1_snapshot, b));
      end
      ACT_CHECK_DELTA: begin
        read_counters(values);
        if (values[a] - counter_snapshot[a] != 32'(b))
          fail($sformatf("counter %03x rose by %0d, expected %0d", REG_QUADS + 12'(4 * a),
                         values[a] - counter_snapshot[a], b));
      end
      ACT_IDLE_CYCLES: begin
        repeat (c)
          @(posedge sclk);
      end
      ACT_CHECK_IDLE_BIT: begin
        if (a == 0)
          poll_status(2'b01, 2'b00, 1, "idle while a raw line is outstanding");
        else
          poll_status(2'b11, 2'b01, 40, "not idle after every result returned");
      end
      ACT_ENABLE: begin
        reg_write(REG_CONTROL, 32'(a));
      end
      ACT_EXPECT_BLOCKED: begin
        blocked_until = cycle + longint'(c);
        fork
          begin
            repeat (c)
              @(posedge sclk);
            reg_write(REG_CONTROL, 32'h1);
          end
        join_none
      end
      ACT_PULSE_SRST: begin
        repeat (c)
          @(posedge sclk);
        pulse_srst(16);
        recover_sclk();
      end
      ACT_RANK_START: rank_next = 0;
      ACT_RANK_CHECK: begin
        if (rank_next != a)
          fail($sformatf("%0d results of a ranked group returned, expected %0d", rank_next, a));
      end
      default: fail($sformatf("unknown action %0d in record %0d", action, index));
    endcase
  endtask

  // Runs records up to the next STOP mark or the end
  task automatic run_records();
    forever begin
      case (record_kind(next_record))
        KIND_REQUEST: begin
          present(next_record);
          next_record++;
        end
        KIND_MARK: begin
          next_record++;
          if (int'(records[next_record - 1][F_KEY +: 8]) == ACT_STOP)
            return;
          do_mark(next_record - 1);
        end
        default: begin
          records_done = 1'b1;
          return;
        end
      endcase
    end
  endtask

  // Resets

  task automatic pulse_srst(input int cycles);
    @(posedge sclk);
    #(period_ns / 4.0) srst_n = 1'b0;
    repeat (cycles)
      @(posedge sclk);
    #(period_ns / 4.0) srst_n = 1'b1;
  endtask

  task automatic pulse_hrst(input int cycles);
    @(posedge hclk);
    #(period_ns / 2.0) hrst_n = 1'b0;
    repeat (cycles)
      @(posedge hclk);
    #(period_ns / 2.0) hrst_n = 1'b1;
  endtask

  // Both asserted together; the longer one decides the end
  task automatic pulse_both(input int sclk_cycles, input int hclk_cycles);
    @(posedge sclk);
    #(period_ns / 4.0);
    srst_n = 1'b0;
    hrst_n = 1'b0;
    fork
      begin
        repeat (sclk_cycles)
          @(posedge sclk);
        #(period_ns / 4.0) srst_n = 1'b1;
      end
      begin
        repeat (hclk_cycles)
          @(posedge hclk);
        #(period_ns / 2.0) hrst_n = 1'b1;
      end
    join
  endtask

  // After an sclk reset the descriptors and enable are written again; the first
  // writes may see ERROR while the AHB side still sees the reset.
  task automatic recover_sclk();
    while (!srst_n)
      @(posedge sclk);
    for (int surface = 0; surface < 4; surface++)
      for (int register = 0; register < 4; register++)
        surface_registers[surface][register] = '0;
    configure();
  endtask

  task automatic initial_reset(input int sclk_cycles, input int hclk_cycles);
    srst_n = 1'b0;
    hrst_n = 1'b0;
    fork
      begin
        repeat (sclk_cycles)
          @(posedge sclk);
        #(period_ns / 4.0) srst_n = 1'b1;
      end
      begin
        repeat (hclk_cycles)
          @(posedge hclk);
        #(period_ns / 2.0) hrst_n = 1'b1;
      end
    join
    repeat (4)
      @(posedge sclk);
  endtask

  // Register transfers cut by a reset in each of their cycles

  typedef enum int { CUT_SCLK, CUT_HCLK, CUT_BOTH } cut_kind_t;

  task automatic timed_cut(input cut_kind_t kind, input int offset);
    if (kind == CUT_HCLK) begin
      repeat (offset)
        @(posedge hclk);
      pulse_hrst(8);
    end else begin
      repeat (offset)
        @(posedge sclk);
      if (kind == CUT_SCLK)
        pulse_srst(16);
      else
        pulse_both(16, 8);
    end
  endtask

  task automatic sweep_register_cuts(input cut_kind_t kind);
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] again;
    logic [31:0] unused;
    int response;
    int first_response;
    longint start;
    int length;
    logic sclk_reset;
    sclk_reset = (kind != CUT_HCLK);
    address = descriptor_address(3, 0);

    // Length of one write, in cycles of the clock that the cut counts
    start = (kind == CUT_HCLK) ? hcycle : cycle;
    reg_write(address, 32'h0F0F_0F0F);
    length = int'(((kind == CUT_HCLK) ? hcycle : cycle) - start);
    $display("register write takes %0d %s cycles", length, (kind == CUT_HCLK) ? "hclk" : "sclk");

    for (int offset = 0; offset <= length + 2; offset++) begin
      // Write
      old_value = 32'hA5A5_0000 | 32'(offset);
      new_value = ~old_value;
      reg_write_retry(address, old_value);
      fork
        ahb_access(address, 1'b1, new_value, HSIZE_WORD, 1'b0, unused, response);
        timed_cut(kind, offset);
      join
      if (sclk_reset)
        old_value = '0;

      // First access after the reset, sampled at the first edge that may answer normally
      ahb_transfer(address, 1'b0, '0, HSIZE_WORD, value, first_response);
      if (kind == CUT_HCLK && first_response != RESPONSE_OKAY)
        fail($sformatf("first read after the hclk reset at %0d got response %0d", offset, first_response));
      if (first_response != RESPONSE_OKAY)
        reg_read_retry(address, value);
      if (value != old_value && value != new_value)
        fail($sformatf("write cut at %0d: register holds %08x, neither %08x nor %08x", offset, value,
                       old_value, new_value));
      if (sclk_reset && response == RESPONSE_ERROR && value != old_value)
        fail($sformatf("write cut at %0d by the sclk reset answered ERROR but landed", offset));
      if (response == RESPONSE_OKAY && !sclk_reset && value != new_value)
        fail($sformatf("write cut at %0d answered OKAY but did not land", offset));
      repeat (40)
        @(posedge sclk);
      reg_read_retry(address, again);
      if (again != value)
        fail($sformatf("write cut at %0d landed late: %08x, then %08x", offset, value, again));

      // Read
      old_value = 32'h5A5A_0000 | 32'(offset);
      reg_write_retry(address, old_value);
      fork
        ahb_access(address, 1'b0, '0, HSIZE_WORD, 1'b0, value, response);
        timed_cut(kind, offset);
      join
      if (response == RESPONSE_OKAY && value != old_value && !(sclk_reset && value == '0))
        fail($sformatf("read cut at %0d answered OKAY with %08x, register held %08x", offset, value,
                       old_value));
      reg_read_retry(address, value);
      if (value != (sclk_reset ? 32'h0 : old_value))
        fail($sformatf("read cut at %0d left the register at %08x", offset, value));
    end
    if (sclk_reset)
      recover_sclk();
    else
      write_descriptor(3, surface_set[3], 1'b1);
  endtask

  // Address phases sampled at each edge from B to B + 4 of an hclk reset. Those up to
  // B + 2 must end with ERROR and the first normal one is sampled at B + 3.
  task automatic sweep_release_edges();
    logic [31:0] value;
    int response;
    logic [11:0] address;
    logic [31:0] expected;
    for (int local_read = 0; local_read < 2; local_read++)
      for (int offset = 0; offset <= 4; offset++) begin
        address = local_read ? REG_ID : descriptor_address(2, 0);
        expected = local_read ? ID_VALUE : surface_registers[2][0];
        fork
          pulse_hrst(8);
          begin
            repeat (8 + offset)
              @(posedge hclk);
            ahb_access(address, 1'b0, '0, HSIZE_WORD, 1'b0, value, response);
          end
        join
        if (offset <= 2 && response != RESPONSE_ERROR)
          fail($sformatf("read of %03x with its address phase at B + %0d got response %0d", address, offset,
                         response));
        if (offset > 2 && (response != RESPONSE_OKAY || value != expected))
          fail($sformatf("read of %03x with its address phase at B + %0d got response %0d and %08x, expected %08x",
                         address, offset, response, value, expected));
        repeat (4)
          @(posedge hclk);
      end
  endtask

  // Runs

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] second;
    logic [31:0] patterns [5];
    logic [31:0] masks [4];
    logic [11:0] unmapped [8];
    logic [11:0] read_only [7];
    int response;
    int second_response;
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h1234_5678};
    masks = '{32'hFFFF_FFFF, 32'h0000_07FF, 32'hFFFF_FFFF, 32'h0001_FFFF};
    unmapped = '{12'h00C, 12'h050, 12'h07C, 12'h094, 12'h100, 12'hFFC, 12'h011, 12'h002};
    read_only = '{REG_ID, REG_STATUS, 12'h080, 12'h084, 12'h088, 12'h08C, 12'h090};

    // Values after reset
    check_read(REG_ID, ID_VALUE);
    poll_status(2'b11, 2'b01, 40, "not idle and out of reset after the first reset");
    check_read(REG_CONTROL, 32'h0);
    for (int surface = 0; surface < 4; surface++)
      for (int register = 0; register < 4; register++)
        check_read(descriptor_address(surface, register), 32'h0);
    for (int i = 0; i < 5; i++)
      check_read(REG_QUADS + 12'(4 * i), 32'h0);

    // Every writable register
    for (int surface = 0; surface < 4; surface++)
      for (int register = 0; register < 4; register++)
        for (int p = 0; p < 5; p++) begin
          reg_write(descriptor_address(surface, register), patterns[p] ^ 32'(surface * 16 + register));
          check_read(descriptor_address(surface, register),
                     (patterns[p] ^ 32'(surface * 16 + register)) & masks[register]);
        end
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    check_read(REG_CONTROL, 32'h1);
    reg_write(REG_CONTROL, 32'h0000_0002);
    check_read(REG_CONTROL, 32'h0);

    // ERROR responses
    for (int i = 0; i < 7; i++) begin
      ahb_transfer(read_only[i], 1'b1, 32'hFFFF_FFFF, HSIZE_WORD, value, response);
      if (response != RESPONSE_ERROR)
        fail($sformatf("write to read-only register %03x got response %0d", read_only[i], response));
    end
    check_read(REG_ID, ID_VALUE);
    for (int i = 0; i < 5; i++)
      check_read(REG_QUADS + 12'(4 * i), 32'h0);
    for (int i = 0; i < 8; i++) begin
      ahb_transfer(unmapped[i], 1'b1, 32'h1, HSIZE_WORD, value, response);
      if (response != RESPONSE_ERROR)
        fail($sformatf("write to unmapped %03x got response %0d", unmapped[i], response));
      ahb_transfer(unmapped[i], 1'b0, '0, HSIZE_WORD, value, response);
      if (response != RESPONSE_ERROR)
        fail($sformatf("read of unmapped %03x got response %0d", unmapped[i], response));
    end
    reg_write(descriptor_address(1, 0), 32'h1111_1111);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_transfer(descriptor_address(1, 0), 1'b1, 32'h2222_2222, 3'(size), value, response);
      if (response != RESPONSE_ERROR)
        fail($sformatf("write of size %0d got response %0d", size, response));
      ahb_transfer(descriptor_address(1, 0), 1'b0, '0, 3'(size), value, response);
      if (response != RESPONSE_ERROR)
        fail($sformatf("read of size %0d got response %0d", size, response));
      ahb_transfer(REG_ID, 1'b0, '0, 3'(size), value, response);
      if (response != RESPONSE_ERROR)
        fail($sformatf("ID read of size %0d got response %0d", size, response));
    end
    check_read(descriptor_address(1, 0), 32'h1111_1111);

    // Unselected, idle and busy transfers are ignored
    @(posedge hclk);
    next_ahb_hsel = 1'b0;
    next_ahb_haddr = descriptor_address(1, 0);
    next_ahb_htrans = HTRANS_NONSEQ;
    next_ahb_hwrite = 1'b1;
    @(posedge hclk);
    next_ahb_htrans = HTRANS_IDLE;
    next_ahb_hsel = 1'b1;
    next_ahb_hwdata = 32'h3333_3333;
    @(posedge hclk);
    next_ahb_htrans = HTRANS_BUSY;
    next_ahb_hwdata = 32'h4444_4444;
    @(posedge hclk);
    ahb_master_idle();
    next_ahb_hwdata = 32'h5555_5555;
    repeat (3) begin
      @(posedge hclk);
      if (h_hreadyout !== 1'b1 || h_hresp !== 1'b0)
        fail("unselected, idle or busy transfer was answered");
    end
    repeat (20)
      @(posedge hclk);
    check_read(descriptor_address(1, 0), 32'h1111_1111);

    // Pipelined transfers
    ahb_pair(descriptor_address(2, 2), 1'b1, 32'hCAFE_F00D, descriptor_address(2, 2), value, second,
             response, second_response);
    if (response != RESPONSE_OKAY || second_response != RESPONSE_OKAY || second != 32'hCAFE_F00D)
      fail($sformatf("write then read back to back: responses %0d %0d, read %08x", response,
                     second_response, second));
    ahb_pair(REG_ID, 1'b0, '0, REG_STATUS, value, second, response, second_response);
    if (response != RESPONSE_OKAY || second_response != RESPONSE_OKAY || value != ID_VALUE
        || second[1:0] != 2'b01)
      fail($sformatf("ID then STATUS back to back: responses %0d %0d, reads %08x %08x", response,
                     second_response, value, second));
    ahb_pair(descriptor_address(2, 2), 1'b0, '0, REG_ID, value, second, response, second_response);
    if (response != RESPONSE_OKAY || second_response != RESPONSE_OKAY || value != 32'hCAFE_F00D
        || second != ID_VALUE)
      fail($sformatf("descriptor then ID back to back: responses %0d %0d, reads %08x %08x", response,
                     second_response, value, second));

    // Counters, idle and enable, driven by the records
    configure();
    run_records();

    // STATUS and ERROR responses while the sclk side is in reset
    fork
      pulse_srst(60);
      begin
        poll_status(2'b10, 2'b10, 20, "does not show the sclk side in reset");
        check_read(REG_ID, ID_VALUE);
        ahb_transfer(REG_CONTROL, 1'b0, '0, HSIZE_WORD, value, response);
        if (response != RESPONSE_ERROR)
          fail($sformatf("CONTROL read during the sclk reset got response %0d", response));
        ahb_transfer(descriptor_address(0, 1), 1'b1, 32'h7FF, HSIZE_WORD, value, response);
        if (response != RESPONSE_ERROR)
          fail($sformatf("descriptor write during the sclk reset got response %0d", response));
      end
    join
    poll_status(2'b10, 2'b00, 40, "still shows the sclk side in reset after release");
    check_read(descriptor_address(0, 1), 32'h0);
    check_read(REG_CONTROL, 32'h0);
    recover_sclk();

    // The hclk reset leaves configuration alone
    pulse_hrst(10);
    check_read(REG_STATUS, 32'h1);
    check_read(REG_CONTROL, 32'h1);
    for (int surface = 0; surface < 4; surface++)
      for (int register = 0; register < 4; register++)
        check_read(descriptor_address(surface, register), surface_registers[surface][register]);

    run_records();
  endtask

  task automatic background_reads(input longint until_cycle);
    logic [31:0] value;
    int response;
    int surface;
    int register;
    while (cycle < until_cycle) begin
      surface = $urandom_range(3);
      register = $urandom_range(3);
      ahb_access(descriptor_address(surface, register), 1'b0, '0, HSIZE_WORD, 1'b0, value, response);
      if (response == RESPONSE_OKAY && value != surface_registers[surface][register])
        fail($sformatf("descriptor %03x reads %08x during traffic, expected %08x",
                       descriptor_address(surface, register), value, surface_registers[surface][register]));
    end
  endtask

  task automatic test_reset_sclk();
    configure();
    fork
      run_records();
      begin
        repeat (150 + $urandom_range(50))
          @(posedge sclk);
        fork
          pulse_srst(24);
          poll_status(2'b10, 2'b10, 20, "does not show the sclk side in reset");
        join
        recover_sclk();
      end
    join
    fork
      run_records();
      begin
        repeat (120 + $urandom_range(80))
          @(posedge sclk);
        pulse_srst(16);
        recover_sclk();
      end
    join
    wait_idle();
    sweep_register_cuts(CUT_SCLK);
    fork
      run_records();
      begin
        repeat (40)
          @(posedge sclk);
        pulse_srst(16);
        recover_sclk();
      end
    join
    run_records();
    run_records();
  endtask

  task automatic test_reset_hclk();
    longint dropped;
    configure();
    dropped = dropped_total;
    fork
      run_records();
      background_reads(cycle + 500);
      begin
        repeat (150 + $urandom_range(50))
          @(posedge sclk);
        pulse_hrst(12);
      end
    join
    fork
      run_records();
      background_reads(cycle + 400);
      begin
        repeat (100 + $urandom_range(50))
          @(posedge sclk);
        pulse_hrst(8);
      end
    join
    wait_idle();
    if (dropped_total != dropped)
      fail("quads dropped by a reset of hclk alone");
    check_read(REG_CONTROL, 32'h1);
    sweep_register_cuts(CUT_HCLK);
    sweep_release_edges();
    run_records();
    run_records();
  endtask

  task automatic test_reset_both();
    configure();
    fork
      run_records();
      begin
        repeat (150 + $urandom_range(50))
          @(posedge sclk);
        pulse_both(16, 8);
        recover_sclk();
      end
    join
    fork
      run_records();
      begin
        repeat (100 + $urandom_range(50))
          @(posedge sclk);
        pulse_both(40, 8);
        recover_sclk();
      end
    join
    wait_idle();
    sweep_register_cuts(CUT_BOTH);
    fork
      run_records();
      begin
        repeat (60)
          @(posedge sclk);
        pulse_both(16, 30);
        recover_sclk();
      end
    join
    run_records();
  endtask

  // Records, descriptor sets and the memory models' contents of the case in case_folder
  task automatic load_case();
    $readmemh({case_folder, "/req.hex"}, records);
    $readmemh({case_folder, "/desc.hex"}, set_file);
    if (records[0][F_KIND +: 4] !== 4'hF || $isunknown(records[0][31:0])
        || records[0][31:0] > RECORD_DEPTH - 2)
      fail({"no record count at the start of ", case_folder, "/req.hex"});
    else begin
      for (int i = 1; i <= int'(records[0][31:0]); i++)
        if (records[i][F_KIND +: 4] !== KIND_REQUEST && records[i][F_KIND +: 4] !== KIND_MARK) begin
          fail($sformatf("%s/req.hex holds no record %0d of the %0d that its first line counts", case_folder,
                         i, records[0][31:0]));
          break;
        end
      if (records[int'(records[0][31:0]) + 1][F_KIND +: 4] !== KIND_END)
        fail({case_folder, "/req.hex does not end where its first line says"});
    end
    if (set_file[0][31:0] !== 32'h5348_5301 || set_file[0][63:32] < 4 || set_file[0][63:32] > SET_DEPTH)
      fail({"no set count at the start of ", case_folder, "/desc.hex"});
    else
      for (int set = 1; set <= int'(set_file[0][63:32]); set++)
        if ($isunknown(set_file[set]) || set_file[set] == '0)
          fail($sformatf("%s/desc.hex holds no set %0d", case_folder, set - 1));
    for (int set = 0; set < SET_DEPTH; set++)
      descriptor_sets[set] = set_file[set + 1];
    next_record = 1;
    for (int surface = 0; surface < 4; surface++)
      surface_set[surface] = surface;
    u_l1.load(case_folder);
    u_l2.load(case_folder);
    l2_version = 4'd0;
    records_done = 1'b0;
    last_progress = cycle;
  endtask

  // The case of +then=NAME runs after the first without a reset, once every result,
  // line and fill of the first has returned, and with the caches invalidated by its records
  task automatic next_case();
    wait_idle();
    while (async_busy)
      @(posedge sclk);
    repeat (50)
      @(posedge sclk);
    if (l1_pending != 0 || l2_pending != 0)
      fail($sformatf("%0d L1 lines and %0d L2 misses outstanding at the end of %s", l1_pending, l2_pending,
                     case_folder));
    case_folder = {CASES, next_name};
    $display("then cases %s", case_folder);
    load_case();
    configure();
    run_records();
  endtask

  // End of run
  task automatic finish_run();
    logic [31:0] values [5];
    logic [31:0] status;
    wait_idle();
    while (async_busy)
      @(posedge sclk);
    repeat (50)
      @(posedge sclk);
    if (l1_pending != 0)
      fail($sformatf("%0d L1 lines requested but never needed", l1_pending));
    if (l2_pending != 0 || l2_credits != 2)
      fail($sformatf("L2 ends with %0d misses pending and %0d fill credits", l2_pending, l2_credits));
    if (l2_spurious_sent != l2_spurious)
      fail($sformatf("%0d fills with no miss were asked for and %0d sent", l2_spurious, l2_spurious_sent));
    poll_status(2'b11, 2'b01, 40, "not idle at the end of the run");
    read_counters(values);
    if (values[0] != 32'(accepted_since_reset) || values[1] != 32'(results_since_reset))
      fail($sformatf("QUADS %0d and RESULTS %0d, the bench saw %0d and %0d", values[0], values[1],
                     accepted_since_reset, results_since_reset));
    if (results_total == 0)
      fail("no result was checked");
    if (test_name == "workload") begin
      longint rate;
      rate = (window_rate[0] < window_rate[1]) ? window_rate[0] : window_rate[1];
      $display("FIGURE quads_per_1000_cycles %0d", rate);
      if (window_cycle[0] == 0 || window_cycle[1] == 0)
        fail("a throughput window was never opened");
      if (rate < QUADS_PER_1000_MIN)
        fail($sformatf("quads_per_1000_cycles %0d is below the limit of %0d", rate, QUADS_PER_1000_MIN));
    end
    if (test_name == "latency") begin
      if (hit_worst < 0 || miss_added_worst < 0)
        fail("latency probes gave no figure");
      $display("FIGURE hit_latency_cycles %0d", hit_worst);
      $display("FIGURE miss_added_cycles %0d", miss_added_worst);
      if (hit_worst > HIT_LATENCY_MAX)
        fail($sformatf("hit_latency_cycles %0d is above the limit of %0d", hit_worst, HIT_LATENCY_MAX));
      if (miss_added_worst > MISS_ADDED_MAX)
        fail($sformatf("miss_added_cycles %0d is above the limit of %0d", miss_added_worst, MISS_ADDED_MAX));
    end
    errors += l1_errors + l2_errors;
    $display("%0d quads accepted, %0d results checked, %0d dropped by resets, %0d L1 lines, %0d L2 misses",
             accepted_total, results_total, dropped_total, l1_requests, l2_misses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Main sequence
  initial begin : main
    string seed_text;
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 1.0;
    if ($value$plusargs("hclk_period_ns=%f", hclk_period_ns) == 0)
      hclk_period_ns = 0.0;
    else if (!(hclk_period_ns > 0.0))
      $fatal(1, "+hclk_period_ns must be a positive period in ns");
    if ($value$plusargs("then=%s", next_name) == 0)
      next_name = "";
    if ($value$plusargs("cases=%s", case_folder) == 0) begin
      case_folder = {CASES, test_name};
      if (test_name == "random") begin
        seed_text.itoa(seed);
        case_folder = {case_folder, "_", seed_text};
      end
    end
    void'($urandom(seed));
    $display("run %s, seed %0d, sclk period %0.3f ns, cases %s, ID %08x", test_name, seed, period_ns, case_folder,
             ID_VALUE);
    if (hclk_period_ns > 0.0)
      $display("hclk period %0.3f ns, set on its own", hclk_period_ns);

    for (int surface = 0; surface < 4; surface++)
      for (int register = 0; register < 4; register++)
        surface_registers[surface][register] = '0;
    for (int tag = 0; tag < 256; tag++) begin
      out_valid[tag] = 1'b0;
      hit_latency[tag] = -1;
    end
    for (int part = 0; part < 4; part++) begin
      order_head[part] = 0;
      order_tail[part] = 0;
    end
    for (int i = 0; i < 2; i++) begin
      window_rate[i] = 0;
      window_cycle[i] = 0;
    end
    if (test_name == "random")
      l1_ready_percent = 80;

    run_clocks();
    if (test_name == "reset_both")
      initial_reset(16, 8);
    else
      initial_reset(20, 10);
    load_case();

    case (test_name)
      "regs": test_regs();
      "reset_sclk": test_reset_sclk();
      "reset_hclk": test_reset_hclk();
      "reset_both": test_reset_both();
      "workload", "latency", "modes", "raw", "meet", "stall", "random", "nan", "range", "descriptor_wait": begin
        configure();
        run_records();
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    if (record_kind(next_record) != KIND_END)
      fail($sformatf("run ended at record %0d before the end of its records", next_record));
    if (next_name != "") begin
      next_case();
      if (record_kind(next_record) != KIND_END)
        fail($sformatf("%s ended at record %0d before the end of its records", case_folder, next_record));
    end
    finish_run();
  end

endmodule
