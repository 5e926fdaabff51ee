// ----------------------------------------------------------------
// sre_ring_miter.sv    Ring against its mutant, shared inputs
// ----------------------------------------------------------------

module sre_ring_miter (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         in_valid,
  input  logic [255:0] in_word,
  input  logic         out_ready
);

  logic         gold_in_ready;
  logic         gold_out_valid;
  logic [255:0] gold_out_word;
  logic         gold_empty;

  logic         mutant_in_ready;
  logic         mutant_out_valid;
  logic [255:0] mutant_out_word;
  logic         mutant_empty;

  sre_ring gold (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .clear     (clear),
    .in_valid  (in_valid),
    .in_ready  (gold_in_ready),
    .in_word   (in_word),
    .out_valid (gold_out_valid),
    .out_ready (out_ready),
    .out_word  (gold_out_word),
    .empty     (gold_empty)
  );

  sre_ring_mutant mutant (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .clear     (clear),
    .in_valid  (in_valid),
    .in_ready  (mutant_in_ready),
    .in_word   (in_word),
    .out_valid (mutant_out_valid),
    .out_ready (out_ready),
    .out_word  (mutant_out_word),
    .empty     (mutant_empty)
  );

  // ----------------------------------------------------------------
  // Start and mode
  // ----------------------------------------------------------------

  // Both rings power up in any state, and reset is held until the first
  // rising clock edge.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // Scan enable opens every FIFO clock gate and shifts dead entries into
  // live ones. It is held low outside scan test.
`ifndef SCAN_FREE
  always_comb begin
    assume (!scan_en);
  end
`endif

  // ----------------------------------------------------------------
  // Outputs and store pins
  // ----------------------------------------------------------------

  // Equal store pins give both rings the same macro contents, which
  // makes the shared read data exact.
  always_comb begin
    if (started) begin
      assert (gold_in_ready    == mutant_in_ready);
      assert (gold_out_valid   == mutant_out_valid);
      assert (gold_out_word    == mutant_out_word);
      assert (gold_empty       == mutant_empty);
      assert (gold.ram_enable  == mutant.ram_enable);
      assert (gold.to_store    == mutant.to_store);
      assert (gold.ram_address == mutant.ram_address);
    end
  end

  // ----------------------------------------------------------------
  // Invariants
  // ----------------------------------------------------------------

  // Entries at or above the count are dead and may differ.
`ifdef INVARIANTS
  always_comb begin
    if (started) begin
      assert (gold.fifo_count    == mutant.fifo_count);
      assert (gold.store_count   == mutant.store_count);
      assert (gold.write_address == mutant.write_address);
      assert (gold.read_address  == mutant.read_address);
      assert (gold.read_pending  == mutant.read_pending);

      assert (gold.fifo_count <= 3'd4);
      assert (!gold.read_pending || gold.fifo_count <= 3'd3);

      assert (gold.fifo_count <= 3'd0 || gold.g_fifo[0].value == mutant.g_fifo[0].value);
      assert (gold.fifo_count <= 3'd1 || gold.g_fifo[1].value == mutant.g_fifo[1].value);
      assert (gold.fifo_count <= 3'd2 || gold.g_fifo[2].value == mutant.g_fifo[2].value);
      assert (gold.fifo_count <= 3'd3 || gold.g_fifo[3].value == mutant.g_fifo[3].value);
    end
  end
`endif

  // ----------------------------------------------------------------
  // Reach
  // ----------------------------------------------------------------

  always_comb begin
    if (started) begin
      cover (gold.fifo_count == 3'd4 && gold.store_count != '0);
      cover (mutant.g_fifo[2].take_input && !gold.g_fifo[2].take_input);
    end
  end

endmodule
