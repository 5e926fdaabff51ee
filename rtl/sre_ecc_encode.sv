// ----------------------------------------------------------------
// sre_ecc_encode.sv    Hsiao (72,64) check bit generator
// ----------------------------------------------------------------

module sre_ecc_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Hsiao columns, weight-3 bytes then weight-5 bytes
  function automatic logic [7:0] column(input int index);
    int found;
    found  = 0;
    column = '0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        int ones;
        ones = 0;
        for (int b = 0; b < 8; b++) begin
          ones += (value >> b) & 1;
        end
        if (ones == weight) begin
          if (found == index) begin
            column = 8'(value);
          end
          found++;
        end
      end
    end
  endfunction

  function automatic logic [63:0] row_mask(input int row);
    logic [7:0] value;
    for (int i = 0; i < 64; i++) begin
      value       = column(i);
      row_mask[i] = value[row%8];
    end
  endfunction

  for (genvar row = 0; row < 8; row++) begin : g_check
    localparam logic [63:0] MASK = row_mask(row);
    assign check[row] = ^(data & MASK);
  end

endmodule
