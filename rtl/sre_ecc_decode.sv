// ----------------------------------------------------------------
// sre_ecc_decode.sv    Hsiao (72,64) two-stage corrector
// ----------------------------------------------------------------

module sre_ecc_decode (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic [71:0] code,
  output logic [63:0] data,
  output logic        corrected,
  output logic        uncorrectable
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

  // ----------------------------------------------------------------
  // Stage 1: syndrome
  // ----------------------------------------------------------------

  logic [7:0]  recomputed_check;
  logic [63:0] stage1_data;
  logic [7:0]  stage1_syndrome;

  sre_ecc_encode u_encode (
    .data  (code[63:0]),
    .check (recomputed_check)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_syndrome <= '0;
    end else if (enable) begin
      stage1_syndrome <= code[71:64] ^ recomputed_check;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      stage1_data <= code[63:0];
    end
  end

  // ----------------------------------------------------------------
  // Stage 2: correction
  // ----------------------------------------------------------------

  logic [63:0] flip;

  for (genvar i = 0; i < 64; i++) begin : g_flip
    localparam logic [7:0] COLUMN = column(i);
    assign flip[i] = stage1_syndrome == COLUMN;
  end
  logic        data_bit_error;
  logic        check_bit_error;
  logic        syndrome_nonzero;

  assign data_bit_error   = |flip;
  assign check_bit_error  = (stage1_syndrome & (stage1_syndrome - 8'd1)) == 8'd0;
  assign syndrome_nonzero = stage1_syndrome != 8'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected     <= 1'b0;
      uncorrectable <= 1'b0;
    end else if (enable) begin
      corrected     <= syndrome_nonzero & (data_bit_error | check_bit_error);
      uncorrectable <= syndrome_nonzero & ~data_bit_error & ~check_bit_error;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      data <= stage1_data ^ flip;
    end
  end

endmodule
