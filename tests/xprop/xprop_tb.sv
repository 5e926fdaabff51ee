// ----------------------------------------------------------------
// xprop_tb.sv    Control outputs known after reset, four-state
// ----------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_CORE_CYCLES = 20;
  localparam int IDLE_CORE_CYCLES  = 200;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------

  logic         west_req_valid;
  logic         west_req_ready;
  logic         west_req_write;
  logic [1:0]   west_req_array;
  logic [13:0]  west_req_index;
  logic [511:0] west_wr_data;
  logic [1:0]   west_wr_state;
  logic         west_rd_valid;
  logic         west_rd_ready;
  logic [511:0] west_rd_data;
  logic         west_miss_valid;
  logic         west_miss_ready;
  logic [9:0]   west_miss_set;
  logic         west_miss_answer_valid;
  logic         west_miss_answer_restored;
  logic         east_tx_valid;
  logic         east_tx_ready;
  logic [287:0] east_tx_data;
  logic [2:0]   east_tx_kind;
  logic [15:0]  east_tx_address;
  logic [7:0]   east_tx_tag;
  logic [1:0]   east_tx_state;
  logic         east_rx_valid;
  logic         east_rx_ready;
  logic [287:0] east_rx_data;
  logic [2:0]   east_rx_kind;
  logic [15:0]  east_rx_address;
  logic [7:0]   east_rx_tag;
  logic [1:0]   east_rx_state;
  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic         clk_core;
  logic         clk_fabric;
  logic         rst_core_n;
  logic         rst_fabric_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  iguana_sre dut (.*);

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  initial clk_core = 1'b0;
  always #0.588 clk_core = !clk_core;

  initial clk_fabric = 1'b0;
  always #1.0 clk_fabric = !clk_fabric;

  // ----------------------------------------------------------------
  // Inputs
  // ----------------------------------------------------------------

  // Handshake and select inputs are idle, every payload input is
  // unknown, so no control output may depend on payload alone.
  initial begin
    west_req_ready  = 1'b1;
    west_rd_valid   = 1'b0;
    west_rd_data    = 'x;
    west_miss_valid = 1'b0;
    west_miss_set   = 'x;
    east_tx_ready   = 1'b1;
    east_rx_valid   = 1'b0;
    east_rx_data    = 'x;
    east_rx_kind    = 'x;
    east_rx_address = 'x;
    east_rx_tag     = 'x;
    east_rx_state   = 'x;
    ahb_hsel        = 1'b0;
    ahb_haddr       = 'x;
    ahb_htrans      = 2'b00;
    ahb_hwrite      = 1'bx;
    ahb_hsize       = 'x;
    ahb_hwdata      = 'x;
    ahb_hready      = 1'b1;
    scan_en         = 1'b0;
    scan_in         = 'x;
    rst_core_n      = 1'b0;
    rst_fabric_n    = 1'b0;
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  logic [10:0] control;
  assign control = {west_req_valid, west_rd_ready, west_miss_ready, west_miss_answer_valid,
                    east_tx_valid, east_rx_ready,
                    ahb_hreadyout, ahb_hresp, ahb_irq,
                    ^scan_out, ^west_wr_state};

  logic checking;
  int   errors;
  int   cycles;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    checking = 1'b0;
    errors   = 0;
    cycles   = 0;
  end

  always @(posedge clk_core) begin
    if (checking) begin
      cycles <= cycles + 1;
      if ($isunknown(control)) begin
        errors <= errors + 1;
        if (errors < 10) begin
          $display("XPROP unknown control output at %t: %b", $realtime, control);
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    repeat (RESET_CORE_CYCLES) @(posedge clk_core);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    checking = 1'b1;

    repeat (IDLE_CORE_CYCLES) @(posedge clk_core);

    // STATUS read, whose data must be known too
    @(negedge clk_fabric);
    ahb_hsel   = 1'b1;
    ahb_haddr  = 8'h08;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'b010;
    @(negedge clk_fabric);
    ahb_hsel   = 1'b0;
    ahb_haddr  = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
    while (!ahb_hreadyout) @(negedge clk_fabric);
    if ($isunknown(ahb_hrdata)) begin
      $display("XPROP unknown STATUS read data: %h", ahb_hrdata);
      errors = errors + 1;
    end

    repeat (20) @(posedge clk_core);
    if (errors == 0 && cycles > IDLE_CORE_CYCLES) begin
      $display("XPROP PASS after %0d checked clk_core cycles", cycles);
    end else begin
      $display("XPROP FAIL with %0d unknown values in %0d cycles", errors, cycles);
    end
    $finish;
  end

endmodule
