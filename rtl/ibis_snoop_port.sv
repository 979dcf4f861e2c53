// ============================================================================
// ibis_snoop_port.sv : snoop queue, completion buffer and order bits
// ============================================================================

module ibis_snoop_port
  import ibis_pkg::*;
(
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic [2:0]              stop_id,

  // snoop in the first stage, and in the output stage with the filter hit
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SNP_W-1:0]        snp_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    snp_first_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SNP_W-1:0]        snp_out,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    hit,
  output logic                    overflow,

  // completion taken off the request channel
  input  logic                    completion_take,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REQ_W-1:0]        completion_flit,
  /* verilator lint_on UNUSEDSIGNAL */

  // hole request
  output logic                    hole_pending,
  input  logic                    hole_sent,

  // snoop port
  output logic [SNP_W-1:0]        cl_snp,
  output logic                    cl_snp_valid,
  input  logic                    cl_snp_ready,

  // credit release and events
  output logic                    release_valid,
  output logic [3:0]              release_txn,
  output logic                    snoop_sent,
  output logic                    completion_sent
);

  localparam int ENTRY_W      = 3 + 4 + 8 + 42 + 3 + REQ_CREDITS;
  localparam int COMPLETION_W = 4 + 4 + 3 + 8 + 16;

  logic [REQ_CREDITS-1:0]  order;
  logic [REQ_CREDITS-1:0]  order_set;
  logic [REQ_CREDITS-1:0]  order_clear;
  logic [REQ_CREDITS-1:0]  order_next;
  logic [REQ_CREDITS-1:0]  order_kept;
  logic [REQ_CREDITS-1:0]  held_completion;
  logic [REQ_CREDITS-1:0]  copy_probe;
  logic [REQ_CREDITS-1:0]  copy_hit;
  logic                    own_snoop;

  logic [ENTRY_W-1:0]      arriving;
  logic [ENTRY_W-1:0]      queue_head;
  logic [ENTRY_W-1:0]      chosen;
  logic                    queue_empty;
  logic                    queue_full;
  logic                    queue_push;
  logic                    queue_pop;

  logic [COMPLETION_W-1:0] completion_entry;
  logic [COMPLETION_W-1:0] completion_head;
  logic                    completion_old;
  logic                    completion_empty;
  logic                    completion_pop;

  logic                    port_load;
  logic                    load_snoop;
  logic [SNP_W-1:0]        snoop_message;
  logic [SNP_W-1:0]        completion_message;
  logic                    hole_busy;
  logic                    hole_done;
  logic [1:0]              hole_settle;

  // Order bits
  assign own_snoop = snp_first_valid && snp_first[RQ_STOP_HI:RQ_STOP_LO] == stop_id;

  for (genvar t = 0; t < REQ_CREDITS; t++) begin : g_order
    assign order_set[t]   = own_snoop && snp_first[RQ_TXN_HI:RQ_TXN_LO] == 4'(t);
    assign order_clear[t] = release_valid && release_txn == 4'(t);
    assign held_completion[t] = cl_snp_valid && cl_snp[SP_KIND] && cl_snp[SP_TXN_HI:SP_TXN_LO] == 4'(t);
  end

  assign order_next = (order & ~order_clear) | order_set;

  // A snoop loaded into the port register is delivered with the order bits
  // of the next cycle. It replaces a completion that is being transferred,
  // so that completion's bit is cleared without waiting on the ready pin.
  assign order_kept = (order & ~held_completion) | order_set;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      order <= '0;
    end else begin
      order <= order_next;
    end
  end

  // Order copy taken in the first stage
  always_ff @(posedge ring_clk) begin
    copy_probe <= order;
    copy_hit   <= copy_probe;
  end

  // Snoop queue
  assign arriving = {snp_out[RQ_STOP_HI:RQ_STOP_LO],
                     snp_out[RQ_OP_HI:RQ_OP_LO],
                     snp_out[RQ_TAG_HI:RQ_TAG_LO],
                     snp_out[RQ_ADDR_HI:RQ_ADDR_LO],
                     snp_out[RQ_REPLAY_HI:RQ_REPLAY_LO],
                     copy_hit};

  assign port_load  = !cl_snp_valid || cl_snp_ready;
  assign queue_pop  = port_load && !queue_empty;
  assign queue_push = hit && !(port_load && queue_empty) && (!queue_full || port_load);
  assign overflow   = hit && queue_full && !port_load;

  // The spare slot keeps cl_snp_ready off the queue's storage enables: the
  // ready pin reaches only the port register and the queue's pointers.
  /* verilator lint_off PINCONNECTEMPTY */
  ibis_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (SNOOP_QUEUE),
    .SPARE (1)
  ) u_snoop_queue (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .push       (queue_push),
    .push_data  (arriving),
    .pop        (queue_pop),
    .head_data  (queue_head),
    .empty      (queue_empty),
    .full       (queue_full),
    .count_next ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Completion buffer
  assign completion_entry = {completion_flit[RQ_TXN_HI:RQ_TXN_LO],
                             completion_flit[RQ_OP_HI:RQ_OP_LO],
                             completion_flit[RQ_REPLAY_HI:RQ_REPLAY_LO],
                             completion_flit[RQ_TAG_HI:RQ_TAG_LO],
                             completion_flit[RQ_RESP_HI:RQ_RESP_LO]};

  /* verilator lint_off PINCONNECTEMPTY */
  ibis_aging_fifo #(
    .WIDTH     (COMPLETION_W),
    .DEPTH     (REQ_CREDITS),
    .AGE_LIMIT (HOLE_WAIT),
    .AT_HEAD   (1'b1)
  ) u_completions (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .push       (completion_take),
    .push_data  (completion_entry),
    .pop        (completion_pop),
    .head_data  (completion_head),
    .head_old   (completion_old),
    .empty      (completion_empty),
    .full       (),
    .count_next ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Port source: queued snoop, arriving snoop, then completion
  assign load_snoop     = !queue_empty || hit;
  assign completion_pop = port_load && !load_snoop && !completion_empty;
  assign chosen         = queue_empty ? arriving : queue_head;

  assign snoop_message = {1'b0,
                          chosen[ENTRY_W-1 -: 3],
                          chosen[ENTRY_W-4 -: 4],
                          chosen[ENTRY_W-8 -: 8],
                          {(16 - REQ_CREDITS){1'b0}},
                          chosen[REQ_CREDITS-1:0] & order_kept,
                          chosen[REQ_CREDITS+44 -: 42],
                          chosen[REQ_CREDITS+2 -: 3],
                          3'd0};

  assign completion_message = {1'b1,
                               stop_id,
                               completion_head[COMPLETION_W-5 -: 4],
                               completion_head[23:16],
                               completion_head[COMPLETION_W-1 -: 4],
                               completion_head[26:24],
                               41'd0,
                               completion_head[15:0]};

  // Port register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      cl_snp_valid <= 1'b0;
    end else if (port_load) begin
      cl_snp_valid <= load_snoop || !completion_empty;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (port_load) begin
      cl_snp <= load_snoop ? snoop_message : completion_message;
    end
  end

  // Transfers
  assign release_valid   = cl_snp_valid && cl_snp_ready && cl_snp[SP_KIND];
  assign release_txn     = cl_snp[SP_TXN_HI:SP_TXN_LO];
  assign snoop_sent      = cl_snp_valid && cl_snp_ready && !cl_snp[SP_KIND];
  assign completion_sent = release_valid;

  // Checks
  queue_room : assert property (@(posedge ring_clk) disable iff (ring_rst_n !== 1'b1)
    queue_push |-> !queue_full || queue_pop);

  // Hole request while a completion has waited too long behind snoops. The
  // request is raised only in a cycle in which a snoop takes the port, so the
  // completion is still waiting when the request leaves. A hole counts as in
  // flight until an empty snoop slot reaches the first stage; the settle
  // count skips empty slots that were already on the way when the request
  // left the stop.
  assign hole_pending = completion_old && load_snoop && !hole_busy;
  assign hole_done    = hole_busy && hole_settle == 2'd0 && !snp_first_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      hole_busy   <= 1'b0;
      hole_settle <= 2'd0;
    end else begin
      if (hole_sent) begin
        hole_busy   <= 1'b1;
        hole_settle <= 2'd3;
      end else begin
        if (hole_done) begin
          hole_busy <= 1'b0;
        end
        if (hole_settle != 2'd0) begin
          hole_settle <= hole_settle - 2'd1;
        end
      end
    end
  end

endmodule
