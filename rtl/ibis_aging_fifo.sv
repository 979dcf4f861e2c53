// ============================================================================
// ibis_aging_fifo.sv : queue that flags a long-waiting head
// ============================================================================

// With AT_HEAD = 0 each entry's wait counts from the cycle after its push.
// With AT_HEAD = 1 the head's wait counts from the cycle after it becomes the
// head: a pop, or a push into the empty queue, starts it again.

module ibis_aging_fifo #(
  parameter int WIDTH     = 8,
  parameter int DEPTH     = 2,
  parameter int AGE_LIMIT = 32,
  parameter bit AT_HEAD   = 1'b0
) (
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic [WIDTH-1:0]             head_data,
  output logic                         head_old,
  output logic                         empty,
  output logic                         full,
  output logic [$clog2(DEPTH+1)-1:0]   count_next
);

  localparam int PTR_W   = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int AGE_W   = $clog2(AGE_LIMIT + 1);

  logic [WIDTH-1:0]   storage [DEPTH];
  logic [AGE_W-1:0]   age     [DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  logic [AGE_W-1:0]   head_age;

  assign empty     = (count == '0);
  assign full      = (count == COUNT_W'(DEPTH));
  assign head_old  = !empty && head_age == AGE_W'(AGE_LIMIT);

  // Head
  always_comb begin
    head_data = storage[0];
    head_age  = age[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_ptr == PTR_W'(i)) begin
        head_data = storage[i];
        head_age  = age[i];
      end
    end
  end

  // Occupancy
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end
    if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // Pointers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      count <= count_next;
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
    end
  end

  // Waiting time, held at the limit
  if (AT_HEAD) begin : g_head_age
    logic [AGE_W-1:0] wait_count;

    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n) begin
        wait_count <= '0;
      end else if (pop || (push && empty)) begin
        wait_count <= '0;
      end else if (!empty && wait_count != AGE_W'(AGE_LIMIT)) begin
        wait_count <= wait_count + 1'b1;
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_age
      assign age[i] = wait_count;
    end
  end else begin : g_entry_age
    for (genvar i = 0; i < DEPTH; i++) begin : g_age
      always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
          age[i] <= '0;
        end else if (push && write_ptr == PTR_W'(i)) begin
          age[i] <= '0;
        end else if (age[i] != AGE_W'(AGE_LIMIT)) begin
          age[i] <= age[i] + 1'b1;
        end
      end
    end
  end

  // Storage
  always_ff @(posedge ring_clk) begin
    if (push) begin
      storage[write_ptr] <= push_data;
    end
  end

endmodule
