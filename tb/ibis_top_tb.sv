// ============================================================================
// ibis_top_tb.sv : self-checking bench of the whole ring
// ============================================================================

`timescale 1ns/1ps

module ibis_top_tb;

  import ibis_pkg::*;

  // ---------------------------------------------------------------------------
  // Bench sizes
  // ---------------------------------------------------------------------------
  localparam int NS          = STOPS;
  localparam int NT          = REQ_CREDITS;
  localparam int REGIONS     = 24;
  localparam int LOG_DEPTH   = 1024;
  localparam int FIFO_DEPTH  = 64;
  localparam int NEVER       = 32'h3fff_ffff;
  localparam int WINDOW      = 2000;
  localparam int HELD_CAP    = 40;
  localparam int REG_TIMEOUT = 200;

  // A snoop reaches every stop's cl_snp within this many cycles of its
  // issue. It resolves the wrap of the 8-bit tag when order bits are judged.
  localparam int ISSUE_LAG   = 64;

  // A reset at the top pin passes two synchronizer flops and four pipeline
  // stages before it reaches a tile, so ports are judged quiet from here on.
  localparam int RESET_ACTS  = 10;
  localparam int WAKE_LIMIT  = 16;

  // An acknowledge raised before a ring reset reached the master still
  // crosses to reg_clk, so rp_ack can rise up to this many reg_clk cycles
  // after the ring pin falls.
  localparam int ACK_CROSSING = 3;

  localparam int LAP         = 30;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic ring_clk   = 1'b0;
  logic reg_clk    = 1'b0;
  logic ring_rst_n = 1'b0;
  logic reg_rst_n  = 1'b0;
  real  period_ns  = 0.714;
  int   cycle      = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.714;
    forever #(period_ns / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #1.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  always @(negedge ring_clk) cycle <= cycle + 1;

  // The reset pipeline powers up in any state, so a tile can leave reset for
  // a few cycles before the pin's reset reaches it. The design's assertions
  // wait until it has.
  initial begin
    $assertoff;
    repeat (RESET_ACTS) @(negedge ring_clk);
    $asserton;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic                  test_mode = 1'b0;
  logic                  scan_en   = 1'b0;
  logic [8:0]            scan_in   = '0;
  logic [8:0]            scan_out;
  logic [NS*REQ_W-1:0]   cl_req;
  logic [NS-1:0]         cl_req_valid;
  logic [NS-1:0]         cl_req_ready;
  logic [NS*DATA_W-1:0]  cl_din;
  logic [NS-1:0]         cl_din_valid;
  logic [NS-1:0]         cl_din_ready;
  logic [NS*DATA_W-1:0]  cl_dout;
  logic [NS-1:0]         cl_dout_valid;
  logic [NS-1:0]         cl_dout_ready;
  logic [NS*SNP_W-1:0]   cl_snp;
  logic [NS-1:0]         cl_snp_valid;
  logic [NS-1:0]         cl_snp_ready;
  logic [NS*RSP_W-1:0]   cl_rsp;
  logic [NS-1:0]         cl_rsp_valid;
  logic [NS-1:0]         cl_rsp_ready;
  logic [NS*RPT_W-1:0]   cl_rpt;
  logic [NS-1:0]         cl_rpt_valid;
  logic [NS-1:0]         cl_rpt_ready;
  logic                  rp_req   = 1'b0;
  logic                  rp_write = 1'b0;
  logic [15:0]           rp_addr  = '0;
  logic [31:0]           rp_wdata = '0;
  logic                  rp_ack;
  logic [31:0]           rp_rdata;
  logic                  rp_err;

  ibis_top dut (.*);

  // ---------------------------------------------------------------------------
  // Cluster port drivers, one slice per stop
  // ---------------------------------------------------------------------------
  logic [REQ_W-1:0]  req_drv  [NS];
  logic              req_vld  [NS];
  logic [DATA_W-1:0] din_drv  [NS];
  logic              din_vld  [NS];
  logic              dout_rdy [NS];
  logic              snp_rdy  [NS];
  logic [RSP_W-1:0]  rsp_drv  [NS];
  logic              rsp_vld  [NS];
  logic [RPT_W-1:0]  rpt_drv  [NS];
  logic              rpt_vld  [NS];
  logic [SNP_W-1:0]  snp_msg  [NS];
  logic [DATA_W-1:0] dout_msg [NS];

  for (genvar k = 0; k < NS; k++) begin : g_slice
    assign cl_req[k*REQ_W +: REQ_W]    = req_drv[k];
    assign cl_req_valid[k]             = req_vld[k];
    assign cl_din[k*DATA_W +: DATA_W]  = din_drv[k];
    assign cl_din_valid[k]             = din_vld[k];
    assign cl_dout_ready[k]            = dout_rdy[k];
    assign cl_snp_ready[k]             = snp_rdy[k];
    assign cl_rsp[k*RSP_W +: RSP_W]    = rsp_drv[k];
    assign cl_rsp_valid[k]             = rsp_vld[k];
    assign cl_rpt[k*RPT_W +: RPT_W]    = rpt_drv[k];
    assign cl_rpt_valid[k]             = rpt_vld[k];
    assign snp_msg[k]                  = cl_snp[k*SNP_W +: SNP_W];
    assign dout_msg[k]                 = cl_dout[k*DATA_W +: DATA_W];
  end

  // ---------------------------------------------------------------------------
  // Run control and reporting
  // ---------------------------------------------------------------------------
  string       test_name = "random";
  int          seed      = 1;
  int          errors    = 0;
  int          watchdog  = 20000;
  logic [31:0] rng       = 32'h2545_f491;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, what);
  endfunction

  function automatic logic [31:0] rnd();
    logic [31:0] x;
    x = rng;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng = x;
    return x;
  endfunction

  function automatic int pick(input int n);
    return (n <= 1) ? 0 : int'(rnd() % n);
  endfunction

  function automatic bit chance(input int per_mille);
    return int'(rnd() % 1000) < per_mille;
  endfunction

  function automatic logic [255:0] rnd_data();
    logic [255:0] d;
    for (int i = 0; i < 8; i++) d[i*32 +: 32] = rnd();
    return d;
  endfunction

  function automatic int wrap(input int x);
    return ((x % NS) + NS) % NS;
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic policy, set by each test
  // ---------------------------------------------------------------------------
  bit traffic_on = 0;
  int req_rate   [NS];   // per mille of free cycles with a new request
  int din_rate   [NS];
  int snp_stall  [NS];   // per mille of cycles with cl_snp_ready low
  int dout_stall [NS];
  int dout_period[NS];   // ready once every N cycles when above 1
  int dest_list  [NS][8];
  int dest_count [NS];
  int dest_turn  [NS];
  bit rpt_toggle [NS];
  bit din_alt    [NS];   // alternating 0x55/0xAA data
  int answer_lag;        // largest answer delay, 0 to 6
  int keep_rate;         // per mille of completed lines kept
  int region_span;       // regions of the pool in use

  // one-shot deliberate actions
  int  noanswer_stop  = -1;   // this stop leaves the snoop of the next watched request unanswered
  int  retry_stop     = -1;   // this stop answers the next watched request with bit 15
  int  watch_src      = -1;   // the source whose next request is watched
  int  watch_replays  = 0;
  bit  watch_bit15    = 0;

  // ---------------------------------------------------------------------------
  // Ring model
  // ---------------------------------------------------------------------------
  logic [35:0] region_pool [REGIONS];

  // requests
  bit          rq_busy    [NS][16];
  int          rq_accept  [NS][16];
  logic [41:0] rq_line    [NS][16];
  logic [3:0]  rq_op      [NS][16];
  int          rq_region  [NS][16];
  int          rq_replays [NS][16];
  bit          rq_bit15   [NS][16];
  int          rq_watch   [NS][16];
  int          accepted_total;
  int          replays_expected;

  // the request on the port, recorded at acceptance
  bit          rp_pend    [NS];
  int          rp_txn     [NS];
  logic [41:0] rp_line    [NS];
  logic [3:0]  rp_op      [NS];
  int          rp_region  [NS];
  int          rp_watch   [NS];
  bit          rp_reuse   [NS];

  // snoops delivered, by delivering stop, source and tag
  int          sr_time  [NS][NS][256];
  logic [41:0] sr_line  [NS][NS][256];
  logic [15:0] sr_resp  [NS][NS][256];
  logic [15:0] sr_order [NS][NS][256];

  // every snoop delivered at a stop, for the order check
  int          lg_time  [NS][LOG_DEPTH];
  logic [7:0]  lg_tag   [NS][LOG_DEPTH];
  logic [15:0] lg_order [NS][LOG_DEPTH];
  int          lg_count [NS];
  int          last_tag_time [NS];
  logic [7:0]  last_tag [NS];

  // answers waiting for cl_rsp
  logic [7:0]  an_tag   [NS][FIFO_DEPTH];
  logic [15:0] an_resp  [NS][FIFO_DEPTH];
  int          an_due   [NS][FIFO_DEPTH];
  int          an_limit [NS][FIFO_DEPTH];
  int          an_head  [NS];
  int          an_count [NS];
  int          an_last  [NS];
  bit          an_pend  [NS];

  // reports
  int          ev_region [NS][FIFO_DEPTH];
  int          ev_head   [NS];
  int          ev_count  [NS];
  bit          rt_pend   [NS];
  logic [RPT_W-1:0] rt_word [NS];
  int          rt_region [NS];
  bit          rt_expect_underflow [NS];
  bit          toggle_phase [NS];
  int          held      [NS][REGIONS];
  int          held_total[NS];
  int          inflight  [NS][REGIONS];

  // filter counters and forward_all as the contract defines them
  int          cm_val [NS][FILTER_BANKS][FILTER_COUNTERS];
  int          cm_nz  [NS][FILTER_BANKS][FILTER_COUNTERS];
  int          cm_z   [NS][FILTER_BANKS][FILTER_COUNTERS];
  bit          fa_val   [NS];
  int          fa_since [NS];

  // data flits in flight, by source, destination and sequence number
  bit           dt_busy [NS][NS][64];
  logic [255:0] dt_data [NS][NS][64];
  int           dt_time [NS][NS][64];
  int           dt_next [NS][NS];
  int           dt_outstanding;
  int           dt_limit;
  bit           dp_pend [NS];
  int           dp_dest [NS];
  logic [5:0]   dp_seq  [NS];
  logic [255:0] dp_data [NS];
  bit           dp_self [NS];
  int           delivered_from [NS][NS];
  int           accepted_at    [NS];
  int           worst_latency  [NS];

  // port rule budgets and output hold
  int          snp_low   [NS];
  int          dout_low  [NS];
  bit          snp_hold  [NS];
  logic [SNP_W-1:0]  snp_prev  [NS];
  bit          dout_hold [NS];
  logic [DATA_W-1:0] dout_prev [NS];
  bit          rdy_up    [NS];

  // statistics since the last ring reset
  int          snoops_seen [NS];
  int          cpl_seen    [NS];
  int          order_checked, order_skipped;
  int          fa_checked;
  int          filter_judged;

  // ring reset state
  bit          ring_hold    = 1;
  int          ring_assert  = 0;
  int          ring_release = NEVER;
  bit          wake_access  = 0;
  bit          wake_req [NS];
  bit          wake_din [NS];
  bit          wake_rpt [NS];

  // steady window
  int          win_start = NEVER;
  int          win_end   = NEVER;
  int          w_snp  [NS];
  int          w_din  [NS];
  int          w_dout [NS];
  int          w_occ  [NS][2];
  int          w_req  [NS];
  int          w_rsp  [NS];
  int          w_rpt  [NS];
  int          w_req_idle [NS];
  int          w_foreign  [NS];
  int          w_din_flips  [NS];
  int          w_dout_flips [NS];
  logic [255:0] din_last  [NS];
  logic [255:0] dout_last [NS];

  // snoop slots passing each stop, from the tags of its deliveries
  bit          w_tag_seen    [NS];
  logic [7:0]  w_tag_last    [NS];
  int          w_tag_first   [NS];
  int          w_tag_at      [NS];
  int          w_tag_advance [NS];

  // snoops completed in the window and how their lookups were decided
  int          w_completed;
  int          w_counter_hits;
  int          w_forced;
  int          first_delivery = NEVER;

  bit          gf_val   [NS];
  int          gf_since [NS];

  // collisions and watched requests
  int          coll_pairs, coll_same, coll_done;
  int          coll_a [64];
  int          coll_b [64];
  int          coll_ta[64];
  int          coll_tb[64];
  int          coll_tag_a[64];
  int          coll_tag_b[64];
  int          coll_acc_a[64];
  int          coll_acc_b[64];
  bit          force_req [NS];
  logic [41:0] force_line[NS];
  int          force_region[NS];
  int          force_watch[NS];
  int          force_slot[NS];
  int          force_side[NS];
  int          rp_slot   [NS];
  int          rp_side   [NS];
  int          rq_coll   [NS][16];
  int          rq_coll_side [NS][16];
  int          hog_bound = NEVER;
  int          hog_cpl_latency;
  int          hog_done;

  // scripted sweeps
  localparam int SWEEP_SIZE = FILTER_BANKS * FILTER_COUNTERS;
  logic [35:0] rs_list  [SWEEP_SIZE];
  int          rs_len;
  int          rs_total;
  bit          rs_evict;
  int          rs_pos   [NS];
  logic [35:0] pb_region [NS][SWEEP_SIZE];
  int          pb_total [NS];
  int          pb_next  [NS];
  int          ru_step  [NS];
  int          din_budget [NS];
  int          force_dest [NS];
  bit          dout_block [NS];
  int          seen_bounced  [NS];
  int          seen_reserved [NS];
  int          bounced_from  [NS][NS];   // flits delivered with the bounced bit, by source and destination
  int          latency_from  [NS][NS];   // of the last flit delivered, by source and destination

  // flits presented one per cycle from a given cycle on
  int          burst_at   [NS];
  int          burst_dest [NS];
  int          burst_left [NS];

  // data input port, as far as the flits taken and delivered decide it
  localparam int OWN_STOP = 2;
  bit          port_up     [NS];      // cl_din_ready high once since the ring reset
  bit          port_before [NS];      // cl_din_ready in the cycle before
  bit          pin_maybe   [NS];      // the pin register may hold the last flit taken
  int          pin_route   [NS];      // 0 CW, 1 CCW or OWN_STOP
  int          pin_dest    [NS];
  logic [5:0]  pin_seq     [NS];
  int          pin_taken_at[NS];
  int          port_open   [NS][2];   // flits taken and not yet delivered, by direction
  int          ready_owed, ready_owed_pin;

  // ---------------------------------------------------------------------------
  // Filter model
  // ---------------------------------------------------------------------------
  function automatic int bank_of(input logic [35:0] region);
    return ibis_ref_pkg::filter_bank(region);
  endfunction

  function automatic int index_of(input logic [35:0] region);
    return ibis_ref_pkg::filter_index(region);
  endfunction

  function automatic void counter_update(input int k, input logic [RPT_W-1:0] word, input bit underflow_ok);
    logic [35:0] region;
    int b, i;
    region = word[RP_REGION_HI:RP_REGION_LO];
    b = bank_of(region);
    i = index_of(region);
    if (cm_val[k][b][i] == 255) return;   // held until a ring reset
    if (!word[RP_EVICT]) begin
      if (cm_val[k][b][i] == 0) cm_nz[k][b][i] = cycle;
      cm_val[k][b][i]++;
    end else if (cm_val[k][b][i] == 0) begin
      if (!underflow_ok) fail($sformatf("bench: stop %0d evicts region %h at a zero counter", k, region));
    end else begin
      cm_val[k][b][i]--;
      if (cm_val[k][b][i] == 0) cm_z[k][b][i] = cycle;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Model flush at a ring reset
  // ---------------------------------------------------------------------------
  function automatic void flush_ring_model();
    for (int k = 0; k < NS; k++) begin
      for (int t = 0; t < 16; t++) begin
        rq_busy[k][t] = 0;
        rq_watch[k][t] = 0;
        rq_coll[k][t] = -1;
      end
      for (int r = 0; r < REGIONS; r++) begin
        held[k][r] = 0;
        inflight[k][r] = 0;
      end
      for (int b = 0; b < FILTER_BANKS; b++)
        for (int i = 0; i < FILTER_COUNTERS; i++) begin
          cm_val[k][b][i] = 0;
          cm_nz[k][b][i] = NEVER;
          cm_z[k][b][i] = cycle;
        end
      for (int d = 0; d < NS; d++) begin
        for (int q = 0; q < 64; q++) dt_busy[k][d][q] = 0;
        delivered_from[k][d] = 0;
      end
      held_total[k] = 0;
      fa_val[k] = 1;
      fa_since[k] = cycle;
      gf_val[k] = 0;
      gf_since[k] = cycle;
      rp_pend[k] = 0;
      dp_pend[k] = 0;
      rt_pend[k] = 0;
      an_pend[k] = 0;
      an_head[k] = 0;
      an_count[k] = 0;
      an_last[k] = 0;
      ev_head[k] = 0;
      ev_count[k] = 0;
      lg_count[k] = 0;
      last_tag_time[k] = -NEVER;
      snp_low[k] = 0;
      dout_low[k] = 0;
      snp_hold[k] = 0;
      dout_hold[k] = 0;
      rdy_up[k] = 0;
      port_up[k] = 0;
      port_before[k] = 0;
      pin_maybe[k] = 0;
      port_open[k][0] = 0;
      port_open[k][1] = 0;
      snoops_seen[k] = 0;
      cpl_seen[k] = 0;
      accepted_at[k] = 0;
      force_req[k] = 0;
      toggle_phase[k] = 0;
      req_vld[k] = 0;
      din_vld[k] = 0;
      rsp_vld[k] = 0;
      rpt_vld[k] = 0;
      snp_rdy[k] = 1;
      dout_rdy[k] = 1;
    end
    for (int k = 0; k < NS; k++) begin
      rs_pos[k] = 0;
      pb_total[k] = 0;
      pb_next[k] = 0;
      ru_step[k] = 3 * NT;
      din_budget[k] = -1;
      force_dest[k] = -1;
      dout_block[k] = 0;
      burst_left[k] = 0;
    end
    rs_total = 0;
    dt_outstanding = 0;
    accepted_total = 0;
    replays_expected = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Cluster port sampling
  // ---------------------------------------------------------------------------
  function automatic void accept_request(input int k);
    int t;
    t = rp_txn[k];
    rp_pend[k] = 0;
    wake_req[k] = 0;
    if (rp_reuse[k]) begin
      rp_reuse[k] = 0;
      return;
    end
    rq_busy[k][t]    = 1;
    rq_accept[k][t]  = cycle;
    rq_line[k][t]    = rp_line[k];
    rq_op[k][t]      = rp_op[k];
    rq_region[k][t]  = rp_region[k];
    rq_replays[k][t] = 0;
    rq_bit15[k][t]   = 0;
    rq_watch[k][t]   = rp_watch[k];
    rq_coll[k][t]    = -1;
    if (cycle >= win_start && cycle < win_end) w_req[k]++;
    if (rp_watch[k] == 2) begin
      rq_replays[k][t] = watch_replays;
      rq_bit15[k][t]   = watch_bit15;
    end
    if (rp_slot[k] >= 0) begin
      rq_coll[k][t] = rp_slot[k];
      rq_coll_side[k][t] = rp_side[k];
      if (rp_side[k] == 0) begin
        coll_ta[rp_slot[k]] = t;
        coll_acc_a[rp_slot[k]] = cycle;
      end else begin
        coll_tb[rp_slot[k]] = t;
        coll_acc_b[rp_slot[k]] = cycle;
      end
    end
    accepted_total++;
  endfunction

  function automatic void accept_report(input int k);
    int r;
    rt_pend[k] = 0;
    wake_rpt[k] = 0;
    if (cycle >= win_start && cycle < win_end) w_rpt[k]++;
    counter_update(k, rt_word[k], rt_expect_underflow[k]);
    rt_expect_underflow[k] = 0;
    r = rt_region[k];
    if (r >= 0) begin
      if (!rt_word[k][RP_EVICT]) begin
        held[k][r]++;
        held_total[k]++;
      end else begin
        held[k][r]--;
        held_total[k]--;
      end
    end
  endfunction

  function automatic void accept_flit(input int k);
    int d, h;
    bit cw;
    dp_pend[k] = 0;
    wake_din[k] = 0;
    pin_maybe[k] = 1;
    pin_taken_at[k] = cycle;
    if (dp_self[k]) begin
      dp_self[k] = 0;
      pin_route[k] = OWN_STOP;
      return;
    end
    d = dp_dest[k];
    pin_dest[k] = d;
    pin_seq[k] = dp_seq[k];
    pin_route[k] = ibis_ref_pkg::data_goes_cw(3'(k), 3'(d)) ? 0 : 1;
    port_open[k][pin_route[k]]++;
    dt_busy[k][d][dp_seq[k]] = 1;
    dt_data[k][d][dp_seq[k]] = dp_data[k];
    dt_time[k][d][dp_seq[k]] = cycle;
    dt_next[k][d] = (dt_next[k][d] + 1) % 64;
    dt_outstanding++;
    accepted_at[k]++;
    if (cycle >= win_start && cycle < win_end) w_din[k]++;

    // Slots leaving each stop on the route, placed 3 cycles apart from the
    // acceptance. See the steady window notes at the workload test.
    cw = ibis_ref_pkg::data_goes_cw(3'(k), 3'(d));
    h = cw ? wrap(d - k) : wrap(k - d);
    for (int j = 0; j < h; j++) begin
      int x, te;
      x = cw ? wrap(k + j) : wrap(k - j);
      te = cycle + 3 * j;
      if (te >= win_start && te < win_end) w_occ[x][cw ? 0 : 1]++;
    end
  endfunction

  function automatic void answer_taken(input int k);
    int h;
    h = an_head[k];
    an_pend[k] = 0;
    if (cycle >= win_start && cycle < win_end) w_rsp[k]++;
    if (cycle > an_limit[k][h])
      fail($sformatf("bench: stop %0d answer for tag %0d accepted at %0d, window ended %0d",
                     k, an_tag[k][h], cycle, an_limit[k][h]));
    an_head[k] = (h + 1) % FIFO_DEPTH;
    an_count[k]--;
  endfunction

  function automatic void push_answer(input int k, input logic [7:0] tag, input logic [15:0] resp);
    int slot, due;
    if (an_count[k] >= FIFO_DEPTH) begin
      fail($sformatf("bench: answer queue of stop %0d overflows", k));
      return;
    end
    due = cycle + pick(answer_lag + 1);
    if (due <= an_last[k]) due = an_last[k] + 1;
    an_last[k] = due;
    slot = (an_head[k] + an_count[k]) % FIFO_DEPTH;
    an_tag[k][slot]   = tag;
    an_resp[k][slot]  = resp;
    an_due[k][slot]   = due;
    an_limit[k][slot] = cycle + ANSWER_WINDOW;
    an_count[k]++;
  endfunction

  // Snoop delivered to stop k
  function automatic void snoop_delivered(input int k, input logic [SNP_W-1:0] m);
    int s, found, dt, diff;
    logic [7:0]  tag;
    logic [15:0] order, resp;
    logic [41:0] line;
    logic [3:0]  op;
    logic [2:0]  rep;
    bit          silent;

    s     = int'(m[SP_STOP_HI:SP_STOP_LO]);
    op    = m[SP_OP_HI:SP_OP_LO];
    tag   = m[SP_TAG_HI:SP_TAG_LO];
    order = m[SP_ORDER_HI:SP_ORDER_LO];
    line  = m[SP_ADDR_HI:SP_ADDR_LO];
    rep   = m[SP_REPLAY_HI:SP_REPLAY_LO];
    snoops_seen[k]++;

    if (m[2:0] !== 3'b000)
      fail($sformatf("stop %0d: snoop bits [2:0] are %b", k, m[2:0]));
    if (s == k) begin
      fail($sformatf("stop %0d: own snoop delivered (tag %0d)", k, tag));
      return;
    end
    if (cycle < first_delivery) first_delivery = cycle;

    // The tag counter steps once for every issued snoop, so the tag advance
    // between deliveries counts the snoop slots that passed, own ones included.
    if (cycle >= win_start && cycle < win_end) begin
      w_foreign[k]++;
      if (w_tag_seen[k]) w_tag_advance[k] += int'(8'(tag - w_tag_last[k]));
      else w_tag_first[k] = cycle;
      w_tag_seen[k] = 1;
      w_tag_last[k] = tag;
      w_tag_at[k] = cycle;
    end

    found = -1;
    for (int t = 0; t < NT; t++)
      if (rq_busy[s][t] && rq_line[s][t] == line && rq_op[s][t] == op) found = t;
    if (found < 0) begin
      fail($sformatf("stop %0d: snoop from stop %0d tag %0d line %h op %h matches no outstanding request",
                     k, s, tag, line, op));
      return;
    end
    if (int'(rep) > rq_replays[s][found])
      fail($sformatf("stop %0d: snoop from stop %0d tag %0d carries replays %0d", k, s, tag, rep));

    // snoops pass every stop in issue order, so tags rise at each port
    dt = cycle - last_tag_time[k];
    diff = int'(8'(tag - last_tag[k]));
    if (dt < 200 && (diff == 0 || diff > dt + 16))
      fail($sformatf("stop %0d: tag %0d follows tag %0d after %0d cycles", k, tag, last_tag[k], dt));
    last_tag[k] = tag;
    last_tag_time[k] = cycle;

    for (int i = 0; i < 16; i++)
      if (order[i] && (i >= NT || !rq_busy[k][i]))
        fail($sformatf("stop %0d: snoop tag %0d sets order bit %0d of a free txn", k, tag, i));

    // answer
    silent = 0;
    resp = 16'(rnd()) & 16'h7fff;
    if (rq_watch[s][found] == 2 && noanswer_stop == k) silent = 1;
    if (rq_watch[s][found] == 2 && retry_stop == k) resp[RESP_RETRY] = 1'b1;
    if (rq_watch[s][found] == 2 && noanswer_stop == k && rep != 0) silent = 0;
    if (!silent) push_answer(k, tag, resp);

    // With both ports always ready the snoop queues stay empty, so a snoop
    // reaches each stop's port exactly one stop latency after the previous.
    if (k > 0 && s != k - 1 && snp_stall[k] == 0 && snp_stall[k - 1] == 0 &&
        sr_time[k - 1][s][tag] >= 0 && cycle - sr_time[k - 1][s][tag] < 40 &&
        sr_line[k - 1][s][tag] == line && cycle - sr_time[k - 1][s][tag] != 3)
      fail($sformatf("stop %0d: snoop tag %0d delivered %0d cycles after stop %0d, expected 3",
                     k, tag, cycle - sr_time[k - 1][s][tag], k - 1));

    sr_time[k][s][tag]  = silent ? -1 : cycle;
    sr_line[k][s][tag]  = line;
    sr_resp[k][s][tag]  = resp;
    sr_order[k][s][tag] = order;

    lg_time[k][lg_count[k] % LOG_DEPTH]  = cycle;
    lg_tag[k][lg_count[k] % LOG_DEPTH]   = tag;
    lg_order[k][lg_count[k] % LOG_DEPTH] = order;
    lg_count[k]++;
  endfunction

  // Order bits for own txn t of stop k, judged once its final tag is known.
  function automatic void check_order(input int k, input int t, input logic [7:0] tag_i);
    int a, c, first;
    a = rq_accept[k][t];
    c = cycle;
    first = (lg_count[k] > LOG_DEPTH) ? lg_count[k] - LOG_DEPTH : 0;
    if (lg_count[k] > 0 && first > 0 && lg_time[k][first % LOG_DEPTH] > a) begin
      order_skipped++;
      return;
    end
    for (int n = lg_count[k] - 1; n >= first; n--) begin
      int e, d, diff;
      bit ahead, after, bitv;
      e = n % LOG_DEPTH;
      d = lg_time[k][e];
      if (d < a) break;
      diff = int'(8'(lg_tag[k][e] - tag_i));
      ahead = diff >= 1 && diff <= d - a;
      after = (256 - diff) >= 1 && (256 - diff) <= c - d + ISSUE_LAG;
      bitv  = lg_order[k][e][t];
      if (ahead && !after) begin
        order_checked++;
        if (!bitv) fail($sformatf("stop %0d: snoop tag %0d at cycle %0d lacks order bit %0d (own tag %0d issued ahead)",
                                  k, lg_tag[k][e], d, t, tag_i));
      end else if (after && !ahead) begin
        order_checked++;
        if (bitv) fail($sformatf("stop %0d: snoop tag %0d at cycle %0d sets order bit %0d (own tag %0d issued later)",
                                 k, lg_tag[k][e], d, t, tag_i));
      end else if (!ahead && !after) begin
        fail($sformatf("stop %0d: own tag %0d cannot be placed against snoop tag %0d", k, tag_i, lg_tag[k][e]));
      end else begin
        order_skipped++;
      end
    end
  endfunction

  function automatic void collision_done(input int k, input int t, input logic [7:0] tag);
    int c;
    c = rq_coll[k][t];
    if (rq_coll_side[k][t] == 0) coll_tag_a[c] = tag;
    else                         coll_tag_b[c] = tag;
    if (coll_tag_a[c] >= 0 && coll_tag_b[c] >= 0) begin
      int a, b, ta, tb;
      bit bit_a, bit_b, a_first;
      logic [7:0] tga, tgb;
      a = coll_a[c]; b = coll_b[c]; ta = coll_ta[c]; tb = coll_tb[c];
      tga = 8'(coll_tag_a[c]); tgb = 8'(coll_tag_b[c]);
      a_first = int'(8'(tgb - tga)) < 128;
      // bit of a's own txn in b's snoop at a, and the reverse
      bit_a = sr_order[a][b][tgb][ta];
      bit_b = sr_order[b][a][tga][tb];
      if (coll_acc_a[c] != coll_acc_b[c]) return;
      coll_done++;
      if (sr_time[a][b][tgb] < 0 || sr_time[b][a][tga] < 0)
        fail($sformatf("collision %0d: a snoop of stops %0d and %0d was not delivered", c, a, b));
      else if (bit_a == bit_b)
        fail($sformatf("collision %0d: stops %0d and %0d disagree on the order (bits %0d %0d)", c, a, b, bit_a, bit_b));
      else if (bit_a != a_first)
        fail($sformatf("collision %0d: order bits contradict the tags %0d and %0d", c, tga, tgb));
    end
  endfunction

  // Completion delivered to stop k
  function automatic void completion_delivered(input int k, input logic [SNP_W-1:0] m);
    int t, a;
    logic [7:0]  tag;
    logic [2:0]  rep;
    logic [15:0] resp, expect_resp;
    logic [41:0] line;
    logic [35:0] region;
    int          counter_hits, forced;

    cpl_seen[k]++;
    t    = int'(m[SP_TXN_HI:SP_TXN_LO]);
    tag  = m[SP_TAG_HI:SP_TAG_LO];
    rep  = m[SP_CREPLAY_HI:SP_CREPLAY_LO];
    resp = m[SP_RESP_HI:SP_RESP_LO];
    if (int'(m[SP_STOP_HI:SP_STOP_LO]) != k)
      fail($sformatf("stop %0d: completion names stop %0d", k, m[SP_STOP_HI:SP_STOP_LO]));
    if (m[56:16] !== '0)
      fail($sformatf("stop %0d: completion bits [56:16] are %h", k, m[56:16]));
    if (t >= NT || !rq_busy[k][t]) begin
      fail($sformatf("stop %0d: completion for txn %0d, which is not outstanding", k, t));
      return;
    end
    a = rq_accept[k][t];
    line = rq_line[k][t];
    region = line[41:6];
    if (m[SP_OP_HI:SP_OP_LO] !== rq_op[k][t])
      fail($sformatf("stop %0d txn %0d: completion opcode %h, request %h", k, t, m[SP_OP_HI:SP_OP_LO], rq_op[k][t]));
    if (int'(rep) != rq_replays[k][t])
      fail($sformatf("stop %0d txn %0d: completion replays %0d, expected %0d", k, t, rep, rq_replays[k][t]));

    // delivery at every other stop, and the combined response
    expect_resp = '0;
    counter_hits = 0;
    forced = 0;
    for (int x = 0; x < NS; x++) begin
      bit delivered, fa_one, fa_zero, nz, z;
      int b, i;
      if (x == k) continue;
      delivered = sr_time[x][k][tag] >= a && sr_line[x][k][tag] == line;
      if (delivered) expect_resp |= sr_resp[x][k][tag];
      b = bank_of(region);
      i = index_of(region);
      fa_one  =  fa_val[x] && fa_since[x] <= a;
      fa_zero = !fa_val[x] && fa_since[x] <= a;
      nz = cm_val[x][b][i] != 0 && cm_nz[x][b][i] <= a;
      z  = cm_val[x][b][i] == 0 && cm_z[x][b][i] <= a;
      if (fa_one) fa_checked++;
      if (fa_zero && (nz || z)) filter_judged++;
      if (delivered && fa_zero && nz) counter_hits++;
      if (delivered && !fa_zero) forced++;
      if ((fa_one || nz) && !delivered && !(rq_watch[k][t] == 2 && noanswer_stop == x))
        fail($sformatf("stop %0d txn %0d tag %0d region %h: snoop not delivered at stop %0d (forward_all %0d, counter %0d)",
                       k, t, tag, region, x, fa_val[x], cm_val[x][b][i]));
      if (fa_zero && z && delivered)
        fail($sformatf("stop %0d txn %0d tag %0d region %h: snoop delivered at stop %0d with forward_all 0 and counter 0",
                       k, t, tag, region, x));
    end
    if (resp !== expect_resp)
      fail($sformatf("stop %0d txn %0d tag %0d: response %h, answers combine to %h", k, t, tag, resp, expect_resp));
    if (resp[RESP_RETRY] && !rq_bit15[k][t])
      fail($sformatf("stop %0d txn %0d: completion carries the retry bit", k, t));
    if (cycle >= win_start && cycle < win_end) begin
      w_completed++;
      w_counter_hits += counter_hits;
      w_forced += forced;
    end

    if (rq_replays[k][t] == 0 && !rq_bit15[k][t]) check_order(k, t, tag);
    if (rq_coll[k][t] >= 0) collision_done(k, t, tag);
    if (rq_watch[k][t] == 1) begin
      int t1;
      t1 = sr_time[1][k][tag];
      hog_done++;
      if (t1 < a) fail($sformatf("hog: snoop of stop %0d tag %0d not seen at stop 1", k, tag));
      else begin
        hog_cpl_latency = cycle - t1;
        $display("NOTE hog request tag %0d: completion %0d cycles after its snoop at stop 1 (bound %0d)",
                 tag, cycle - t1, hog_bound);
        if (cycle - t1 > hog_bound)
          fail($sformatf("hog: completion %0d cycles after the snoop at stop 1, bound %0d", cycle - t1, hog_bound));
      end
    end

    // free the credit and the line
    rq_busy[k][t] = 0;
    if (rq_region[k][t] >= 0) begin
      int r;
      r = rq_region[k][t];
      inflight[k][r]--;
      if ((resp[RESP_RETRY] || !chance(keep_rate) || held_total[k] > HELD_CAP) && ev_count[k] < FIFO_DEPTH) begin
        ev_region[k][(ev_head[k] + ev_count[k]) % FIFO_DEPTH] = r;
        ev_count[k]++;
      end
    end
  endfunction

  function automatic void flit_delivered(input int k, input logic [DATA_W-1:0] f);
    int s, lat;
    logic [5:0] seq;
    s   = int'(f[DH_SRC_HI:DH_SRC_LO]);
    seq = {f[DH_KIND_HI:DH_KIND_LO], f[DH_TXN_HI:DH_TXN_LO]};
    if (int'(f[DH_DEST_HI:DH_DEST_LO]) != k)
      fail($sformatf("stop %0d: flit for stop %0d delivered", k, f[DH_DEST_HI:DH_DEST_LO]));
    if (f[257:256] !== 2'b00)
      fail($sformatf("stop %0d: flit header bits [257:256] are %b", k, f[257:256]));
    if (s == k || !dt_busy[s][k][seq]) begin
      fail($sformatf("stop %0d: flit from stop %0d seq %0d was not sent or is a duplicate", k, s, seq));
      return;
    end
    if (f[255:0] !== dt_data[s][k][seq])
      fail($sformatf("stop %0d: flit from stop %0d seq %0d data changed", k, s, seq));
    lat = cycle - dt_time[s][k][seq];
    if (lat > worst_latency[s]) worst_latency[s] = lat;
    if (lat > dt_limit)
      fail($sformatf("stop %0d: flit from stop %0d seq %0d took %0d cycles (bound %0d)", k, s, seq, lat, dt_limit));
    dt_busy[s][k][seq] = 0;
    dt_outstanding--;
    port_open[s][ibis_ref_pkg::data_goes_cw(3'(s), 3'(k)) ? 0 : 1]--;
    if (pin_maybe[s] && pin_route[s] != OWN_STOP && pin_dest[s] == k && pin_seq[s] == seq) pin_maybe[s] = 0;
    delivered_from[s][k]++;
    seen_bounced[k] += int'(f[DH_BOUNCED]);
    seen_reserved[k] += int'(f[DH_RESERVED]);
    bounced_from[s][k] += int'(f[DH_BOUNCED]);
    latency_from[s][k] = lat;
    if (cycle >= win_start && cycle < win_end) w_dout[k]++;
  endfunction

  // cl_din_ready of stop k in this cycle. A queue holds at most the flits of
  // its direction that were taken before the last one and not yet delivered.
  function automatic void judge_data_input(input int k);
    int queue_most [2];
    bit pin_empty, queues_open;
    for (int d = 0; d < 2; d++)
      queue_most[d] = port_open[k][d] - int'(pin_maybe[k] && pin_taken_at[k] == cycle - 1 && pin_route[k] == d);
    pin_empty = !pin_maybe[k];
    queues_open = queue_most[0] < DATA_QUEUE && queue_most[1] < DATA_QUEUE;
    if (port_up[k] && (queues_open || (pin_empty && !port_before[k]))) begin
      ready_owed++;
      if (!queues_open) ready_owed_pin++;
      if (cl_din_ready[k] !== 1'b1)
        fail($sformatf("stop %0d: cl_din_ready low, expected high: pin register %s, queues at most CW %0d CCW %0d, ready %0b before",
                       k, pin_empty ? "empty" : "maybe full", queue_most[0], queue_most[1], port_before[k]));
    end

    // The last flit leaves the pin register once its queue has room
    if (pin_maybe[k] && (pin_route[k] == OWN_STOP || port_open[k][pin_route[k]] - 1 < DATA_QUEUE)) pin_maybe[k] = 0;

    port_before[k] = cl_din_ready[k] === 1'b1;
    if (port_before[k]) port_up[k] = 1;
  endfunction

  function automatic void sample_stop(input int k);
    bit snp_x, dout_x;

    if ($isunknown({cl_req_ready[k], cl_din_ready[k], cl_dout_valid[k], cl_snp_valid[k],
                    cl_rsp_ready[k], cl_rpt_ready[k]}))
      fail($sformatf("stop %0d: unknown valid or ready", k));

    // cl_rsp and cl_rpt are ready in every cycle out of reset
    if (cl_rsp_ready[k] === 1'b1 && cl_rpt_ready[k] === 1'b1) rdy_up[k] = 1;
    if (rdy_up[k] && (cl_rsp_ready[k] !== 1'b1 || cl_rpt_ready[k] !== 1'b1))
      fail($sformatf("stop %0d: cl_rsp_ready %b cl_rpt_ready %b out of reset", k, cl_rsp_ready[k], cl_rpt_ready[k]));
    if (!rdy_up[k] && cycle > ring_release + WAKE_LIMIT)
      fail($sformatf("stop %0d: cl_rsp_ready or cl_rpt_ready still low %0d cycles after reset", k, WAKE_LIMIT));
    if ((wake_req[k] || wake_din[k] || wake_rpt[k]) && cycle > ring_release + WAKE_LIMIT) begin
      fail($sformatf("stop %0d: first access after reset not taken within %0d cycles (req %0d din %0d rpt %0d)",
                     k, WAKE_LIMIT, wake_req[k], wake_din[k], wake_rpt[k]));
      wake_req[k] = 0; wake_din[k] = 0; wake_rpt[k] = 0;
    end

    // an output waiting for ready holds its payload
    if (snp_hold[k] && (cl_snp_valid[k] !== 1'b1 || snp_msg[k] !== snp_prev[k]))
      fail($sformatf("stop %0d: cl_snp changed before its transfer", k));
    if (dout_hold[k] && (cl_dout_valid[k] !== 1'b1 || dout_msg[k] !== dout_prev[k]))
      fail($sformatf("stop %0d: cl_dout changed before its transfer", k));

    if (cycle >= win_start && cycle < win_end) begin
      w_din_flips[k]  += $countones(din_drv[k][255:0] ^ din_last[k]);
      w_dout_flips[k] += $countones(dout_msg[k][255:0] ^ dout_last[k]);
    end
    din_last[k]  = din_drv[k][255:0];
    dout_last[k] = dout_msg[k][255:0];

    if (req_vld[k] && cl_req_ready[k]) accept_request(k);
    if (rpt_vld[k] && cl_rpt_ready[k]) accept_report(k);
    judge_data_input(k);
    if (din_vld[k] && cl_din_ready[k]) accept_flit(k);
    if (rsp_vld[k] && cl_rsp_ready[k]) answer_taken(k);

    snp_x  = cl_snp_valid[k] === 1'b1 && snp_rdy[k];
    dout_x = cl_dout_valid[k] === 1'b1 && dout_rdy[k];
    if (snp_x) begin
      if (cycle >= win_start && cycle < win_end) w_snp[k]++;
      if ($isunknown(snp_msg[k])) fail($sformatf("stop %0d: unknown bits on cl_snp", k));
      else if (snp_msg[k][SP_KIND]) completion_delivered(k, snp_msg[k]);
      else snoop_delivered(k, snp_msg[k]);
    end
    if (dout_x) begin
      if ($isunknown(dout_msg[k])) fail($sformatf("stop %0d: unknown bits on cl_dout", k));
      else flit_delivered(k, dout_msg[k]);
    end

    snp_hold[k]  = cl_snp_valid[k] === 1'b1 && !snp_rdy[k];
    snp_prev[k]  = snp_msg[k];
    dout_hold[k] = cl_dout_valid[k] === 1'b1 && !dout_rdy[k];
    dout_prev[k] = dout_msg[k];

    // Stall budgets. The snoop budget restarts only at a cycle with no
    // message at all, which is stricter than the rule.
    if (cl_snp_valid[k] !== 1'b1) snp_low[k] = 0;
    else if (!snp_rdy[k]) snp_low[k]++;
    if (cl_dout_valid[k] === 1'b1 && !dout_rdy[k]) dout_low[k]++;
    else dout_low[k] = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Cluster port driving
  // ---------------------------------------------------------------------------
  function automatic int free_txn(input int k);
    int list [16];
    int n;
    n = 0;
    for (int t = 0; t < NT; t++)
      if (!rq_busy[k][t]) begin
        list[n] = t;
        n++;
      end
    return (n == 0) ? -1 : list[pick(n)];
  endfunction

  function automatic int free_count(input int k);
    int n;
    n = 0;
    for (int t = 0; t < NT; t++) if (!rq_busy[k][t]) n++;
    return n;
  endfunction

  function automatic logic [REQ_W-1:0] request_word(input int t, input logic [3:0] op, input logic [41:0] line);
    logic [95:0] junk;
    logic [REQ_W-1:0] w;
    junk = {rnd(), rnd(), rnd()};
    w = junk[REQ_W-1:0];
    w[RQ_TXN_HI:RQ_TXN_LO]   = 4'(t);
    w[RQ_OP_HI:RQ_OP_LO]     = op;
    w[RQ_ADDR_HI:RQ_ADDR_LO] = line;
    return w;
  endfunction

  function automatic logic [RPT_W-1:0] report_word(input bit evict, input logic [35:0] region);
    logic [RPT_W-1:0] w;
    w = '0;
    w[RP_EVICT] = evict;
    w[RP_REGION_HI:RP_REGION_LO] = region;
    return w;
  endfunction

  function automatic void present_request(input int k, input int t, input int r, input logic [41:0] line,
                                          input int watch);
    logic [3:0] op;
    op = 4'(rnd());
    rp_pend[k]   = 1;
    rp_txn[k]    = t;
    rp_line[k]   = line;
    rp_op[k]     = op;
    rp_region[k] = r;
    rp_watch[k]  = watch;
    rp_reuse[k]  = 0;
    rp_slot[k]   = -1;
    req_drv[k] <= request_word(t, op, line);
    req_vld[k] <= 1'b1;
    inflight[k][r]++;

    // the fill goes out in the cycle the request is first presented
    rt_pend[k]   = 1;
    rt_word[k]   = report_word(1'b0, line[41:6]);
    rt_region[k] = r;
    rpt_drv[k] <= rt_word[k];
    rpt_vld[k] <= 1'b1;
  endfunction

  function automatic int dest_of(input int k);
    int d;
    if (dest_count[k] == 0) return -1;
    d = dest_list[k][dest_turn[k] % dest_count[k]];
    dest_turn[k]++;
    return d;
  endfunction

  function automatic bit present_flit(input int k, input int d);
    logic [5:0] seq;
    logic [DATA_W-1:0] w;
    logic [31:0] junk;
    seq = 6'(dt_next[k][d]);
    if (dt_busy[k][d][seq]) return 0;
    junk = rnd();
    dp_pend[k] = 1;
    dp_dest[k] = d;
    dp_seq[k]  = seq;
    dp_self[k] = 0;
    // A link carries the flits of two neighbouring stops in turn, and a port
    // takes both directions in turn. CW flits from even stops and CCW flits
    // from odd stops carry 0x55, the others 0xAA, so every payload bit
    // toggles in every cycle on both.
    if (din_alt[k]) begin
      dp_data[k] = (ibis_ref_pkg::data_goes_cw(3'(k), 3'(d)) == (k % 2 == 0)) ? {32{8'h55}} : {32{8'haa}};
    end else begin
      dp_data[k] = rnd_data();
    end
    w = '0;
    w[DH_DEST_HI:DH_DEST_LO] = 3'(d);
    w[DH_SRC_HI:DH_SRC_LO]   = junk[2:0];
    w[DH_KIND_HI:DH_KIND_LO] = seq[5:4];
    w[DH_TXN_HI:DH_TXN_LO]   = seq[3:0];
    w[DH_BOUNCED]            = junk[3];
    w[DH_RESERVED]           = junk[4];
    w[255:0]                 = dp_data[k];
    din_drv[k] <= w;
    din_vld[k] <= 1'b1;
    return 1;
  endfunction

  // A probe is a request that brings no line in, so it goes without a fill.
  function automatic void present_probe(input int k, input int t, input logic [41:0] line);
    logic [3:0] op;
    op = 4'(rnd());
    rp_pend[k]   = 1;
    rp_txn[k]    = t;
    rp_line[k]   = line;
    rp_op[k]     = op;
    rp_region[k] = -1;
    rp_watch[k]  = 0;
    rp_reuse[k]  = 0;
    rp_slot[k]   = -1;
    req_drv[k] <= request_word(t, op, line);
    req_vld[k] <= 1'b1;
  endfunction

  // Credit sweep. Every txn is presented twice in a row, so the second copy
  // finds it outstanding. Once all have completed, every txn is presented
  // again from the highest down.
  function automatic void reuse_step(input int k);
    int s, t;
    s = ru_step[k];
    if (s < 2 * NT) begin
      t = s / 2;
      if (s % 2 == 0) begin
        if (rq_busy[k][t]) return;
        present_probe(k, t, {region_pool[2], 6'(t)});
      end else begin
        rp_pend[k]  = 1;
        rp_txn[k]   = t;
        rp_reuse[k] = 1;
        req_drv[k] <= request_word(t, 4'h0, {region_pool[3], 6'(t)});
        req_vld[k] <= 1'b1;
      end
    end else begin
      t = 3 * NT - 1 - s;
      if (s == 2 * NT && free_count(k) != NT) return;
      if (rq_busy[k][t]) return;
      present_probe(k, t, {region_pool[2], 6'(t + 16)});
    end
    ru_step[k]++;
  endfunction

  function automatic void drive_stop(input int k, input bit first);
    // requests with their fill reports
    if (!rp_pend[k] && !rt_pend[k]) begin
      int t, r;
      logic [41:0] line;
      t = free_txn(k);
      if (ru_step[k] < 3 * NT) begin
        reuse_step(k);
      end else if (t >= 0 && pb_next[k] < pb_total[k]) begin
        present_probe(k, t, {pb_region[k][pb_next[k]], 6'(rnd())});
        pb_next[k]++;
      end else if (t >= 0 && force_req[k]) begin
        force_req[k] = 0;
        present_request(k, t, force_region[k], force_line[k], force_watch[k]);
        rp_slot[k] = force_slot[k];
        rp_side[k] = force_side[k];
        force_slot[k] = -1;
      end else if (t >= 0 && traffic_on && (first || chance(req_rate[k]))) begin
        int watch;
        r = pick(region_span);
        line = {region_pool[r], 6'(rnd())};
        watch = (watch_src == k) ? 2 : 0;
        if (watch_src == k) watch_src = -1;
        present_request(k, t, r, line, watch);
        if (first) wake_req[k] = 1;
      end
    end
    if (!rp_pend[k]) req_vld[k] <= 1'b0;
    if (cycle >= win_start && cycle < win_end && !rp_pend[k] && free_count(k) > 0) w_req_idle[k]++;

    // evictions of completed lines, then background reports
    if (!rt_pend[k]) begin
      while (ev_count[k] > 0) begin
        int r;
        r = ev_region[k][ev_head[k]];
        ev_head[k] = (ev_head[k] + 1) % FIFO_DEPTH;
        ev_count[k]--;
        if (held[k][r] > inflight[k][r]) begin
          rt_pend[k]   = 1;
          rt_word[k]   = report_word(1'b1, region_pool[r]);
          rt_region[k] = r;
          rpt_drv[k] <= rt_word[k];
          rpt_vld[k] <= 1'b1;
          break;
        end
      end
    end
    if (!rt_pend[k] && traffic_on && rpt_toggle[k]) begin
      int r;
      r = REGIONS - 1 - k;
      rt_pend[k]   = 1;
      rt_word[k]   = report_word(toggle_phase[k], region_pool[r]);
      rt_region[k] = r;
      toggle_phase[k] = !toggle_phase[k];
      rpt_drv[k] <= rt_word[k];
      rpt_vld[k] <= 1'b1;
    end
    if (!rt_pend[k] && rs_pos[k] < rs_total) begin
      logic [35:0] region;
      region = rs_list[rs_pos[k] % rs_len];
      rs_pos[k]++;
      rt_pend[k]   = 1;
      rt_word[k]   = report_word(rs_evict, region);
      rt_region[k] = -1;
      rt_expect_underflow[k] = rs_evict && cm_val[k][bank_of(region)][index_of(region)] == 0;
      rpt_drv[k] <= rt_word[k];
      rpt_vld[k] <= 1'b1;
    end
    if (!rt_pend[k]) rpt_vld[k] <= 1'b0;
    if (first && rt_pend[k]) wake_rpt[k] = 1;

    // data flits
    if (!dp_pend[k] && burst_left[k] > 0 && cycle >= burst_at[k]) begin
      if (present_flit(k, burst_dest[k])) burst_left[k]--;
    end else if (!dp_pend[k] && force_dest[k] >= 0) begin
      if (present_flit(k, force_dest[k])) force_dest[k] = -1;
    end else if (!dp_pend[k] && traffic_on && din_budget[k] != 0 && (first || chance(din_rate[k]))) begin
      int d;
      d = dest_of(k);
      if (d >= 0 && present_flit(k, d)) begin
        if (din_budget[k] > 0) din_budget[k]--;
        if (first) wake_din[k] = 1;
      end
    end
    if (!dp_pend[k]) din_vld[k] <= 1'b0;

    // answers
    if (!an_pend[k] && an_count[k] > 0 && an_due[k][an_head[k]] <= cycle) begin
      an_pend[k] = 1;
      rsp_drv[k] <= {an_tag[k][an_head[k]], an_resp[k][an_head[k]]};
      rsp_vld[k] <= 1'b1;
    end
    if (!an_pend[k]) rsp_vld[k] <= 1'b0;

    // readiness toward the stop
    if (snp_stall[k] > 0 && snp_low[k] < SNOOP_STALL_LIMIT && chance(snp_stall[k])) snp_rdy[k] <= 1'b0;
    else snp_rdy[k] <= 1'b1;
    if (dout_block[k]) begin
      dout_block[k] = dout_low[k] < DOUT_STALL_LIMIT;
      dout_rdy[k] <= !dout_block[k];
    end else if (dout_period[k] > 1) begin
      if (dout_low[k] < DOUT_STALL_LIMIT && (cycle % dout_period[k]) != 0) dout_rdy[k] <= 1'b0;
      else dout_rdy[k] <= 1'b1;
    end else if (dout_stall[k] > 0 && dout_low[k] < DOUT_STALL_LIMIT && chance(dout_stall[k])) dout_rdy[k] <= 1'b0;
    else dout_rdy[k] <= 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Per-cycle agents
  // ---------------------------------------------------------------------------
  always @(posedge ring_clk) begin
    if (ring_hold) begin
      if (cycle - ring_assert >= RESET_ACTS) begin
        if (cl_req_ready !== '0 || cl_din_ready !== '0 || cl_rsp_ready !== '0 || cl_rpt_ready !== '0 ||
            cl_snp_valid !== '0 || cl_dout_valid !== '0)
          fail($sformatf("ring reset: ports not quiet %0d cycles after the reset pin fell (ready %b %b %b %b, valid %b %b)",
                         cycle - ring_assert, cl_req_ready, cl_din_ready, cl_rsp_ready, cl_rpt_ready,
                         cl_snp_valid, cl_dout_valid));
      end
    end else begin
      for (int k = 0; k < NS; k++) sample_stop(k);
      for (int k = 0; k < NS; k++) drive_stop(k, 1'b0);
    end
    if (cycle > watchdog) begin
      fail($sformatf("watchdog at cycle %0d", cycle));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Register port monitor
  // ---------------------------------------------------------------------------
  bit reg_hold   = 1;
  int reg_assert = 0;
  int reg_edges  = 0;
  int ring_edges = 0;
  bit ack_prev   = 0;
  bit req_prev   = 0;

  always @(posedge reg_clk) begin
    reg_edges++;
    if (!reg_hold) begin
      if ($isunknown(rp_ack)) fail("rp_ack unknown");
      else begin
        if (rp_ack && !ack_prev && !req_prev) fail("rp_ack rose while rp_req is low");
        if (!rp_ack && ack_prev && req_prev) fail("rp_ack fell while rp_req is high");
        if (rp_ack && !ack_prev && ring_hold && reg_edges - ring_edges > ACK_CROSSING)
          fail("rp_ack rose during a ring reset");
      end
    end else if (reg_edges - reg_assert >= 4 && rp_ack !== 1'b0) begin
      fail("rp_ack not low during a register reset");
    end
    ack_prev = (rp_ack === 1'b1);
    req_prev = rp_req;
  end

  // ---------------------------------------------------------------------------
  // Register host
  // ---------------------------------------------------------------------------
  int  reg_ack_cycle;
  real host_free_at = -1.0;

  function automatic logic [15:0] tile_addr(input int k, input logic [7:0] index);
    return {1'b0, 3'(k), 2'b00, index, 2'b00};
  endfunction

  function automatic logic [15:0] top_addr(input logic [7:0] index);
    return {1'b1, 3'b000, 2'b00, index, 2'b00};
  endfunction

  // With now set the request is raised at once, else at the next falling edge.
  task automatic reg_xfer(input bit wr, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic err, input bit now = 0);
    int n;
    if (!now && $realtime != host_free_at) @(negedge reg_clk);
    rp_write = wr;
    rp_addr  = addr;
    rp_wdata = wdata;
    rp_req   = 1'b1;
    n = 0;
    do begin
      @(negedge reg_clk);
      n++;
    end while (rp_ack !== 1'b1 && n < REG_TIMEOUT);
    if (rp_ack !== 1'b1) begin
      fail($sformatf("register %s of %h: no rp_ack", wr ? "write" : "read", addr));
      rp_req = 1'b0;
      rdata = 'x;
      err = 1'b1;
      return;
    end
    rdata = rp_rdata;
    err   = rp_err;
    reg_ack_cycle = cycle;
    rp_req = 1'b0;
    n = 0;
    do begin
      @(negedge reg_clk);
      n++;
    end while (rp_ack !== 1'b0 && n < REG_TIMEOUT);
    if (rp_ack !== 1'b0) fail($sformatf("register transfer %h: rp_ack stays high", addr));
    host_free_at = $realtime;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic err;
    reg_xfer(1'b1, addr, wdata, rdata, err);
    if (err !== 1'b0) fail($sformatf("register write %h = %h: rp_err %b", addr, wdata, err));
    else if (!addr[15] && rdata !== wdata) fail($sformatf("register write %h = %h returns %h", addr, wdata, rdata));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    logic err;
    reg_xfer(1'b0, addr, '0, rdata, err);
    if (err !== 1'b0) fail($sformatf("register read %h: rp_err %b", addr, err));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expect_value, input string name);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if (rdata !== expect_value) fail($sformatf("register %s (%h) reads %h, expected %h", name, addr, rdata, expect_value));
  endtask

  task automatic reg_expect_err(input bit wr, input logic [15:0] addr, input logic [31:0] wdata, input string name);
    logic [31:0] rdata;
    logic err;
    reg_xfer(wr, addr, wdata, rdata, err);
    if (err !== 1'b1) fail($sformatf("register %s %s (%h): rp_err %b, expected 1", wr ? "write" : "read", name, addr, err));
    else if (rdata !== 32'h0) fail($sformatf("register %s %s (%h): rp_rdata %h with rp_err", wr ? "write" : "read", name, addr, rdata));
  endtask

  // A read of a live counter lands between the counts at request and acknowledge.
  task automatic reg_expect_between(input int k, input bit completions);
    logic [31:0] rdata;
    int low, high;
    string name;
    name = $sformatf("%s of stop %0d", completions ? "COMPLETIONS" : "SNOOPS", k);
    low = completions ? cpl_seen[k] : snoops_seen[k];
    reg_read(tile_addr(k, completions ? TREG_COMPLETIONS : TREG_SNOOPS), rdata);
    high = completions ? cpl_seen[k] : snoops_seen[k];
    if (int'(rdata) < low || int'(rdata) > high)
      fail($sformatf("register %s reads %0d, expected %0d to %0d", name, rdata, low, high));
  endtask

  task automatic write_control(input int k, input logic [31:0] value);
    fa_since[k] = NEVER;
    reg_write(tile_addr(k, TREG_CONTROL), value);
    fa_val[k] = value[0];
    fa_since[k] = cycle + 1;
    gf_val[k] = value[1];
    gf_since[k] = cycle + 1;
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // The clusters are reset with the ring: they drop every request, flit and
  // line, so forward_all may be cleared again at once.
  task automatic ring_reset_begin();
    ring_rst_n = 1'b0;
    ring_hold = 1;
    ring_assert = cycle;
    ring_edges = reg_edges;
    $display("NOTE ring reset falls at cycle %0d (%0t)", cycle, $realtime);
    flush_ring_model();
  endtask

  task automatic ring_reset_end(input bit access);
    ring_rst_n = 1'b1;
    ring_release = cycle;
    $display("NOTE ring reset rises at cycle %0d (%0t)", cycle, $realtime);
    for (int k = 0; k < NS; k++) begin
      wake_req[k] = 0;
      wake_din[k] = 0;
      wake_rpt[k] = 0;
      fa_since[k] = (fa_since[k] == NEVER) ? NEVER : cycle;
    end
    ring_hold = 0;
    if (access)
      for (int k = 0; k < NS; k++) drive_stop(k, 1'b1);
  endtask

  task automatic reg_reset_begin();
    reg_rst_n = 1'b0;
    reg_hold = 1;
    reg_assert = reg_edges;
  endtask

  task automatic reg_reset_end();
    reg_rst_n = 1'b1;
    reg_hold = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------
  task automatic set_idle_policy();
    for (int k = 0; k < NS; k++) begin
      req_rate[k] = 0;
      din_rate[k] = 0;
      snp_stall[k] = 0;
      dout_stall[k] = 0;
      dout_period[k] = 0;
      dest_count[k] = 0;
      dest_turn[k] = 0;
      rpt_toggle[k] = 0;
      din_alt[k] = 0;
    end
    answer_lag = 0;
    keep_rate = 500;
    region_span = REGIONS - NS;
  endtask

  task automatic set_random_policy(input int req_pm, input int din_pm);
    for (int k = 0; k < NS; k++) begin
      req_rate[k] = req_pm;
      din_rate[k] = din_pm;
      snp_stall[k] = 150;
      dout_stall[k] = 200;
      dout_period[k] = 0;
      dest_count[k] = 0;
      for (int d = 0; d < NS; d++)
        if (d != k) begin
          dest_list[k][dest_count[k]] = d;
          dest_count[k]++;
        end
      dest_turn[k] = pick(7);
      rpt_toggle[k] = chance(300);
    end
    answer_lag = 6;
    keep_rate = 600;
    region_span = REGIONS - NS;
  endtask

  function automatic bit quiet();
    for (int k = 0; k < NS; k++) begin
      if (rp_pend[k] || rt_pend[k] || dp_pend[k] || an_pend[k] || an_count[k] != 0 || ev_count[k] != 0) return 0;
      for (int t = 0; t < NT; t++) if (rq_busy[k][t]) return 0;
    end
    return dt_outstanding == 0;
  endfunction

  task automatic drain(input int limit);
    int start;
    traffic_on = 0;
    start = cycle;
    while (!quiet() && cycle - start < limit) @(posedge ring_clk);
    if (!quiet()) begin
      fail($sformatf("traffic did not drain in %0d cycles (%0d flits in flight)", limit, dt_outstanding));
      for (int k = 0; k < NS; k++)
        for (int t = 0; t < NT; t++)
          if (rq_busy[k][t]) $display("NOTE stop %0d txn %0d outstanding since cycle %0d", k, t, rq_accept[k][t]);
    end
    repeat (20) @(posedge ring_clk);
  endtask

  task automatic check_errors_clear();
    for (int k = 0; k < NS; k++)
      reg_expect(tile_addr(k, TREG_ERROR), 32'h0, $sformatf("ERROR of stop %0d", k));
    reg_expect(top_addr(OREG_ERROR), 32'h0, "OP_ERROR");
  endtask

  task automatic start_run();
    flush_ring_model();
    for (int k = 0; k < NS; k++) begin
      for (int d = 0; d < NS; d++) begin
        dt_next[k][d] = 0;
        bounced_from[k][d] = 0;
        latency_from[k][d] = 0;
      end
      for (int s = 0; s < NS; s++)
        for (int g = 0; g < 256; g++) sr_time[k][s][g] = -1;
      req_drv[k] = '0;
      din_drv[k] = '0;
      rsp_drv[k] = '0;
      rpt_drv[k] = '0;
      w_snp[k] = 0;
      w_din[k] = 0;
      w_dout[k] = 0;
      w_occ[k][0] = 0;
      w_occ[k][1] = 0;
      w_req[k] = 0;
      w_rsp[k] = 0;
      w_rpt[k] = 0;
      w_req_idle[k] = 0;
      w_foreign[k] = 0;
      w_din_flips[k] = 0;
      w_dout_flips[k] = 0;
      din_last[k] = '0;
      dout_last[k] = '0;
      w_tag_seen[k] = 0;
      w_tag_advance[k] = 0;
      force_slot[k] = -1;
      rp_reuse[k] = 0;
      dp_self[k] = 0;
      rt_expect_underflow[k] = 0;
      worst_latency[k] = 0;
      last_tag[k] = 0;
      seen_bounced[k] = 0;
      seen_reserved[k] = 0;
    end
    for (int r = 0; r < REGIONS; r++) region_pool[r] = {rnd(), 4'(rnd())};
    // pairs of regions that share a counter
    region_pool[1] = region_pool[0] ^ 36'h0_0004_0004;
    region_pool[3] = region_pool[2] ^ 36'h0_0008_0008;
    set_idle_policy();
    dt_limit = 3000;
    order_checked = 0;
    order_skipped = 0;
    fa_checked = 0;
    filter_judged = 0;
    coll_pairs = 0;
    coll_same = 0;
    coll_done = 0;
    hog_done = 0;
    ready_owed = 0;
    ready_owed_pin = 0;
    w_completed = 0;
    w_counter_hits = 0;
    w_forced = 0;

    // both resets from the power-up state
    ring_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    repeat (6) @(negedge reg_clk);
    #1.0;
    reg_reset_end();
    ring_reset_end(1'b0);
    repeat (WAKE_LIMIT + 4) @(posedge ring_clk);
  endtask

  task automatic finish_run();
    $display("NOTE order bits judged %0d, left open %0d; forward_all deliveries judged %0d",
             order_checked, order_skipped, fa_checked);
    $display("NOTE cl_din_ready owed high in %0d stop cycles, %0d of them with the pin register empty after a low cycle",
             ready_owed, ready_owed_pin);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // Power virus. Every stop sends data two stops away, alternating between the
  // directions, which fills every data slot of both rings exactly. Before
  // the traffic starts, every region that a request or a report names is
  // filled VIRUS_FILLS times at every stop and forward_all is cleared, so
  // each foreign snoop is delivered by a nonzero counter. Requests bring
  // their fills, completions evict them, and each stop fills and evicts a
  // region of its own in between, so a report is taken in every cycle and
  // no counter falls to zero. The ports are never stalled, and
  // gate_force_on opens every clock gate.
  //
  // Steady window: WINDOW cycles starting 1000 cycles after the traffic
  // starts, when about ten credit loops have passed. Data slots leaving
  // a stop cannot be seen at the pins, so they are counted from the flits
  // accepted on cl_din: a flit accepted in cycle c counts as leaving its
  // source in cycle c and each later stop on its route 3 cycles after the
  // one before. Clock gates cannot be seen either, so a gate counts as open
  // in the cycles after its CONTROL write, which is read back at the end.
  //
  // +virus_fault=forward_all leaves forward_all set, so that the counter
  // clause alone fails.
  localparam int VIRUS_FILLS = 8;

  task automatic test_workload();
    string       fault;
    logic [31:0] control;
    int          snoop_pm, data_pm;
    int          snoop_slots, cw_slots, ccw_slots, toggle_pm, gates_pm, hits_pks;
    int          din_pm, dout_pm, snp_pm, rsp_pm, rpt_pm, req_pm, requests;
    logic [31:0] holes_before, holes_after;

    if (!$value$plusargs("virus_fault=%s", fault)) fault = "none";
    if (fault != "none" && fault != "forward_all") fail($sformatf("unknown virus fault %s", fault));
    control = (fault == "forward_all") ? 32'h3 : 32'h2;

    for (int k = 0; k < NS; k++) begin
      req_rate[k] = 1000;
      din_rate[k] = 1000;
      dest_list[k][0] = wrap(k + 2);
      dest_list[k][1] = wrap(k - 2);
      dest_count[k] = 2;
      rpt_toggle[k] = 1;
      din_alt[k] = 1;
    end
    answer_lag = 0;
    keep_rate = 0;

    // Counters filled while CONTROL is written
    rs_len = REGIONS;
    for (int r = 0; r < REGIONS; r++) rs_list[r] = region_pool[r];
    fork
      report_pass(1'b0, VIRUS_FILLS);
      for (int k = 0; k < NS; k++) write_control(k, control);
    join

    watchdog = cycle + 8000;
    traffic_on = 1;
    win_start = cycle + 1000;
    win_end = win_start + WINDOW;
    $display("NOTE virus window from cycle %0d to %0d, %0.3f to %0.3f ns", win_start, win_end,
             win_start * period_ns, win_end * period_ns);

    // Empty issues for hole requests, from a read that ends before the
    // window to one that starts after it. The ramp-up can send a few.
    repeat (700) @(posedge ring_clk);
    reg_read(top_addr(OREG_HOLES), holes_before);
    if (reg_ack_cycle >= win_start) fail("virus: the first HOLES read ended inside the window");
    while (cycle < win_end) @(posedge ring_clk);
    reg_read(top_addr(OREG_HOLES), holes_after);
    drain(2000);

    for (int k = 0; k < NS; k++) begin
      reg_expect(tile_addr(k, TREG_CONTROL), control, $sformatf("CONTROL of stop %0d", k));
      reg_expect(tile_addr(k, TREG_BOUNCES), 32'h0, $sformatf("BOUNCES of stop %0d", k));
    end
    check_errors_clear();

    // Window figures, each the lowest over the stops
    snoop_pm = 1000;
    data_pm = 1000;
    snoop_slots = NEVER;
    cw_slots = NEVER;
    ccw_slots = NEVER;
    toggle_pm = NEVER;
    gates_pm = NEVER;
    din_pm = NEVER;
    dout_pm = NEVER;
    snp_pm = NEVER;
    rsp_pm = NEVER;
    rpt_pm = NEVER;
    requests = 0;
    for (int k = 0; k < NS; k++) begin
      int s, d, elapsed, slots, flips, open;
      s = w_snp[k] * 1000 / WINDOW;
      d = w_din[k];
      if (w_dout[k] < d) d = w_dout[k];
      if (w_occ[k][0] < d) d = w_occ[k][0];
      if (w_occ[k][1] < d) d = w_occ[k][1];
      d = d * 1000 / WINDOW;
      $display("NOTE stop %0d: cl_snp %0d, cl_din %0d, cl_dout %0d, slots out cw %0d ccw %0d in %0d cycles",
               k, w_snp[k], w_din[k], w_dout[k], w_occ[k][0], w_occ[k][1], WINDOW);
      if (s < snoop_pm) snoop_pm = s;
      if (d < data_pm) data_pm = d;

      elapsed = w_tag_at[k] - w_tag_first[k];
      slots = (elapsed > 0) ? w_tag_advance[k] * 1000 / elapsed : 0;
      open = gf_val[k] ? win_end - ((gf_since[k] > win_start) ? gf_since[k] : win_start) : 0;
      if (open < 0) open = 0;
      $display("NOTE stop %0d: snoop slots %0d in %0d cycles, payload bits toggled cl_din %0d cl_dout %0d, gates open %0d cycles",
               k, w_tag_advance[k], elapsed, w_din_flips[k], w_dout_flips[k], open);
      $display("NOTE stop %0d: cl_req %0d (idle with a free credit %0d), cl_rsp %0d for %0d snoops, cl_rpt %0d",
               k, w_req[k], w_req_idle[k], w_rsp[k], w_foreign[k], w_rpt[k]);

      if (slots < snoop_slots) snoop_slots = slots;
      if (w_occ[k][0] * 1000 / WINDOW < cw_slots) cw_slots = w_occ[k][0] * 1000 / WINDOW;
      if (w_occ[k][1] * 1000 / WINDOW < ccw_slots) ccw_slots = w_occ[k][1] * 1000 / WINDOW;
      flips = (w_din_flips[k] < w_dout_flips[k]) ? w_din_flips[k] : w_dout_flips[k];
      if (flips * 1000 / (256 * WINDOW) < toggle_pm) toggle_pm = flips * 1000 / (256 * WINDOW);
      if (open * 1000 / WINDOW < gates_pm) gates_pm = open * 1000 / WINDOW;
      if (w_din[k] * 1000 / WINDOW < din_pm) din_pm = w_din[k] * 1000 / WINDOW;
      if (w_dout[k] * 1000 / WINDOW < dout_pm) dout_pm = w_dout[k] * 1000 / WINDOW;
      if (w_snp[k] * 1000 / WINDOW < snp_pm) snp_pm = w_snp[k] * 1000 / WINDOW;
      if (w_rsp[k] * 1000 / WINDOW < rsp_pm) rsp_pm = w_rsp[k] * 1000 / WINDOW;
      if (w_rpt[k] * 1000 / WINDOW < rpt_pm) rpt_pm = w_rpt[k] * 1000 / WINDOW;
      requests += w_req[k];

      // Clauses of the virus at this stop
      if (slots < 1000)
        fail($sformatf("virus: stop %0d saw %0d snoop slots in %0d cycles", k, w_tag_advance[k], elapsed));
      if (w_occ[k][0] < WINDOW || w_occ[k][1] < WINDOW)
        fail($sformatf("virus: stop %0d sent %0d cw and %0d ccw data slots in %0d cycles",
                       k, w_occ[k][0], w_occ[k][1], WINDOW));
      if (w_din_flips[k] < 256 * WINDOW || w_dout_flips[k] < 256 * WINDOW)
        fail($sformatf("virus: stop %0d toggled %0d cl_din and %0d cl_dout payload bits, %0d expected",
                       k, w_din_flips[k], w_dout_flips[k], 256 * WINDOW));
      if (open < WINDOW)
        fail($sformatf("virus: clock gates of stop %0d open in %0d of %0d cycles", k, open, WINDOW));
      if (w_din[k] < WINDOW || w_dout[k] < WINDOW || w_snp[k] < WINDOW || w_rpt[k] < WINDOW)
        fail($sformatf("virus: stop %0d transferred cl_din %0d, cl_dout %0d, cl_snp %0d, cl_rpt %0d in %0d cycles",
                       k, w_din[k], w_dout[k], w_snp[k], w_rpt[k], WINDOW));
      if (w_rsp[k] < w_foreign[k] - 1 || w_rsp[k] > w_foreign[k] + 1)
        fail($sformatf("virus: stop %0d answered %0d of %0d snoops", k, w_rsp[k], w_foreign[k]));
      if (w_req_idle[k] != 0)
        fail($sformatf("virus: stop %0d left cl_req idle in %0d cycles with a free credit", k, w_req_idle[k]));
    end
    req_pm = requests * 1000 / WINDOW;
    hits_pks = (w_completed > 0) ? w_counter_hits * 1000 / w_completed : 0;

    // Clauses of the whole ring
    if (w_completed == 0 || w_counter_hits != (NS - 1) * w_completed || w_forced != 0)
      fail($sformatf("virus: %0d counter hits and %0d forward_all deliveries for %0d snoops, %0d hits expected",
                     w_counter_hits, w_forced, w_completed, (NS - 1) * w_completed));
    if (holes_after != holes_before)
      fail($sformatf("virus: %0d empty issues for hole requests in the window", holes_after - holes_before));
    if (win_start < first_delivery + 600)
      fail($sformatf("virus: window opened %0d cycles after the first snoop", win_start - first_delivery));

    $display("NOTE virus: %0d snoops completed in the window, %0d counter hits, %0d forward_all deliveries",
             w_completed, w_counter_hits, w_forced);
    $display("NOTE virus: %0d empty issues for hole requests before the window, %0d in it",
             holes_before, holes_after - holes_before);
    $display("FIGURE snoop_rate_pm %0d", snoop_pm);
    $display("FIGURE data_rate_pm %0d", data_pm);
    $display("FIGURE window_start_ns %0.3f", win_start * period_ns);
    $display("FIGURE window_end_ns %0.3f", win_end * period_ns);
    $display("FIGURE virus_snoop_slots_pm %0d", snoop_slots);
    $display("FIGURE virus_window_holes %0d", holes_after - holes_before);
    $display("FIGURE virus_run_holes %0d", holes_after);
    $display("FIGURE virus_data_slots_cw_pm %0d", cw_slots);
    $display("FIGURE virus_data_slots_ccw_pm %0d", ccw_slots);
    $display("FIGURE virus_data_toggle_pm %0d", toggle_pm);
    $display("FIGURE virus_counter_hits_per_1000_snoops %0d", hits_pks);
    $display("FIGURE virus_gates_open_pm %0d", gates_pm);
    $display("FIGURE virus_cl_req_pm %0d", req_pm);
    $display("FIGURE virus_cl_din_pm %0d", din_pm);
    $display("FIGURE virus_cl_dout_pm %0d", dout_pm);
    $display("FIGURE virus_cl_snp_pm %0d", snp_pm);
    $display("FIGURE virus_cl_rsp_pm %0d", rsp_pm);
    $display("FIGURE virus_cl_rpt_pm %0d", rpt_pm);
  endtask

  task automatic test_random();
    int k;
    watchdog = cycle + 6000;
    set_random_policy(150 + pick(200), 150 + pick(400));
    traffic_on = 1;
    for (int n = 0; n < 3; n++) write_control(pick(NS), {30'b0, 1'(rnd()), 1'b0});
    k = pick(NS);
    case (pick(3))
      0: reg_expect_between(k, 1'b0);
      1: reg_expect_between(k, 1'b1);
      default: begin
        write_control(k, 32'h1);
        repeat (100) @(posedge ring_clk);
        write_control(k, {30'b0, 1'(rnd()), 1'b0});
      end
    endcase
    check_errors_clear();
    drain(3000);
    k = pick(NS);
    reg_expect(tile_addr(k, TREG_SNOOPS), 32'(snoops_seen[k]), $sformatf("SNOOPS of stop %0d", k));
    reg_expect(tile_addr(k, TREG_COMPLETIONS), 32'(cpl_seen[k]), $sformatf("COMPLETIONS of stop %0d", k));
    reg_expect(top_addr(OREG_ISSUES), 32'(accepted_total), "ISSUES");
  endtask

  task automatic test_collide();
    int pairs [8][2];
    watchdog = cycle + 5000;
    pairs = '{'{3, 4}, '{0, 7}, '{1, 2}, '{5, 6}, '{2, 5}, '{0, 4}, '{3, 7}, '{1, 6}};
    set_random_policy(0, 100);
    for (int k = 0; k < NS; k++) snp_stall[k] = 0;
    traffic_on = 1;
    fork
      check_errors_clear();
      for (int round = 0; round < 32; round++) begin
        int a, b, c;
        logic [41:0] line;
        a = pairs[round % 8][0];
        b = pairs[round % 8][1];
        if (round >= 8 && round % 2 == 1) begin
          int x;
          x = a; a = b; b = x;
        end
        c = coll_pairs % 64;
        line = {region_pool[0], 6'(round)};
        while (rp_pend[a] || rp_pend[b] || free_txn(a) < 0 || free_txn(b) < 0) @(posedge ring_clk);
        @(negedge ring_clk);
        coll_a[c] = a;
        coll_b[c] = b;
        coll_tag_a[c] = -1;
        coll_tag_b[c] = -1;
        coll_acc_a[c] = -1;
        coll_acc_b[c] = -1;
        for (int j = 0; j < 2; j++) begin
          int x;
          x = j ? b : a;
          force_line[x] = line;
          force_region[x] = 0;
          force_watch[x] = 0;
          force_slot[x] = c;
          force_side[x] = j;
          force_req[x] = 1;
        end
        begin
          int t0;
          t0 = cycle;
          while ((coll_acc_a[c] < 0 || coll_acc_b[c] < 0) && cycle - t0 < 300) @(posedge ring_clk);
          coll_pairs++;
          if (coll_acc_a[c] < 0 || coll_acc_b[c] < 0) fail($sformatf("collision %0d: requests not accepted", c));
          else if (coll_acc_a[c] == coll_acc_b[c]) coll_same++;
        end
        repeat (pick(20)) @(posedge ring_clk);
      end
    join
    drain(3000);
    $display("NOTE collisions presented %0d, in one cycle %0d, judged %0d", coll_pairs, coll_same, coll_done);
    if (coll_done < 16) fail($sformatf("only %0d same-cycle collisions were judged", coll_done));
    reg_expect(top_addr(OREG_ISSUES), 32'(accepted_total), "ISSUES");
  endtask

  task automatic test_registers();
    logic [31:0] v;
    watchdog = cycle + 15000;

    // top registers
    reg_expect(top_addr(OREG_CONTROL), 32'h4, "OP_CONTROL reset");
    reg_write(top_addr(OREG_CONTROL), 32'hffff_fffb);
    reg_expect(top_addr(OREG_CONTROL), 32'h3, "OP_CONTROL");
    reg_write(top_addr(OREG_CONTROL), 32'h4);
    reg_expect(top_addr(OREG_INFO), TOP_ID, "OP_INFO");
    reg_expect(top_addr(OREG_INFO) | 16'h5000, TOP_ID, "OP_INFO with a stop number");
    reg_expect_err(1'b1, top_addr(OREG_INFO), 32'h0, "OP_INFO");
    reg_expect(top_addr(OREG_ISSUES), 32'h0, "ISSUES reset");
    reg_expect(top_addr(OREG_HOLES), 32'h0, "HOLES reset");
    reg_expect_err(1'b0, top_addr(8'd6), 32'h0, "top index 6");

    // tile registers
    for (int k = 0; k < NS; k++) begin
      // stops 5 and up keep forward_all for the replay checks below
      write_control(k, (k >= 5) ? 32'hffff_ffff : 32'hffff_fffe);
      reg_expect(tile_addr(k, TREG_CONTROL), (k >= 5) ? 32'h3 : 32'h2, $sformatf("CONTROL of stop %0d", k));
      reg_expect(tile_addr(k, TREG_INFO), ibis_ref_pkg::info_value(3'(k)), $sformatf("INFO of stop %0d", k));
      case (k % 4)
        0: reg_expect_err(1'b1, tile_addr(k, 8'(2 + k % 6)), 32'h0, $sformatf("read-only index %0d of stop %0d", 2 + k % 6, k));
        1: reg_expect_err(k[2], tile_addr(k, 8'(8 + 31 * k)), 32'h0, $sformatf("index %0d of stop %0d", 8 + 31 * k, k));
        2: reg_expect_err(1'b1, tile_addr(k, TREG_CONTROL) | (k[2] ? 16'h0800 : 16'h0400), 32'h1, "tile with bit 11 or 10");
        default: reg_expect_err(1'b1, tile_addr(k, TREG_CONTROL) | (k[2] ? 16'h0002 : 16'h0001), 32'h1, "tile with bit 1 or 0");
      endcase
    end
    reg_expect(tile_addr(6, TREG_CONTROL), 32'h3, "CONTROL of stop 6 after a bad write");

    // unknown indexes at every stop
    for (int k = 0; k < NS; k++)
      reg_expect_err(1'b0, tile_addr(k, 8'(8 + 37 * k)), 32'h0, $sformatf("index %0d of stop %0d", (8 + 37 * k) % 256, k));
    reg_expect_err(1'b1, tile_addr(0, 8'h08), 32'h1, "index 8 of stop 0");
    reg_expect(tile_addr(0, TREG_CONTROL), 32'h2, "CONTROL of stop 0 after a write to index 8");

    // counters after traffic, one of each kind per stop
    set_random_policy(200, 300);
    traffic_on = 1;
    repeat (300) @(posedge ring_clk);
    drain(3000);
    begin
      int holes_sum;
      holes_sum = 0;
      for (int k = 0; k < NS; k++) begin
        reg_expect(tile_addr(k, TREG_SNOOPS), 32'(snoops_seen[k]), $sformatf("SNOOPS of stop %0d", k));
        reg_expect(tile_addr(k, TREG_COMPLETIONS), 32'(cpl_seen[k]), $sformatf("COMPLETIONS of stop %0d", k));
        reg_expect(tile_addr(k, TREG_RETRIES), 32'h0, $sformatf("RETRIES of stop %0d", k));
        reg_read(tile_addr(k, TREG_BOUNCES), v);
        reg_read(tile_addr(k, TREG_HOLES), v);
        holes_sum += int'(v);
      end
      reg_expect(top_addr(OREG_ISSUES), 32'(accepted_total), "ISSUES");
      reg_expect(top_addr(OREG_REPLAYS), 32'h0, "REPLAYS");
      reg_expect(top_addr(OREG_HOLES), 32'(holes_sum), "HOLES of the top, the sum of the stops");
    end

    // broken rules set every error bit that a cluster can set harmlessly
    set_idle_policy();
    for (int k = 0; k < NS; k++) begin
      logic [DATA_W-1:0] w;
      while (rp_pend[k] || rt_pend[k] || dp_pend[k] || an_pend[k]) @(posedge ring_clk);
      @(negedge ring_clk);
      begin
        logic [35:0] spare;
        do spare = {4'hf, rnd()}; while (cm_val[k][bank_of(spare)][index_of(spare)] != 0);
        rt_word[k] = report_word(1'b1, spare);
      end
      rt_pend[k] = 1;
      rt_region[k] = -1;
      rt_expect_underflow[k] = 1;
      rpt_drv[k] <= rt_word[k];
      rpt_vld[k] <= 1'b1;
      w = '0;
      w[DH_DEST_HI:DH_DEST_LO] = 3'(k);
      dp_pend[k] = 1;
      dp_self[k] = 1;
      din_drv[k] <= w;
      din_vld[k] <= 1'b1;
      an_tag[k][an_head[k]] = 8'(rnd());
      an_resp[k][an_head[k]] = 16'h0;
      an_due[k][an_head[k]] = cycle;
      an_limit[k][an_head[k]] = NEVER;
      an_count[k] = 1;
      force_line[k] = {region_pool[0], 6'(k)};
      force_region[k] = 0;
      force_watch[k] = 0;
      force_slot[k] = -1;
      force_req[k] = 1;
    end
    repeat (4) @(posedge ring_clk);
    for (int k = 0; k < NS; k++) begin
      int t;
      while (rp_pend[k] || rt_pend[k] || force_req[k]) @(posedge ring_clk);
      @(negedge ring_clk);
      t = -1;
      for (int i = 0; i < NT; i++) if (rq_busy[k][i]) t = i;
      if (k % 2 == 0) t = NT + (k / 2) % (16 - NT);
      if (t < 0) fail($sformatf("bench: stop %0d request completed too early for the reuse test", k));
      else begin
        rp_pend[k] = 1;
        rp_txn[k] = t;
        rp_reuse[k] = 1;
        req_drv[k] <= request_word(t, 4'h0, {region_pool[0], 6'(k + 8)});
        req_vld[k] <= 1'b1;
      end
    end
    drain(2000);
    for (int k = 0; k < NS; k++)
      reg_expect(tile_addr(k, TREG_ERROR), 32'h33, $sformatf("ERROR of stop %0d after broken rules", k));
    for (int k = 3; k < 4; k++) begin
      reg_write(tile_addr(k, TREG_ERROR), 32'h0000_0011 << (k % 2));
      reg_expect(tile_addr(k, TREG_ERROR), (k % 2) ? 32'h11 : 32'h22, $sformatf("ERROR of stop %0d after a partial clear", k));
    end

    // An unanswered snoop is replayed once. A retry answer at replay limit 0
    // completes with bit 15 and sets OP_ERROR.
    noanswer_stop = 5;
    watch_replays = 1;
    watch_bit15 = 0;
    watch_src = 2;
    traffic_on = 1;
    req_rate[2] = 1000;
    while (watch_src >= 0) @(posedge ring_clk);
    req_rate[2] = 0;
    replays_expected = 1;
    drain(2000);
    noanswer_stop = -1;
    reg_expect(tile_addr(5, TREG_RETRIES), 32'h1, "RETRIES of stop 5");
    reg_write(top_addr(OREG_CONTROL), 32'h0);
    retry_stop = 6;
    watch_replays = 0;
    watch_bit15 = 1;
    watch_src = 1;
    traffic_on = 1;
    req_rate[1] = 1000;
    while (watch_src >= 0) @(posedge ring_clk);
    req_rate[1] = 0;
    drain(2000);
    retry_stop = -1;
    reg_expect(tile_addr(5, TREG_ERROR), 32'h3b, "ERROR of stop 5 after an unanswered snoop");
    reg_expect(tile_addr(6, TREG_RETRIES), 32'h1, "RETRIES of stop 6 after a retry answer");
    reg_expect(top_addr(OREG_ERROR), 32'h1, "OP_ERROR after the replay limit");
    reg_write(top_addr(OREG_ERROR), 32'h1);
    reg_expect(top_addr(OREG_ERROR), 32'h0, "OP_ERROR after clearing");
    reg_expect(top_addr(OREG_REPLAYS), 32'h1, "REPLAYS");
    reg_expect(top_addr(OREG_ISSUES), 32'(accepted_total + replays_expected), "ISSUES");
  endtask

  task automatic test_ring_reset();
    watchdog = cycle + 6000;
    set_random_policy(200, 300);
    traffic_on = 1;
    reg_write(top_addr(OREG_CONTROL), 32'h6);
    write_control(0, 32'h0);
    write_control(4, 32'h2);
    repeat (100) @(posedge ring_clk);

    // a register write in flight when the ring reset starts
    fork
      begin
        fa_since[7] = NEVER;
        reg_write(tile_addr(7, TREG_CONTROL), 32'h2);
        fa_val[7] = 1'b0;
        fa_since[7] = cycle + 1;
      end
      begin
        @(posedge rp_req);
        repeat (2) @(posedge ring_clk);
        #0.2;
        ring_reset_begin();
        fa_since[7] = NEVER;
        repeat (16) @(posedge ring_clk);
        #0.2;
        ring_reset_end(1'b1);
      end
    join
    reg_expect(tile_addr(7, TREG_CONTROL), 32'h2, "CONTROL of stop 7 written across the ring reset");
    reg_expect(tile_addr(0, TREG_CONTROL), 32'h1, "CONTROL of stop 0 after the ring reset");
    reg_expect(tile_addr(4, TREG_CONTROL), 32'h1, "CONTROL of stop 4 after the ring reset");
    reg_expect(top_addr(OREG_CONTROL), 32'h4, "OP_CONTROL after the ring reset");
    if (fa_checked == 0) fail("no snoop was judged under forward_all after the reset");
    write_control(1, 32'h0);
    write_control(5, 32'h0);
    check_errors_clear();
    drain(3000);
    reg_expect(top_addr(OREG_ISSUES), 32'(accepted_total), "ISSUES");
  endtask

  task automatic test_reg_reset();
    int span, edges0;
    logic [31:0] v;
    logic err;
    watchdog = cycle + 7000;
    set_random_policy(100, 200);
    traffic_on = 1;

    edges0 = reg_edges;
    reg_expect(tile_addr(3, TREG_INFO), ibis_ref_pkg::info_value(3'd3), "INFO of stop 3");
    span = reg_edges - edges0;
    $display("NOTE one register transfer takes %0d reg_clk cycles", span);

    // reset the register port in every cycle of a transfer
    for (int o = 0; o <= span; o++) begin
      int k, phase;
      bit wr;
      logic [31:0] value;
      logic [15:0] addr;
      k = o % NS;
      wr = o % 2;
      value = {30'b0, 1'(o >> 1), 1'b1};
      addr = wr ? tile_addr(k, TREG_CONTROL) : tile_addr(k, TREG_INFO);
      @(negedge reg_clk);
      rp_write = wr;
      rp_addr  = addr;
      rp_wdata = value;
      rp_req   = 1'b1;
      phase = 1;
      for (int n = 0; n < o; n++) begin
        @(negedge reg_clk);
        if (phase == 1 && rp_ack === 1'b1) begin
          rp_req = 1'b0;
          phase = 2;
        end
      end
      #(0.3 + 0.9 * (o % 10));
      reg_reset_begin();
      rp_req = 1'b0;
      #40.0;
      reg_reset_end();

      // the host presents the transfer again in the first cycle
      reg_xfer(wr, addr, value, v, err, 1'b1);
      if (err !== 1'b0) fail($sformatf("register reset sweep %0d: rp_err after the reset", o));
      if (!wr && v !== ibis_ref_pkg::info_value(3'(k)))
        fail($sformatf("register reset sweep %0d: INFO of stop %0d reads %h", o, k, v));
      if (!wr && o > 0) reg_expect(tile_addr(wrap(k - 1), TREG_CONTROL), {30'b0, 1'((o - 1) >> 1), 1'b1},
                      $sformatf("CONTROL of stop %0d after the register reset sweep %0d", wrap(k - 1), o));
    end
    drain(3000);
    reg_expect(tile_addr(2, TREG_ERROR), 32'h0, "ERROR of stop 2");
    reg_expect(top_addr(OREG_ERROR), 32'h0, "OP_ERROR");
  endtask

  task automatic test_both_reset();
    logic [31:0] v;
    logic err;
    watchdog = cycle + 6000;
    set_random_policy(200, 300);
    traffic_on = 1;
    reg_write(top_addr(OREG_CONTROL), 32'h5);
    write_control(5, 32'h0);
    repeat (100 + pick(200)) @(posedge ring_clk);

    // both resets with a register write in flight
    @(negedge reg_clk);
    rp_write = 1'b1;
    rp_addr  = tile_addr(3, TREG_CONTROL);
    rp_wdata = 32'h2;
    rp_req   = 1'b1;
    fa_since[3] = NEVER;
    repeat (1 + pick(3)) @(posedge ring_clk);
    #(0.1 * pick(7));
    ring_reset_begin();
    reg_reset_begin();
    rp_req = 1'b0;
    fa_since[3] = NEVER;
    #40.0;
    reg_reset_end();
    ring_reset_end(1'b1);
    reg_xfer(1'b1, tile_addr(3, TREG_CONTROL), 32'h2, v, err, 1'b1);
    if (err !== 1'b0) fail("write after both resets: rp_err");
    fa_val[3] = 1'b0;
    fa_since[3] = cycle + 1;

    reg_expect(top_addr(OREG_CONTROL), 32'h4, "OP_CONTROL after both resets");
    reg_expect(tile_addr(3, TREG_CONTROL), 32'h2, "CONTROL of stop 3 after both resets");
    reg_expect(tile_addr(5, TREG_CONTROL), 32'h1, "CONTROL of stop 5 after both resets");
    write_control(6, 32'h0);
    check_errors_clear();
    drain(3000);
    reg_expect(tile_addr(6, TREG_SNOOPS), 32'(snoops_seen[6]), "SNOOPS of stop 6");
    reg_expect(top_addr(OREG_ISSUES), 32'(accepted_total), "ISSUES");
  endtask

  // Ring reset under a register transfer. The ring pin falls for its
  // shortest time at every ring_clk cycle from the request on, and each
  // acknowledge must carry the transfer's own result. The transfer rotates
  // over a tile INFO read, a tile CONTROL write and an OP_INFO read, so
  // seeds 1 to 3 together put each kind at every offset. The master starts
  // nothing for a while after a ring reset, so the wait for rp_ack is long.
  localparam int SWEEP_LAST = 200;
  localparam int SWEEP_WAIT = 400;     // reg_clk cycles
  localparam int START_HOLD = 72;      // ring_clk cycles from the pin's release

  task automatic test_ring_reset_sweep();
    int acks_before, acks_after;
    watchdog = cycle + 60000;
    set_idle_policy();
    acks_before = 0;
    acks_after = 0;

    for (int o = 0; o <= SWEEP_LAST; o++) begin
      int k, kind, n, asked;
      bit wr;
      logic [15:0] addr;
      logic [31:0] value, expect_value;
      string name;

      k = o % NS;
      kind = (o + seed) % 3;
      wr = (kind == 1);
      case (kind)
        0: begin
          addr = tile_addr(k, TREG_INFO);
          value = '0;
          expect_value = ibis_ref_pkg::info_value(3'(k));
          name = $sformatf("read of INFO of stop %0d", k);
        end
        1: begin
          addr = tile_addr(k, TREG_CONTROL);
          value = (o % 2 == 0) ? 32'h2 : 32'h3;
          expect_value = value;
          name = $sformatf("write of %h to CONTROL of stop %0d", value, k);
        end
        default: begin
          addr = top_addr(OREG_INFO);
          value = '0;
          expect_value = TOP_ID;
          name = "read of OP_INFO";
        end
      endcase

      @(negedge reg_clk);
      rp_write = wr;
      rp_addr  = addr;
      rp_wdata = value;
      rp_req   = 1'b1;
      asked    = cycle;
      fork
        begin
          n = 0;
          do begin
            @(negedge reg_clk);
            n++;
          end while (rp_ack !== 1'b1 && n < SWEEP_WAIT);
          if (rp_ack !== 1'b1) begin
            fail($sformatf("ring reset %0d cycles into the %s: no rp_ack in %0d reg_clk cycles", o, name, SWEEP_WAIT));
          end else begin
            if (ring_assert >= asked) acks_after++;
            else acks_before++;
            if (rp_err !== 1'b0 || rp_rdata !== expect_value)
              fail($sformatf("ring reset %0d cycles into the %s: rp_rdata %h rp_err %b, expected %h and 0",
                             o, name, rp_rdata, rp_err, expect_value));
          end
          rp_req = 1'b0;
          n = 0;
          do begin
            @(negedge reg_clk);
            n++;
          end while (rp_ack !== 1'b0 && n < SWEEP_WAIT);
          if (rp_ack !== 1'b0) fail($sformatf("ring reset %0d cycles into the %s: rp_ack stays high", o, name));
        end
        begin
          repeat (o) @(posedge ring_clk);
          #(0.05 + 0.1 * pick(6));
          ring_reset_begin();
          #(16 * period_ns);
          ring_reset_end(1'b0);
        end
      join

      // The next request waits until the master may start again
      while (cycle < ring_release + START_HOLD) @(posedge ring_clk);
    end

    $display("NOTE ring reset sweep: %0d transfers acknowledged before the ring pin fell, %0d after",
             acks_before, acks_after);
    check_errors_clear();
    reg_expect(top_addr(OREG_CONTROL), 32'h4, "OP_CONTROL after the ring reset sweep");
  endtask

  // Every register at its reset value, with the ring idle since the reset
  task automatic expect_reset_values(input string when);
    reg_expect(top_addr(OREG_CONTROL), 32'h4, {"OP_CONTROL ", when});
    reg_expect(top_addr(OREG_ERROR), 32'h0, {"OP_ERROR ", when});
    reg_expect(top_addr(OREG_INFO), TOP_ID, {"OP_INFO ", when});
    reg_expect(top_addr(OREG_ISSUES), 32'h0, {"ISSUES ", when});
    reg_expect(top_addr(OREG_REPLAYS), 32'h0, {"REPLAYS ", when});
    reg_expect(top_addr(OREG_HOLES), 32'h0, {"HOLES of the top ", when});
    for (int k = 0; k < NS; k++) begin
      string stop;
      stop = $sformatf(" of stop %0d %s", k, when);
      reg_expect(tile_addr(k, TREG_CONTROL), 32'h1, {"CONTROL", stop});
      reg_expect(tile_addr(k, TREG_ERROR), 32'h0, {"ERROR", stop});
      reg_expect(tile_addr(k, TREG_INFO), ibis_ref_pkg::info_value(3'(k)), {"INFO", stop});
      reg_expect(tile_addr(k, TREG_SNOOPS), 32'h0, {"SNOOPS", stop});
      reg_expect(tile_addr(k, TREG_COMPLETIONS), 32'h0, {"COMPLETIONS", stop});
      reg_expect(tile_addr(k, TREG_RETRIES), 32'h0, {"RETRIES", stop});
      reg_expect(tile_addr(k, TREG_BOUNCES), 32'h0, {"BOUNCES", stop});
      reg_expect(tile_addr(k, TREG_HOLES), 32'h0, {"HOLES", stop});
    end
  endtask

  // Both resets at their shortest with a register write in flight. Three
  // release orders take turns: the ring first with the pins falling within
  // a reg_clk cycle of each other (half the points), the register side
  // first with the ring pin held on, and the register side first with the
  // ring pin falling late in the register reset. The host drops the write
  // when the register pin falls. No rp_ack may follow, and the written
  // register, moved off its reset value first, must read its reset value.
  // Every register is read back after the last point, where the ring goes
  // first.
  localparam int BOTH_POINTS = 32;
  localparam int QUIET_AFTER = 6;      // reg_clk cycles

  task automatic test_both_reset_sweep();
    int acks_before;
    watchdog = cycle + 40000;
    set_idle_policy();
    acks_before = 0;

    for (int p = 0; p < BOTH_POINTS; p++) begin
      int k, mode, kind, offset;
      real ring_at, reg_at, ring_low, early;
      bit acked;
      logic [15:0] addr;
      logic [31:0] value, expect_value;
      string where, target;

      k = (3 * p) % NS;
      mode = (p % 4 == 0) ? 1 : (p % 4 == 2) ? 2 : 0;
      kind = (p / 4) % 3;
      addr = (kind == 0) ? top_addr(OREG_CONTROL) : tile_addr(k, TREG_CONTROL);
      value = (kind == 1) ? 32'h2 : 32'h0;
      expect_value = (kind == 0) ? 32'h4 : 32'h1;
      target = (kind == 0) ? "OP_CONTROL" : $sformatf("CONTROL of stop %0d", k);
      offset = pick((kind == 0) ? 40 : 90);

      if (kind == 0) reg_write(addr, 32'(5 + p % 3));
      else write_control(k, 32'h3);

      // Pin times from the request
      ring_low = 16 * period_ns;
      ring_at  = offset * period_ns + 0.05 + 0.1 * pick(6);
      reg_at   = ring_at + 0.5 * (pick(39) - 19);
      case (mode)
        1: ring_low = reg_at + 40.0 - ring_at + 0.5 + 0.5 * pick(20);
        2: begin
          reg_at  = offset * period_ns + 0.3;
          ring_at = reg_at + 40.0 - ring_low + 0.5 + 0.5 * pick(12);
        end
        default: ;
      endcase
      early = (reg_at < ring_at) ? reg_at : ring_at;
      if (early < 0.1) begin
        ring_at += 0.1 - early;
        reg_at  += 0.1 - early;
      end
      where = $sformatf("point %0d (%s first, ring pin at %0.1f ns for %0.1f ns, register pin at %0.1f ns, write of %h to %h)",
                        p, (mode == 0) ? "ring" : "register", ring_at, ring_low, reg_at, value, addr);

      @(negedge reg_clk);
      rp_write = 1'b1;
      rp_addr  = addr;
      rp_wdata = value;
      rp_req   = 1'b1;
      acked    = 0;
      fork
        begin
          #(ring_at);
          ring_reset_begin();
          #(ring_low);
          ring_reset_end(1'b0);
        end
        begin
          #(reg_at);
          reg_reset_begin();
          rp_req = 1'b0;
          #40.0;
          reg_reset_end();
        end
        while (rp_req) begin
          @(negedge reg_clk);
          if (rp_req && rp_ack === 1'b1) acked = 1;
        end
      join
      acks_before += int'(acked);

      // The dropped write is never acknowledged
      for (int n = 0; n < QUIET_AFTER; n++) begin
        @(negedge reg_clk);
        if (rp_ack !== 1'b0) fail($sformatf("rp_ack %b after both resets with no request, %s", rp_ack, where));
      end

      reg_expect(addr, expect_value, {target, " after both resets at ", where});
      if (kind != 0) reg_expect(top_addr(OREG_CONTROL), 32'h4, {"OP_CONTROL after both resets at ", where});
      if (p == BOTH_POINTS - 1) expect_reset_values($sformatf("after both resets at point %0d", p));
    end
    $display("NOTE both resets: %0d of %0d writes acknowledged before the register pin fell", acks_before, BOTH_POINTS);
  endtask

  task automatic test_bounce();
    logic [31:0] v;
    watchdog = cycle + 6000;
    din_rate[1] = 1000;
    din_rate[3] = 1000;
    dest_list[1][0] = 2;
    dest_list[3][0] = 2;
    dest_count[1] = 1;
    dest_count[3] = 1;
    dout_period[2] = 6;
    for (int k = 0; k < NS; k++) req_rate[k] = 30;
    answer_lag = 6;
    dt_limit = NEVER;
    traffic_on = 1;
    check_errors_clear();
    din_rate[1] = 0;
    din_rate[3] = 0;
    for (int k = 0; k < NS; k++) req_rate[k] = 0;
    drain(3000);
    $display("NOTE stop 2 received %0d flits from stop 1 and %0d from stop 3, worst latency %0d and %0d",
             delivered_from[1][2], delivered_from[3][2], worst_latency[1], worst_latency[3]);
    reg_read(tile_addr(2, TREG_BOUNCES), v);
    $display("NOTE BOUNCES of stop 2: %0d", v);
    if (v == 0) fail("no flit bounced at the slow stop");
  endtask

  task automatic test_hog();
    int c0, base4;
    logic [31:0] v;
    watchdog = cycle + 6000;
    answer_lag = 6;

    // idle completion time after the snoop passes stop 1
    force_line[0] = {region_pool[4], 6'h3f};
    force_region[0] = 4;
    force_watch[0] = 1;
    force_slot[0] = -1;
    force_req[0] = 1;
    while (force_req[0] || rp_pend[0]) @(posedge ring_clk);
    drain(1000);
    c0 = hog_cpl_latency;
    hog_bound = c0 + HOLE_WAIT + 60;
    $display("NOTE idle completion %0d cycles after the snoop at stop 1", c0);

    // seven stops saturate the snoop channel, all hitting stop 0
    traffic_on = 1;
    for (int k = 0; k < NS; k++) req_rate[k] = 1000;
    repeat (250) @(posedge ring_clk);
    req_rate[0] = 0;
    for (int n = 0; n < 2; n++) begin
      // the watched completion must be alone in the completion buffer
      while (rp_pend[0] || free_count(0) != NT) @(posedge ring_clk);
      force_line[0] = {region_pool[5], 6'(n)};
      force_region[0] = 5;
      force_watch[0] = 1;
      force_slot[0] = -1;
      force_req[0] = 1;
      repeat (250) @(posedge ring_clk);
    end
    for (int k = 1; k < NS; k++) req_rate[k] = 0;
    while (!quiet()) @(posedge ring_clk);
    if (hog_done < 3) fail($sformatf("hog: %0d watched completions seen", hog_done));

    // stop 3 streams through stop 4, which must still inject
    din_rate[3] = 1000;
    dest_list[3][0] = 5;
    dest_list[3][1] = 6;
    dest_count[3] = 2;
    repeat (100) @(posedge ring_clk);
    base4 = accepted_at[4];
    din_rate[4] = 1000;
    dest_list[4][0] = 7;
    dest_count[4] = 1;
    dt_limit = 2 * (DATA_WAIT + 2 * LAP) + 40;
    fork
      repeat (600) @(posedge ring_clk);
      begin
        reg_read(tile_addr(0, TREG_HOLES), v);
        $display("NOTE HOLES of stop 0: %0d", v);
        if (v == 0) fail("hog: stop 0 sent no hole request");
        reg_expect(tile_addr(0, TREG_ERROR), 32'h0, "ERROR of stop 0");
        reg_expect(tile_addr(4, TREG_ERROR), 32'h0, "ERROR of stop 4");
        reg_expect(top_addr(OREG_ERROR), 32'h0, "OP_ERROR");
      end
    join
    din_rate[3] = 0;
    din_rate[4] = 0;
    drain(3000);
    $display("NOTE stop 4 injected %0d flits beside the stream from stop 3, worst latency %0d",
             accepted_at[4] - base4, worst_latency[4]);
    if (accepted_at[4] - base4 < 6) fail("stop 4 could not inject beside the stream from stop 3");
  endtask

  // ---------------------------------------------------------------------------
  // Sweep steps
  // ---------------------------------------------------------------------------
  task automatic list_counters(input bit subset);
    rs_len = 0;
    for (int n = 0; n < SWEEP_SIZE; n++) begin
      int b, i;
      logic [35:0] region;
      b = n % FILTER_BANKS;
      i = n / FILTER_BANKS;
      if (subset && i != (17 * b + 5 * seed + 3) % FILTER_COUNTERS) continue;
      region = ibis_ref_pkg::filter_region(b, i);
      if (bank_of(region) != b || index_of(region) != i)
        fail($sformatf("bench: region %h does not select counter %0d of bank %0d", region, i, b));
      rs_list[rs_len] = region;
      rs_len++;
    end
  endtask

  // Every stop reports each listed region the given number of times.
  task automatic report_pass(input bit evict, input int times);
    bit busy;
    int start;
    rs_evict = evict;
    for (int k = 0; k < NS; k++) rs_pos[k] = 0;
    rs_total = times * rs_len;
    start = cycle;
    do begin
      @(posedge ring_clk);
      busy = 0;
      for (int k = 0; k < NS; k++) if (rs_pos[k] < rs_total || rt_pend[k]) busy = 1;
    end while (busy && cycle - start < rs_total + 100);
    if (busy) fail($sformatf("%0d reports a stop were not taken in time", rs_total));
    rs_total = 0;
  endtask

  // One probe for each listed region, from a stop that changes with the
  // pass, so each counter is judged at the seven other stops.
  task automatic probe_pass(input int pass);
    int judged;
    for (int k = 0; k < NS; k++) begin
      pb_total[k] = 0;
      pb_next[k] = 0;
    end
    for (int n = 0; n < rs_len; n++) begin
      int k;
      k = (n + pass) % NS;
      pb_region[k][pb_total[k]] = rs_list[n];
      pb_total[k]++;
    end
    judged = filter_judged;
    wait_scripts(4000);
    drain(3000);
    if (filter_judged - judged != (NS - 1) * rs_len)
      fail($sformatf("probe pass %0d judged %0d counters, expected %0d", pass, filter_judged - judged, (NS - 1) * rs_len));
  endtask

  function automatic bit scripts_busy();
    for (int k = 0; k < NS; k++)
      if (ru_step[k] < 3 * NT || force_dest[k] >= 0 || din_budget[k] > 0 || pb_next[k] < pb_total[k] ||
          burst_left[k] > 0) return 1;
    return 0;
  endfunction

  task automatic wait_scripts(input int limit);
    int start;
    start = cycle;
    while (scripts_busy() && cycle - start < limit) @(posedge ring_clk);
    if (scripts_busy()) fail($sformatf("scripted traffic not presented in %0d cycles", limit));
  endtask

  // Every stop sends 4 flits to its neighbour while its own cl_dout_ready is
  // held low for the 16 cycles allowed. The port register and both queue
  // entries hold 3, so exactly the last flit bounces once.
  task automatic bounce_census();
    for (int ccw = 0; ccw < 2; ccw++) begin
      int bounced0 [NS];
      int reserved0 [NS];
      for (int k = 0; k < NS; k++) begin
        bounced0[k] = seen_bounced[k];
        reserved0[k] = seen_reserved[k];
        dest_list[k][0] = wrap(ccw ? k - 1 : k + 1);
        dest_count[k] = 1;
        dest_turn[k] = 0;
        din_rate[k] = 1000;
        din_budget[k] = 4;
        dout_block[k] = 1;
      end
      traffic_on = 1;
      wait_scripts(200);
      drain(300);
      for (int k = 0; k < NS; k++) begin
        din_rate[k] = 0;
        din_budget[k] = -1;
        if (dout_block[k]) fail($sformatf("stop %0d: cl_dout_valid never rose in the bounce census", k));
        dout_block[k] = 0;
        if (seen_bounced[k] - bounced0[k] != 1)
          fail($sformatf("stop %0d: %0d of 4 %s flits delivered with the bounced bit, expected 1",
                         k, seen_bounced[k] - bounced0[k], ccw ? "ccw" : "cw"));
        if (seen_reserved[k] != reserved0[k])
          fail($sformatf("stop %0d: flit delivered with the reserved bit in the bounce census", k));
      end
    end
  endtask

  // Each stop streams two stops on in one direction and, in the other, is a
  // victim whose slots all carry its neighbour's stream. The victim's single
  // flit must mark a slot after DATA_WAIT and inject within two laps. A
  // victim flit leaves a gap in its own stop's stream, so even and odd
  // stops send theirs a bound apart to keep the gaps from feeding victims.
  task automatic starve_rounds();
    for (int round = 0; round < 2; round++) begin
      int reserved0 [NS];
      for (int k = 0; k < NS; k++) begin
        reserved0[k] = seen_reserved[k];
        dest_list[k][0] = wrap((k % 2 == round) ? k - 2 : k + 2);
        dest_count[k] = 1;
        dest_turn[k] = 0;
        din_rate[k] = 1000;
      end
      dt_limit = DATA_WAIT + 2 * LAP + 24;
      traffic_on = 1;
      repeat (40) @(posedge ring_clk);
      for (int half = 0; half < 2; half++) begin
        for (int k = half; k < NS; k += 2) force_dest[k] = wrap((k % 2 == round) ? k + 1 : k - 1);
        wait_scripts(100);
        repeat (DATA_WAIT + 2 * LAP + 50) @(posedge ring_clk);
      end
      for (int k = 0; k < NS; k++) din_rate[k] = 0;
      drain(1000);
      for (int k = 0; k < NS; k++)
        if (seen_reserved[k] - reserved0[k] != 1)
          fail($sformatf("stop %0d: %0d stream flits delivered with the reserved bit in starve round %0d, expected 1",
                         k, seen_reserved[k] - reserved0[k], round));
    end
    dt_limit = 3000;
  endtask

  // Every other stop streams two stops on clockwise, so the stops between
  // are victims whose CW slots all carry a stream. Two flits fill a victim's
  // CW queue, and while they wait for a mark the victim sends single CCW
  // flits two stops back. Each passes the pin register at once, so
  // cl_din_ready must rise in the cycle after every low one.
  task automatic ready_rounds();
    for (int round = 0; round < 2; round++) begin
      int owed;
      owed = ready_owed_pin;
      for (int k = 0; k < NS; k++)
        if (k % 2 != round) begin
          dest_list[k][0] = wrap(k + 2);
          dest_count[k] = 1;
          dest_turn[k] = 0;
          din_rate[k] = 1000;
        end
      traffic_on = 1;
      repeat (40) @(posedge ring_clk);
      for (int n = 0; n < 2; n++) begin
        for (int k = round; k < NS; k += 2) force_dest[k] = wrap(k + 1);
        wait_scripts(100);
      end
      for (int n = 0; n < 3; n++) begin
        repeat (6) @(posedge ring_clk);
        for (int k = round; k < NS; k += 2) force_dest[k] = wrap(k - 2);
        wait_scripts(100);
      end
      for (int k = 0; k < NS; k++) din_rate[k] = 0;
      drain(1000);
      if (ready_owed_pin == owed)
        fail($sformatf("ready round %0d: no victim was owed a rise of cl_din_ready after a low cycle", round));
    end
  endtask

  // Filter counters of every stop, credits of every txn, and the data path
  // under bounces and starvation.
  task automatic test_sweep();
    watchdog = cycle + 40000;
    list_counters(1'b0);

    // a ring reset clears the counters
    report_pass(1'b0, 1);
    @(posedge ring_clk);
    #0.2;
    ring_reset_begin();
    repeat (16) @(posedge ring_clk);
    #0.2;
    ring_reset_end(1'b0);
    repeat (WAKE_LIMIT + 4) @(posedge ring_clk);

    fork
      for (int k = 0; k < NS; k++) write_control(k, 32'h0);
      begin
        bounce_census();
        starve_rounds();
        ready_rounds();
        for (int k = 0; k < NS; k++) ru_step[k] = 0;
        traffic_on = 1;
        wait_scripts(1000);
        drain(2000);
      end
    join
    probe_pass(0);

    // one fill, back to zero, an eviction at zero, two fills and an eviction
    report_pass(1'b0, 1);
    probe_pass(1);
    report_pass(1'b1, 1);
    probe_pass(2);
    report_pass(1'b1, 1);
    probe_pass(3);
    report_pass(1'b0, 2);
    report_pass(1'b1, 1);
    probe_pass(4);

    // a count of 32 reaches bit 5 of every counter
    report_pass(1'b0, 31);
    probe_pass(5);

    // one counter of each bank up to 254 and back to 0
    list_counters(1'b1);
    report_pass(1'b0, 222);
    probe_pass(6);
    report_pass(1'b1, 253);
    probe_pass(7);
    report_pass(1'b1, 1);
    probe_pass(0);

    // The underflow bit is cleared before the same counters saturate, so
    // that an eviction at 255 that raised it would be seen. Each counter is
    // filled and evicted 256 times, once more than 255 needs to reach 0,
    // and must still deliver.
    for (int k = 0; k < NS; k++) begin
      reg_expect(tile_addr(k, TREG_ERROR), 32'h11, $sformatf("ERROR of stop %0d before saturation", k));
      reg_write(tile_addr(k, TREG_ERROR), 32'h1 << ibis_ref_pkg::ERROR_EVICT_UNDERFLOW);
    end
    report_pass(1'b0, 256);
    probe_pass(1);
    report_pass(1'b1, 256);
    probe_pass(2);

    for (int k = 0; k < NS; k++) begin
      reg_expect(tile_addr(k, TREG_BOUNCES), 32'h2, $sformatf("BOUNCES of stop %0d", k));
      reg_expect(tile_addr(k, TREG_ERROR), 32'h10, $sformatf("ERROR of stop %0d", k));
    end
    reg_expect(top_addr(OREG_ERROR), 32'h0, "OP_ERROR");

    // a ring reset clears a saturated counter
    @(posedge ring_clk);
    #0.2;
    ring_reset_begin();
    repeat (16) @(posedge ring_clk);
    #0.2;
    ring_reset_end(1'b0);
    repeat (WAKE_LIMIT + 4) @(posedge ring_clk);
    for (int k = 0; k < NS; k++) write_control(k, 32'h0);
    probe_pass(3);
  endtask

  // Bench model check before the probes
  function automatic void expect_saturated(input string when);
    int short;
    short = 0;
    for (int n = 0; n < rs_len; n++)
      for (int k = 0; k < NS; k++)
        if (cm_val[k][bank_of(rs_list[n])][index_of(rs_list[n])] != 255) short++;
    if (short != 0) fail($sformatf("bench: %0d counters not at 255 %s", short, when));
  endfunction

  // Every counter of the given banks at every stop is filled 256 times, once
  // more than 255 needs, and then evicted 255 times, enough to bring a
  // counter that left 255 back to 0. A counter that wraps on a fill or steps
  // down on an eviction then reads 0 at the probes. Two probe passes follow
  // each phase, so every counter is judged at all eight stops. The filter
  // hash does not depend on the stop, so one probe judges the same counter at
  // seven. A bank takes about 38,000 cycles, so the banks can be run apart.
  task automatic test_saturate(input int first_bank, input int last_bank);
    int kept;
    watchdog = cycle + (last_bank - first_bank + 1) * FILTER_COUNTERS * 2 * 256 + 20000;
    traffic_on = 0;
    set_idle_policy();

    // counters of the chosen banks
    list_counters(1'b0);
    kept = 0;
    for (int n = 0; n < rs_len; n++)
      if (bank_of(rs_list[n]) >= first_bank && bank_of(rs_list[n]) <= last_bank) begin
        rs_list[kept] = rs_list[n];
        kept++;
      end
    rs_len = kept;

    // counters cleared
    @(posedge ring_clk);
    #0.2;
    ring_reset_begin();
    repeat (16) @(posedge ring_clk);
    #0.2;
    ring_reset_end(1'b0);
    repeat (WAKE_LIMIT + 4) @(posedge ring_clk);

    // fills while forward_all is cleared
    fork
      for (int k = 0; k < NS; k++) begin
        write_control(k, 32'h0);
        reg_write(tile_addr(k, TREG_ERROR), ibis_ref_pkg::ERROR_MASK);
      end
      report_pass(1'b0, 256);
    join
    expect_saturated("after the fills");
    probe_pass(0);
    probe_pass(1);

    // evictions
    report_pass(1'b1, 255);
    expect_saturated("after the evictions");
    probe_pass(2);
    probe_pass(3);

    // An eviction that found 0 would have set evict_underflow
    for (int k = 0; k < NS; k++)
      reg_expect(tile_addr(k, TREG_ERROR), 32'h0, $sformatf("ERROR of stop %0d after saturation", k));
  endtask

  // The two closing halves of 3 stages each, which a flit between stops 7
  // and 0 passes
  localparam int CLOSING = 6;

  // A CW flit and a CCW flit that reach a stop in one cycle with one
  // ejection entry free tie, and the directions take turns at winning, CW
  // first after reset. Stop x takes a CW flit from its west neighbour and,
  // one cycle later, a CW flit from the west and a CCW flit from the east
  // together. The first flit still holds its entry in that cycle, so the
  // pair ties and the loser bounces once. Stops 0, 1, 4 and 5 take their
  // ties first and stops 2, 3, 6 and 7 next, so that every stop sends for
  // one tie at a time.
  localparam int TIE_ROUNDS = 4;

  task automatic test_eject_ties();
    watchdog = cycle + TIE_ROUNDS * 1000 + 2000;
    traffic_on = 0;
    set_idle_policy();

    // tie turn back to CW
    @(posedge ring_clk);
    #0.2;
    ring_reset_begin();
    repeat (16) @(posedge ring_clk);
    #0.2;
    ring_reset_end(1'b0);
    repeat (WAKE_LIMIT + 4) @(posedge ring_clk);

    for (int round = 0; round < TIE_ROUNDS; round++)
      for (int group = 0; group < 2; group++) begin
        int start;
        int cw_before  [NS];
        int ccw_before [NS];
        start = cycle + CLOSING + 4;
        for (int x = 0; x < NS; x++)
          if ((x / 2) % 2 == group) begin
            int west, east;
            west = wrap(x - 1);
            east = wrap(x + 1);
            cw_before[x]  = bounced_from[west][x];
            ccw_before[x] = bounced_from[east][x];
            burst_dest[west] = x;
            burst_at[west]   = start - ((x == 0) ? CLOSING : 0);
            burst_left[west] = 2;
            burst_dest[east] = x;
            burst_at[east]   = start + 1 - ((x == NS - 1) ? CLOSING : 0);
            burst_left[east] = 1;
          end
        wait_scripts(100);
        drain(300);

        // the CCW flit loses the first tie
        for (int x = 0; x < NS; x++)
          if ((x / 2) % 2 == group) begin
            int cw_lost, ccw_lost;
            cw_lost  = bounced_from[wrap(x - 1)][x] - cw_before[x];
            ccw_lost = bounced_from[wrap(x + 1)][x] - ccw_before[x];
            if (cw_lost != round % 2 || ccw_lost != 1 - round % 2)
              fail($sformatf("stop %0d: tie %0d bounced %0d CW and %0d CCW flits, expected the %s flit to lose",
                             x, round + 1, cw_lost, ccw_lost, (round % 2 == 0) ? "CCW" : "CW"));
          end
      end
  endtask

  // A flit that waits fewer than DATA_WAIT cycles for a slot marks none.
  // Each stop streams MARK_BURST flits two stops on in one direction, and
  // while its neighbour's stream fills every slot that passes, it sends one
  // flit to the neighbour on the other side, which waits for the stream's
  // end. Even stops send theirs first and odd stops 12 cycles later, when the
  // slot that an even stop's own flit left free in its stream has passed. A
  // stream between stops 7 and 0 passes the closing halves first, so the
  // flit that waits for it is sent that much later. Four rounds send every
  // stop's flit through both entries of both of its queues.
  localparam int MARK_BURST = 24;
  localparam int MARK_HELD  = 4;

  task automatic test_mark_wait();
    int idle [NS][2];
    int shortest, longest;
    watchdog = cycle + 6000;
    traffic_on = 0;
    set_idle_policy();

    // idle latency to each neighbour
    for (int side = 0; side < 2; side++) begin
      for (int k = 0; k < NS; k++) force_dest[k] = wrap(side ? k - 1 : k + 1);
      wait_scripts(100);
      drain(300);
      for (int k = 0; k < NS; k++) idle[k][side] = latency_from[k][wrap(side ? k - 1 : k + 1)];
    end

    shortest = NEVER;
    longest = 0;
    for (int round = 0; round < 4; round++) begin
      int reserved0 [NS];
      for (int k = 0; k < NS; k++) begin
        bit crosses;
        reserved0[k] = seen_reserved[k];
        dest_list[k][0] = wrap((k % 2 == round % 2) ? k - 2 : k + 2);
        dest_count[k] = 1;
        dest_turn[k] = 0;
        din_rate[k] = 1000;
        din_budget[k] = MARK_BURST;
        crosses = (k == 0 || k == NS - 1) && round % 2 == 0;
        burst_dest[k] = wrap((k % 2 == round % 2) ? k + 1 : k - 1);
        burst_at[k] = cycle + 10 + 12 * (k % 2) + (crosses ? CLOSING : 0);
        burst_left[k] = 1;
      end
      traffic_on = 1;
      wait_scripts(200);
      for (int k = 0; k < NS; k++) din_rate[k] = 0;
      drain(300);

      // every flit held up and none marked
      for (int k = 0; k < NS; k++) begin
        int held_for;
        held_for = latency_from[k][burst_dest[k]] - idle[k][(k % 2 == round % 2) ? 0 : 1];
        if (held_for < shortest) shortest = held_for;
        if (held_for > longest) longest = held_for;
        if (held_for < MARK_HELD)
          fail($sformatf("stop %0d: flit to stop %0d held up %0d cycles in mark round %0d, expected %0d or more",
                         k, burst_dest[k], held_for, round, MARK_HELD));
        if (seen_reserved[k] != reserved0[k])
          fail($sformatf("stop %0d: %0d flits delivered with the reserved bit in mark round %0d, expected none",
                         k, seen_reserved[k] - reserved0[k], round));
        din_budget[k] = -1;
      end
    end
    $display("NOTE flits behind a stream were held up %0d to %0d cycles", shortest, longest);
  endtask

  // Counters of every bank, one bank after the other
  task automatic list_by_bank();
    rs_len = 0;
    for (int b = 0; b < FILTER_BANKS; b++)
      for (int i = 0; i < FILTER_COUNTERS; i++) begin
        rs_list[rs_len] = ibis_ref_pkg::filter_region(b, i);
        rs_len++;
      end
  endtask

  localparam int STEP_FILLS = 9;

  // Every counter of every bank at every stop is filled STEP_FILLS times and
  // evicted as often, so each count steps down from 9 through every value
  // to 0. It must read nonzero at 1 and zero at the end.
  //
  // Fills go to the banks in turn and evictions one bank at a time. A bank's
  // update register then keeps the index of each fill for 4 cycles and that
  // of each eviction for 1, so a counter that steps while its index is only
  // held there, without a report, ends above 0. The last index of each bank
  // stays held through the pause after the fills, which is long enough to
  // take such a counter to 255. A counter that steps on the other counters'
  // reports of its bank reaches 255 within the fills as well.
  task automatic test_filter_steps();
    watchdog = cycle + 2 * STEP_FILLS * SWEEP_SIZE + 8000;
    traffic_on = 0;
    set_idle_policy();

    // counters cleared
    @(posedge ring_clk);
    #0.2;
    ring_reset_begin();
    repeat (16) @(posedge ring_clk);
    #0.2;
    ring_reset_end(1'b0);
    repeat (WAKE_LIMIT + 4) @(posedge ring_clk);

    // fills, banks in turn
    list_counters(1'b0);
    fork
      for (int k = 0; k < NS; k++) begin
        write_control(k, 32'h0);
        reg_write(tile_addr(k, TREG_ERROR), ibis_ref_pkg::ERROR_MASK);
      end
      report_pass(1'b0, STEP_FILLS);
    join
    repeat (256) @(posedge ring_clk);

    // evictions bank by bank, judged at 1 and at 0
    list_by_bank();
    report_pass(1'b1, STEP_FILLS - 1);
    probe_pass(0);
    probe_pass(1);
    report_pass(1'b1, 1);
    probe_pass(2);
    probe_pass(3);

    // An eviction that found 0 would have set evict_underflow
    for (int k = 0; k < NS; k++)
      reg_expect(tile_addr(k, TREG_ERROR), 32'h0, $sformatf("ERROR of stop %0d after the counter steps", k));
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload":         test_workload();
      "random":           test_random();
      "collide":          test_collide();
      "registers":        test_registers();
      "ring_reset":       test_ring_reset();
      "reg_reset":        test_reg_reset();
      "both_reset":       test_both_reset();
      "ring_reset_sweep": test_ring_reset_sweep();
      "both_reset_sweep": test_both_reset_sweep();
      "bounce":           test_bounce();
      "hog":              test_hog();
      "sweep":            test_sweep();
      "saturate":         test_saturate(0, FILTER_BANKS - 1);
      "saturate_bank0":   test_saturate(0, 0);
      "saturate_bank1":   test_saturate(1, 1);
      "saturate_bank2":   test_saturate(2, 2);
      "saturate_bank3":   test_saturate(3, 3);
      "filter_steps":     test_filter_steps();
      "eject_ties":       test_eject_ties();
      "mark_wait":        test_mark_wait();
      default:            fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (rng == 0) rng = 32'h1;
    for (int k = 0; k < NS; k++) begin
      req_vld[k] = 0;
      din_vld[k] = 0;
      rsp_vld[k] = 0;
      rpt_vld[k] = 0;
      snp_rdy[k] = 0;
      dout_rdy[k] = 0;
    end
    $display("NOTE test %s seed %0d ring period %0.3f ns", test_name, seed, period_ns);
    start_run();

    // +test= takes a list of tests, separated by commas and run in order
    begin
      string rest;
      rest = test_name;
      if (rest.len() == 0) fail("no test named");
      while (rest.len() > 0) begin
        int comma;
        comma = rest.len();
        for (int i = rest.len() - 1; i >= 0; i--) if (rest[i] == ",") comma = i;
        run_test(rest.substr(0, comma - 1));
        rest = (comma < rest.len()) ? rest.substr(comma + 1, rest.len() - 1) : "";
      end
    end
    finish_run();
  end

endmodule
