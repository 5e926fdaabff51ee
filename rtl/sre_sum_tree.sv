// ----------------------------------------------------------------
// sre_sum_tree.sv    Balanced adder tree over small values
// ----------------------------------------------------------------

module sre_sum_tree #(
  parameter int COUNT       = 16,
  parameter int VALUE_WIDTH = 1,
  parameter int SUM_WIDTH   = 5
) (
  input  logic [COUNT-1:0][VALUE_WIDTH-1:0] values,
  output logic [SUM_WIDTH-1:0]              total
);

  localparam int LEVELS = $clog2(COUNT);
  localparam int LEAVES = 1 << LEVELS;

  logic [SUM_WIDTH-1:0] node [LEVELS+1][LEAVES];

  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      node[0][i] = (i < COUNT) ? SUM_WIDTH'(values[i%COUNT]) : '0;
    end

    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < LEAVES; i++) begin
        if (i < (LEAVES >> (level + 1))) begin
          node[level+1][i] = node[level][2*i] + node[level][2*i+1];
        end else begin
          node[level+1][i] = '0;
        end
      end
    end
  end

  assign total = node[LEVELS][0];

endmodule
