// ============================================================================
// ibis_tile_tb.sv : self-checking testbench of one snoop stop
// ============================================================================

`timescale 1ns / 1ps

module ibis_tile_tb;

  import ibis_pkg::*;
  import ibis_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Ring geometry seen from the stop
  // ---------------------------------------------------------------------------
  localparam int CW  = 0;
  localparam int CCW = 1;
  localparam int HISTORY = 64;
  localparam int LAP_REST = 27;          // seven other stops and both closing halves
  localparam int WATCHDOG_CYCLES = 30000;
  localparam int FILTER_WATCHDOG_CYCLES = 400000;   // the counter sweep

  // ---------------------------------------------------------------------------
  // Clock, reset and pins
  // ---------------------------------------------------------------------------
  logic ring_clk = 1'b0;
  logic ring_rst_n;
  logic [2:0] stop_id;
  logic scan_en, test_mode;
  logic [7:0] scan_in, scan_out;

  logic [REQ_W-1:0]  cw_in_req,  cw_out_req,  ccw_in_req,  ccw_out_req;
  logic              cw_in_req_valid, cw_out_req_valid, ccw_in_req_valid, ccw_out_req_valid;
  logic [DATA_W-1:0] cw_in_data, cw_out_data, ccw_in_data, ccw_out_data;
  logic              cw_in_data_valid, cw_out_data_valid, ccw_in_data_valid, ccw_out_data_valid;
  logic [SNP_W-1:0]  cw_in_snp, cw_out_snp;
  logic              cw_in_snp_valid, cw_out_snp_valid;
  logic [SLOT_W-1:0] cw_in_slot, cw_out_slot;
  logic              cw_in_slot_valid, cw_out_slot_valid;

  logic [REQ_W-1:0]  cl_req;
  logic              cl_req_valid, cl_req_ready;
  logic [DATA_W-1:0] cl_din, cl_dout;
  logic              cl_din_valid, cl_din_ready, cl_dout_valid, cl_dout_ready;
  logic [SNP_W-1:0]  cl_snp;
  logic              cl_snp_valid, cl_snp_ready;
  logic [RSP_W-1:0]  cl_rsp;
  logic              cl_rsp_valid, cl_rsp_ready;
  logic [RPT_W-1:0]  cl_rpt;
  logic              cl_rpt_valid, cl_rpt_ready;
  logic [7:0]        rn_in_data, rn_out_data;
  logic              rn_in_valid, rn_out_valid;

  ibis_tile dut (.*);

  real period_ns;
  int watchdog_cycles;

  function automatic int cycle_limit(input string name);
    return (name == "filter") ? FILTER_WATCHDOG_CYCLES : WATCHDOG_CYCLES;
  endfunction

  // +test= takes one name or a list separated by commas
  function automatic void read_test_names(output string names [$]);
    string list;
    int from;
    if (!$value$plusargs("test=%s", list)) list = "random";
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  initial begin
    string names [$];
    int limit;
    read_test_names(names);
    limit = 0;
    foreach (names[i]) limit += cycle_limit(names[i]) + 100;
    period_ns = 0.714;
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    ring_clk = 1'b0;
    fork
      forever #(period_ns / 2.0) ring_clk = ~ring_clk;
      begin
        #(period_ns * limit);
        $display("BENCH FAIL watchdog: clock stopped or run hung");
        $finish;
      end
    join
  end

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------
  string test_name;
  bit debug;
  int max_fails;
  int seed;
  int cyc;
  int cycle_base;                        // steps of the earlier tests in the list

  // Left at its initial zero, because the sign-off's simulator folded an
  // explicit clear into the final count as a constant.
  int total_cycles;
  int fails;
  int test_fails_from;
  event step_done;

  logic [2:0] S;                         // this stop
  int req_dir, comp_dir;                 // request and completion directions
  int req_to_op, slot_to_op, op_to_comp;

  int reset_start, reset_length;
  int judge_from;                        // first cycle whose outputs are judged
  int ready_high_from;                   // first cycle rpt and rsp ready must be high
  int ring_quiet_until;                  // ring inputs are held empty up to here

  // ---------------------------------------------------------------------------
  // Pseudo-random source
  // ---------------------------------------------------------------------------
  longint unsigned rng;

  function automatic int unsigned rnd();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[40:9];
  endfunction

  function automatic bit chance(input int per_mille);
    return (rnd() % 1000) < per_mille;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic logic [95:0] rnd96();
    logic [95:0] v;
    v[31:0]  = rnd();
    v[63:32] = rnd();
    v[95:64] = rnd();
    return v;
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] d;
    for (int i = 0; i < 8; i++) d[i*32 +: 32] = rnd();
    return d;
  endfunction

  function automatic logic [2:0] other_stop();
    return S + 3'(pick(1, 7));
  endfunction

  // ---------------------------------------------------------------------------
  // Failure reporting
  // ---------------------------------------------------------------------------
  function automatic void fail(input string message);
    fails++;
    $display("BENCH FAIL cycle %0d: %s", cyc, message);
    if (fails >= max_fails) begin
      $display("BENCH FAIL %0d failures, run stopped", fails);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic settings (per mille unless named otherwise)
  // ---------------------------------------------------------------------------
  bit virus;
  bit op_enable;
  int p_foreign, p_own, p_hot;
  int own_spacing, last_own_issue;       // the ordering point serves eight stops
  int p_req, p_din, p_rpt;
  int p_req_pass, p_comp_pass, p_hole_pass;
  int p_data_me [2], p_data_pass [2];
  int p_other_mark;
  int p_up_bits, p_up_retry, p_down_retry;
  int p_txn_reuse, p_self_flit, p_underflow, p_bogus_answer, p_answer_retry;
  int snp_ready_mode;                    // 0 always, 1 conforming stalls, 2 rule broken
  int p_snp_stall;
  int dout_ready_mode;                   // 0 always, 1 stalls up to the rule, 2 directed
  bit dout_hold;                         // cl_dout_ready low in directed mode
  int answer_min, answer_max;
  bit allow_overflow;                    // cluster breaks the snoop-port rule
  bit conforming;                        // completion delivery bound is judged
  bit require_marks, require_holes;
  int din_dest_mode;                     // 0 random near, 1 alternate, 2 clockwise, 3 counterclockwise
  int stall_low_run;
  bit snp_hold;                          // cl_snp_ready held low by a directed step
  int data_pair_at;                      // cycle in which both directions bring a flit here
  int data_here_at [2];                  // cycle in which one direction brings a directed flit here
  int data_here_id [2];
  int data_here_count;
  logic [8:0] data_here_header [2];      // src, kind and txn of the last directed flit
  int repeat_header_dir;                 // direction whose next directed flit takes repeat_header
  logic [8:0] repeat_header;
  int other_mark_from [2];               // passing flits filled in these cycles carry another stop's mark
  int other_mark_to [2];

  // ---------------------------------------------------------------------------
  // Input history
  // ---------------------------------------------------------------------------
  logic              h_req_v  [2][HISTORY];
  logic [REQ_W-1:0]  h_req_f  [2][HISTORY];
  logic              h_data_v [2][HISTORY];
  logic [DATA_W-1:0] h_data_f [2][HISTORY];
  bit                h_data_om[2][HISTORY];  // slot marked by another stop
  bit                h_dout_v [HISTORY];
  logic              h_snp_v  [HISTORY];
  logic [SNP_W-1:0]  h_snp_f  [HISTORY];
  logic              h_slot_v [HISTORY];
  logic [SLOT_W-1:0] h_slot_f [HISTORY];
  logic              h_rn_v   [HISTORY];
  logic [7:0]        h_rn_d   [HISTORY];
  int                h_rn_pos [HISTORY];
  int                h_rn_pkt [HISTORY];

  // Data slots travelling through the rest of the ring
  logic              lap_v  [2][HISTORY];
  logic [DATA_W-1:0] lap_f  [2][HISTORY];
  bit                lap_om [2][HISTORY];

  function automatic int hx(input int c);
    return ((c % HISTORY) + HISTORY) % HISTORY;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference state: filter, control, errors, counters
  // ---------------------------------------------------------------------------
  filter_model filter;
  bit forward_all, gate_force_on;
  int control_write_cycle;
  int err_event [ERROR_BITS];
  int err_clear [ERROR_BITS];

  localparam int K_SNOOPS = 0, K_COMPLETIONS = 1, K_RETRIES_MIN = 2, K_RETRIES_MAX = 3,
                 K_BOUNCES = 4, K_HOLES = 5, K_COUNTERS = 6;
  int unsigned count [K_COUNTERS];
  int unsigned count_hist [K_COUNTERS][HISTORY];

  function automatic void error_event(input int bit_index, input int when);
    if (err_event[bit_index] < when) err_event[bit_index] = when;
  endfunction

  // ---------------------------------------------------------------------------
  // Snoops issued by the ordering point, by tag
  // ---------------------------------------------------------------------------
  typedef struct packed {
    bit live;
    bit own;
    bit hit;
    bit answered;
    bit freed;
    bit shown;
    bit late;
    bit overflowed;
    int c;
    logic [SNP_W-1:0] flit;
    logic [15:0] copy;
    logic [15:0] resp;
  } snoop_rec_t;
  snoop_rec_t rec [256];
  logic [7:0] next_tag;
  int hit_fifo [$];

  typedef struct packed {
    int due;
    logic [7:0] tag;
    logic [15:0] resp;
  } slot_t;
  slot_t slot_q [$];
  slot_t op_return_q [$];

  typedef struct packed {
    int due;
    logic [3:0] txn;
    logic [3:0] opcode;
    logic [2:0] replays;
    logic [47:6] line;
  } own_req_t;
  own_req_t op_own_q [$];
  own_req_t op_replay_q [$];
  int op_hole_q [$];

  typedef struct packed {
    int kind;                            // 0 empty issue, 1 foreign snoop
    logic [47:6] line;
  } directed_t;
  directed_t directed_q [$];

  // ---------------------------------------------------------------------------
  // Own requests, credits, completions and order bits
  // ---------------------------------------------------------------------------
  bit txn_busy [16];
  int txn_free_at [16];
  typedef struct packed {
    int accepted;
    logic [REQ_W-1:0] flit;
  } req_exp_t;
  req_exp_t req_expect [$];

  typedef struct packed {
    int due;
    logic [REQ_W-1:0] flit;
  } comp_t;
  comp_t comp_sched [$];
  comp_t comp_pend [$];                  // due holds the arrival cycle

  // Completion buffer seen from the pins. A completion is in it from cycle 2
  // after its ring-in cycle until it is loaded into cl_snp, and left holds
  // the first cycle in which it is on cl_snp.
  typedef struct packed {
    int entered;
    int left;
  } buffered_t;
  buffered_t buffered [$];
  int buffer_left_at;                    // left of the last entry dropped
  int bound_from [16];                   // start of the delivery bound, by txn
  typedef struct packed {
    int since;                           // cycle in which the head became the head
    int waited;
    bit popped;                          // the one before it left, not an empty buffer
  } hole_rec_t;
  hole_rec_t hole_log [$];

  logic [15:0] order_now;
  logic [15:0] order_clear;
  logic [15:0] own_seen;                 // own snoops on the pins in this cycle
  logic [15:0] own_seen_delayed;
  int hole_sent_at;
  bit hole_in_flight;
  int and_cases, own_first_cases;
  int seen_hits, seen_misses, seen_marks, seen_ejects, seen_injects, seen_requests;

  // ---------------------------------------------------------------------------
  // Data flits
  // ---------------------------------------------------------------------------
  typedef struct packed {
    int accepted;
    logic [DATA_W-1:0] flit;
  } inj_exp_t;
  inj_exp_t inj_expect [2][$];

  typedef struct packed {
    int ejected;
    logic [DATA_W-1:0] flit;
  } dout_exp_t;
  dout_exp_t dout_pend [$];

  int marks [2];
  int last_mark [2];
  int bounced_in_flight;
  int last_bounced_eject;
  int last_second_bounce;
  int bounce_count [int];
  int flit_bounced_at [int];             // last decision cycle, by payload serial
  int flit_ejected_at [int];
  int max_laps;
  int unsigned serial;
  int unsigned din_count;
  int unsigned rpt_count;
  typedef struct packed {
    int ejected;
    int delivered;
  } delivery_t;
  delivery_t recent_dout [$];

  // Data input port. An injection shows on the ring-out pins two cycles
  // late, so the pin register and queues are followed two cycles behind.
  localparam int OWN_STOP = 2;           // route of a flit addressed to this stop
  bit port_taken [HISTORY];
  int port_route [HISTORY];
  bit port_ready [HISTORY];
  bit injected [2][HISTORY];
  bit pin_full;
  int pin_route;
  int queue_flits [2];
  int port_from;                         // first cycle after the last reset
  int port_judged, port_low, port_full;

  // ---------------------------------------------------------------------------
  // Cluster agent state
  // ---------------------------------------------------------------------------
  bit req_held, din_held, rpt_held, rsp_held;
  bit rpt_pending;
  logic [RPT_W-1:0] rpt_next;
  bit req_pending;
  logic [3:0] req_txn_next;
  int stall_used;
  int dout_low_run;
  typedef struct packed {
    int due;
    logic [RSP_W-1:0] answer;
  } answer_t;
  answer_t answer_q [$];
  int last_answer_due;
  logic [SNP_W-1:0] snp_prev;
  logic snp_prev_valid, snp_prev_ready;
  logic [DATA_W-1:0] dout_prev;
  logic dout_prev_valid, dout_prev_ready;
  int snp_ready_since;
  int last_snoop_transfer;

  logic [35:0] hot [$];
  logic [35:0] cold [$];
  logic [35:0] sweep_region [$];

  // ---------------------------------------------------------------------------
  // Register master
  // ---------------------------------------------------------------------------
  typedef struct packed {
    bit write;
    logic [2:0] stop;
    logic [7:0] index;
    logic [31:0] data;
    int sent_at;
    logic [31:0] value;
    bit done;
  } reg_pkt_t;
  reg_pkt_t pkt [$];
  int pkt_next;                          // next packet to send
  int pkt_pos;                           // byte being sent, -1 between packets
  int pkt_gap;

  // ---------------------------------------------------------------------------
  // Workload figures
  // ---------------------------------------------------------------------------
  int window_start, window_end;
  int win_snp, win_din, win_dout, win_cw, win_ccw;

  // Virus clauses over the same window
  localparam int PAYLOAD_BUSES = 6;      // cw and ccw in and out, cl_din, cl_dout
  string virus_fault;
  int first_issue;
  int win_snp_slots, win_slot_slots, win_empty_issues, win_holes;
  int win_foreign, win_counter_hits, win_forced;
  int win_delivered, win_rsp, win_rpt, win_req, win_req_idle;
  int win_flips [PAYLOAD_BUSES];
  logic [255:0] payload_last [PAYLOAD_BUSES];
  bit answer_counted [256];

  // =========================================================================
  // Helpers
  // =========================================================================
  function automatic bit in_window();
    return cyc >= window_start && cyc < window_end;
  endfunction

  // Virus payload by source and direction. CW flits from even stops and CCW
  // flits from odd stops carry 0x55, the others 0xAA. A link carries the
  // flits of two neighbouring stops in turn, so every payload bit toggles in
  // every cycle. The constant_data fault gives each direction one pattern.
  function automatic logic [255:0] virus_payload(input logic [2:0] src, input int d);
    if (virus_fault == "constant_data") return (d == CW) ? {32{8'h55}} : {32{8'haa}};
    return ((d == CW) == !src[0]) ? {32{8'h55}} : {32{8'haa}};
  endfunction

  function automatic logic [35:0] random_region();
    logic [95:0] v;
    v = rnd96();
    return v[35:0];
  endfunction

  function automatic logic [47:6] line_of(input logic [35:0] region);
    return {region, 6'(rnd())};
  endfunction

  function automatic bit slot_is_hot(input logic [35:0] region);
    foreach (hot[i]) if (filter_slot(hot[i]) == filter_slot(region)) return 1;
    return 0;
  endfunction

  function automatic int credits_free();
    int n;
    n = 0;
    for (int i = 0; i < REQ_CREDITS; i++) if (!txn_busy[i] && txn_free_at[i] <= cyc) n++;
    return n;
  endfunction

  // Flits in the ejection queue or port register during cycle c
  function automatic int ejection_occupancy(input int c);
    int n;
    n = 0;
    foreach (dout_pend[i]) if (dout_pend[i].ejected < c) n++;
    foreach (recent_dout[i]) if (recent_dout[i].ejected < c && recent_dout[i].delivered >= c) n++;
    return n;
  endfunction

  function automatic int long_waiting(input int d);
    int n;
    n = 0;
    foreach (inj_expect[d][i]) if (cyc - inj_expect[d][i].accepted >= DATA_WAIT) n++;
    return n;
  endfunction

  function automatic int oldest_waiting(input int d);
    return inj_expect[d].size() ? inj_expect[d][0].accepted : 1 << 30;
  endfunction

  // First cycle at the head for the completion that is the head in cycle
  // c, or -1 with the buffer empty. A completion becomes the head when it
  // enters an empty buffer or when the one before it leaves.
  function automatic int head_since(input int c, output bit popped);
    int previous;
    previous = buffer_left_at;
    popped = 0;
    foreach (buffered[i]) begin
      if (buffered[i].entered <= c && buffered[i].left > c) begin
        popped = previous > buffered[i].entered;
        return popped ? previous : buffered[i].entered;
      end
      previous = buffered[i].left;
    end
    return -1;
  endfunction

  // Oldest completion leaves the buffer. Returns the cycle in which it
  // became the head.
  function automatic int leave_buffer();
    int previous;
    previous = buffer_left_at;
    foreach (buffered[i]) begin
      if (buffered[i].left == 1 << 30) begin
        buffered[i].left = cyc;
        return (previous > buffered[i].entered) ? previous : buffered[i].entered;
      end
      previous = buffered[i].left;
    end
    fail("bench: completion loaded into cl_snp from an empty buffer");
    return cyc;
  endfunction

  // =========================================================================
  // Model reset, used at every ring reset
  // =========================================================================
  function automatic void model_reset();
    filter.clear();
    forward_all = 1;
    gate_force_on = 0;
    foreach (err_event[b]) begin err_event[b] = -1000; err_clear[b] = -500; end
    foreach (count[k]) count[k] = 0;
    foreach (rec[i]) rec[i] = '0;
    hit_fifo.delete();
    slot_q.delete();
    op_return_q.delete();
    op_own_q.delete();
    op_replay_q.delete();
    op_hole_q.delete();
    directed_q.delete();
    foreach (txn_busy[i]) begin txn_busy[i] = 0; txn_free_at[i] = 0; end
    req_expect.delete();
    comp_sched.delete();
    comp_pend.delete();
    buffered.delete();
    buffer_left_at = -1000;
    order_now = '0;
    order_clear = '0;
    own_seen = '0;
    own_seen_delayed = '0;
    hole_in_flight = 0;
    hole_sent_at = -1000;
    for (int d = 0; d < 2; d++) begin
      inj_expect[d].delete();
      marks[d] = 0;
      last_mark[d] = -1000;
      for (int i = 0; i < HISTORY; i++) begin
        lap_v[d][i] = 0; lap_f[d][i] = '0; lap_om[d][i] = 0;
      end
    end
    dout_pend.delete();
    recent_dout.delete();
    bounced_in_flight = 0;
    last_bounced_eject = -1000;
    last_second_bounce = -1000;
    bounce_count.delete();
    answer_q.delete();
    last_answer_due = 0;
    stall_used = 0;
    dout_low_run = 0;
    last_snoop_transfer = -1000;
  endfunction

  // =========================================================================
  // Data input port
  // =========================================================================
  // Cycle t = cyc - 2 is stepped once its injections are known, and
  // cl_din_ready of cycle t + 1 is judged against the state it leaves.
  function automatic void follow_data_input();
    int t;
    bit pin_next, ready_expected;
    int queue_next [2];
    t = cyc - 2;
    if (t < port_from) return;
    if (t == port_from) begin
      pin_full = 0;
      queue_flits[CW] = 0;
      queue_flits[CCW] = 0;
    end

    // Injections
    for (int d = 0; d < 2; d++) begin
      queue_next[d] = queue_flits[d];
      if (injected[d][hx(t)]) begin
        if (queue_flits[d] == 0)
          fail($sformatf("flit injected in cycle %0d from the empty %s queue", t, d == CW ? "CW" : "CCW"));
        else queue_next[d]--;
      end
    end

    // Pin register
    pin_next = pin_full;
    if (pin_full && pin_route == OWN_STOP) pin_next = 0;
    else if (pin_full && (queue_flits[pin_route] < DATA_QUEUE || injected[pin_route][hx(t)])) begin
      pin_next = 0;
      queue_next[pin_route]++;
    end
    if (port_taken[hx(t)]) begin
      pin_next = 1;
      pin_route = port_route[hx(t)];
    end

    ready_expected = (queue_next[CW] < DATA_QUEUE && queue_next[CCW] < DATA_QUEUE) ||
                     (!pin_next && !port_ready[hx(t)]);
    port_judged++;
    if (!port_ready[hx(t + 1)]) port_low++;
    if (queue_next[CW] == DATA_QUEUE || queue_next[CCW] == DATA_QUEUE) port_full++;
    if (port_ready[hx(t + 1)] != ready_expected)
      fail($sformatf("cl_din_ready %0b in cycle %0d, expected %0b: pin register %s, queues CW %0d CCW %0d, ready %0b before",
                     port_ready[hx(t + 1)], t + 1, ready_expected, pin_next ? "full" : "empty", queue_next[CW],
                     queue_next[CCW], port_ready[hx(t)]));
    pin_full = pin_next;
    queue_flits = queue_next;
  endfunction

  // =========================================================================
  // Ring output checks
  // =========================================================================
  function automatic void check_request_out(input int d, input logic ov, input logic [REQ_W-1:0] o);
    logic iv;
    logic [REQ_W-1:0] f;
    int h;
    h = hx(cyc - 3);
    iv = h_req_v[d][h];
    f  = h_req_f[d][h];
    if ($isunknown(ov)) begin fail($sformatf("request out %0d valid unknown", d)); return; end

    if (iv && d == comp_dir && f[RQ_TYPE_HI:RQ_TYPE_LO] == TYPE_COMPLETION &&
        f[RQ_STOP_HI:RQ_STOP_LO] == S) begin
      comp_t c;
      c.due = cyc - 3;
      c.flit = f;
      comp_pend.push_back(c);
      buffered.push_back('{entered: cyc - 1, left: 1 << 30});
      if (debug) $display("dbg %0d completion arrives txn %0d", cyc - 3, f[RQ_TXN_HI:RQ_TXN_LO]);
      if (ov) fail($sformatf("completion for this stop passed on, dir %0d: %h", d, o));
      return;
    end

    if (iv) begin
      if (!ov || o !== f) fail($sformatf("request dir %0d pass-through: expected %h, seen %0b %h", d, f, ov, o));
      return;
    end

    if (!ov) begin
      if (d == req_dir && req_expect.size() && req_expect[0].accepted <= cyc - 10)
        fail($sformatf("empty request slot left unused, request accepted in cycle %0d", req_expect[0].accepted));
      return;
    end

    if (d != req_dir) begin
      fail($sformatf("flit injected on the completion direction: %h", o));
      return;
    end

    if (o[RQ_TYPE_HI:RQ_TYPE_LO] == TYPE_HOLE) begin
      bit allowed;
      allowed = 0;
      foreach (comp_pend[i]) if (cyc - comp_pend[i].due >= HOLE_WAIT) allowed = 1;
      if (o !== hole_flit(S)) fail($sformatf("hole request format: expected %h, seen %h", hole_flit(S), o));
      if (!allowed) fail("hole request with no completion waiting HOLE_WAIT cycles");

      // The request left the stop two cycles before the ring-out pins. The
      // completion then at the head must have been the head for HOLE_WAIT
      // cycles, so no hole request leaves before cycle h + 64 when the head
      // became the head in cycle h.
      begin
        int since;
        bit popped;
        since = head_since(cyc - 2, popped);
        if (since < 0) fail("hole request with the completion buffer empty");
        else begin
          hole_log.push_back('{since: since, waited: cyc - 2 - since, popped: popped});
          if (debug) $display("dbg %0d hole request, head since %0d", cyc - 2, since);
          if (cyc - 2 - since < HOLE_WAIT)
            fail($sformatf("hole request in cycle %0d, %0d cycles after its head completion became the head in %0d",
                           cyc - 2, cyc - 2 - since, since));
        end
      end
      if (debug) $display("dbg %0d hole request, in flight %0b since %0d", cyc, hole_in_flight, hole_sent_at);
      if (hole_in_flight) fail("second hole request while one is in flight");
      hole_in_flight = 1;
      hole_sent_at = cyc;
      count[K_HOLES]++;
      if (in_window()) win_holes++;
      op_hole_q.push_back(cyc + req_to_op);
      return;
    end

    if (req_expect.size() == 0) begin
      fail($sformatf("unexpected request injected: %h", o));
      return;
    end
    if (o !== req_expect[0].flit)
      fail($sformatf("injected request: expected %h, seen %h", req_expect[0].flit, o));
    begin
      own_req_t r;
      r.due     = cyc + req_to_op;
      r.txn     = o[RQ_TXN_HI:RQ_TXN_LO];
      r.opcode  = o[RQ_OP_HI:RQ_OP_LO];
      r.replays = 0;
      r.line    = o[RQ_ADDR_HI:RQ_ADDR_LO];
      op_own_q.push_back(r);
    end
    void'(req_expect.pop_front());
    seen_requests++;
  endfunction

  function automatic void check_data_out(input int d, input logic ov, input logic [DATA_W-1:0] o);
    logic iv, rin, rout;
    logic [DATA_W-1:0] f;
    int h;
    bit om;
    h = hx(cyc - 3);
    iv  = h_data_v[d][h];
    f   = h_data_f[d][h];
    om  = h_data_om[d][h];
    rin = f[DH_RESERVED];
    if ($isunknown(ov) || $isunknown(o[DH_RESERVED])) begin
      fail($sformatf("data out %0d valid or reserved bit unknown", d));
      return;
    end
    rout = o[DH_RESERVED];

    if (ov) begin
      if (d == CW) win_cw += (cyc >= window_start && cyc < window_end);
      else         win_ccw += (cyc >= window_start && cyc < window_end);
    end

    if (iv && f[DH_DEST_HI:DH_DEST_LO] == S) begin
      logic [DATA_W-1:0] b, ob;
      b = bounced_flit(f);
      ob = o;
      ob[DH_RESERVED] = b[DH_RESERVED];
      if (ov && ob === b) begin
        int id;
        id = int'(f[19:0]);
        if (debug) $display("dbg %0d bounce dir %0d flit %0d bounced %0b occupancy %0d in flight %0d", cyc - 2, d,
                            id, f[DH_BOUNCED], ejection_occupancy(cyc - 2), bounced_in_flight);
        // Two free entries leave one for a new flit even while a reservation is held, and
        // take two flits of one cycle when no bounced flit can hold a reservation.
        if (!f[DH_BOUNCED] && ejection_occupancy(cyc - 2) == 0) begin
          if (!(h_data_v[1 - d][h] && h_data_f[1 - d][h][DH_DEST_HI:DH_DEST_LO] == S))
            fail($sformatf("flit bounced while the ejection queue is empty: %h", f));
          else if (bounced_in_flight == 0 && cyc - last_bounced_eject > 4)
            fail($sformatf("one of two flits bounced while the ejection queue is empty: %h", f));
        end
        // Laps are reported only, since which bounced flit takes the reservation depends on arrival order.
        if (!f[DH_BOUNCED]) begin
          bounce_count[id] = 0;
          bounced_in_flight++;
        end else last_second_bounce = cyc;
        if (bounce_count.exists(id)) begin
          bounce_count[id]++;
          if (bounce_count[id] > max_laps) max_laps = bounce_count[id];
        end
        count[K_BOUNCES]++;
        flit_bounced_at[id] = cyc - 2;
        if (rout && !rin) begin
          note_mark(d);
        end else if (rout != rin) fail("reserved mark cleared on a bounced flit");
        lap_v[d][hx(cyc)] = 1;
        lap_f[d][hx(cyc)] = o;
        lap_om[d][hx(cyc)] = 0;
        return;
      end
      begin
        dout_exp_t e;
        e.ejected = cyc - 2;
        e.flit = delivered_flit(f);
        if (debug) $display("dbg %0d eject dir %0d flit %0d bounced %0b", cyc - 2, d, f[19:0], f[DH_BOUNCED]);
        dout_pend.push_back(e);
        seen_ejects++;
        flit_ejected_at[int'(f[19:0])] = cyc - 2;
        if (f[DH_BOUNCED]) begin
          bounced_in_flight--;
          last_bounced_eject = cyc;
        end
      end
    end else if (iv) begin
      logic [DATA_W-1:0] ob;
      ob = o;
      ob[DH_RESERVED] = rin;
      if (!ov || ob !== f) fail($sformatf("data dir %0d pass-through: expected %h, seen %0b %h", d, f, ov, o));
      if (rout && !rin) begin
        note_mark(d);
      end else if (!rout && rin) fail($sformatf("reservation mark removed from a passing flit, dir %0d", d));
      lap_v[d][hx(cyc)] = 1;
      lap_f[d][hx(cyc)] = o;
      lap_om[d][hx(cyc)] = om && rout;
      return;
    end

    // Slot empty at the middle stage
    if (ov) begin
      injected[d][hx(cyc - 2)] = 1;
      if (inj_expect[d].size() == 0) begin
        fail($sformatf("unexpected data flit injected, dir %0d: %h", d, o));
      end else begin
        if (o !== inj_expect[d][0].flit)
          fail($sformatf("injected data dir %0d: expected %h, seen %h", d, inj_expect[d][0].flit, o));
        void'(inj_expect[d].pop_front());
        seen_injects++;
      end
      if (rin) begin
        if (marks[d] == 0) fail($sformatf("reserved empty slot filled with no own mark, dir %0d", d));
        else marks[d]--;
      end
      lap_v[d][hx(cyc)] = 1;
      lap_f[d][hx(cyc)] = o;
      lap_om[d][hx(cyc)] = 0;
      return;
    end

    if (rin && !rout) begin
      if (marks[d] == 0) fail($sformatf("reservation mark removed from an empty slot, dir %0d", d));
      else marks[d]--;
    end else if (rout && !rin) begin
      note_mark(d);
    end else if (rin && marks[d] != 0 && inj_expect[d].size() && inj_expect[d][0].accepted <= cyc - 8 &&
                 inj_expect[d][0].accepted <= oldest_waiting(1 - d))
      fail($sformatf("reserved empty slot not filled by the marking stop, dir %0d", d));

    if (!rin && marks[d] == 0 && inj_expect[d].size() && inj_expect[d][0].accepted <= cyc - 8 &&
        inj_expect[d][0].accepted <= oldest_waiting(1 - d))
      fail($sformatf("empty data slot left unused, dir %0d, flit accepted in cycle %0d", d, inj_expect[d][0].accepted));

    lap_v[d][hx(cyc)] = 0;
    lap_f[d][hx(cyc)] = '0;
    lap_f[d][hx(cyc)][DH_RESERVED] = rout;
    lap_om[d][hx(cyc)] = om && rout;
  endfunction

  function automatic void note_mark(input int d);
    if (marks[d] >= long_waiting(d))
      fail($sformatf("reservation mark in dir %0d with no flit waiting DATA_WAIT cycles", d));
    marks[d]++;
    last_mark[d] = cyc;
    seen_marks++;
  endfunction

  function automatic void check_snoop_out();
    int h;
    h = hx(cyc - 3);
    if ($isunknown(cw_out_snp_valid)) begin fail("snoop out valid unknown"); return; end
    if (cw_out_snp_valid !== h_snp_v[h] || (h_snp_v[h] && cw_out_snp !== h_snp_f[h]))
      fail($sformatf("snoop pass-through: expected %0b %h, seen %0b %h", h_snp_v[h], h_snp_f[h],
                     cw_out_snp_valid, cw_out_snp));
  endfunction

  function automatic void check_slot_out();
    int h;
    logic [SLOT_W-1:0] s, e;
    logic [7:0] tag;
    h = hx(cyc - 3);
    if ($isunknown(cw_out_slot_valid)) begin fail("slot out valid unknown"); return; end
    if (cw_out_slot_valid !== h_slot_v[h]) begin
      fail($sformatf("slot valid: expected %0b, seen %0b", h_slot_v[h], cw_out_slot_valid));
      return;
    end
    if (!h_slot_v[h]) return;
    s = h_slot_f[h];
    tag = s[SL_TAG_HI:SL_TAG_LO];
    e = s;
    if (rec[tag].live && rec[tag].hit && !rec[tag].freed) begin
      e = rec[tag].overflowed ? merge_marked_slot(s, rec[tag].answered, rec[tag].resp)
                              : merge_slot(s, 1, rec[tag].answered, rec[tag].resp);
      rec[tag].freed = 1;
      if (debug) $display("dbg %0d merge tag %h answered %0b marked %0b seen %h", cyc - 2, tag, rec[tag].answered,
                          rec[tag].overflowed, cw_out_slot);
      if (!rec[tag].answered || rec[tag].overflowed) begin
        error_event(ERROR_UNANSWERED, cyc - 2);
        if (!s[RESP_RETRY]) count[K_RETRIES_MIN]++;
        count[K_RETRIES_MAX]++;
      end else if (rec[tag].resp[RESP_RETRY]) count[K_RETRIES_MAX]++;
    end
    if (cw_out_slot !== e)
      fail($sformatf("slot tag %h merge: expected %h, seen %h (entry %0b answered %0b)", tag, e, cw_out_slot,
                     rec[tag].hit, rec[tag].answered));

    if (rec[tag].live && rec[tag].own) begin
      slot_t r;
      r.due = cyc + slot_to_op;
      r.tag = tag;
      r.resp = cw_out_slot[15:0];
      if (chance(p_down_retry)) r.resp[RESP_RETRY] = 1'b1;
      if (chance(p_up_bits)) r.resp[14:0] |= 15'(rnd());
      op_return_q.push_back(r);
    end
  endfunction

  function automatic void check_register_out();
    int h, pos, p;
    logic [7:0] e;
    h = hx(cyc - 2);
    if ($isunknown(rn_out_valid)) begin fail("register ring valid unknown"); return; end
    if (rn_out_valid !== h_rn_v[h]) begin
      fail($sformatf("register ring valid: expected %0b, seen %0b", h_rn_v[h], rn_out_valid));
      return;
    end
    if (!h_rn_v[h]) return;
    pos = h_rn_pos[h];
    p = h_rn_pkt[h];
    e = h_rn_d[h];
    if (pkt[p].stop == S) begin
      if (pos >= 2 && pos <= 5) begin
        pkt[p].value[(pos-2)*8 +: 8] = rn_out_data;
        if (pkt[p].write && rn_out_data !== e)
          fail($sformatf("register write byte %0d of packet %0d: expected the write data %h, seen %h", pos, p, e,
                         rn_out_data));
        if (pos == 5 && !pkt[p].write && register_exists(pkt[p].index)) check_read(p);
        if (pos == 5) apply_write(p);
        return;
      end
      if (pos == 6) e = register_status(pkt[p].write, pkt[p].index);
    end
    if (rn_out_data !== e)
      fail($sformatf("register ring byte %0d of packet %0d: expected %h, seen %h", pos, p, e, rn_out_data));
    if (pos == 6) begin
      pkt[p].done = 1;
    end
  endfunction

  function automatic void apply_write(input int p);
    if (!pkt[p].write) return;
    if (pkt[p].index == TREG_CONTROL) begin
      forward_all = pkt[p].data[CONTROL_FORWARD_ALL];
      gate_force_on = pkt[p].data[CONTROL_GATE_FORCE_ON];
      control_write_cycle = cyc;
    end else if (pkt[p].index == TREG_ERROR) begin
      for (int b = 0; b < ERROR_BITS; b++) if (pkt[p].data[b]) err_clear[b] = cyc;
    end
  endfunction

  function automatic void check_read(input int p);
    logic [31:0] v;
    int sent, k;
    v = pkt[p].value;
    sent = pkt[p].sent_at;
    case (pkt[p].index)
      TREG_CONTROL: begin
        logic [31:0] e;
        e = 32'(forward_all) | (32'(gate_force_on) << 1);
        if (v !== e) fail($sformatf("CONTROL read %h, expected %h", v, e));
      end
      TREG_INFO: if (v !== info_value(S)) fail($sformatf("INFO read %h, expected %h", v, info_value(S)));
      TREG_ERROR: begin
        if (debug) $display("dbg %0d ERROR read %h", cyc, v);
        if ($isunknown(v) || (v & ~ERROR_MASK) != 0) fail($sformatf("ERROR read %h has unknown or unused bits", v));
        for (int b = 0; b < ERROR_BITS; b++) begin
          bit set_known, clear_known;
          set_known   = err_event[b] > err_clear[b] + 2 && err_event[b] <= sent - 12;
          clear_known = err_event[b] < err_clear[b] - 8 && err_clear[b] <= sent - 4;
          if (set_known && v[b] !== 1'b1) fail($sformatf("ERROR bit %0d reads 0, event in cycle %0d", b, err_event[b]));
          if (clear_known && v[b] !== 1'b0) fail($sformatf("ERROR bit %0d reads 1 with no event", b));
        end
      end
      default: begin
        int unsigned low, high;
        case (pkt[p].index)
          TREG_SNOOPS:      k = K_SNOOPS;
          TREG_COMPLETIONS: k = K_COMPLETIONS;
          TREG_RETRIES:     k = K_RETRIES_MIN;
          TREG_BOUNCES:     k = K_BOUNCES;
          default:          k = K_HOLES;
        endcase
        low = count_hist[k][hx(sent - 5)];
        high = (k == K_RETRIES_MIN) ? count[K_RETRIES_MAX] : count[k];
        if (sent - 5 < reset_start + reset_length && sent - 5 >= reset_start) low = 0;
        if ($isunknown(v) || v < low || v > high)
          fail($sformatf("register %0d read %0d, expected %0d to %0d", pkt[p].index, v, low, high));
      end
    endcase
  endfunction

  // =========================================================================
  // Snoop port and data port checks
  // =========================================================================
  function automatic void check_snoop_port();
    logic [SNP_W-1:0] m;
    bit fresh, transfer;
    if ($isunknown(cl_snp_valid)) begin fail("cl_snp_valid unknown"); return; end
    transfer = cl_snp_valid && cl_snp_ready;

    // Bound on foreign snoop delivery while the cluster has been ready
    if (hit_fifo.size() && snp_ready_mode != 2 && snp_ready_since <= rec[hit_fifo[0]].c &&
        !rec[hit_fifo[0]].shown && !rec[hit_fifo[0]].late) begin
      int deadline;
      deadline = rec[hit_fifo[0]].c + 5;
      if (last_snoop_transfer + 1 > deadline) deadline = last_snoop_transfer + 1;
      if (cyc >= deadline && !(cl_snp_valid && !cl_snp[SP_KIND] &&
                               cl_snp[SP_TAG_HI:SP_TAG_LO] == 8'(hit_fifo[0]))) begin
        fail($sformatf("snoop tag %h from cycle %0d not on cl_snp by cycle %0d", hit_fifo[0],
                       rec[hit_fifo[0]].c, deadline));
        rec[hit_fifo[0]].late = 1;
      end
    end

    if (!cl_snp_valid) return;
    m = cl_snp;
    fresh = !snp_prev_valid || snp_prev_ready;
    if (!fresh) begin
      if (m !== snp_prev) fail($sformatf("cl_snp changed while held: %h to %h", snp_prev, m));
    end

    if (fresh) begin
      if ($isunknown(m)) begin fail($sformatf("cl_snp unknown bits: %h", m)); return; end
      if (!m[SP_KIND]) begin
        int tag, at;
        tag = int'(m[SP_TAG_HI:SP_TAG_LO]);
        at = -1;
        foreach (hit_fifo[i]) if (hit_fifo[i] == tag && at < 0) at = i;
        if (at < 0) begin
          fail($sformatf("snoop on cl_snp that the stop must not deliver: %h", m));
        end else begin
          logic [SNP_W-1:0] e;
          for (int i = 0; i < at; i++) begin
            if (!allow_overflow) fail($sformatf("hit tag %h not delivered", hit_fifo[0]));
            else error_event(ERROR_SNOOP_OVERFLOW, rec[hit_fifo[0]].c + 3);
            rec[hit_fifo[0]].overflowed = 1;
            void'(hit_fifo.pop_front());
          end
          e = snoop_message(rec[tag].flit, rec[tag].copy & order_now);
          if (debug) $display("dbg %0d deliver tag %h copy %h now %h seen %h", cyc, tag, rec[tag].copy, order_now,
                              m[SP_ORDER_HI:SP_ORDER_LO]);
          if (m !== e) fail($sformatf("cl_snp snoop: expected %h, seen %h", e, m));
          if ((rec[tag].copy & ~order_now & 16'h1FFF) != 0) and_cases++;
          if ((rec[tag].copy & order_now) != 0) own_first_cases++;
          rec[tag].shown = 1;
        end
      end else begin
        int at;
        at = -1;
        foreach (comp_pend[i])
          if (comp_pend[i].flit[RQ_TXN_HI:RQ_TXN_LO] == m[SP_TXN_HI:SP_TXN_LO] && at < 0) at = i;
        if (at < 0) fail($sformatf("completion on cl_snp with none pending: %h", m));
        else begin
          logic [SNP_W-1:0] e;
          int head;
          e = completion_message(comp_pend[at].flit, S);
          if (m !== e) fail($sformatf("cl_snp completion: expected %h, seen %h", e, m));
          // Delivery bound from the arrival, or from the cycle it reached the
          // head behind an earlier completion
          head = leave_buffer();
          bound_from[m[SP_TXN_HI:SP_TXN_LO]] = (head > comp_pend[at].due + 2) ? head : comp_pend[at].due;
        end
      end
    end

    if (!transfer) return;
    if (cyc >= window_start && cyc < window_end) win_snp++;
    if (!m[SP_KIND]) begin
      int tag;
      tag = int'(m[SP_TAG_HI:SP_TAG_LO]);
      if (in_window()) begin
        win_delivered++;
        answer_counted[tag] = 1;
      end
      if (hit_fifo.size() && hit_fifo[0] == tag) void'(hit_fifo.pop_front());
      count[K_SNOOPS]++;
      last_snoop_transfer = cyc;
      schedule_answer(8'(tag));
    end else begin
      int txn;
      txn = int'(m[SP_TXN_HI:SP_TXN_LO]);
      foreach (comp_pend[i])
        if (comp_pend[i].flit[RQ_TXN_HI:RQ_TXN_LO] == 4'(txn)) begin
          if (conforming && cyc - bound_from[txn] > HOLE_WAIT + 60)
            fail($sformatf("completion txn %0d delivered %0d cycles after arrival, %0d after it reached the head",
                           txn, cyc - comp_pend[i].due, cyc - bound_from[txn]));
          comp_pend.delete(i);
          break;
        end
      count[K_COMPLETIONS]++;
      if (debug) $display("dbg %0d completion delivered txn %0d", cyc, txn);
      txn_busy[txn] = 0;
      txn_free_at[txn] = cyc + 2;
      order_clear[txn] = 1'b1;
    end
  endfunction

  function automatic void schedule_answer(input logic [7:0] tag);
    answer_t a;
    int delay;
    delay = pick(answer_min, answer_max);
    a.due = cyc + delay;
    if (a.due <= last_answer_due) a.due = last_answer_due + 1;
    last_answer_due = a.due;
    a.answer = '0;
    a.answer[SL_TAG_HI:SL_TAG_LO] = tag;
    a.answer[14:0] = 15'(rnd());
    if (chance(p_answer_retry)) a.answer[RESP_RETRY] = 1'b1;
    answer_q.push_back(a);
  endfunction

  function automatic void check_data_port();
    bit fresh;
    if ($isunknown(cl_dout_valid)) begin fail("cl_dout_valid unknown"); return; end
    if (!cl_dout_valid) return;
    fresh = !dout_prev_valid || dout_prev_ready;
    if (!fresh && cl_dout !== dout_prev) fail("cl_dout changed while held");
    if (!cl_dout_ready) return;
    if (cyc >= window_start && cyc < window_end) win_dout++;
    begin
      int at, first;
      at = -1;
      first = 1 << 30;
      foreach (dout_pend[i]) if (dout_pend[i].ejected < first) first = dout_pend[i].ejected;
      foreach (dout_pend[i]) if (at < 0 && dout_pend[i].flit === cl_dout) at = i;
      if (at < 0) begin
        logic [DATA_W-1:0] header_cleared;
        header_cleared = delivered_flit(cl_dout);
        foreach (dout_pend[i]) if (at < 0 && dout_pend[i].flit === header_cleared) at = i;
        if (at < 0) fail($sformatf("cl_dout flit not expected: %h", cl_dout));
        else fail($sformatf("cl_dout flit with bounced %b reserved %b: %h", cl_dout[DH_BOUNCED],
                            cl_dout[DH_RESERVED], cl_dout));
      end
      if (at >= 0) begin
        if (dout_pend[at].ejected != first)
          fail($sformatf("cl_dout out of ejection order: flit from cycle %0d before one from %0d",
                         dout_pend[at].ejected, first));
        if (debug) $display("dbg %0d dout flit %0d", cyc, cl_dout[19:0]);
        begin
          delivery_t r;
          r.ejected = dout_pend[at].ejected;
          r.delivered = cyc;
          recent_dout.push_back(r);
        end
        dout_pend.delete(at);
      end
    end
  endfunction

  // =========================================================================
  // Cluster agent
  // =========================================================================
  function automatic void drive_cluster(input bit in_reset);
    // cl_snp_ready
    case (snp_ready_mode)
      0: cl_snp_ready = 1'b1;
      1: begin
        if (cl_snp_valid !== 1'b1) stall_used = 0;
        cl_snp_ready = 1'b1;
        if (cl_snp_valid === 1'b1 && stall_used < SNOOP_STALL_LIMIT && chance(p_snp_stall)) begin
          cl_snp_ready = 1'b0;
          stall_used++;
        end
      end
      default: begin
        if (stall_low_run > 0) begin cl_snp_ready = 1'b0; stall_low_run--; end
        else begin
          cl_snp_ready = 1'b1;
          if (chance(p_snp_stall)) stall_low_run = pick(6, 14);
        end
      end
    endcase
    if (snp_hold) cl_snp_ready = 1'b0;
    if (cl_snp_ready) begin
      if (snp_ready_since > cyc) snp_ready_since = cyc;
    end else snp_ready_since = 1 << 30;

    // cl_dout_ready
    if (dout_ready_mode == 0) cl_dout_ready = 1'b1;
    else if (dout_ready_mode == 2) begin
      cl_dout_ready = !dout_hold;
      dout_low_run = (cl_dout_valid === 1'b1 && dout_hold) ? dout_low_run + 1 : 0;
      if (dout_low_run > DOUT_STALL_LIMIT) fail("bench: cl_dout_ready held low beyond the stall limit");
    end
    else begin
      if (cl_dout_valid === 1'b1 && !cl_dout_ready) dout_low_run++;
      else if (cl_dout_ready) dout_low_run = 0;
      if (dout_low_run >= DOUT_STALL_LIMIT - 1) cl_dout_ready = 1'b1;
      else if (cl_dout_ready) cl_dout_ready = !chance(300);
      else cl_dout_ready = chance(150);
    end

    // cl_req: a directed request goes out like a directed report
    if (!req_held && req_pending && !in_reset) begin
      cl_req = REQ_W'(rnd96());
      cl_req[RQ_TXN_HI:RQ_TXN_LO] = req_txn_next;
      req_held = 1;
      req_pending = 0;
    end else if (!req_held && (in_reset || chance(p_req))) begin
      int txn;
      bit reuse;
      txn = -1;
      reuse = 0;
      if (!in_reset && chance(p_txn_reuse)) begin
        for (int i = 0; i < REQ_CREDITS; i++) if (txn_busy[i] && txn < 0) txn = i;
        reuse = txn >= 0;
      end
      if (txn < 0 && credits_free() > 0) begin
        int k;
        k = pick(0, credits_free() - 1);
        for (int i = 0; i < REQ_CREDITS; i++)
          if (!txn_busy[i] && txn_free_at[i] <= cyc) begin
            if (k == 0) txn = i;
            k--;
          end
      end
      if (in_reset && txn < 0) txn = pick(0, REQ_CREDITS - 1);
      if (txn >= 0) begin
        cl_req = REQ_W'(rnd96());
        cl_req[RQ_TXN_HI:RQ_TXN_LO] = 4'(txn);
        if (hot.size() && chance(500)) cl_req[RQ_ADDR_HI:RQ_ADDR_LO] = line_of(hot[pick(0, hot.size() - 1)]);
        req_held = 1;
      end
    end
    cl_req_valid = req_held;
    if (in_window() && !in_reset && !req_held && credits_free() > 0) win_req_idle++;

    // cl_din
    if (!din_held && (in_reset || chance(p_din))) begin
      logic [2:0] dest;
      logic [255:0] payload;
      logic [31:0] header;
      case (din_dest_mode)
        1: dest = din_count[0] ? S + 3'd2 : S - 3'd2;
        2: dest = S + 3'(pick(1, 3));
        3: dest = S - 3'(pick(1, 3));
        default: dest = S + 3'(pick(1, 7));
      endcase
      if (chance(p_self_flit)) dest = S;
      if (virus) payload = virus_payload(S, data_goes_cw(S, dest) ? CW : CCW);
      else begin
        payload = random_data();
        payload[19:0] = 20'(serial);
      end
      serial++;
      din_count++;
      header = rnd();
      cl_din = {dest, header[2:0], header[4:3], header[8:5], header[10:9], 2'b00, payload};
      din_held = 1;
    end
    cl_din_valid = din_held;

    // cl_rpt: a directed report goes out at the next drive step, after the
    // one just taken has been sampled
    if (!rpt_held && rpt_pending && !in_reset) begin
      cl_rpt = rpt_next;
      rpt_held = 1;
      rpt_pending = 0;
    end else if (!rpt_held && (in_reset || chance(p_rpt))) begin
      logic [35:0] region;
      bit evict;
      if (virus) begin
        // Fills and evictions in turn, so every snooped counter stays above zero
        region = hot[(rpt_count / 2) % hot.size()];
        evict = rpt_count[0] && filter.value(region) >= 2;
        rpt_count++;
      end else if (chance(p_underflow)) begin
        region = random_region();
        evict = filter.value(region) == 0;
      end else if (hot.size() && chance(700)) begin
        region = hot[pick(0, hot.size() - 1)];
        evict = filter.value(region) >= 3 && chance(500);
      end else if (cold.size()) begin
        region = cold[pick(0, cold.size() - 1)];
        evict = filter.value(region) > 0 && chance(500);
      end else begin
        region = random_region();
        evict = 0;
      end
      cl_rpt = report(evict, region);
      rpt_held = 1;
    end
    cl_rpt_valid = rpt_held;

    // cl_rsp
    if (!rsp_held) begin
      if (answer_q.size() && answer_q[0].due <= cyc) begin
        cl_rsp = answer_q[0].answer;
        void'(answer_q.pop_front());
        rsp_held = 1;
      end else if (!in_reset && chance(p_bogus_answer)) begin
        logic [7:0] tag;
        tag = next_tag + 8'd128;
        cl_rsp = {tag, 16'(rnd()) & 16'h7FFF};
        rsp_held = 1;
      end else if (in_reset && test_name == "reset") begin
        // Any answer right after a reset is late, so only the reset run presents one.
        cl_rsp = 24'(rnd());
        rsp_held = 1;
      end
    end
    cl_rsp_valid = rsp_held;
  endfunction

  function automatic void cluster_transfers();
    if (cl_req_valid && cl_req_ready === 1'b1) begin
      int txn;
      txn = int'(cl_req[RQ_TXN_HI:RQ_TXN_LO]);
      req_held = 0;
      if (txn_busy[txn]) error_event(ERROR_TXN_REUSE, cyc + 1);
      else begin
        req_exp_t r;
        r.accepted = cyc;
        r.flit = request_flit(cl_req, S);
        req_expect.push_back(r);
        txn_busy[txn] = 1;
        if (in_window()) win_req++;
        if (debug) $display("dbg %0d request accepted txn %0d", cyc, txn);
      end
    end

    if (cl_din_valid && cl_din_ready === 1'b1) begin
      logic [2:0] dest;
      din_held = 0;
      if (cyc >= window_start && cyc < window_end) win_din++;
      dest = cl_din[DH_DEST_HI:DH_DEST_LO];
      port_taken[hx(cyc)] = 1;
      port_route[hx(cyc)] = (dest == S) ? OWN_STOP : data_goes_cw(S, dest) ? CW : CCW;
      if (dest == S) error_event(ERROR_SELF_FLIT, cyc + 1);
      else begin
        inj_exp_t e;
        e.accepted = cyc;
        e.flit = injected_flit(cl_din, S);
        inj_expect[data_goes_cw(S, dest) ? CW : CCW].push_back(e);
      end
    end

    if (cl_rsp_valid && cl_rsp_ready === 1'b1) begin
      logic [7:0] tag;
      rsp_held = 0;
      tag = cl_rsp[SL_TAG_HI:SL_TAG_LO];
      // An entry allocated marked for retry takes an answer like any other.
      if (rec[tag].live && rec[tag].hit && !rec[tag].freed &&
          cyc <= rec[tag].c + 16 && cyc + 1 >= rec[tag].c + 3) begin
        rec[tag].answered = 1;
        rec[tag].resp |= cl_rsp[15:0];
        if (answer_counted[tag]) win_rsp++;
        answer_counted[tag] = 0;
      end else error_event(ERROR_LATE_ANSWER, cyc + 1);
    end
  endfunction

  function automatic void apply_report();
    if (cl_rpt_valid && cl_rpt_ready === 1'b1) begin
      rpt_held = 0;
      if (in_window()) win_rpt++;
      if (filter.apply(cl_rpt)) error_event(ERROR_EVICT_UNDERFLOW, cyc + 1);
      if (debug) $display("dbg %0d report evict %0b region %h slot %0d count %0d", cyc, cl_rpt[RP_EVICT],
                          cl_rpt[35:0], filter_slot(cl_rpt[35:0]), filter.value(cl_rpt[35:0]));
    end
  endfunction

  // =========================================================================
  // Rest of the ring
  // =========================================================================
  function automatic void drive_request_channels(input bit quiet);
    for (int d = 0; d < 2; d++) begin
      logic v;
      logic [REQ_W-1:0] f;
      v = 0;
      f = REQ_W'(rnd96());
      if (!quiet) begin
        if (d == comp_dir && comp_sched.size() && comp_sched[0].due <= cyc) begin
          v = 1;
          f = comp_sched[0].flit;
          void'(comp_sched.pop_front());
        end else if (d == comp_dir && chance(p_comp_pass)) begin
          logic [2:0] stop;
          logic [95:0] fields;
          v = 1;
          stop = other_stop();
          fields = rnd96();
          f = completion_flit(stop, fields[3:0], fields[7:4], fields[10:8], fields[18:11], fields[34:19]);
        end else if (d == req_dir && chance(p_req_pass)) begin
          logic [2:0] stop;
          logic [95:0] fields;
          v = 1;
          stop = other_stop();
          fields = rnd96();
          f = request_flit(REQ_W'(fields), stop);
          if (chance(p_hole_pass)) f = hole_flit(stop);
        end
      end
      h_req_v[d][hx(cyc)] = v;
      h_req_f[d][hx(cyc)] = f;
    end
    cw_in_req_valid  = h_req_v[CW][hx(cyc)];
    cw_in_req        = h_req_f[CW][hx(cyc)];
    ccw_in_req_valid = h_req_v[CCW][hx(cyc)];
    ccw_in_req       = h_req_f[CCW][hx(cyc)];
  endfunction

  function automatic logic [DATA_W-1:0] ring_flit(input int d, input bit to_me);
    logic [2:0] src, dest;
    logic [255:0] payload;
    logic [31:0] header;
    // The virus sends every flit two stops on, so a flit that passes comes from the stop next door.
    if (virus) begin
      dest = to_me ? S : ((d == CW) ? S + 3'd1 : S - 3'd1);
      src  = to_me ? ((d == CW) ? S - 3'd2 : S + 3'd2) : ((d == CW) ? S - 3'd1 : S + 3'd1);
    end else if (to_me) begin
      dest = S;
      src = (d == CW) ? S - 3'(pick(1, 3)) : S + 3'(pick(1, 3));
    end else begin
      src  = (d == CW) ? S - 3'(pick(1, 2)) : S + 3'(pick(1, 2));
      dest = (d == CW) ? S + 3'(pick(1, 2)) : S - 3'(pick(1, 2));
    end
    if (virus) payload = virus_payload(src, d);
    else begin
      payload = random_data();
      payload[19:0] = 20'(serial);
    end
    serial++;
    header = rnd();
    return data_flit(dest, src, header[1:0], header[5:2], payload);
  endfunction

  function automatic void drive_data_channels(input bit quiet);
    for (int d = 0; d < 2; d++) begin
      logic v;
      logic [DATA_W-1:0] f;
      bit om, reserved;
      int back;
      back = hx(cyc - LAP_REST);
      v = lap_v[d][back];
      f = lap_f[d][back];
      om = lap_om[d][back];
      reserved = f[DH_RESERVED];
      if (quiet) begin v = 0; reserved = 0; om = 0; end

      // Other stops take their own flits off
      if (v && f[DH_DEST_HI:DH_DEST_LO] != S) v = 0;

      // A mark of another stop is taken back when the slot reaches it empty
      if (!v && reserved && om) begin
        reserved = 0;
        om = 0;
        f = ring_flit(d, 0);
        v = 1;
      end

      if (cyc == data_here_at[d] && (v || reserved || quiet))
        fail($sformatf("bench: slot for the directed flit busy, dir %0d", d));

      if (!v && !reserved && !quiet) begin
        bit to_me, fill;
        if (virus) begin
          to_me = (d == CW) ? (cyc % 2 == 0) : (cyc % 2 == 1);
          fill = 1;
        end else begin
          to_me = chance(p_data_me[d]) || cyc == data_pair_at || cyc == data_here_at[d];
          fill = to_me || chance(p_data_pass[d]);
        end
        if (fill) begin
          f = ring_flit(d, to_me);
          v = 1;
          // Directed flits get their own txn, so no two of them share a
          // header unless a test repeats one.
          if (cyc == data_here_at[d]) begin
            f[DH_TXN_HI:DH_TXN_LO] = 4'(data_here_count);
            data_here_count++;
            if (d == repeat_header_dir) f[DH_SRC_HI:DH_TXN_LO] = repeat_header;
            data_here_id[d] = int'(f[19:0]);
            data_here_header[d] = f[DH_SRC_HI:DH_TXN_LO];
          end else if (!to_me && cyc >= other_mark_from[d] && cyc <= other_mark_to[d]) begin
            reserved = 1;
            om = 1;
          end
        end else if (chance(p_other_mark)) begin
          reserved = 1;
          om = 1;
        end
      end

      if (!v) begin
        f = {16'(rnd()), random_data()};
        f[DH_RESERVED] = reserved;
      end else f[DH_RESERVED] = reserved;
      h_data_v[d][hx(cyc)] = v;
      h_data_f[d][hx(cyc)] = f;
      h_data_om[d][hx(cyc)] = om;
    end
    cw_in_data_valid  = h_data_v[CW][hx(cyc)];
    cw_in_data        = h_data_f[CW][hx(cyc)];
    ccw_in_data_valid = h_data_v[CCW][hx(cyc)];
    ccw_in_data       = h_data_f[CCW][hx(cyc)];
  endfunction

  function automatic logic [SNP_W-1:0] foreign_snoop(input logic [47:6] line);
    logic [2:0] stop, replays;
    logic [3:0] txn, opcode;
    stop = other_stop();
    txn = 4'(pick(0, REQ_CREDITS - 1));
    opcode = 4'(rnd());
    replays = 3'(pick(0, 3));
    return snoop_flit(stop, txn, opcode, replays, next_tag, line);
  endfunction

  // Ordering point: one clockwise issue per cycle, slot 16 cycles behind
  function automatic void drive_snoop_channels(input bit quiet);
    logic v;
    logic [SNP_W-1:0] f;
    logic [SLOT_W-1:0] s;
    logic sv;
    v = 0;
    f = SNP_W'(rnd96());

    if (!quiet) begin
      // returns to the ordering point
      while (op_return_q.size() && op_return_q[0].due <= cyc) begin
        slot_t r;
        snoop_rec_t o;
        r = op_return_q.pop_front();
        o = rec[r.tag];
        if (r.resp[RESP_RETRY] && int'(o.flit[RQ_REPLAY_HI:RQ_REPLAY_LO]) < REPLAY_LIMIT_RST) begin
          own_req_t q;
          q.due = cyc + 1;
          q.txn = o.flit[RQ_TXN_HI:RQ_TXN_LO];
          q.opcode = o.flit[RQ_OP_HI:RQ_OP_LO];
          q.replays = o.flit[RQ_REPLAY_HI:RQ_REPLAY_LO] + 3'd1;
          q.line = o.flit[RQ_ADDR_HI:RQ_ADDR_LO];
          op_replay_q.push_back(q);
        end else begin
          comp_t c;
          c.due = cyc + op_to_comp;
          c.flit = completion_flit(S, o.flit[RQ_TXN_HI:RQ_TXN_LO], o.flit[RQ_OP_HI:RQ_OP_LO],
                                   o.flit[RQ_REPLAY_HI:RQ_REPLAY_LO], r.tag, r.resp);
          comp_sched.push_back(c);
        end
      end

      if (op_hole_q.size() && op_hole_q[0] <= cyc) begin
        void'(op_hole_q.pop_front());
        if (in_window()) win_empty_issues++;
        if (debug) $display("dbg %0d empty issue for a hole", cyc);
      end else if (op_replay_q.size() && op_replay_q[0].due <= cyc) begin
        own_req_t q;
        q = op_replay_q.pop_front();
        f = snoop_flit(S, q.txn, q.opcode, q.replays, next_tag, q.line);
        v = 1;
      end else if (directed_q.size()) begin
        directed_t t;
        t = directed_q.pop_front();
        if (t.kind == 1) begin
          f = foreign_snoop(t.line);
          v = 1;
        end
      end else if (op_own_q.size() && op_own_q[0].due <= cyc && cyc - last_own_issue >= own_spacing &&
                   chance(p_own)) begin
        own_req_t q;
        q = op_own_q.pop_front();
        last_own_issue = cyc;
        f = snoop_flit(S, q.txn, q.opcode, q.replays, next_tag, q.line);
        v = 1;
      end else if (op_enable && chance(p_foreign)) begin
        logic [35:0] region;
        if (hot.size() && chance(p_hot)) region = hot[pick(0, hot.size() - 1)];
        else if (cold.size() && chance(500)) region = cold[pick(0, cold.size() - 1)];
        else region = random_region();
        f = foreign_snoop(line_of(region));
        v = 1;
      end
    end

    if (v) begin
      snoop_rec_t r;
      slot_t sl;
      r = '0;
      r.live = 1;
      r.own = f[RQ_STOP_HI:RQ_STOP_LO] == S;
      r.c = cyc;
      r.flit = f;
      if (!r.own) begin
        r.hit = filter.delivers(f[47:12], forward_all);
        if (cyc - control_write_cycle < 12) fail("bench: snoop issued next to a CONTROL write");
      end
      if (first_issue > cyc) first_issue = cyc;
      if (in_window()) begin
        win_snp_slots++;
        if (!r.own) begin
          win_foreign++;
          if (forward_all) win_forced++;
          else if (r.hit) win_counter_hits++;
        end
      end
      rec[next_tag] = r;
      if (debug) $display("dbg %0d snoop tag %h own %0b txn %0d hit %0b count %0d region %h", cyc, next_tag, r.own,
                          f[RQ_TXN_HI:RQ_TXN_LO], r.hit, filter.value(f[47:12]), f[47:12]);
      if (r.hit) hit_fifo.push_back(int'(next_tag));
      if (!r.own) begin
        if (r.hit) seen_hits++;
        else seen_misses++;
      end
      if (r.own) own_seen[f[RQ_TXN_HI:RQ_TXN_LO]] = 1'b1;
      sl.due = cyc + SLOT_GAP;
      sl.tag = next_tag;
      sl.resp = '0;
      if (chance(p_up_bits)) sl.resp[14:0] = 15'(rnd());
      if (chance(p_up_retry)) sl.resp[RESP_RETRY] = 1'b1;
      slot_q.push_back(sl);
      next_tag++;
    end else if (hole_in_flight && cyc > hole_sent_at) hole_in_flight = 0;

    sv = 0;
    s = 24'(rnd());
    if (slot_q.size() && slot_q[0].due == cyc) begin
      slot_t sl;
      sl = slot_q.pop_front();
      sv = 1;
      if (in_window()) win_slot_slots++;
      s = slot_flit(sl.tag, sl.resp);
    end

    h_snp_v[hx(cyc)] = v;
    h_snp_f[hx(cyc)] = f;
    h_slot_v[hx(cyc)] = sv;
    h_slot_f[hx(cyc)] = s;
    cw_in_snp_valid = v;
    cw_in_snp = f;
    cw_in_slot_valid = sv;
    cw_in_slot = s;
  endfunction

  function automatic void drive_register_ring(input bit quiet);
    logic v;
    logic [7:0] b;
    v = 0;
    b = 8'(rnd());
    h_rn_pos[hx(cyc)] = -1;
    h_rn_pkt[hx(cyc)] = -1;
    if (pkt_pos < 0 && !quiet && pkt_next < pkt.size()) begin
      if (pkt_gap > 0) pkt_gap--;
      else begin
        pkt_pos = 0;
        pkt[pkt_next].sent_at = cyc;
      end
    end
    if (pkt_pos >= 0) begin
      v = 1;
      b = packet_byte(pkt_pos, pkt[pkt_next].write, pkt[pkt_next].stop, pkt[pkt_next].index,
                      pkt[pkt_next].data);
      h_rn_pos[hx(cyc)] = pkt_pos;
      h_rn_pkt[hx(cyc)] = pkt_next;
      pkt_pos++;
      if (pkt_pos == REG_PACKET_BYTES) begin
        pkt_pos = -1;
        pkt_next++;
        pkt_gap = pick(1, 3);
      end
    end
    h_rn_v[hx(cyc)] = v;
    h_rn_d[hx(cyc)] = b;
    rn_in_valid = v;
    rn_in_data = b;
  endfunction

  // =========================================================================
  // One cycle
  // =========================================================================
  function automatic void clear_history(input int c);
    for (int d = 0; d < 2; d++) begin
      h_req_v[d][hx(c)] = 0;
      h_data_v[d][hx(c)] = 0;
      h_data_f[d][hx(c)] = '0;
      h_data_om[d][hx(c)] = 0;
    end
    h_snp_v[hx(c)] = 0;
    h_slot_v[hx(c)] = 0;
    h_rn_v[hx(c)] = 0;
  endfunction

  function automatic void check_ready_in_reset();
    if (cl_req_ready !== 1'b0 || cl_din_ready !== 1'b0 || cl_rsp_ready !== 1'b0 || cl_rpt_ready !== 1'b0)
      fail($sformatf("cluster ready high in reset: req %b din %b rsp %b rpt %b", cl_req_ready, cl_din_ready,
                     cl_rsp_ready, cl_rpt_ready));
    if (cl_snp_valid !== 1'b0 || cl_dout_valid !== 1'b0)
      fail("cluster output valid high in reset");
  endfunction

  // Every output register clears at the first edge with the reset low.
  function automatic void check_outputs_in_reset();
    logic [8:0] valid;
    valid = {cw_out_req_valid, ccw_out_req_valid, cw_out_data_valid, ccw_out_data_valid, cw_out_snp_valid,
             cw_out_slot_valid, rn_out_valid, cl_snp_valid, cl_dout_valid};
    if (valid !== 9'd0)
      fail($sformatf("output valid in cycle %0d of the reset: req cw,ccw data cw,ccw snp slot rn cl_snp cl_dout %b",
                     cyc - reset_start, valid));
    if ({cl_req_ready, cl_din_ready, cl_rsp_ready, cl_rpt_ready} !== 4'd0)
      fail($sformatf("cluster ready high in cycle %0d of the reset: req %b din %b rsp %b rpt %b",
                     cyc - reset_start, cl_req_ready, cl_din_ready, cl_rsp_ready, cl_rpt_ready));
  endfunction

  // Payload bits that changed since the last cycle, on the pins
  function automatic void count_payload_flips();
    logic [255:0] payload [PAYLOAD_BUSES];
    payload[0] = cw_in_data[255:0];
    payload[1] = ccw_in_data[255:0];
    payload[2] = cw_out_data[255:0];
    payload[3] = ccw_out_data[255:0];
    payload[4] = cl_din[255:0];
    payload[5] = cl_dout[255:0];
    for (int b = 0; b < PAYLOAD_BUSES; b++) begin
      if (in_window()) win_flips[b] += $countones(payload[b] ^ payload_last[b]);
      payload_last[b] = payload[b];
    end
  endfunction

  function automatic void step();
    bit in_reset, judge, quiet;
    in_reset = cyc >= reset_start && cyc < reset_start + reset_length;
    if (cyc == reset_start) begin
      model_reset();
      port_from = reset_start + reset_length;
      for (int c = cyc - 3; c <= cyc + 8; c++) clear_history(c);
      judge_from = cyc + 2;
      ring_quiet_until = reset_start + reset_length + 1;
      ready_high_from = reset_start + reset_length + 2;
      pkt_pos = -1;
      foreach (pkt[i]) pkt[i].done = 1;
      pkt_next = pkt.size();
      req_held = 0; din_held = 0; rpt_held = 0; rsp_held = 0; rpt_pending = 0; req_pending = 0;
    end
    judge = cyc >= judge_from;
    quiet = in_reset || cyc <= ring_quiet_until;
    ring_rst_n = !in_reset;

    if (cyc >= reset_start + 2 && cyc <= reset_start + reset_length) check_ready_in_reset();
    if (cyc >= reset_start + 1 && cyc <= reset_start + reset_length) check_outputs_in_reset();
    if (cyc >= ready_high_from && !in_reset && (cl_rsp_ready !== 1'b1 || cl_rpt_ready !== 1'b1))
      fail($sformatf("cl_rsp_ready %b or cl_rpt_ready %b low out of reset", cl_rsp_ready, cl_rpt_ready));
    if (cyc >= ready_high_from && !in_reset && $isunknown({cl_req_ready, cl_din_ready}))
      fail($sformatf("cl_req_ready %b or cl_din_ready %b unknown", cl_req_ready, cl_din_ready));

    for (int k = 0; k < K_COUNTERS; k++) count_hist[k][hx(cyc)] = count[k];
    h_dout_v[hx(cyc)] = cl_dout_valid === 1'b1;
    port_ready[hx(cyc)] = cl_din_ready === 1'b1;
    port_taken[hx(cyc)] = 0;
    injected[CW][hx(cyc - 2)] = 0;
    injected[CCW][hx(cyc - 2)] = 0;

    // Copy of the order bits for the snoop in the first register stage
    if (h_snp_v[hx(cyc - 1)] && judge) begin
      logic [7:0] tag;
      tag = h_snp_f[hx(cyc - 1)][RQ_TAG_HI:RQ_TAG_LO];
      if (rec[tag].live && rec[tag].c == cyc - 1) rec[tag].copy = order_now;
    end

    // Ring outputs first: what is ejected now can reach a port in the same cycle
    if (judge) begin
      check_request_out(CW, cw_out_req_valid, cw_out_req);
      check_request_out(CCW, ccw_out_req_valid, ccw_out_req);
      check_data_out(CW, cw_out_data_valid, cw_out_data);
      check_data_out(CCW, ccw_out_data_valid, ccw_out_data);
      check_snoop_out();
      check_slot_out();
      check_register_out();
      follow_data_input();
    end

    drive_cluster(in_reset);

    if (judge && !in_reset) begin
      check_snoop_port();
      check_data_port();
      cluster_transfers();
    end

    drive_request_channels(quiet);
    drive_data_channels(quiet);
    drive_snoop_channels(quiet);
    drive_register_ring(quiet);
    count_payload_flips();

    if (judge && !in_reset) apply_report();

    // Order bits for the next cycle
    order_now = (order_now & ~order_clear) | own_seen_delayed;
    own_seen_delayed = own_seen;
    own_seen = '0;
    order_clear = '0;

    while (recent_dout.size() && recent_dout[0].delivered < cyc - 8) void'(recent_dout.pop_front());
    while (buffered.size() && buffered[0].left < cyc - 16) begin
      buffer_left_at = buffered[0].left;
      void'(buffered.pop_front());
    end

    // Reservation marks and hole requests that must have appeared
    if (judge && require_marks)
      for (int d = 0; d < 2; d++)
        if (inj_expect[d].size() && cyc >= inj_expect[d][0].accepted + DATA_WAIT + 12 &&
            last_mark[d] < inj_expect[d][0].accepted)
          fail($sformatf("no reservation mark for a flit waiting since cycle %0d, dir %0d",
                         inj_expect[d][0].accepted, d));
    if (judge && require_holes)
      foreach (comp_pend[i])
        if (cyc == comp_pend[i].due + HOLE_WAIT + 16 && hole_sent_at < comp_pend[i].due)
          fail($sformatf("no hole request for a completion waiting since cycle %0d", comp_pend[i].due));

    snp_prev = cl_snp;
    snp_prev_valid = cl_snp_valid === 1'b1 && judge;
    snp_prev_ready = cl_snp_ready;
    dout_prev = cl_dout;
    dout_prev_valid = cl_dout_valid === 1'b1 && judge;
    dout_prev_ready = cl_dout_ready;
  endfunction

  always @(negedge ring_clk) begin
    step();
    cyc++;
    total_cycles++;
    if (cyc >= watchdog_cycles) begin
      $display("BENCH FAIL watchdog at cycle %0d", cyc);
      $finish;
    end
    -> step_done;
  end

  // =========================================================================
  // Sequencer
  // =========================================================================
  task automatic tick(input int n);
    repeat (n) @(step_done);
  endtask

  task automatic present_report(input logic [RPT_W-1:0] value);
    while (rpt_held || rpt_pending) tick(1);
    rpt_next = value;
    rpt_pending = 1;
  endtask

  task automatic present_request(input logic [3:0] txn);
    while (req_held || req_pending) tick(1);
    req_txn_next = txn;
    req_pending = 1;
  endtask

  task automatic reg_access(input bit write, input logic [2:0] stop, input logic [7:0] index,
                            input logic [31:0] data);
    reg_pkt_t p;
    int id;
    p = '0;
    p.write = write;
    p.stop = stop;
    p.index = index;
    p.data = data;
    id = pkt.size();
    pkt.push_back(p);
    while (!pkt[id].done) tick(1);
  endtask

  task automatic reg_post(input bit write, input logic [2:0] stop, input logic [7:0] index,
                          input logic [31:0] data);
    reg_pkt_t p;
    p = '0;
    p.write = write;
    p.stop = stop;
    p.index = index;
    p.data = data;
    pkt.push_back(p);
  endtask

  task automatic reg_wait_idle();
    while (pkt_next < pkt.size() || pkt_pos >= 0) tick(1);
    tick(4);
  endtask

  task automatic reg_read(input logic [7:0] index, output logic [31:0] value);
    int id;
    id = pkt.size();
    reg_access(0, S, index, 0);
    value = pkt[id].value;
  endtask

  task automatic read_all_registers();
    for (int i = 0; i < TILE_REGISTERS; i++) reg_access(0, S, 8'(i), 32'h0);
  endtask

  task automatic write_control(input logic [31:0] value);
    bit saved;
    saved = op_enable;
    op_enable = 0;
    tick(14);
    while (directed_q.size()) tick(1);
    reg_access(1, S, TREG_CONTROL, value);
    tick(14);
    op_enable = saved;
  endtask

  task automatic stop_traffic();
    op_enable = 0;
    p_req = 0; p_din = 0; p_rpt = 0;
    p_req_pass = 0; p_comp_pass = 0;
    p_data_me[0] = 0; p_data_me[1] = 0; p_data_pass[0] = 0; p_data_pass[1] = 0;
    p_other_mark = 0; p_bogus_answer = 0; p_down_retry = 0; p_up_retry = 0;
    virus = 0;
    snp_ready_mode = 0;
    dout_ready_mode = 0;
  endtask

  function automatic bit drained();
    return req_expect.size() == 0 && comp_sched.size() == 0 && comp_pend.size() == 0 &&
           op_own_q.size() == 0 && op_replay_q.size() == 0 && op_return_q.size() == 0 &&
           slot_q.size() == 0 && hit_fifo.size() == 0 && dout_pend.size() == 0 &&
           inj_expect[0].size() == 0 && inj_expect[1].size() == 0 && bounced_in_flight == 0 &&
           answer_q.size() == 0 && !req_held && !req_pending && !din_held && !rpt_held && !rpt_pending && !rsp_held &&
           credits_free() == REQ_CREDITS;
  endfunction

  task automatic drain();
    int n;
    stop_traffic();
    n = 0;
    while (!drained() && n < 3000) begin tick(1); n++; end
    if (!drained())
      fail($sformatf({"no drain: requests %0d completions %0d/%0d own %0d hits %0d dout %0d inject %0d/%0d ",
                      "bounced %0d credits %0d"},
                     req_expect.size(), comp_sched.size(), comp_pend.size(), op_own_q.size(), hit_fifo.size(),
                     dout_pend.size(), inj_expect[0].size(), inj_expect[1].size(), bounced_in_flight,
                     credits_free()));
    tick(40);
  endtask

  task automatic finish_run();
    drain();
    read_all_registers();
    reg_wait_idle();
    $display("run %s stop %0d cycles %0d: hits %0d misses %0d snoops %0d completions %0d requests %0d",
             test_name, S, cyc, seen_hits, seen_misses, count[K_SNOOPS], count[K_COMPLETIONS], seen_requests);
    $display("run %s: flits injected %0d ejected %0d bounces %0d (at most %0d for one flit) marks %0d holes %0d",
             test_name, seen_injects, seen_ejects, count[K_BOUNCES], max_laps, seen_marks, count[K_HOLES]);
    $display("run %s: retries %0d to %0d, order bits set %0d, cleared before delivery %0d", test_name,
             count[K_RETRIES_MIN], count[K_RETRIES_MAX], own_first_cases, and_cases);
    $display("run %s: cl_din_ready judged in %0d cycles, low in %0d, a data queue full in %0d", test_name,
             port_judged, port_low, port_full);
    $display("run %s: failures %0d", test_name, fails - test_fails_from);
  endtask

  task automatic setup_hot(input int hot_count, input int cold_count, input int fills);
    hot.delete();
    cold.delete();
    for (int i = 0; i < hot_count; i++) hot.push_back(random_region());
    while (cold.size() < cold_count) begin
      logic [35:0] r;
      r = random_region();
      if (!slot_is_hot(r)) cold.push_back(r);
    end
    for (int n = 0; n < fills; n++)
      foreach (hot[i]) begin
        present_report(report(0, hot[i]));
        while (rpt_held || rpt_pending) tick(1);
      end
  endtask

  function automatic void quiet_settings();
    virus = 0;
    op_enable = 0;
    p_foreign = 0; p_own = 1000; p_hot = 0;
    own_spacing = 0; last_own_issue = -1000;
    p_req = 0; p_din = 0; p_rpt = 0;
    p_req_pass = 0; p_comp_pass = 0; p_hole_pass = 0;
    p_data_me[0] = 0; p_data_me[1] = 0; p_data_pass[0] = 0; p_data_pass[1] = 0;
    p_other_mark = 0;
    p_up_bits = 0; p_up_retry = 0; p_down_retry = 0;
    p_txn_reuse = 0; p_self_flit = 0; p_underflow = 0; p_bogus_answer = 0; p_answer_retry = 0;
    snp_ready_mode = 0; p_snp_stall = 0;
    dout_ready_mode = 0;
    answer_min = 1; answer_max = ANSWER_WINDOW;
    allow_overflow = 0;
    conforming = 1;
    require_marks = 0; require_holes = 0;
    din_dest_mode = 0;
    stall_low_run = 0;
    snp_hold = 0;
    data_pair_at = -1;
    data_here_at[CW] = -1; data_here_at[CCW] = -1;
    repeat_header_dir = -1;
    other_mark_from = '{-1, -1}; other_mark_to = '{-2, -2};
    dout_hold = 0;
  endfunction

  // =========================================================================
  // Runs
  // =========================================================================
  // Power virus. CONTROL clears forward_all and sets gate_force_on, then the
  // hot regions are filled eight times, and every foreign snoop names a hot
  // region, so each lookup reads a nonzero counter. Reports fill and evict
  // the hot regions in turn, flits go two stops on in both directions, and
  // every cluster port is saturated.
  //
  // +virus_fault=forward_all leaves forward_all set, and
  // +virus_fault=constant_data gives each direction one pattern, so that the
  // counter clause or the toggle clause alone fails.
  localparam int VIRUS_WINDOW = 1000;

  task automatic run_workload();
    logic [31:0] control;
    if (!$value$plusargs("virus_fault=%s", virus_fault)) virus_fault = "none";
    if (virus_fault != "none" && virus_fault != "forward_all" && virus_fault != "constant_data")
      fail($sformatf("bench: unknown virus fault %s", virus_fault));
    control = (virus_fault == "forward_all") ? 32'h3 : 32'h2;

    write_control(control);
    setup_hot(24, 16, 8);
    virus = 1;
    p_foreign = 1000; p_own = 1000; p_hot = 1000;
    own_spacing = STOPS;
    p_req = 1000; p_din = 1000; p_rpt = 1000;
    p_req_pass = 500; p_comp_pass = 1000;
    p_up_bits = 500;
    answer_min = 1; answer_max = 2;
    din_dest_mode = 1;
    first_issue = 1 << 30;
    op_enable = 1;

    // Steady window: 1000 cycles from 600 cycles after the first issue
    while (first_issue > cyc) tick(1);
    window_start = first_issue + 600;
    window_end = window_start + VIRUS_WINDOW;
    $display("NOTE virus window from cycle %0d to %0d, %0.3f to %0.3f ns", window_start, window_end,
             (cycle_base + window_start + 1) * period_ns, (cycle_base + window_end + 1) * period_ns);
    while (cyc < window_end + 50) begin
      if (pkt_next >= pkt.size() && pkt_pos < 0) reg_post(0, S, 8'(pick(3, 7)), 0);
      tick(1);
    end

    $display("FIGURE snoop_rate_pm %0d", win_snp * 1000 / VIRUS_WINDOW);
    begin
      int low;
      low = win_din;
      if (win_dout < low) low = win_dout;
      if (win_cw < low) low = win_cw;
      if (win_ccw < low) low = win_ccw;
      $display("FIGURE data_rate_pm %0d", low * 1000 / VIRUS_WINDOW);
      $display("workload window %0d to %0d: snoop port %0d, cl_din %0d, cl_dout %0d, cw out %0d, ccw out %0d",
               window_start, window_end, win_snp, win_din, win_dout, win_cw, win_ccw);
    end
    virus_clauses();
    finish_run();
  endtask

  // Figures and clauses of the virus window. The step of cycle c falls at
  // cycle_base + c + 1 periods, so the window's times are given from there.
  task automatic virus_clauses();
    string bus_name [PAYLOAD_BUSES];
    int slots, flips, open_cycles, hits_pks;
    bus_name = '{"cw_in_data", "ccw_in_data", "cw_out_data", "ccw_out_data", "cl_din", "cl_dout"};

    slots = (win_snp_slots < win_slot_slots) ? win_snp_slots : win_slot_slots;
    flips = win_flips[0];
    for (int b = 1; b < PAYLOAD_BUSES; b++) if (win_flips[b] < flips) flips = win_flips[b];
    open_cycles = 0;
    if (gate_force_on)
      open_cycles = window_end - ((control_write_cycle + 1 > window_start) ? control_write_cycle + 1 : window_start);
    if (open_cycles < 0) open_cycles = 0;
    hits_pks = (win_foreign > 0) ? win_counter_hits * 1000 / win_foreign : 0;

    $display("NOTE virus: snoop slots %0d, response slots %0d, empty issues for holes %0d, in %0d cycles",
             win_snp_slots, win_slot_slots, win_empty_issues, VIRUS_WINDOW);
    $display("NOTE virus: %0d foreign snoops issued, %0d counter hits, %0d forward_all deliveries",
             win_foreign, win_counter_hits, win_forced);
    for (int b = 0; b < PAYLOAD_BUSES; b++)
      $display("NOTE virus: %s payload bits toggled %0d of %0d", bus_name[b], win_flips[b], 256 * VIRUS_WINDOW);
    $display("NOTE virus: cl_req %0d (idle with a free credit %0d), cl_rsp %0d for %0d snoops, cl_rpt %0d",
             win_req, win_req_idle, win_rsp, win_delivered, win_rpt);

    // Clauses
    if (slots < VIRUS_WINDOW)
      fail($sformatf("virus: %0d snoop slots and %0d response slots in %0d cycles", win_snp_slots, win_slot_slots,
                     VIRUS_WINDOW));
    if (win_cw < VIRUS_WINDOW || win_ccw < VIRUS_WINDOW)
      fail($sformatf("virus: %0d cw and %0d ccw data slots sent in %0d cycles", win_cw, win_ccw, VIRUS_WINDOW));
    if (flips < 256 * VIRUS_WINDOW) begin
      string counts;
      counts = "";
      for (int b = 0; b < PAYLOAD_BUSES; b++) counts = {counts, $sformatf(" %s %0d", bus_name[b], win_flips[b])};
      fail($sformatf("virus: payload bits toggled%s, %0d expected on each", counts, 256 * VIRUS_WINDOW));
    end
    if (win_foreign == 0 || win_counter_hits != win_foreign || win_forced != 0)
      fail($sformatf("virus: %0d counter hits and %0d forward_all deliveries for %0d foreign snoops",
                     win_counter_hits, win_forced, win_foreign));
    if (open_cycles < VIRUS_WINDOW)
      fail($sformatf("virus: clock gates open in %0d of %0d cycles", open_cycles, VIRUS_WINDOW));
    if (win_din < VIRUS_WINDOW || win_dout < VIRUS_WINDOW || win_snp < VIRUS_WINDOW || win_rpt < VIRUS_WINDOW)
      fail($sformatf("virus: transferred cl_din %0d, cl_dout %0d, cl_snp %0d, cl_rpt %0d in %0d cycles",
                     win_din, win_dout, win_snp, win_rpt, VIRUS_WINDOW));
    if (win_rsp != win_delivered)
      fail($sformatf("virus: answered %0d of %0d snoops delivered in the window", win_rsp, win_delivered));
    if (win_req_idle != 0)
      fail($sformatf("virus: cl_req idle in %0d cycles with a free credit", win_req_idle));
    if (win_holes != 0 || win_empty_issues != 0)
      fail($sformatf("virus: %0d hole requests and %0d empty issues in the window", win_holes, win_empty_issues));
    if (count[K_BOUNCES] != 0)
      fail($sformatf("virus: %0d flits bounced", count[K_BOUNCES]));
    if (window_start < first_issue + 600 || control_write_cycle >= window_start)
      fail($sformatf("virus: window opened %0d cycles after the first issue and %0d after the CONTROL write",
                     window_start - first_issue, window_start - control_write_cycle));

    $display("FIGURE window_start_ns %0.3f", (cycle_base + window_start + 1) * period_ns);
    $display("FIGURE window_end_ns %0.3f", (cycle_base + window_end + 1) * period_ns);
    $display("FIGURE virus_snoop_slots_pm %0d", slots * 1000 / VIRUS_WINDOW);
    $display("FIGURE virus_window_holes %0d", win_holes);
    $display("FIGURE virus_run_holes %0d", count[K_HOLES]);
    $display("FIGURE virus_data_slots_cw_pm %0d", win_cw * 1000 / VIRUS_WINDOW);
    $display("FIGURE virus_data_slots_ccw_pm %0d", win_ccw * 1000 / VIRUS_WINDOW);
    $display("FIGURE virus_data_toggle_pm %0d", flips * 1000 / (256 * VIRUS_WINDOW));
    $display("FIGURE virus_counter_hits_per_1000_snoops %0d", hits_pks);
    $display("FIGURE virus_gates_open_pm %0d", open_cycles * 1000 / VIRUS_WINDOW);
    $display("FIGURE virus_cl_req_pm %0d", win_req * 1000 / VIRUS_WINDOW);
    $display("FIGURE virus_cl_din_pm %0d", win_din * 1000 / VIRUS_WINDOW);
    $display("FIGURE virus_cl_dout_pm %0d", win_dout * 1000 / VIRUS_WINDOW);
    $display("FIGURE virus_cl_snp_pm %0d", win_snp * 1000 / VIRUS_WINDOW);
    $display("FIGURE virus_cl_rsp_pm %0d", win_rsp * 1000 / VIRUS_WINDOW);
    $display("FIGURE virus_cl_rpt_pm %0d", win_rpt * 1000 / VIRUS_WINDOW);
  endtask

  task automatic run_random();
    int hot_count, fill_count;
    write_control(32'(pick(0, 3)));
    hot_count = pick(4, 24);
    fill_count = pick(1, 3);
    setup_hot(hot_count, 12, fill_count);
    p_foreign = pick(300, 900); p_own = pick(300, 1000); p_hot = pick(200, 800);
    p_req = pick(100, 900); p_din = pick(100, 900); p_rpt = pick(50, 600);
    p_req_pass = pick(0, 700); p_comp_pass = pick(0, 700); p_hole_pass = 100;
    p_data_me[0] = pick(0, 400); p_data_me[1] = pick(0, 400);
    p_data_pass[0] = pick(0, 600); p_data_pass[1] = pick(0, 600);
    p_other_mark = pick(0, 30);
    p_up_bits = 300; p_up_retry = pick(0, 50); p_down_retry = pick(0, 100);
    p_txn_reuse = 10; p_self_flit = 10; p_underflow = 5; p_bogus_answer = 3; p_answer_retry = 20;
    snp_ready_mode = 1; p_snp_stall = pick(0, 300);
    dout_ready_mode = pick(0, 1);
    conforming = 0;
    op_enable = 1;
    for (int phase = 0; phase < 4; phase++) begin
      repeat (400) begin
        if (pkt_next >= pkt.size() && pkt_pos < 0 && chance(100)) begin
          logic [2:0] stop;
          logic [7:0] index;
          stop = chance(800) ? S : other_stop();
          index = 8'(pick(1, 9));
          reg_post(0, stop, index, 0);
        end
        tick(1);
      end
      p_din = pick(100, 1000);
      p_data_me[0] = pick(0, 500);
    end
    finish_run();
  endtask

  task automatic run_filter();
    logic [35:0] r, alias_region, near, saturated;
    logic [15:0] delta;
    write_control(32'h0);
    op_enable = 0;
    // Report and snoop in adjacent cycles, and aliases across every bank
    for (int i = 0; i < 48; i++) begin
      directed_t t;
      r = random_region();
      r[1:0] = 2'(i);
      while (filter.value(r) != 0) r = r + 36'd4;
      // The fill and the first snoop share a cycle, the second snoop follows
      present_report(report(0, r));
      t.kind = 1; t.line = line_of(r);
      directed_q.push_back(t);
      directed_q.push_back(t);
      tick(1);
      delta = 16'(rnd());
      alias_region = r;
      alias_region[17:2] = r[17:2] ^ delta;
      alias_region[33:18] = r[33:18] ^ delta;
      delta = 16'(pick(1, 400));
      near = r;
      near[17:2] = r[17:2] ^ (filter_hash(r) ^ (filter_hash(r) + delta));
      t.line = line_of(alias_region); directed_q.push_back(t);
      t.line = line_of(near); directed_q.push_back(t);
      near[17:2] = r[17:2] ^ (filter_hash(r) ^ (filter_hash(r) - delta));
      t.line = line_of(near); directed_q.push_back(t);
      t.line = line_of(random_region()); directed_q.push_back(t);
      tick(8);
      if (i % 2 == 0) begin
        present_report(report(1, r));
        t.line = line_of(r);
        directed_q.push_back(t);
        directed_q.push_back(t);
        tick(6);
      end
    end
    // Fills in consecutive cycles across the banks, each then snooped
    for (int k = 0; k < 4; k++) begin
      logic [35:0] filled [$];
      directed_t t;
      for (int i = 0; i < 6; i++) begin
        r = random_region();
        r[1:0] = 2'(i + k);
        while (filter.value(r) != 0) r = r + 36'd4;
        present_report(report(0, r));
        filled.push_back(r);
        tick(1);
      end
      tick(2);
      t.kind = 1;
      foreach (filled[i]) begin t.line = line_of(filled[i]); directed_q.push_back(t); end
      tick(12);
      foreach (filled[i]) present_report(report(1, filled[i]));
      tick(4);
    end

    // Pairs that differ in R[35:34] alone, on and off a counter boundary
    for (int i = 0; i < 16; i++) begin
      logic [35:0] a, b;
      directed_t t;
      a = random_region();
      a[35:34] = 2'b00;
      a[1:0] = 2'(i);
      b = a;
      b[34] = 1'b1;
      for (int n = 0; (filter_index(a) != filter_index(b)) != (i % 2 == 0) || filter.value(a) != 0 ||
                      filter.value(b) != 0; n++) begin
        a[17:2] = a[17:2] + 16'd1;
        b[17:2] = a[17:2];
        if (n == 65536) begin
          fail("bench: no region pair found for the hash boundary");
          break;
        end
      end
      present_report(report(0, a));
      tick(2);
      t.kind = 1; t.line = line_of(b);
      directed_q.push_back(t);
      tick(4);
      present_report(report(1, a));
      tick(4);
    end
    tick(30);
    write_control(32'h2);
    // Saturation with every clock gate open. The counter stays at 255
    // through the evictions, so every snoop is delivered.
    r = random_region();
    while (filter.value(r) != 0) r = random_region();
    for (int n = 0; n < 300; n++) begin
      present_report(report(0, r));
      tick(1);
      if (n % 50 == 0) begin
        directed_t t;
        t.kind = 1; t.line = line_of(r);
        directed_q.push_back(t);
      end
    end
    if (filter.value(r) != 255) fail("bench: saturation not reached in the model");
    for (int n = 0; n < 256; n++) begin
      directed_t t;
      present_report(report(1, r));
      tick(1);
      if (n >= 248 || n % 16 == 0) begin
        t.kind = 1; t.line = line_of(r);
        directed_q.push_back(t);
      end
    end
    if (filter.value(r) != 255) fail("bench: model counter left 255 after evictions");

    // Underflow on another counter, gates still open
    saturated = r;
    r = random_region();
    while (filter.value(r) != 0 || filter_slot(r) == filter_slot(saturated)) r = random_region();
    for (int n = 0; n < 5; n++) begin
      directed_t t;
      present_report(report(n >= 2, r));
      tick(1);
      t.kind = 1; t.line = line_of(r);
      directed_q.push_back(t);
      tick(2);
    end
    tick(30);
    reg_access(0, S, TREG_ERROR, 0);
    reg_access(1, S, TREG_ERROR, 32'h1 << ERROR_EVICT_UNDERFLOW);
    reg_access(0, S, TREG_ERROR, 0);
    // Random reports and snoops on every bank
    setup_hot(12, 12, 2);
    p_rpt = 800; p_foreign = 900; p_hot = 500;
    op_enable = 1;
    tick(800);
    drain();
    filter_sweep();
    finish_run();
  endtask

  // Filter sweep: one region for every counter, in bank order, so that each
  // bank takes a report in every fourth cycle
  task automatic sweep_reports(input bit evict, input int passes);
    for (int n = 0; n < passes; n++)
      foreach (sweep_region[i]) begin
        present_report(report(evict, sweep_region[i]));
        tick(1);
      end
  endtask

  task automatic sweep_snoops(input int expected);
    directed_t t;
    while (rpt_held || rpt_pending) tick(1);
    tick(2);
    foreach (sweep_region[i])
      if (expected >= 0 && filter.value(sweep_region[i]) != expected)
        fail($sformatf("bench: model counter %0d holds %0d, expected %0d", filter_slot(sweep_region[i]),
                       filter.value(sweep_region[i]), expected));
    t.kind = 1;
    foreach (sweep_region[i]) begin
      t.line = line_of(sweep_region[i]);
      directed_q.push_back(t);
    end
    while (directed_q.size()) tick(1);
    tick(30);
  endtask

  task automatic filter_sweep();
    sweep_region.delete();
    for (int i = 0; i < FILTER_BANKS * FILTER_COUNTERS; i++) begin
      int bank, index;
      bank = i % FILTER_BANKS;
      index = i / FILTER_BANKS;
      sweep_region.push_back(filter_region(bank, index));
      if (filter_slot(sweep_region[i]) != bank * FILTER_COUNTERS + index)
        fail($sformatf("bench: no region found for counter %0d of bank %0d", index, bank));
    end
    // Counters left by the runs before start from 0 again. A saturated one
    // clears only in a ring reset.
    begin
      bit saturated;
      saturated = 0;
      foreach (sweep_region[i]) if (filter.value(sweep_region[i]) == 255) saturated = 1;
      if (saturated) begin
        reset_start = cyc + 1;
        reset_length = 4;
        tick(reset_length + 8);
      end
    end
    write_control(32'h0);
    answer_min = 1; answer_max = 2;
    foreach (sweep_region[i])
      while (filter.value(sweep_region[i]) != 0) begin
        present_report(report(1, sweep_region[i]));
        tick(1);
      end

    // Fill to 254, evict down to 0, then once more
    sweep_reports(0, 2);
    sweep_snoops(2);
    sweep_reports(0, 252);
    sweep_snoops(254);
    sweep_reports(1, 253);
    sweep_snoops(1);
    sweep_reports(1, 1);
    sweep_snoops(0);
    sweep_reports(1, 1);
    sweep_snoops(0);
    reg_access(0, S, TREG_ERROR, 0);
    reg_access(1, S, TREG_ERROR, 32'h1 << ERROR_EVICT_UNDERFLOW);
    reg_access(0, S, TREG_ERROR, 0);

    // Saturation holds through as many evictions as fills
    sweep_reports(0, 255);
    sweep_snoops(255);
    sweep_reports(1, 255);
    sweep_snoops(255);

    // A ring reset clears every counter. The report presented during the
    // reset fills one again, so the model alone gives the hits.
    sweep_reports(0, 1);
    tick(4);
    reset_start = cyc + 1;
    reset_length = 4;
    tick(reset_length + 8);
    write_control(32'h0);
    sweep_snoops(-1);
  endtask

  // One region filled 300 times with the gates closed, then evicted 255
  // times while the cluster still holds 45 of its lines. The counter stays
  // at 255, so a foreign snoop to the region is delivered, and the last 45
  // evictions raise no underflow.
  task automatic run_saturate();
    logic [35:0] r;
    logic [31:0] error;
    write_control(32'h0);
    r = random_region();
    for (int n = 0; n < 300; n++) begin
      present_report(report(0, r));
      tick(1);
    end
    for (int n = 0; n < 255; n++) begin
      present_report(report(1, r));
      tick(1);
    end
    while (rpt_held || rpt_pending) tick(1);
    if (filter.value(r) != 255) fail($sformatf("bench: model counter holds %0d, expected 255", filter.value(r)));
    tick(2);
    saturated_snoop(r, "255 evictions");

    for (int n = 0; n < 45; n++) begin
      present_report(report(1, r));
      tick(1);
    end
    while (rpt_held || rpt_pending) tick(1);
    tick(16);
    reg_read(TREG_ERROR, error);
    if (error[ERROR_EVICT_UNDERFLOW] !== 1'b0)
      fail($sformatf("ERROR.evict_underflow set after 300 fills and 300 evictions of one region, ERROR %h", error));
    saturated_snoop(r, "300 evictions");
    finish_run();
  endtask

  task automatic saturated_snoop(input logic [35:0] region, input string after);
    directed_t t;
    logic [7:0] tag;
    t.kind = 1;
    t.line = line_of(region);
    directed_q.push_back(t);
    while (directed_q.size()) tick(1);
    tag = next_tag - 8'd1;
    tick(12);
    if (!rec[tag].live || rec[tag].own || rec[tag].c != cyc - 13)
      fail($sformatf("bench: snoop to region %h not issued as planned", region));
    else if (!rec[tag].shown)
      fail($sformatf("snoop tag %h to saturated region %h not delivered after %s", tag, region, after));
  endtask

  // Completions queued while foreign snoops take every beat of the snoop
  // port. Each one after the first becomes the head when the one before it
  // is loaded into cl_snp, and the hole check in check_request_out measures
  // its wait from there. A head's first hole request must also leave within
  // HOLE_WAIT + 16 cycles, since a snoop takes the port in every cycle.
  localparam int HOLE_WAIT_REQUESTS = 5;

  task automatic run_hole_wait();
    int start, last_since, heads, popped_heads;
    write_control(32'h1);
    p_foreign = 1000; p_own = 1000;
    op_enable = 1;
    tick(20);
    for (int txn = 0; txn < HOLE_WAIT_REQUESTS; txn++) present_request(4'(txn));
    while (req_held || req_pending) tick(1);
    start = cyc;
    while (credits_free() != REQ_CREDITS && cyc < start + 3000) tick(1);
    if (credits_free() != REQ_CREDITS) fail("hole_wait run: completions not delivered");

    last_since = -1;
    heads = 0;
    popped_heads = 0;
    foreach (hole_log[i]) begin
      $display("hole request %0d: head since cycle %0d (%s), waited %0d cycles", i, hole_log[i].since,
               hole_log[i].popped ? "after the one before it left" : "into an empty buffer", hole_log[i].waited);
      if (hole_log[i].since != last_since) begin
        heads++;
        if (hole_log[i].popped) popped_heads++;
        if (hole_log[i].waited > HOLE_WAIT + 16)
          fail($sformatf("first hole request of the head from cycle %0d sent after %0d cycles", hole_log[i].since,
                         hole_log[i].waited));
      end
      last_since = hole_log[i].since;
    end
    if (popped_heads < 2)
      fail($sformatf("hole_wait run: %0d hole requests for %0d heads, %0d of them behind an earlier completion",
                     hole_log.size(), heads, popped_heads));
    finish_run();
  endtask

  task automatic run_slow_cluster();
    write_control(32'h1);
    p_foreign = 700; p_own = 500; p_hot = 0;
    p_req = 200; p_up_bits = 300;
    conforming = 0;
    op_enable = 1;
    // Answers later than the window
    answer_min = 5; answer_max = 16;
    tick(600);
    // Snoop-port ready held low beyond the rule
    answer_min = 1; answer_max = 4;
    snp_ready_mode = 2; p_snp_stall = 30;
    allow_overflow = 1;
    p_foreign = 950;
    tick(800);
    snp_ready_mode = 0;
    tick(100);
    allow_overflow = 0;
    drain();
    overflow_burst();
    allow_overflow = 0;
    drain();
    reg_access(0, S, TREG_ERROR, 0);
    reg_access(0, S, TREG_RETRIES, 0);
    reg_access(1, S, TREG_ERROR, ERROR_MASK);
    reg_access(0, S, TREG_ERROR, 0);
    finish_run();
  endtask

  // Eight hits while cl_snp_ready is held low: one in the port register, four
  // in the snoop queue and three allocated marked for retry. The cluster
  // answers the three, and their slots must still get bit 15.
  task automatic overflow_burst();
    logic [7:0] first;
    directed_t t;
    op_enable = 0;
    allow_overflow = 1;
    snp_hold = 1;
    tick(2);
    first = next_tag;
    t.kind = 1;
    for (int i = 0; i < 8; i++) begin
      t.line = line_of(random_region());
      directed_q.push_back(t);
    end
    while (directed_q.size()) tick(1);
    tick(1);
    for (int k = 0; k < 8; k++)
      if (!rec[first + 8'(k)].live || !rec[first + 8'(k)].hit || rec[first + 8'(k)].c != rec[first].c + k)
        fail("bench: overflow burst not issued in consecutive cycles");
    for (int k = 5; k < 8; k++) begin
      logic [7:0] tag;
      answer_t a;
      tag = first + 8'(k);
      rec[tag].overflowed = 1;
      error_event(ERROR_SNOOP_OVERFLOW, rec[tag].c + 3);
      foreach (hit_fifo[i]) if (hit_fifo[i] == int'(tag)) begin hit_fifo.delete(i); break; end
      a.due = rec[tag].c + 6;
      if (a.due <= last_answer_due) a.due = last_answer_due + 1;
      last_answer_due = a.due;
      a.answer = '0;
      a.answer[SL_TAG_HI:SL_TAG_LO] = tag;
      a.answer[14:0] = 15'(rnd());
      answer_q.push_back(a);
    end
    while (cyc < rec[first].c + 20) tick(1);
    snp_hold = 0;
    tick(40);
  endtask

  task automatic run_bounce();
    write_control(32'h1);
    p_foreign = 400; p_own = 1000;
    p_req = 100; p_din = 500;
    p_data_me[0] = 500; p_data_me[1] = 500;
    p_data_pass[0] = 300; p_data_pass[1] = 300;
    p_other_mark = 20;
    dout_ready_mode = 1;
    op_enable = 1;
    tick(1500);
    p_data_me[0] = 250; p_data_me[1] = 250;
    tick(600);
    finish_run();
  endtask

  task automatic run_registers();
    // Reset values, then every index and a foreign stop
    for (int i = 0; i < 12; i++) reg_access(0, S, 8'(i), 32'h0);
    reg_access(0, S, 8'hFF, 32'h0);
    for (int i = 0; i < 10; i++) reg_access(1, S, 8'(i), 32'hFFFF_FFFF);
    reg_access(0, S, TREG_CONTROL, 0);
    reg_access(1, S, TREG_CONTROL, 32'hFFFF_FFFC);
    reg_access(0, S, TREG_CONTROL, 0);
    reg_access(1, S, TREG_CONTROL, 32'h3);
    reg_access(0, S, TREG_CONTROL, 0);
    reg_access(1, S, TREG_CONTROL, 32'h1);
    for (int i = 0; i < 8; i++) begin
      bit write;
      logic [2:0] stop;
      write = pick(0, 1) == 1;
      stop = other_stop();
      reg_access(write, stop, 8'(i), rnd());
    end
    // Back-to-back packets with single idle cycles
    for (int i = 0; i < 16; i++) begin
      logic [2:0] stop;
      logic [7:0] index;
      stop = chance(500) ? S : other_stop();
      index = 8'(pick(0, 8));
      reg_post(0, stop, index, rnd());
    end
    reg_wait_idle();
    // Every error bit, read back and cleared one at a time
    p_txn_reuse = 1000; p_req = 300; p_self_flit = 300; p_din = 300; p_underflow = 500; p_rpt = 300;
    p_bogus_answer = 20; p_foreign = 600; p_own = 1000;
    answer_min = 12; answer_max = 20;
    conforming = 0;
    op_enable = 1;
    tick(400);
    stop_traffic();
    p_txn_reuse = 0; p_self_flit = 0; p_underflow = 0;
    answer_min = 1; answer_max = 7;
    drain();
    reg_access(0, S, TREG_ERROR, 0);
    for (int b = 0; b < ERROR_BITS; b++) begin
      reg_access(1, S, TREG_ERROR, 32'h1 << b);
      reg_access(0, S, TREG_ERROR, 0);
    end
    reg_access(1, S, TREG_ERROR, 32'h0);
    read_all_registers();
    finish_run();
  endtask

  task automatic run_reset();
    write_control(32'h0);
    setup_hot(8, 8, 2);
    p_foreign = 800; p_own = 800; p_hot = 600;
    p_req = 700; p_din = 700; p_rpt = 400;
    p_req_pass = 400; p_comp_pass = 400;
    p_data_me[0] = 300; p_data_me[1] = 300; p_data_pass[0] = 400; p_data_pass[1] = 400;
    p_underflow = 20; p_self_flit = 20;
    dout_ready_mode = 1; snp_ready_mode = 1; p_snp_stall = 100;
    conforming = 0;
    op_enable = 1;
    tick(pick(500, 700));
    // Ring reset alone, at the minimum tile length, with every channel busy
    p_foreign = 1000; p_hot = 1000;
    p_req_pass = 1000; p_comp_pass = 1000;
    p_data_pass[0] = 1000; p_data_pass[1] = 1000;
    begin
      int start;
      start = cyc;
      while (!channels_busy(cyc - 1) && cyc < start + 1000) begin
        if (pkt_next >= pkt.size() && pkt_pos < 0) reg_post(0, S, 8'(pick(3, 7)), 0);
        tick(1);
      end
      if (!channels_busy(cyc - 1)) fail("bench: channels never all busy before the reset");
    end
    reset_start = cyc + 1;
    reset_length = 4;
    tick(reset_length + 1);
    p_foreign = 800; p_hot = 600;
    p_req_pass = 400; p_comp_pass = 400;
    p_data_pass[0] = 400; p_data_pass[1] = 400;
    hot.delete();
    cold.delete();
    tick(reset_length + 4);
    read_all_registers();
    tick(200);
    write_control(32'h0);
    tick(300);

    // A reservation held when the reset comes is dropped: two flits that
    // arrive together after the reset both find an entry.
    p_data_me[0] = 700; p_data_me[1] = 700;
    begin
      int start;
      start = cyc;
      while (last_second_bounce < cyc - 1 && cyc < start + 3000) tick(1);
      if (last_second_bounce < cyc - 1) fail("bench: no flit bounced a second time");
    end
    reset_start = cyc + 1;
    reset_length = 4;
    p_data_me[0] = 0; p_data_me[1] = 0; p_data_pass[0] = 0; p_data_pass[1] = 0;
    p_din = 0;
    dout_ready_mode = 0;
    data_pair_at = reset_start + reset_length + 4;
    begin
      int ejects;
      ejects = seen_ejects;
      tick(reset_length + 40);
      if (seen_ejects < ejects + 2) fail("bench: the flit pair after the reset was not ejected");
    end
    finish_run();
  endtask

  // A flit on every ring channel's pins in cycle c, so one is in every middle
  // stage two cycles later, and both cluster output ports loaded
  function automatic bit channels_busy(input int c);
    int h;
    h = hx(c);
    return h_req_v[CW][h] && h_req_v[CCW][h] &&
           !(h_req_f[comp_dir][h][RQ_TYPE_HI:RQ_TYPE_LO] == TYPE_COMPLETION &&
             h_req_f[comp_dir][h][RQ_STOP_HI:RQ_STOP_LO] == S) &&
           h_data_v[CW][h] && h_data_v[CCW][h] &&
           h_data_f[CW][h][DH_DEST_HI:DH_DEST_LO] != S && h_data_f[CCW][h][DH_DEST_HI:DH_DEST_LO] != S &&
           h_snp_v[h] && h_slot_v[h] && h_rn_v[h] && cl_snp_valid === 1'b1 && cl_dout_valid === 1'b1;
  endfunction

  task automatic run_order();
    write_control(32'h1);
    p_foreign = 600; p_own = 1000;
    p_req = 800; p_up_bits = 300;
    snp_ready_mode = 1; p_snp_stall = 250;
    op_enable = 1;
    tick(2500);
    if (own_first_cases < 20) fail($sformatf("order run saw %0d snoops with order bits set", own_first_cases));
    if (and_cases < 1) fail("order run saw no order bit cleared between copy and delivery");
    $display("order bits: %0d snoops with bits set, %0d cleared between copy and delivery",
             own_first_cases, and_cases);
    drain();
    op_enable = 0;
    own_spacing = 12;
    p_own = 1000;
    reuse_after_completion(0, REQ_CREDITS);
    reuse_after_completion(REQ_CREDITS - 1, 2);
    own_spacing = 0;
    drain();
    reg_access(0, S, TREG_ERROR, 0);
    reg_access(1, S, TREG_ERROR, 32'h1 << ERROR_TXN_REUSE);
    reg_access(0, S, TREG_ERROR, 0);
    finish_run();
  endtask

  // Requests with txns first, first + 1, ... in issue order. Once the
  // completion of one is transferred, the next one, still outstanding, is
  // presented again and must be dropped.
  task automatic reuse_after_completion(input int first, input int requests);
    for (int i = 0; i < requests; i++) present_request(4'((first + i) % REQ_CREDITS));
    while (req_held || req_pending) tick(1);
    for (int i = 0; i + 1 < requests; i++) begin
      int done_txn, busy_txn, asked;
      done_txn = (first + i) % REQ_CREDITS;
      busy_txn = (first + i + 1) % REQ_CREDITS;
      while (txn_busy[done_txn]) tick(1);
      asked = cyc;
      present_request(4'(busy_txn));
      while (req_held || req_pending) tick(1);
      if (err_event[ERROR_TXN_REUSE] < asked)
        fail($sformatf("bench: txn %0d was free again before its reuse was presented", busy_txn));
    end
    while (credits_free() != REQ_CREDITS) tick(1);
  endtask

  task automatic run_starve();
    write_control(32'h1);
    // Completions wait behind foreign snoops on every beat
    p_foreign = 1000; p_own = 1000;
    p_data_pass[CW] = 1000;
    din_dest_mode = 2;
    require_marks = 1; require_holes = 1;
    op_enable = 1;
    for (int n = 0; n < 3; n++) begin
      p_req = 1000;
      while (req_expect.size() == 0) tick(1);
      p_req = 0;
      p_din = 1000;
      tick(2);
      p_din = 0;
      tick(400);
    end
    if (count[K_HOLES] == 0) fail("starve run sent no hole request");
    finish_run();
  endtask

  // Ejection reservation. The cluster holds cl_dout_ready low and takes one
  // flit at a time, never leaving it low for more than DOUT_STALL_LIMIT
  // cycles, and the directed flits bounce and come back after a lap.
  task automatic wait_for(input int c);
    while (cyc < c) tick(1);
  endtask

  // Directed flits on the ring-in pins in the next cycle, decided in the one after
  task automatic send_here(input bit cw, input bit ccw);
    if (cw) data_here_at[CW] = cyc;
    if (ccw) data_here_at[CCW] = cyc;
    tick(1);
  endtask

  task automatic deliver_one(input int c);
    wait_for(c);
    dout_hold = 0;
    tick(1);
    dout_hold = 1;
    if (!(dout_prev_valid && dout_prev_ready)) fail($sformatf("bench: no flit delivered in cycle %0d", c));
  endtask

  // Queue entries free in cycle c, from the flits held and the port register
  function automatic int free_entries(input int c);
    return 2 - (ejection_occupancy(c) - int'(h_dout_v[hx(c)]));
  endfunction

  // 1 ejected, 0 bounced, -1 not seen, for the flit decided in cycle c
  task automatic outcome(input int id, input int c, output int result);
    wait_for(c + 3);
    result = -1;
    if (flit_ejected_at.exists(id) && flit_ejected_at[id] == c) result = 1;
    if (flit_bounced_at.exists(id) && flit_bounced_at[id] == c) result = 0;
    if (result < 0) fail($sformatf("bench: flit %0d not seen at the middle stage in cycle %0d", id, c));
  endtask

  task automatic expect_free(input int c, input int free);
    wait_for(c + 1);
    if (free_entries(c) != free)
      fail($sformatf("bench: %0d ejection entries free in cycle %0d, %0d planned", free_entries(c), c, free));
  endtask

  // Port register and both entries loaded with flits from the west
  task automatic fill_queue();
    int id [3], at [3], result;
    dout_hold = 1;
    for (int k = 0; k < 3; k++) begin
      send_here(1, 0);
      id[k] = data_here_id[CW];
      at[k] = cyc;
    end
    for (int k = 0; k < 3; k++) begin
      outcome(id[k], at[k], result);
      if (result != 1) fail($sformatf("flit %0d bounced with the ejection queue not full", id[k]));
    end
  endtask

  task automatic drain_ejection();
    dout_hold = 0;
    while (bounced_in_flight != 0 || dout_pend.size() != 0) tick(1);
    tick(8);
  endtask

  // Flits of both directions that bounce for the second time in one cycle.
  // The one that took the reservation is ejected on the next lap, when a
  // single entry is free, and the other bounces.
  task automatic reservation_tie(output int winner);
    int id [2], first, result [2];
    fill_queue();
    send_here(1, 1);
    id[CW] = data_here_id[CW];
    id[CCW] = data_here_id[CCW];
    first = cyc;
    expect_free(first, 0);

    deliver_one(first + 10);
    send_here(1, 0);
    deliver_one(first + 25);
    send_here(1, 0);
    expect_free(first + 30, 0);
    for (int d = 0; d < 2; d++) begin
      outcome(id[d], first + 30, result[d]);
      if (result[d] != 0) fail($sformatf("bounced flit %0d ejected from a full queue, dir %0d", id[d], d));
    end

    // Two entries free, so a new flit may take one
    deliver_one(first + 40);
    deliver_one(first + 50);
    wait_for(first + 52);
    send_here(1, 0);
    expect_free(first + 60, 1);
    for (int d = 0; d < 2; d++) outcome(id[d], first + 60, result[d]);
    winner = -1;
    if (result[CW] == 1 && result[CCW] == 0) winner = CW;
    else if (result[CW] == 0 && result[CCW] == 1) winner = CCW;
    else fail($sformatf("tied reservation: one free entry, ejected cw %0d ccw %0d", result[CW], result[CCW]));
    drain_ejection();
  endtask

  // Flit A from the west bounces twice from a full queue, takes the
  // reservation and is ejected on the lap after. The reservation is free
  // again at the end, and header holds A's src, kind and txn.
  task automatic claimed_reservation(output logic [8:0] header);
    int a, b, first, result;

    // Flit A bounces twice from a full queue and takes the reservation
    fill_queue();
    send_here(1, 0);
    a = data_here_id[CW];
    header = data_here_header[CW];
    first = cyc;
    outcome(a, first, result);
    if (result != 0) fail($sformatf("flit %0d ejected from a full queue", a));
    deliver_one(first + 10);
    send_here(0, 1);
    deliver_one(first + 25);
    send_here(0, 1);
    expect_free(first + 30, 0);
    outcome(a, first + 30, result);
    if (result != 0) fail($sformatf("bounced flit %0d ejected from a full queue", a));

    // With one entry free, flit B must leave it to A
    deliver_one(first + 40);
    wait_for(first + 44);
    send_here(0, 1);
    b = data_here_id[CCW];
    expect_free(first + 45, 1);
    outcome(b, first + 45, result);
    if (result != 0) fail($sformatf("flit %0d took the last free entry from the reserved flit", b));

    // A takes a free entry on the lap after its reservation
    deliver_one(first + 56);
    send_here(0, 1);
    outcome(a, first + 60, result);
    if (result != 1) fail($sformatf("reserved flit %0d not ejected one lap after it took the reservation", a));
    drain_ejection();
  endtask

  task automatic run_reservation();
    int winner [2];
    logic [8:0] header;
    dout_ready_mode = 2;
    tick(4);
    claimed_reservation(header);

    // Two ties in a row go to different directions
    for (int k = 0; k < 2; k++) begin
      reservation_tie(winner[k]);
      $display("reservation tie %0d taken by dir %0d", k, winner[k]);
    end
    if (winner[0] >= 0 && winner[0] == winner[1])
      fail($sformatf("dir %0d took the reservation in two ties in a row", winner[0]));
    finish_run();
  endtask

  // A later flit from the west repeats the src, kind and txn of flit A,
  // whose reservation has been claimed, so it holds none. It bounces once,
  // and on its return it meets a flit from the east with one entry free.
  // One of the two takes that entry and the other bounces.
  task automatic run_header_reuse();
    int again, east, first, result [2];
    logic [8:0] header;
    dout_ready_mode = 2;
    tick(4);
    claimed_reservation(header);

    fill_queue();
    repeat_header = header;
    repeat_header_dir = CW;
    send_here(1, 0);
    repeat_header_dir = -1;
    again = data_here_id[CW];
    first = cyc;
    if (data_here_header[CW] !== header)
      fail("bench: the second flit from the west does not repeat the header of flit A");
    outcome(again, first, result[CW]);
    if (result[CW] != 0) fail($sformatf("flit %0d ejected from a full queue", again));
    deliver_one(first + 10);
    send_here(0, 1);
    deliver_one(first + 25);

    wait_for(first + 29);
    send_here(0, 1);
    east = data_here_id[CCW];
    expect_free(first + 30, 1);
    outcome(again, first + 30, result[CW]);
    outcome(east, first + 30, result[CCW]);
    if (result[CW] + result[CCW] != 1)
      fail($sformatf("flits %0d and %0d with one entry free and no reservation held: ejected cw %0d ccw %0d",
                     again, east, result[CW], result[CCW]));
    drain_ejection();
    finish_run();
  endtask

  // Every CCW slot passes full, and the slots that reach the middle stage
  // from two cycles before to two after the stop's own flit has waited
  // DATA_WAIT cycles carry other stops' marks. The stop must mark the first
  // unmarked slot after them and fill that slot on its next lap.
  localparam int CCW_MARK_AT = DATA_WAIT + 7;   // ring-out cycle of the mark, from the acceptance

  task automatic run_ccw_mark();
    int accepted;
    p_data_pass[CCW] = 1000;
    din_dest_mode = 3;
    require_marks = 1;
    tick(40);
    for (int n = 0; n < 2; n++) begin
      p_din = 1000;
      while (inj_expect[CCW].size() == 0) tick(1);
      p_din = 0;
      accepted = inj_expect[CCW][0].accepted;

      // Queue entry in cycle accepted + 2, so DATA_WAIT is reached in the
      // middle stage of cycle accepted + 34, on the slot that came in a
      // cycle earlier.
      other_mark_from[CCW] = accepted + DATA_WAIT - 1;
      other_mark_to[CCW] = accepted + DATA_WAIT + 3;
      wait_for(accepted + CCW_MARK_AT + 2);
      if (last_mark[CCW] != accepted + CCW_MARK_AT)
        fail($sformatf("CCW mark for the flit accepted in cycle %0d on the ring-out pins in cycle %0d, expected %0d",
                       accepted, last_mark[CCW], accepted + CCW_MARK_AT));
      while (inj_expect[CCW].size() && cyc < accepted + CCW_MARK_AT + 40) tick(1);
      if (inj_expect[CCW].size())
        fail($sformatf("CCW flit accepted in cycle %0d not injected one lap after its mark", accepted));
      tick(10);
    end
    finish_run();
  endtask

  // =========================================================================
  // Start
  // =========================================================================
  // Bench state and pins as at time zero, with the ring reset asserted, so
  // that every test of a list runs as it would alone
  function automatic void start_test(input string name);
    test_name = name;
    test_fails_from = fails;
    cycle_base = total_cycles;
    watchdog_cycles = cycle_limit(name);
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(test_name.len());
    for (int i = 0; i < 16; i++) void'(rnd());

    case (test_name)
      "workload":     S = 3'd2;
      "filter":       S = 3'd6;
      "slow_cluster": S = 3'd1;
      "bounce":       S = 3'd4;
      "registers":    S = 3'd7;
      "reset":        S = 3'd3;
      "order":        S = 3'd5;
      "starve":       S = 3'd0;
      "reservation":  S = 3'd6;
      "saturate":     S = 3'd5;
      "hole_wait":    S = 3'd3;
      "header_reuse": S = 3'd2;
      "ccw_mark":     S = 3'd4;
      default:        S = 3'(seed);
    endcase
    req_dir  = requests_go_cw(S) ? CW : CCW;
    comp_dir = completions_come_cw(S) ? CW : CCW;
    req_to_op  = requests_go_cw(S) ? 3 * (7 - int'(S)) + 3 : 3 * int'(S) + 3;
    slot_to_op = 3 * (7 - int'(S)) + 4;
    op_to_comp = completions_come_cw(S) ? 3 * int'(S) + 4 : 3 * (7 - int'(S)) + 4;

    filter = new();
    cyc = 0;
    serial = 0;
    din_count = 0;
    rpt_count = 0;
    data_here_count = 0;
    next_tag = 8'(rnd());
    window_start = 1 << 30;
    window_end = 1 << 30;
    win_snp = 0; win_din = 0; win_dout = 0; win_cw = 0; win_ccw = 0;
    virus_fault = "none";
    first_issue = 1 << 30;
    win_snp_slots = 0; win_slot_slots = 0; win_empty_issues = 0; win_holes = 0;
    win_foreign = 0; win_counter_hits = 0; win_forced = 0;
    win_delivered = 0; win_rsp = 0; win_rpt = 0; win_req = 0; win_req_idle = 0;
    foreach (win_flips[b]) begin win_flips[b] = 0; payload_last[b] = '0; end
    foreach (answer_counted[i]) answer_counted[i] = 0;
    control_write_cycle = -1000;
    and_cases = 0;
    max_laps = 0;
    seen_hits = 0; seen_misses = 0; seen_marks = 0; seen_ejects = 0; seen_injects = 0; seen_requests = 0;
    port_judged = 0; port_low = 0; port_full = 0;
    own_first_cases = 0;
    pkt.delete();
    pkt_next = 0;
    pkt_pos = -1;
    pkt_gap = 0;
    snp_ready_since = 0;
    own_seen_delayed = '0;
    snp_prev = '0; snp_prev_valid = 0; snp_prev_ready = 0;
    dout_prev = '0; dout_prev_valid = 0; dout_prev_ready = 0;
    req_held = 0; din_held = 0; rpt_held = 0; rsp_held = 0; rpt_pending = 0; req_pending = 0;
    quiet_settings();
    model_reset();

    // Left over from an earlier test in the list
    hot.delete();
    cold.delete();
    sweep_region.delete();
    hole_log.delete();
    flit_bounced_at.delete();
    flit_ejected_at.delete();
    foreach (bound_from[i]) bound_from[i] = 0;
    pin_full = 0;
    pin_route = 0;
    queue_flits = '{0, 0};

    // History looked back into before cycle 0
    for (int c = 0; c < HISTORY; c++) begin
      clear_history(c);
      for (int d = 0; d < 2; d++) begin
        h_req_f[d][c] = 'x;
        injected[d][c] = 0;
      end
      h_dout_v[c] = 0;
      h_snp_f[c] = 'x;
      h_slot_f[c] = 'x;
      h_rn_d[c] = 'x;
      h_rn_pos[c] = 0;
      h_rn_pkt[c] = 0;
      port_taken[c] = 0;
      port_route[c] = 0;
      port_ready[c] = 0;
      for (int k = 0; k < K_COUNTERS; k++) count_hist[k][c] = 0;
    end

    reset_start = 0;
    reset_length = (test_name == "reset") ? 4 : 8;
    judge_from = 2;
    ready_high_from = reset_length + 2;
    ring_quiet_until = reset_length + 1;

    stop_id = S;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ring_rst_n = 1'b0;
    cw_in_req = '0; cw_in_req_valid = 0; ccw_in_req = '0; ccw_in_req_valid = 0;
    cw_in_data = '0; cw_in_data_valid = 0; ccw_in_data = '0; ccw_in_data_valid = 0;
    cw_in_snp = '0; cw_in_snp_valid = 0; cw_in_slot = '0; cw_in_slot_valid = 0;
    cl_req = '0; cl_req_valid = 0; cl_din = '0; cl_din_valid = 0;
    cl_rsp = '0; cl_rsp_valid = 0; cl_rpt = '0; cl_rpt_valid = 0;
    cl_snp_ready = 1'b1; cl_dout_ready = 1'b1;
    rn_in_data = '0; rn_in_valid = 0;
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload":     run_workload();
      "random":       run_random();
      "filter":       run_filter();
      "slow_cluster": run_slow_cluster();
      "bounce":       run_bounce();
      "registers":    run_registers();
      "reset":        run_reset();
      "order":        run_order();
      "starve":       run_starve();
      "reservation":  run_reservation();
      "saturate":     run_saturate();
      "hole_wait":    run_hole_wait();
      "header_reuse": run_header_reuse();
      "ccw_mark":     run_ccw_mark();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A test after the first asserts the reset right after the last step of
  // the one before, so the tile sees the same edges as in a run of that
  // test alone.
  initial begin
    string names [$];
    read_test_names(names);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    debug = $test$plusargs("debug");
    if (!$value$plusargs("max_fails=%d", max_fails)) max_fails = 20;
    fails = 0;

    foreach (names[i]) begin
      start_test(names[i]);
      tick(reset_length + 8);
      read_all_registers();
      run_test(names[i]);
    end

    $display("FIGURE cycles %0d", total_cycles);
    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", fails);
    $finish;
  end

endmodule
