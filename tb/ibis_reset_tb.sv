// ============================================================================
// ibis_reset_tb.sv : control outputs known after reset from an unknown start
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
  int first_unknown [string];
  int judged;

  function automatic void judge(input string name, input logic value, input int cycle);
    judged++;
    if ($isunknown(value) && !first_unknown.exists(name)) first_unknown[name] = cycle;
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

  // ---------------------------------------------------------------------------
  // Reset and judge
  // ---------------------------------------------------------------------------
  initial begin
    int controls, unknown_at_start;

    ring_rst_n = 1'b0;
    reg_rst_n  = 1'b0;

    // A start that is already known would make the check prove nothing.
    #(RING_PERIOD_NS / 4.0);
    judged = 0;
    judge_outputs(-1);
    controls = judged;
    unknown_at_start = first_unknown.size();
    first_unknown.delete();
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
    @(negedge ring_clk) ring_rst_n = 1'b1;
    $display("ring reset released at %0.3f ns after %0d cycles", $realtime, RING_RESET_CYCLES);

    for (int cycle = 0; cycle < JUDGED_CYCLES; cycle++) begin
      @(negedge ring_clk);
      judge_outputs(cycle);
    end

    if (unknown_at_start == 0) begin
      $error("RESET FAIL no control output is unknown before reset");
    end else if (first_unknown.size() == 0) begin
      $display("RESET PASS %0d control outputs known in all %0d cycles after reset",
               controls, JUDGED_CYCLES);
    end else begin
      foreach (first_unknown[name]) begin
        $display("unknown after reset: %s, first in cycle %0d", name, first_unknown[name]);
      end
      $error("RESET FAIL %0d of %0d control outputs unknown after reset", first_unknown.size(), controls);
    end
    $finish;
  end

endmodule
