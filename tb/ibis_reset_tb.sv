// ============================================================================
// ibis_reset_tb.sv : known outputs and register values after reset
// ============================================================================

`timescale 1ns / 1ps

module ibis_reset_tb #(
  parameter bit TOP = 1'b0
);

  import ibis_pkg::*;

  localparam int  PORTS             = TOP ? STOPS : 1;
  localparam real RING_PERIOD_NS    = 0.714;
  localparam real REG_PERIOD_NS     = 10.0;
  localparam int  RING_RESET_CYCLES = TOP ? 16 : 4;    // shortest reset at each pin
  localparam int  REG_RESET_CYCLES  = 4;
  localparam int  JUDGED_CYCLES     = 256;             // ring_clk cycles after reset

  // ---------------------------------------------------------------------------
  // Clocks and pins
  // ---------------------------------------------------------------------------
  logic ring_clk = 1'b0;
  logic reg_clk  = 1'b0;
  logic ring_rst_n, reg_rst_n;

  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  always #(REG_PERIOD_NS / 2.0)  reg_clk  = ~reg_clk;

  // Idle values: functional mode, every input low
  logic [2:0]                stop_id      = 3'd0;
  logic                      scan_en      = 1'b0;
  logic                      test_mode    = 1'b0;
  logic [(TOP ? 9 : 8)-1:0]  scan_in      = '0;
  logic [(TOP ? 9 : 8)-1:0]  scan_out;

  logic [REQ_W-1:0]          cw_in_req    = '0;
  logic                      cw_in_req_valid = 1'b0;
  logic [DATA_W-1:0]         cw_in_data   = '0;
  logic                      cw_in_data_valid = 1'b0;
  logic [SNP_W-1:0]          cw_in_snp    = '0;
  logic                      cw_in_snp_valid = 1'b0;
  logic [SLOT_W-1:0]         cw_in_slot   = '0;
  logic                      cw_in_slot_valid = 1'b0;
  logic [REQ_W-1:0]          ccw_in_req   = '0;
  logic                      ccw_in_req_valid = 1'b0;
  logic [DATA_W-1:0]         ccw_in_data  = '0;
  logic                      ccw_in_data_valid = 1'b0;
  logic [7:0]                rn_in_data   = '0;
  logic                      rn_in_valid  = 1'b0;

  logic [REQ_W-1:0]          cw_out_req,  ccw_out_req;
  logic                      cw_out_req_valid, ccw_out_req_valid;
  logic [DATA_W-1:0]         cw_out_data, ccw_out_data;
  logic                      cw_out_data_valid, ccw_out_data_valid;
  logic [SNP_W-1:0]          cw_out_snp;
  logic                      cw_out_snp_valid;
  logic [SLOT_W-1:0]         cw_out_slot;
  logic                      cw_out_slot_valid;
  logic [7:0]                rn_out_data;
  logic                      rn_out_valid;

  logic [PORTS*REQ_W-1:0]    cl_req       = '0;
  logic [PORTS-1:0]          cl_req_valid = '0;
  logic [PORTS-1:0]          cl_req_ready;
  logic [PORTS*DATA_W-1:0]   cl_din       = '0;
  logic [PORTS-1:0]          cl_din_valid = '0;
  logic [PORTS-1:0]          cl_din_ready;
  logic [PORTS*DATA_W-1:0]   cl_dout;
  logic [PORTS-1:0]          cl_dout_valid;
  logic [PORTS-1:0]          cl_dout_ready = '0;
  logic [PORTS*SNP_W-1:0]    cl_snp;
  logic [PORTS-1:0]          cl_snp_valid;
  logic [PORTS-1:0]          cl_snp_ready = '0;
  logic [PORTS*RSP_W-1:0]    cl_rsp       = '0;
  logic [PORTS-1:0]          cl_rsp_valid = '0;
  logic [PORTS-1:0]          cl_rsp_ready;
  logic [PORTS*RPT_W-1:0]    cl_rpt       = '0;
  logic [PORTS-1:0]          cl_rpt_valid = '0;
  logic [PORTS-1:0]          cl_rpt_ready;

  logic                      rp_req       = 1'b0;
  logic                      rp_write     = 1'b0;
  logic [15:0]               rp_addr      = '0;
  logic [31:0]               rp_wdata     = '0;
  logic                      rp_ack;
  logic [31:0]               rp_rdata;
  logic                      rp_err;

  if (TOP) begin : g_top
    ibis_top dut (
      .ring_clk, .ring_rst_n, .reg_clk, .reg_rst_n, .test_mode, .scan_en, .scan_in, .scan_out,
      .cl_req, .cl_req_valid, .cl_req_ready, .cl_din, .cl_din_valid, .cl_din_ready,
      .cl_dout, .cl_dout_valid, .cl_dout_ready, .cl_snp, .cl_snp_valid, .cl_snp_ready,
      .cl_rsp, .cl_rsp_valid, .cl_rsp_ready, .cl_rpt, .cl_rpt_valid, .cl_rpt_ready,
      .rp_req, .rp_write, .rp_addr, .rp_wdata, .rp_ack, .rp_rdata, .rp_err
    );
  end else begin : g_tile
    ibis_tile dut (
      .ring_clk, .ring_rst_n, .stop_id, .scan_en, .test_mode, .scan_in, .scan_out,
      .cw_in_req, .cw_in_req_valid, .cw_in_data, .cw_in_data_valid,
      .cw_in_snp, .cw_in_snp_valid, .cw_in_slot, .cw_in_slot_valid,
      .cw_out_req, .cw_out_req_valid, .cw_out_data, .cw_out_data_valid,
      .cw_out_snp, .cw_out_snp_valid, .cw_out_slot, .cw_out_slot_valid,
      .ccw_in_req, .ccw_in_req_valid, .ccw_in_data, .ccw_in_data_valid,
      .ccw_out_req, .ccw_out_req_valid, .ccw_out_data, .ccw_out_data_valid,
      .cl_req, .cl_req_valid, .cl_req_ready, .cl_din, .cl_din_valid, .cl_din_ready,
      .cl_dout, .cl_dout_valid, .cl_dout_ready, .cl_snp, .cl_snp_valid, .cl_snp_ready,
      .cl_rsp, .cl_rsp_valid, .cl_rsp_ready, .cl_rpt, .cl_rpt_valid, .cl_rpt_ready,
      .rn_in_data, .rn_in_valid, .rn_out_data, .rn_out_valid
    );
  end

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  // Buses are judged by their valid bits. scan_out is left out because the
  // last flop of a chain may be an unreset data flop.
  int    first_unknown [string];
  string unknown_case  [string];
  int    judged;
  int    cycle     = 0;
  bit    judging   = 1'b0;
  string case_name = "power-up";

  function automatic void judge(input string name, input logic value, input int cycle);
    judged++;
    if ($isunknown(value) && !first_unknown.exists(name)) begin
      first_unknown[name] = cycle;
      unknown_case[name]  = case_name;
    end
  endfunction

  function automatic void judge_outputs(input int cycle);
    for (int k = 0; k < PORTS; k++) begin
      string slice = TOP ? $sformatf("[%0d]", k) : "";
      judge({"cl_req_ready", slice},  cl_req_ready[k],  cycle);
      judge({"cl_din_ready", slice},  cl_din_ready[k],  cycle);
      judge({"cl_dout_valid", slice}, cl_dout_valid[k], cycle);
      judge({"cl_snp_valid", slice},  cl_snp_valid[k],  cycle);
      judge({"cl_rsp_ready", slice},  cl_rsp_ready[k],  cycle);
      judge({"cl_rpt_ready", slice},  cl_rpt_ready[k],  cycle);
    end
    if (!TOP) begin
      judge("cw_out_req_valid",   cw_out_req_valid,   cycle);
      judge("cw_out_data_valid",  cw_out_data_valid,  cycle);
      judge("cw_out_snp_valid",   cw_out_snp_valid,   cycle);
      judge("cw_out_slot_valid",  cw_out_slot_valid,  cycle);
      judge("ccw_out_req_valid",  ccw_out_req_valid,  cycle);
      judge("ccw_out_data_valid", ccw_out_data_valid, cycle);
      judge("rn_out_valid",       rn_out_valid,       cycle);
    end else if (reg_rst_n || cycle < 0) begin
      judge("rp_ack", rp_ack, cycle);
      judge("rp_err", rp_err, cycle);
    end
  endfunction

  // Every ring_clk cycle from the first release on
  always @(negedge ring_clk) begin
    if (judging) begin
      judge_outputs(cycle);
      cycle++;
    end
  end

  // ---------------------------------------------------------------------------
  // Register host
  // ---------------------------------------------------------------------------
  localparam int ACK_WAIT = 200;    // reg_clk cycles

  int errors    = 0;
  int registers = 0;

  function automatic void fail(input string what);
    errors++;
    $display("ERROR %s", what);
  endfunction

  function automatic logic [15:0] tile_addr(input int k, input logic [7:0] index);
    return {1'b0, 3'(k), 2'b00, index, 2'b00};
  endfunction

  function automatic logic [15:0] top_addr(input logic [7:0] index);
    return {1'b1, 3'b000, 2'b00, index, 2'b00};
  endfunction

  task automatic read_register(input logic [15:0] addr, output logic [31:0] rdata, output logic err);
    int n;
    @(negedge reg_clk);
    rp_write = 1'b0;
    rp_addr  = addr;
    rp_wdata = '0;
    rp_req   = 1'b1;
    n = 0;
    do begin
      @(negedge reg_clk);
      n++;
    end while (rp_ack !== 1'b1 && n < ACK_WAIT);
    rdata = rp_rdata;
    err   = rp_err;
    if (rp_ack !== 1'b1) begin
      fail($sformatf("read of %h after %s: rp_ack %b after %0d reg_clk cycles", addr, case_name, rp_ack, ACK_WAIT));
      rdata = 'x;
    end
    rp_req = 1'b0;
    n = 0;
    do begin
      @(negedge reg_clk);
      n++;
    end while (rp_ack !== 1'b0 && n < ACK_WAIT);
    if (rp_ack !== 1'b0) fail($sformatf("read of %h after %s: rp_ack %b after rp_req fell", addr, case_name, rp_ack));
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    logic        err;
    registers++;
    read_register(addr, rdata, err);
    if (rdata !== value || err !== 1'b0)
      fail($sformatf("%s reads %h with rp_err %b after %s, expected %h", name, rdata, err, case_name, value));
  endtask

  // ---------------------------------------------------------------------------
  // Both resets under a held write
  // ---------------------------------------------------------------------------

  // The write is presented and the pins fall 1 ns after the port has raised
  // req_level, the register pin skew_ns after the ring pin (before it when
  // negative). Both are held for their shortest time, except that with
  // register_first the ring pin stays low until 5 ns after the register
  // pin rises. The host drops the write when the register pin falls.
  task automatic both_resets(input string name, input logic [15:0] addr, input logic [31:0] value,
                             input real skew_ns, input bit register_first);
    case_name = name;
    @(negedge reg_clk);
    rp_write = 1'b1;
    rp_addr  = addr;
    rp_wdata = value;
    rp_req   = 1'b1;
    repeat (2) @(posedge reg_clk);
    #1.0;
    fork
      begin
        if (skew_ns < 0.0) #(-skew_ns);
        ring_rst_n = 1'b0;
        if (register_first) begin
          wait (reg_rst_n === 1'b0);
          wait (reg_rst_n === 1'b1);
          #5.0;
        end else begin
          #(RING_RESET_CYCLES * RING_PERIOD_NS);
        end
        ring_rst_n = 1'b1;
      end
      begin
        if (skew_ns > 0.0) #(skew_ns);
        reg_rst_n = 1'b0;
        rp_req    = 1'b0;
        #(REG_RESET_CYCLES * REG_PERIOD_NS);
        reg_rst_n = 1'b1;
      end
    join
    $display("%s: both resets released at %0.3f ns", name, $realtime);
  endtask

  // ---------------------------------------------------------------------------
  // Reset and judge
  // ---------------------------------------------------------------------------
  initial begin
    int    controls, unknown_at_start;
    string power_up;

    // +power_up=register_first holds the ring pin until after the register pin rises
    if (!$value$plusargs("power_up=%s", power_up)) power_up = "ring_first";
    ring_rst_n = 1'b0;
    reg_rst_n  = 1'b0;

    // A start that is already known would make the check prove nothing.
    #(RING_PERIOD_NS / 4.0);
    judged = 0;
    judge_outputs(-1);
    controls = judged;
    unknown_at_start = first_unknown.size();
    first_unknown.delete();
    unknown_case.delete();
    $display("%0d of %0d control outputs unknown at the start", unknown_at_start, controls);

    // The register reset runs on beside the judged ring cycles.
    if (TOP) begin
      fork
        begin
          repeat (REG_RESET_CYCLES) @(posedge reg_clk);
          @(negedge reg_clk) reg_rst_n = 1'b1;
          $display("register reset released at %0.3f ns after %0d cycles", $realtime, REG_RESET_CYCLES);
        end
      join_none
    end
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    if (TOP && power_up == "register_first") begin
      wait (reg_rst_n === 1'b1);
      #5.0;
    end
    @(negedge ring_clk) ring_rst_n = 1'b1;
    $display("ring reset released at %0.3f ns after %0d cycles", $realtime, int'($realtime / RING_PERIOD_NS));
    @(posedge ring_clk) judging = 1'b1;

    // Reset values after the power-up, then both resets with a write of a
    // non-reset value held by the port
    if (TOP) begin
      wait (reg_rst_n === 1'b1);
      expect_register(top_addr(OREG_CONTROL), 32'h4, "OP_CONTROL");
      for (int k = 0; k < STOPS; k++)
        expect_register(tile_addr(k, TREG_CONTROL), 32'h1, $sformatf("CONTROL of stop %0d", k));

      both_resets("ring first under a write of 0 to OP_CONTROL", top_addr(OREG_CONTROL), 32'h0, 4.0, 1'b0);
      expect_register(top_addr(OREG_CONTROL), 32'h4, "OP_CONTROL");
      both_resets("register first under a write of 2 to CONTROL of stop 5", tile_addr(5, TREG_CONTROL), 32'h2, -3.0, 1'b1);
      expect_register(tile_addr(5, TREG_CONTROL), 32'h1, "CONTROL of stop 5");
      both_resets("ring first under a write of 2 to CONTROL of stop 2", tile_addr(2, TREG_CONTROL), 32'h2, 8.5, 1'b0);
      expect_register(tile_addr(2, TREG_CONTROL), 32'h1, "CONTROL of stop 2");
      expect_register(top_addr(OREG_CONTROL), 32'h4, "OP_CONTROL");
    end
    wait (cycle >= JUDGED_CYCLES);
    judging = 1'b0;

    if (unknown_at_start == 0) begin
      $error("RESET FAIL no control output is unknown before reset");
    end else if (first_unknown.size() == 0 && errors == 0) begin
      $display("RESET PASS %0d control outputs known in all %0d cycles after reset%s",
               controls, cycle, TOP ? $sformatf(", %0d register reads at their reset values", registers) : "");
    end else begin
      foreach (first_unknown[name]) begin
        $display("unknown after reset: %s, first in cycle %0d (%s)", name, first_unknown[name], unknown_case[name]);
      end
      $error("RESET FAIL %0d of %0d control outputs unknown after reset, %0d register errors",
             first_unknown.size(), controls, errors);
    end
    $finish;
  end

endmodule
