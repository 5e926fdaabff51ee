// ----------------------------------------------------------------
// sre_output_queue.sv    Multi-write output queue with registered head
// ----------------------------------------------------------------

module sre_output_queue #(
  parameter int WIDTH  = 256,
  parameter int DEPTH  = 4,
  parameter int WRITES = 3
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              clear,
  input  logic                              scan_en,
  input  logic                              push,
  input  logic [$clog2(WRITES+1)-1:0]       push_count,
  input  logic [WRITES-1:0][WIDTH-1:0]      push_data,
  output logic                              out_valid,
  input  logic                              out_ready,
  output logic [WIDTH-1:0]                  out_data,
  output logic [$clog2(DEPTH+1)-1:0]        count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  pop;
  logic [COUNT_BITS-1:0] base;

  assign out_valid = count != '0;
  assign out_data  = g_entry[0].value;
  assign pop       = out_valid & out_ready;
  assign base      = count - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      count <= '0;
    end else if (push) begin
      count <= base + COUNT_BITS'(push_count);
    end else begin
      count <= base;
    end
  end

  // Entries, head at entry 0
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  write;
    logic [COUNT_BITS-1:0] offset;
    logic [WIDTH-1:0]      value;
    logic [WIDTH-1:0]      next;
    logic                  gated_clk;

    assign offset = COUNT_BITS'(i) - base;
    assign write  = push & (COUNT_BITS'(i) >= base) & (offset < COUNT_BITS'(push_count));

    always_comb begin
      next = '0;
      if (write) begin
        for (int k = 0; k < WRITES; k++) begin
          if (offset == COUNT_BITS'(k)) begin
            next = push_data[k];
          end
        end
      end else if (i + 1 < DEPTH) begin
        next = g_entry[(i+1)%DEPTH].value;
      end
    end

    sre_clock_gate u_gate (
      .clk         (clk),
      .enable      (write | pop | reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= next;
    end
  end

endmodule
