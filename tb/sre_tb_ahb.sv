// ----------------------------------------------------------------
// sre_tb_ahb.sv    AHB-Lite master on clk_fabric
// ----------------------------------------------------------------

module sre_tb_ahb (
    input  logic        clk_fabric,
    input  logic        rst_fabric_n,
    output logic        ahb_hsel,
    output logic [7:0]  ahb_haddr,
    output logic [1:0]  ahb_htrans,
    output logic        ahb_hwrite,
    output logic [2:0]  ahb_hsize,
    output logic [31:0] ahb_hwdata,
    input  logic [31:0] ahb_hrdata,
    input  logic        ahb_hreadyout,
    input  logic        ahb_hresp
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam logic [1:0] IDLE   = 2'b00;
    localparam logic [1:0] NONSEQ = 2'b10;

    int errors;
    int reset_edges;
    int last_waits;
    bit checking;

    logic        sampled_ready;
    logic [31:0] sampled_rdata;
    logic        sampled_hresp;

    function automatic void fail(input string text);
        errors++;
        if (errors <= 20)
            $display("error: AHB at %0t: %s", $time, text);
    endfunction

    // ----------------------------------------------------------------
    // Response checks
    // ----------------------------------------------------------------

    // Responses are taken at the falling edge, before the rising edge that
    // completes the phase, because hrdata may come from logic behind the
    // design's flip-flops.
    always @(negedge clk_fabric) begin
        sampled_ready <= ahb_hreadyout;
        sampled_rdata <= ahb_hrdata;
        sampled_hresp <= ahb_hresp;
    end

    always @(posedge clk_fabric) begin
        if (!rst_fabric_n) begin
            reset_edges <= reset_edges + 1;
            if (reset_edges >= 1 && !sampled_ready)
                fail("hreadyout low during rst_fabric_n");
        end else begin
            reset_edges <= 0;
        end
        if (checking && sampled_hresp)
            fail("hresp is not OKAY");
    end

    // ----------------------------------------------------------------
    // Transfers
    // ----------------------------------------------------------------

    // Inputs change 200 ps after a rising edge, to avoid a race between the
    // bench's processes and the design's flip-flops on one edge.

    task automatic next_edge();
        @(posedge clk_fabric);
        #0.2;
    endtask

    task automatic address_phase(input logic [7:0] address, input bit write);
        ahb_hsel = 1'b1;
        ahb_htrans = NONSEQ;
        ahb_haddr = address;
        ahb_hwrite = write;
        ahb_hsize = 3'b010;
    endtask

    task automatic idle_bus();
        ahb_hsel = 1'b0;
        ahb_htrans = IDLE;
        ahb_hwrite = 1'b0;
    endtask

    task automatic wait_ready(output int waits);
        waits = 0;
        forever begin
            next_edge();
            if (sampled_ready)
                break;
            waits++;
            if (waits > 4000) begin
                fail("hreadyout stuck low");
                break;
            end
        end
    endtask

    task automatic write(input logic [7:0] address, input logic [31:0] data);
        int waits;
        next_edge();
        address_phase(address, 1'b1);
        wait_ready(waits);
        idle_bus();
        ahb_hwdata = data;
        wait_ready(last_waits);
    endtask

    task automatic read(input logic [7:0] address, output logic [31:0] data);
        int waits;
        next_edge();
        address_phase(address, 1'b0);
        wait_ready(waits);
        idle_bus();
        wait_ready(last_waits);
        data = sampled_rdata;
    endtask

    // Write followed by a read whose address phase overlaps the write's data
    // phase. It drives its first address phase at once, for the first cycle
    // after a reset.
    task automatic write_read(input logic [7:0] write_address, input logic [31:0] data,
                              input logic [7:0] read_address, output logic [31:0] read_data);
        int waits;
        address_phase(write_address, 1'b1);
        wait_ready(waits);
        address_phase(read_address, 1'b0);
        ahb_hwdata = data;
        wait_ready(waits);
        idle_bus();
        wait_ready(last_waits);
        read_data = sampled_rdata;
    endtask

    // Reads IRQ_STATUS and the register at FIRST alternately, each address
    // phase in the data phase of the transfer before, until bit FLAG of
    // IRQ_STATUS reads 1; then reads the register at SECOND once. FIRST_DATA
    // is the read of FIRST that directly follows that IRQ_STATUS read and
    // SECOND_DATA the read after it. With WITH_WRITE the first IRQ_STATUS
    // read overlaps the data phase of a write of DATA to ADDRESS.
    task automatic poll_flag(input bit with_write, input logic [7:0] address,
                             input logic [31:0] data, input int flag, input logic [7:0] first,
                             input logic [7:0] second, input int limit,
                             output logic [31:0] first_data, output logic [31:0] second_data,
                             output bit seen);
        localparam logic [7:0] IRQ_STATUS = 8'h0C;
        int waits;
        int reads;
        int after;
        bit in_flight_valid;
        bit next_valid;
        logic [7:0] in_flight;
        logic [7:0] next;
        seen = 0;
        after = 0;
        reads = 0;
        first_data = '0;
        second_data = '0;
        next_edge();
        if (with_write) begin
            address_phase(address, 1'b1);
            wait_ready(waits);
            ahb_hwdata = data;
        end
        address_phase(IRQ_STATUS, 1'b0);
        in_flight = IRQ_STATUS;
        in_flight_valid = 1;
        wait_ready(waits);
        while (in_flight_valid) begin
            next_valid = 1;
            if (!seen)
                next = (in_flight == IRQ_STATUS) ? first : IRQ_STATUS;
            else if (after == 1)
                next = second;
            else
                next_valid = 0;
            if (next_valid) begin
                address_phase(next, 1'b0);
                if (seen)
                    after++;
            end else begin
                idle_bus();
            end
            wait_ready(waits);
            // sampled_rdata now holds the read of in_flight
            if (in_flight == IRQ_STATUS && !seen) begin
                if (sampled_rdata[flag]) begin
                    seen = 1;
                    after = 1;
                end
            end else if (seen) begin
                if (after == 2 && next_valid)
                    first_data = sampled_rdata;
                else
                    second_data = sampled_rdata;
            end
            in_flight = next;
            in_flight_valid = next_valid;
            reads++;
            if (!seen && reads > limit) begin
                fail($sformatf("IRQ_STATUS bit %0d not set within %0d reads", flag, limit));
                idle_bus();
                next_edge();
                break;
            end
        end
    endtask

    initial begin
        errors = 0;
        reset_edges = 0;
        checking = 0;
        last_waits = 0;
        ahb_hsel = 1'b0;
        ahb_haddr = '0;
        ahb_htrans = IDLE;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'b010;
        ahb_hwdata = '0;
    end

endmodule
