// ----------------------------------------------------------------
// sre_prefix_count.sv    Log-depth exclusive prefix sums
// ----------------------------------------------------------------

module sre_prefix_count #(
  parameter int COUNT       = 16,
  parameter int VALUE_WIDTH = 1,
  parameter int SUM_WIDTH   = 5
) (
  input  logic [COUNT-1:0][VALUE_WIDTH-1:0] values,
  output logic [COUNT-1:0][SUM_WIDTH-1:0]   sums
);

  localparam int LEVELS = $clog2(COUNT);

  logic [SUM_WIDTH-1:0] partial [LEVELS+1][COUNT];

  // Kogge-Stone scan
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      partial[0][i] = SUM_WIDTH'(values[i]);
    end

    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < COUNT; i++) begin
        if (i >= (1 << level)) begin
          partial[level+1][i] = partial[level][i] + partial[level][i-(1<<level)];
        end else begin
          partial[level+1][i] = partial[level][i];
        end
      end
    end
  end

  // Exclusive form
  always_comb begin
    sums[0] = '0;
    for (int i = 1; i < COUNT; i++) begin
      sums[i] = partial[LEVELS][i-1];
    end
  end

endmodule
