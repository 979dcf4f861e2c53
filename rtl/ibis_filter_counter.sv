// ============================================================================
// ibis_filter_counter.sv : one saturating presence counter
// ============================================================================

module ibis_filter_counter (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic gate_force_on,
  input  logic select,
  input  logic evict,
  output logic nonzero
);

  logic       gated_clk;
  logic       gate_enable;
  logic       at_limit;
  logic [7:0] count;
  logic [7:0] stepped;

  // The gate also opens in reset so that the counter clears.
  assign gate_enable = select || gate_force_on || !ring_rst_n;

  ibis_clock_gate u_gate (
    .clk         (ring_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Step. A counter that reaches 255 no longer knows how many lines it
  // covers, so it stays there, evictions included, until a ring reset.
  assign nonzero  = |count;
  assign at_limit = evict ? (!nonzero || &count) : &count;
  assign stepped  = evict ? count - 8'd1 : count + 8'd1;

  // The select term stays in the data path, so an open gate never changes
  // the count.
  always_ff @(posedge gated_clk) begin
    if (!ring_rst_n) begin
      count <= 8'd0;
    end else if (select && !at_limit) begin
      count <= stepped;
    end
  end

endmodule
