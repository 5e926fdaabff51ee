// ----------------------------------------------------------------
// sre_ring.sv    Image ring, word FIFO with SRAM overflow
// ----------------------------------------------------------------

module sre_ring (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_word,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_word,
  output logic         empty
);

  localparam int FIFO_DEPTH  = 4;
  localparam int STORE_DEPTH = 256;

  logic [2:0]   fifo_count;
  logic [8:0]   store_count;
  logic [7:0]   write_address;
  logic [7:0]   read_address;
  logic         read_pending;
  logic [255:0] read_word;

  // ----------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------

  logic       read_issue;
  logic       store_idle;
  logic       bypass;
  logic       accept;
  logic       direct;
  logic       fifo_room;
  logic       to_fifo;
  logic       to_store;
  logic       fifo_pop;
  logic [2:0] fifo_base;

  // Issue a store read only when the FIFO is sure of room next cycle. The macro
  // controls then never depend on out_ready.
  assign read_issue = (store_count != '0) & ((fifo_count + 3'(read_pending)) <= 3'd3);
  assign in_ready   = ~read_issue & (store_count != 9'(STORE_DEPTH)) & ~clear;

  // The ring clock stops between commands, so a scrubbed image can leave
  // words behind. They are cleared in the first cycle of the next command
  // and must not leave in that cycle.
  assign store_idle = (store_count == '0) & ~read_pending;
  assign bypass     = store_idle & (fifo_count == '0);
  assign out_valid  = ((fifo_count != '0) | (bypass & in_valid)) & ~clear;
  assign out_word   = (fifo_count != '0) ? g_fifo[0].value : in_word;

  assign accept    = in_valid & in_ready;
  assign direct    = bypass & out_ready;
  assign fifo_room = (store_count == '0) & ((fifo_count + 3'(read_pending)) <= 3'd3);
  assign to_fifo   = accept & ~direct & fifo_room;
  assign to_store  = accept & ~fifo_room;
  assign fifo_pop  = out_ready & (fifo_count != '0);
  assign fifo_base = fifo_count - 3'(fifo_pop);

  assign empty = (fifo_count == '0) & store_idle;

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      fifo_count    <= '0;
      store_count   <= '0;
      write_address <= '0;
      read_address  <= '0;
      read_pending  <= 1'b0;
    end else begin
      fifo_count    <= fifo_base + 3'(read_pending) + 3'(to_fifo);
      store_count   <= store_count + 9'(to_store) - 9'(read_issue);
      write_address <= write_address + 8'(to_store);
      read_address  <= read_address + 8'(read_issue);
      read_pending  <= read_issue;
    end
  end

  // ----------------------------------------------------------------
  // FIFO entries
  // ----------------------------------------------------------------

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic         take_read;
    logic         take_input;
    logic [255:0] value;
    logic [255:0] next;
    logic         gated_clk;

    // Store data ahead of input data
    assign take_read  = read_pending & (fifo_base == 3'(i));
    assign take_input = to_fifo & ((fifo_base + 3'(read_pending)) == 3'(i));

    always_comb begin
      if (take_read) begin
        next = read_word;
      end else if (take_input) begin
        next = in_word;
      end else if (i + 1 < FIFO_DEPTH) begin
        next = g_fifo[(i+1)%FIFO_DEPTH].value;
      end else begin
        next = '0;
      end
    end

    sre_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_read | take_input | fifo_pop | reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= next;
    end
  end

  // ----------------------------------------------------------------
  // Overflow store, one save-word lane per macro
  // ----------------------------------------------------------------

  logic       ram_enable;
  logic [7:0] ram_address;

  assign ram_enable  = read_issue | to_store;
  assign ram_address = to_store ? write_address : read_address;

  sre_sram_256x64 u_ram_0 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (to_store),
    .address    (ram_address),
    .write_data (in_word[63:0]),
    .read_data  (read_word[63:0])
  );

  sre_sram_256x64 u_ram_1 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (to_store),
    .address    (ram_address),
    .write_data (in_word[127:64]),
    .read_data  (read_word[127:64])
  );

  sre_sram_256x64 u_ram_2 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (to_store),
    .address    (ram_address),
    .write_data (in_word[191:128]),
    .read_data  (read_word[191:128])
  );

  sre_sram_256x64 u_ram_3 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (to_store),
    .address    (ram_address),
    .write_data (in_word[255:192]),
    .read_data  (read_word[255:192])
  );

endmodule
