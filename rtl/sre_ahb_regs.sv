// ----------------------------------------------------------------
// sre_ahb_regs.sv    AHB-Lite subordinate and register map
// ----------------------------------------------------------------

module sre_ahb_regs (
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,
  input  logic         ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,
  output logic         command_valid,
  output logic [2:0]   command,
  input  logic         command_pending,
  input  logic [127:0] status,
  input  logic         event_done,
  input  logic         event_ecc_error,
  input  logic         event_rejected,
  input  logic         event_core_reset
);

  localparam logic [7:0]  OFFSET_ID          = 8'h00;
  localparam logic [7:0]  OFFSET_COMMAND     = 8'h04;
  localparam logic [7:0]  OFFSET_STATUS      = 8'h08;
  localparam logic [7:0]  OFFSET_IRQ_STATUS  = 8'h0C;
  localparam logic [7:0]  OFFSET_IRQ_ENABLE  = 8'h10;
  localparam logic [7:0]  OFFSET_SAVE_WORDS  = 8'h14;
  localparam logic [7:0]  OFFSET_DIRTY_LINES = 8'h18;
  localparam logic [7:0]  OFFSET_REFILLS     = 8'h1C;
  localparam logic [7:0]  OFFSET_CORRECTED   = 8'h20;
  localparam logic [7:0]  OFFSET_UNCORRECT   = 8'h24;
  localparam logic [7:0]  OFFSET_MISSES      = 8'h28;
  localparam logic [7:0]  OFFSET_PROMOTIONS  = 8'h2C;

  localparam logic [31:0] ID_VALUE           = 32'h5352_4501;
  localparam logic [2:0]  SIZE_WORD          = 3'b010;

  logic        transfer_start;
  logic        data_valid;
  logic        data_write;
  logic        data_word;
  logic [5:0]  data_address;
  logic [7:0]  data_offset;
  logic        write_done;
  logic        command_one_hot;
  logic        command_accept;
  logic        command_busy;
  logic        command_write_start;
  logic        command_write_waiting;
  logic        wait_next;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_set;
  logic [3:0]  irq_clear;
  logic [31:0] status_word;

  // ---- Address phase -------------------------------------------------------

  // rst_fabric_n is HRESETn and is used without a synchroniser, so a
  // transfer in the first cycle after its release completes normally.
  assign transfer_start = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      data_valid   <= 1'b0;
      data_write   <= 1'b0;
      data_word    <= 1'b0;
      data_address <= 6'd0;
    end else if (ahb_hready) begin
      data_valid   <= transfer_start;
      data_write   <= ahb_hwrite;
      data_word    <= ahb_hsize == SIZE_WORD;
      data_address <= ahb_haddr[7:2];
    end
  end

  assign data_offset = {data_address, 2'b00};
  assign write_done  = data_valid && data_write && data_word && ahb_hreadyout;

  // ---- Command and wait states ---------------------------------------------

  assign command_one_hot = ahb_hwdata[2:0] == 3'b001
                        || ahb_hwdata[2:0] == 3'b010
                        || ahb_hwdata[2:0] == 3'b100;

  assign command_accept = write_done && data_offset == OFFSET_COMMAND && command_one_hot;

  // The handshake shows pending one cycle after command_valid
  assign command_busy = command_valid || command_pending;

  assign command_write_start = transfer_start
                            && ahb_hwrite
                            && {ahb_haddr[7:2], 2'b00} == OFFSET_COMMAND;

  assign command_write_waiting = data_valid
                              && data_write
                              && data_offset == OFFSET_COMMAND
                              && !ahb_hreadyout;

  assign wait_next = (command_write_start || command_write_waiting)
                  && (command_busy || command_accept);

  // AHB-Lite needs hreadyout high from the assertion of HRESETn, so this
  // flip-flop alone resets asynchronously. Synthesis maps only plain
  // flip-flops, hence the kit cell. It holds the wait state, so its reset
  // drives QN, and with it hreadyout, high. It has no scan twin.
  DFFASRHQNx1_ASAP7_75t_L u_ready (
    .CLK    (clk_fabric),
    .D      (wait_next),
    .RESETN (rst_fabric_n),
    .SETN   (1'b1),
    .QN     (ahb_hreadyout)
  );

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      command_valid <= 1'b0;
      command       <= 3'd0;
    end else begin
      command_valid <= command_accept;
      if (command_accept)
        command <= ahb_hwdata[2:0];
    end
  end

  // ---- Interrupts ----------------------------------------------------------

  assign irq_set = {event_core_reset, event_rejected, event_ecc_error, event_done};

  always_comb begin
    irq_clear = 4'd0;
    if (write_done && data_offset == OFFSET_IRQ_STATUS)
      irq_clear = ahb_hwdata[3:0];
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      ahb_irq    <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write_done && data_offset == OFFSET_IRQ_ENABLE)
        irq_enable <= ahb_hwdata[3:0];
      ahb_irq <= |(irq_status & irq_enable);
    end
  end

  // ---- Read data -----------------------------------------------------------

  assign status_word = {5'd0,
                        status[15:5],
                        10'd0,
                        status[4],
                        command_busy,
                        status[3],
                        status[2:0]};

  always_comb begin
    case (data_offset)
      OFFSET_ID:          ahb_hrdata = ID_VALUE;
      OFFSET_STATUS:      ahb_hrdata = status_word;
      OFFSET_IRQ_STATUS:  ahb_hrdata = {28'd0, irq_status};
      OFFSET_IRQ_ENABLE:  ahb_hrdata = {28'd0, irq_enable};
      OFFSET_SAVE_WORDS:  ahb_hrdata = {16'd0, status[31:16]};
      OFFSET_DIRTY_LINES: ahb_hrdata = {16'd0, status[47:32]};
      OFFSET_REFILLS:     ahb_hrdata = {16'd0, status[63:48]};
      OFFSET_CORRECTED:   ahb_hrdata = {16'd0, status[79:64]};
      OFFSET_UNCORRECT:   ahb_hrdata = {16'd0, status[95:80]};
      OFFSET_MISSES:      ahb_hrdata = {16'd0, status[111:96]};
      OFFSET_PROMOTIONS:  ahb_hrdata = {16'd0, status[127:112]};
      default:            ahb_hrdata = 32'd0;
    endcase
  end

  assign ahb_hresp = 1'b0;

endmodule
