// ============================================================================
// ibis_ref_pkg.sv : reference model of the snoop stop
// ============================================================================

package ibis_ref_pkg;

  import ibis_pkg::*;

  // ---------------------------------------------------------------------------
  // Register ring and register map
  // ---------------------------------------------------------------------------
  localparam int REG_PACKET_BYTES = 7;
  localparam int REG_NODE_DELAY   = 2;
  localparam int TILE_REGISTERS   = 8;

  localparam logic [31:0] CONTROL_RESET = 32'h1;
  localparam logic [31:0] CONTROL_MASK  = 32'h3;
  localparam int CONTROL_FORWARD_ALL    = 0;
  localparam int CONTROL_GATE_FORCE_ON  = 1;

  localparam int ERROR_EVICT_UNDERFLOW  = 0;
  localparam int ERROR_LATE_ANSWER      = 1;
  localparam int ERROR_SNOOP_OVERFLOW   = 2;
  localparam int ERROR_UNANSWERED       = 3;
  localparam int ERROR_TXN_REUSE        = 4;
  localparam int ERROR_SELF_FLIT        = 5;
  localparam int ERROR_BITS             = 6;
  localparam logic [31:0] ERROR_MASK    = 32'h3F;

  localparam logic [7:0] STATUS_DONE  = 8'h01;
  localparam logic [7:0] STATUS_ERROR = 8'h02;

  function automatic logic [31:0] info_value(input logic [2:0] stop);
    return {FILTER_COUNTERS[15:0], REQ_CREDITS[7:0], 5'd0, stop};
  endfunction

  function automatic bit register_exists(input logic [7:0] index);
    return index < TILE_REGISTERS;
  endfunction

  function automatic bit register_writable(input logic [7:0] index);
    return index == TREG_CONTROL || index == TREG_ERROR;
  endfunction

  function automatic logic [31:0] register_reset(input logic [7:0] index,
                                                 input logic [2:0] stop);
    logic [31:0] value;
    case (index)
      TREG_CONTROL: value = CONTROL_RESET;
      TREG_INFO:    value = info_value(stop);
      default:      value = 32'h0;
    endcase
    return value;
  endfunction

  // Status byte from the addressed node. After a write its data bytes are the write data.
  function automatic logic [7:0] register_status(input bit write, input logic [7:0] index);
    return (!register_exists(index) || (write && !register_writable(index))) ?
           (STATUS_DONE | STATUS_ERROR) : STATUS_DONE;
  endfunction

  function automatic logic [31:0] control_after_write(input logic [31:0] data);
    return data & CONTROL_MASK;
  endfunction

  function automatic logic [31:0] error_after_write(input logic [31:0] error,
                                                    input logic [31:0] data);
    return error & ~(data & ERROR_MASK);
  endfunction

  function automatic logic [7:0] packet_byte(input int position, input bit write,
                                             input logic [2:0] stop, input logic [7:0] index,
                                             input logic [31:0] data);
    logic [7:0] value;
    case (position)
      0:       value = {write, 4'd0, stop};
      1:       value = index;
      2:       value = data[7:0];
      3:       value = data[15:8];
      4:       value = data[23:16];
      5:       value = data[31:24];
      default: value = 8'h00;
    endcase
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Presence filter
  // ---------------------------------------------------------------------------
  function automatic logic [35:0] region_of_address(input logic [47:6] line);
    return line[47:12];
  endfunction

  function automatic int filter_bank(input logic [35:0] region);
    return int'(region[1:0]);
  endfunction

  function automatic logic [15:0] filter_hash(input logic [35:0] region);
    logic [15:0] h;
    h = region[17:2] ^ region[33:18];
    h[1:0] = h[1:0] ^ region[35:34];
    return h;
  endfunction

  function automatic int filter_index(input logic [35:0] region);
    logic [31:0] product;
    product = 32'(filter_hash(region)) * 32'(FILTER_COUNTERS);
    return int'(product >> 16);
  endfunction

  function automatic int filter_slot(input logic [35:0] region);
    return filter_bank(region) * FILTER_COUNTERS + filter_index(region);
  endfunction

  // A region whose counter is the given one of the given bank
  function automatic logic [35:0] filter_region(input int bank, input int index);
    logic [35:0] region;
    logic [31:0] h;
    h = (32'(index) * 32'd65536 + 32'(FILTER_COUNTERS - 1)) / 32'(FILTER_COUNTERS);
    region = '0;
    region[1:0] = 2'(bank);
    region[17:2] = h[15:0];
    return region;
  endfunction

  function automatic logic [RPT_W-1:0] report(input bit evict, input logic [35:0] region);
    logic [RPT_W-1:0] r;
    r = '0;
    r[RP_EVICT] = evict;
    r[RP_REGION_HI:RP_REGION_LO] = region;
    return r;
  endfunction

  // Counter array of one stop, indexed by filter_slot.
  class filter_model;
    int unsigned count [FILTER_BANKS*FILTER_COUNTERS];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (count[i]) count[i] = 0;
    endfunction

    function int unsigned value(input logic [35:0] region);
      return count[filter_slot(region)];
    endfunction

    // Returns 1 for an eviction at 0 (evict_underflow). A counter that has
    // reached 255 stays there, evictions included, until a ring reset.
    function bit apply(input logic [RPT_W-1:0] rpt);
      int slot;
      bit underflow;
      slot = filter_slot(rpt[RP_REGION_HI:RP_REGION_LO]);
      underflow = 0;
      if (count[slot] != 255) begin
        if (!rpt[RP_EVICT]) count[slot]++;
        else if (count[slot] == 0) underflow = 1;
        else count[slot]--;
      end
      return underflow;
    endfunction

    function bit delivers(input logic [35:0] region, input bit forward_all);
      return forward_all || value(region) != 0;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Routing
  // ---------------------------------------------------------------------------
  function automatic bit requests_go_cw(input logic [2:0] stop);
    return stop >= 3'd4;
  endfunction

  function automatic bit completions_come_cw(input logic [2:0] stop);
    return stop < 3'd4;
  endfunction

  function automatic bit data_goes_cw(input logic [2:0] src, input logic [2:0] dest);
    logic [2:0] distance;
    distance = dest - src;
    return (distance == 3'd4) ? !src[0] : (distance >= 3'd1 && distance <= 3'd3);
  endfunction

  // ---------------------------------------------------------------------------
  // Request channel flits
  // ---------------------------------------------------------------------------
  function automatic logic [REQ_W-1:0] request_flit(input logic [REQ_W-1:0] cl_req,
                                                    input logic [2:0] stop);
    logic [REQ_W-1:0] f;
    f = '0;
    f[RQ_TYPE_HI:RQ_TYPE_LO] = TYPE_REQUEST;
    f[RQ_STOP_HI:RQ_STOP_LO] = stop;
    f[RQ_TXN_HI:RQ_TXN_LO]   = cl_req[RQ_TXN_HI:RQ_TXN_LO];
    f[RQ_OP_HI:RQ_OP_LO]     = cl_req[RQ_OP_HI:RQ_OP_LO];
    f[RQ_ADDR_HI:RQ_ADDR_LO] = cl_req[RQ_ADDR_HI:RQ_ADDR_LO];
    return f;
  endfunction

  // A hole request carries only its type and source stop.
  function automatic logic [REQ_W-1:0] hole_flit(input logic [2:0] stop);
    logic [REQ_W-1:0] f;
    f = '0;
    f[RQ_TYPE_HI:RQ_TYPE_LO] = TYPE_HOLE;
    f[RQ_STOP_HI:RQ_STOP_LO] = stop;
    return f;
  endfunction

  function automatic logic [REQ_W-1:0] completion_flit(input logic [2:0] stop,
                                                       input logic [3:0] txn,
                                                       input logic [3:0] opcode,
                                                       input logic [2:0] replays,
                                                       input logic [7:0] tag,
                                                       input logic [15:0] response);
    logic [REQ_W-1:0] f;
    f = '0;
    f[RQ_TYPE_HI:RQ_TYPE_LO]     = TYPE_COMPLETION;
    f[RQ_STOP_HI:RQ_STOP_LO]     = stop;
    f[RQ_TXN_HI:RQ_TXN_LO]       = txn;
    f[RQ_OP_HI:RQ_OP_LO]         = opcode;
    f[RQ_REPLAY_HI:RQ_REPLAY_LO] = replays;
    f[RQ_TAG_HI:RQ_TAG_LO]       = tag;
    f[RQ_RESP_HI:RQ_RESP_LO]     = response;
    return f;
  endfunction

  function automatic logic [SNP_W-1:0] snoop_flit(input logic [2:0] stop,
                                                  input logic [3:0] txn,
                                                  input logic [3:0] opcode,
                                                  input logic [2:0] replays,
                                                  input logic [7:0] tag,
                                                  input logic [47:6] line);
    logic [SNP_W-1:0] f;
    f = '0;
    f[RQ_STOP_HI:RQ_STOP_LO]     = stop;
    f[RQ_TXN_HI:RQ_TXN_LO]       = txn;
    f[RQ_OP_HI:RQ_OP_LO]         = opcode;
    f[RQ_REPLAY_HI:RQ_REPLAY_LO] = replays;
    f[RQ_TAG_HI:RQ_TAG_LO]       = tag;
    f[RQ_ADDR_HI:RQ_ADDR_LO]     = line;
    return f;
  endfunction

  function automatic logic [SLOT_W-1:0] slot_flit(input logic [7:0] tag,
                                                  input logic [15:0] response);
    return {tag, response};
  endfunction

  // ---------------------------------------------------------------------------
  // Snoop port messages
  // ---------------------------------------------------------------------------
  function automatic logic [SNP_W-1:0] snoop_message(input logic [SNP_W-1:0] snoop,
                                                     input logic [15:0] order);
    logic [SNP_W-1:0] m;
    logic [15:0] credit_mask;
    credit_mask = 16'((32'd1 << REQ_CREDITS) - 1);
    m = '0;
    m[SP_KIND]                   = 1'b0;
    m[SP_STOP_HI:SP_STOP_LO]     = snoop[RQ_STOP_HI:RQ_STOP_LO];
    m[SP_OP_HI:SP_OP_LO]         = snoop[RQ_OP_HI:RQ_OP_LO];
    m[SP_TAG_HI:SP_TAG_LO]       = snoop[RQ_TAG_HI:RQ_TAG_LO];
    m[SP_ORDER_HI:SP_ORDER_LO]   = order & credit_mask;
    m[SP_ADDR_HI:SP_ADDR_LO]     = snoop[RQ_ADDR_HI:RQ_ADDR_LO];
    m[SP_REPLAY_HI:SP_REPLAY_LO] = snoop[RQ_REPLAY_HI:RQ_REPLAY_LO];
    return m;
  endfunction

  function automatic logic [SNP_W-1:0] completion_message(input logic [REQ_W-1:0] completion,
                                                          input logic [2:0] stop);
    logic [SNP_W-1:0] m;
    m = '0;
    m[SP_KIND]                     = 1'b1;
    m[SP_STOP_HI:SP_STOP_LO]       = stop;
    m[SP_OP_HI:SP_OP_LO]           = completion[RQ_OP_HI:RQ_OP_LO];
    m[SP_TAG_HI:SP_TAG_LO]         = completion[RQ_TAG_HI:RQ_TAG_LO];
    m[SP_TXN_HI:SP_TXN_LO]         = completion[RQ_TXN_HI:RQ_TXN_LO];
    m[SP_CREPLAY_HI:SP_CREPLAY_LO] = completion[RQ_REPLAY_HI:RQ_REPLAY_LO];
    m[SP_RESP_HI:SP_RESP_LO]       = completion[RQ_RESP_HI:RQ_RESP_LO];
    return m;
  endfunction

  // ---------------------------------------------------------------------------
  // Response merge
  // ---------------------------------------------------------------------------
  // An entry exists for every delivered or retry-marked snoop. An answer
  // accepted up to cycle 16 of the snoop counts, since it is compared in
  // the merge cycle.
  function automatic logic [SLOT_W-1:0] merge_slot(input logic [SLOT_W-1:0] slot,
                                                   input bit entry,
                                                   input bit answered,
                                                   input logic [15:0] response);
    logic [SLOT_W-1:0] merged;
    merged = slot;
    if (entry) begin
      if (answered) merged[SL_RESP_HI:SL_RESP_LO] = merged[SL_RESP_HI:SL_RESP_LO] | response;
      else          merged[RESP_RETRY] = 1'b1;
    end
    return merged;
  endfunction

  // An entry allocated marked for retry sets bit 15 even when it was answered.
  function automatic logic [SLOT_W-1:0] merge_marked_slot(input logic [SLOT_W-1:0] slot,
                                                          input bit answered,
                                                          input logic [15:0] response);
    logic [SLOT_W-1:0] merged;
    merged = merge_slot(slot, 1, answered, response);
    merged[RESP_RETRY] = 1'b1;
    return merged;
  endfunction

  // ---------------------------------------------------------------------------
  // Data flits
  // ---------------------------------------------------------------------------
  function automatic logic [DATA_W-1:0] injected_flit(input logic [DATA_W-1:0] din,
                                                      input logic [2:0] stop);
    logic [DATA_W-1:0] f;
    f = din;
    f[DH_SRC_HI:DH_SRC_LO] = stop;
    f[DH_BOUNCED]  = 1'b0;
    f[DH_RESERVED] = 1'b0;
    return f;
  endfunction

  // cl_dout shows the flit as it was ejected, bounced and reserved included
  function automatic logic [DATA_W-1:0] delivered_flit(input logic [DATA_W-1:0] flit);
    return flit;
  endfunction

  function automatic logic [DATA_W-1:0] bounced_flit(input logic [DATA_W-1:0] flit);
    logic [DATA_W-1:0] f;
    f = flit;
    f[DH_BOUNCED] = 1'b1;
    return f;
  endfunction

  function automatic logic [DATA_W-1:0] data_flit(input logic [2:0] dest, input logic [2:0] src,
                                                  input logic [1:0] kind, input logic [3:0] txn,
                                                  input logic [255:0] data);
    logic [DATA_W-1:0] f;
    f = '0;
    f[DH_DEST_HI:DH_DEST_LO] = dest;
    f[DH_SRC_HI:DH_SRC_LO]   = src;
    f[DH_KIND_HI:DH_KIND_LO] = kind;
    f[DH_TXN_HI:DH_TXN_LO]   = txn;
    f[255:0]                 = data;
    return f;
  endfunction

endpackage
