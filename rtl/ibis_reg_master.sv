// ============================================================================
// ibis_reg_master.sv : register master and top registers
// ============================================================================

module ibis_reg_master
  import ibis_pkg::*;
#(
  parameter int RETURN_STAGES = 6,
  parameter int OP_STAGES     = 3
) (
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  // from the register port, held while req_level is high
  input  logic          req_level,
  input  logic          cmd_write,
  input  logic [15:0]   cmd_addr,
  input  logic [31:0]   cmd_wdata,

  // to the register port, held while ack_level is high
  output logic          ack_level,
  output logic          ring_up,
  output logic [31:0]   rsp_rdata,
  output logic          rsp_err,

  // register ring
  output logic [7:0]    rn_out_data,
  output logic          rn_out_valid,
  input  logic [7:0]    rn_in_data,
  input  logic          rn_in_valid,

  // snoops entering the first tile, and ordering point events
  input  logic          issue_event,
  input  logic          replay_event,
  input  logic          hole_event,
  input  logic          limit_event,
  output logic [2:0]    replay_limit
);

  localparam int PACKET_BYTES = 7;
  localparam int START_HOLD   = 64;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SEND,
    WAIT,
    ACK
  } state_t;

  // ---------------------------------------------------------------------------
  // Request crossing
  // ---------------------------------------------------------------------------

  logic req_sync;

  ibis_sync u_req_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (req_level),
    .sync_out (req_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_up <= 1'b0;
    end else begin
      ring_up <= 1'b1;
    end
  end

  // After a ring reset no transfer starts for START_HOLD cycles. A register
  // reset that falls within a reg_clk cycle of the ring reset has reset the
  // port by then, so a request from before both resets is never carried
  // out, and a port that saw an acknowledge from before the ring reset has
  // taken the response, which the ring reset leaves as it was.
  logic [6:0] hold_count;
  logic       start_ok;

  assign start_ok = (hold_count == 7'(START_HOLD));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      hold_count <= '0;
    end else if (!start_ok) begin
      hold_count <= hold_count + 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Ordering point links
  // ---------------------------------------------------------------------------

  // Events and the replay limit cross the spine to the ordering point through
  // a few register stages. Issues are counted where the snoops enter the
  // first tile, next to the master.
  logic [2:0] event_stage [OP_STAGES];
  logic [2:0] limit_stage [OP_STAGES];
  logic [2:0] op_event;
  logic [2:0] replay_limit_q;

  // The reset travels from the master toward the ordering point, one
  // register for each stage position, so that each stage is cleared from
  // next to it. Event stage 0 stands at the ordering point, limit stage 0 at
  // the master.
  logic [OP_STAGES-1:0] op_link_rst_n;

  always_ff @(posedge ring_clk) begin
    op_link_rst_n <= {op_link_rst_n[OP_STAGES-2:0], ring_rst_n};
  end

  always_ff @(posedge ring_clk) begin
    for (int s = 0; s < OP_STAGES; s++) begin
      if (!op_link_rst_n[OP_STAGES-1-s]) begin
        event_stage[s] <= '0;
      end else if (s == 0) begin
        event_stage[s] <= {replay_event, hole_event, limit_event};
      end else begin
        event_stage[s] <= event_stage[s-1];
      end
      if (!op_link_rst_n[s]) begin
        limit_stage[s] <= 3'(REPLAY_LIMIT_RST);
      end else if (s == 0) begin
        limit_stage[s] <= replay_limit_q;
      end else begin
        limit_stage[s] <= limit_stage[s-1];
      end
    end
  end

  assign op_event     = event_stage[OP_STAGES-1];
  assign replay_limit = limit_stage[OP_STAGES-1];

  // ---------------------------------------------------------------------------
  // Command
  // ---------------------------------------------------------------------------

  state_t      state;
  logic        start;
  logic        abort;
  logic        cmd_write_q;
  logic [15:0] cmd_addr_q;
  logic [31:0] cmd_wdata_q;
  logic        address_error;
  logic        top_access;
  logic [7:0]  index;

  // The command is sampled once the synchronized request is seen, because
  // the port holds it stable while req_level is high.
  assign start = (state == IDLE) && req_sync && start_ok;

  always_ff @(posedge ring_clk) begin
    if (start) begin
      cmd_write_q <= cmd_write;
      cmd_addr_q  <= cmd_addr;
      cmd_wdata_q <= cmd_wdata;
    end
  end

  assign address_error = (cmd_addr_q[11:10] != 2'b00) || (cmd_addr_q[1:0] != 2'b00);
  assign top_access    = cmd_addr_q[15];
  assign index         = cmd_addr_q[9:2];

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  // Each counter is split in halves, with a flag for an all-ones low half,
  // so that no carry runs across all 32 bits in one cycle.
  localparam int ISSUES  = 0;
  localparam int REPLAYS = 1;
  localparam int HOLES   = 2;

  logic [2:0]  count_event;
  logic [15:0] count_low  [3];
  logic [15:0] count_high [3];
  logic [2:0]  low_full;

  assign count_event = {op_event[1], op_event[2], issue_event};

  always_ff @(posedge ring_clk) begin
    for (int e = 0; e < 3; e++) begin
      if (!ring_rst_n) begin
        count_low[e]  <= '0;
        count_high[e] <= '0;
        low_full[e]   <= 1'b0;
      end else if (count_event[e]) begin
        count_low[e] <= count_low[e] + 16'd1;
        low_full[e]  <= (count_low[e] == 16'hFFFE);
        if (low_full[e]) begin
          count_high[e] <= count_high[e] + 16'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Top registers
  // ---------------------------------------------------------------------------

  logic        op_error_q;
  logic        top_write;
  logic [31:0] top_rdata;
  logic        top_error;

  assign top_write = (state == DECODE) && !address_error && top_access && cmd_write_q;

  always_comb begin
    top_rdata = 32'h0;
    top_error = 1'b0;
    case (index)
      OREG_CONTROL: top_rdata = {29'h0, replay_limit_q};
      OREG_ERROR:   top_rdata = {31'h0, op_error_q};
      OREG_INFO: begin
        top_rdata = TOP_ID;
        top_error = cmd_write_q;
      end
      OREG_ISSUES: begin
        top_rdata = {count_high[ISSUES], count_low[ISSUES]};
        top_error = cmd_write_q;
      end
      OREG_REPLAYS: begin
        top_rdata = {count_high[REPLAYS], count_low[REPLAYS]};
        top_error = cmd_write_q;
      end
      OREG_HOLES: begin
        top_rdata = {count_high[HOLES], count_low[HOLES]};
        top_error = cmd_write_q;
      end
      default: top_error = 1'b1;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      replay_limit_q <= 3'(REPLAY_LIMIT_RST);
    end else if (top_write && index == OREG_CONTROL) begin
      replay_limit_q <= cmd_wdata_q[2:0];
    end
  end

  // A new error in the cycle of a clearing write stays set.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      op_error_q <= 1'b0;
    end else if (op_event[0]) begin
      op_error_q <= 1'b1;
    end else if (top_write && index == OREG_ERROR && cmd_wdata_q[0]) begin
      op_error_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet out
  // ---------------------------------------------------------------------------

  logic [2:0] send_count;
  logic [7:0] send_byte;

  always_comb begin
    case (send_count)
      3'd0:    send_byte = {cmd_write_q, 4'h0, cmd_addr_q[14:12]};
      3'd1:    send_byte = index;
      3'd2:    send_byte = cmd_wdata_q[7:0];
      3'd3:    send_byte = cmd_wdata_q[15:8];
      3'd4:    send_byte = cmd_wdata_q[23:16];
      3'd5:    send_byte = cmd_wdata_q[31:24];
      default: send_byte = 8'h00;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      send_count   <= '0;
      rn_out_valid <= 1'b0;
      rn_out_data  <= '0;
    end else if (state == SEND) begin
      send_count   <= send_count + 3'd1;
      rn_out_valid <= 1'b1;
      rn_out_data  <= send_byte;
    end else begin
      send_count   <= '0;
      rn_out_valid <= 1'b0;
      rn_out_data  <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet back
  // ---------------------------------------------------------------------------

  // The ring closes through a register pipeline because the last tile is at
  // the far end of the spine.
  logic       return_valid [RETURN_STAGES];
  logic [7:0] return_data  [RETURN_STAGES];
  logic       rx_valid;
  logic [7:0] rx_data;
  logic [2:0] rx_count;
  logic       rx_last;
  logic       rx_error;

  // The reset travels east along the stages as on the ordering-point link.
  // Stage 0 stands next to the last tile.
  logic [RETURN_STAGES-1:0] return_rst_n;

  always_ff @(posedge ring_clk) begin
    return_rst_n <= {return_rst_n[RETURN_STAGES-2:0], ring_rst_n};
  end

  always_ff @(posedge ring_clk) begin
    for (int s = 0; s < RETURN_STAGES; s++) begin
      if (!return_rst_n[RETURN_STAGES-1-s]) begin
        return_valid[s] <= 1'b0;
      end else if (s == 0) begin
        return_valid[s] <= rn_in_valid;
      end else begin
        return_valid[s] <= return_valid[s-1];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int s = 0; s < RETURN_STAGES; s++) begin
      if (s == 0) begin
        return_data[s] <= rn_in_data;
      end else begin
        return_data[s] <= return_data[s-1];
      end
    end
  end

  assign rx_valid = return_valid[RETURN_STAGES-1];
  assign rx_data  = return_data[RETURN_STAGES-1];
  assign rx_last  = rx_valid && (rx_count == 3'(PACKET_BYTES - 1));
  assign rx_error = !rx_data[0] || rx_data[1];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      rx_count <= '0;
    end else if (rx_last) begin
      rx_count <= '0;
    end else if (rx_valid) begin
      rx_count <= rx_count + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (address_error || top_access) begin
            state <= ACK;
          end else begin
            state <= SEND;
          end
        end
        SEND: begin
          if (send_count == 3'(PACKET_BYTES - 1)) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (rx_last && (abort || !req_sync)) begin
            state <= IDLE;
          end else if (rx_last) begin
            state <= ACK;
          end
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // A register reset drops the request during a ring transfer. The packet
  // still completes, but no acknowledge is raised for it.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      abort <= 1'b0;
    end else if (state == IDLE) begin
      abort <= 1'b0;
    end else if (!req_sync) begin
      abort <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ack_level <= 1'b0;
    end else if (state == ACK) begin
      ack_level <= req_sync;
    end else begin
      ack_level <= (state == DECODE && (address_error || top_access))
                || (state == WAIT && rx_last && !abort && req_sync);
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  // The response is set before ack_level rises and changes only when the
  // next transfer starts. A ring reset leaves it as it was.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      rsp_rdata <= rsp_rdata;
      rsp_err   <= rsp_err;
    end else if (start) begin
      rsp_rdata <= '0;
      rsp_err   <= 1'b0;
    end else if (state == DECODE && address_error) begin
      rsp_err   <= 1'b1;
    end else if (state == DECODE && top_access) begin
      rsp_rdata <= top_error ? 32'h0 : top_rdata;
      rsp_err   <= top_error;
    end else if (rx_last && rx_error) begin
      rsp_rdata <= '0;
      rsp_err   <= 1'b1;
    end else if (rx_last) begin
      rsp_err <= 1'b0;
    end else if (rx_valid && rx_count >= 3'd2) begin
      rsp_rdata <= {rx_data, rsp_rdata[31:8]};
    end
  end

endmodule
