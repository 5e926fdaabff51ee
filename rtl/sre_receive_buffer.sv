// ----------------------------------------------------------------
// sre_receive_buffer.sv    Input port register with skid queue
// ----------------------------------------------------------------

module sre_receive_buffer #(
    parameter int WIDTH        = 8,
    parameter int DEPTH        = 2,
    parameter bit ALWAYS_READY = 1'b0
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             reset_ready,

    input  logic             pin_valid,
    output logic             pin_ready,
    input  logic [WIDTH-1:0] pin_data,

    output logic             head_valid,
    input  logic             head_take,
    output logic [WIDTH-1:0] head_data
);

    localparam int COUNT_BITS   = $clog2(DEPTH + 1);
    localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

    logic                    capture_valid_pin;
    logic                    capture_ready;
    logic [WIDTH-1:0]        capture_data;
    logic                    capture_valid;
    logic [WIDTH-1:0]        queue_data [DEPTH];
    logic [COUNT_BITS-1:0]   count;
    logic [COUNT_BITS-1:0]   count_next;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic                    pop;
    logic                    push;

    // ------------------------------------------------------------
    // Pin capture
    // ------------------------------------------------------------

    // Valid and data are captured every cycle with nothing in front of
    // the flip-flops. The transfer is qualified one cycle later with a
    // delayed copy of the ready flip-flop.
    always_ff @(posedge clk) begin
        capture_data      <= pin_data;
        capture_valid_pin <= pin_valid;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            capture_ready <= 1'b0;
        end else begin
            capture_ready <= pin_ready;
        end
    end

    assign capture_valid = capture_valid_pin & capture_ready;

    // ------------------------------------------------------------
    // Skid queue
    // ------------------------------------------------------------

    assign head_valid = (count != '0) | capture_valid;
    assign head_data  = (count != '0) ? queue_data[read_pointer] : capture_data;
    assign pop        = head_take & (count != '0);
    assign push       = capture_valid & !(head_take & (count == '0));
    assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

    always_ff @(posedge clk) begin
        if (reset) begin
            count         <= '0;
            read_pointer  <= '0;
            write_pointer <= '0;
        end else begin
            count <= count_next;
            if (pop) begin
                read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
            end
            if (push) begin
                write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            end
        end
    end

    // Every captured word is written at the write pointer, taken or not,
    // so the entry enables come from flip-flops alone and the consumer's
    // take signal only moves the pointers. The entry is free because the
    // ready flip-flop never lets a word in while the queue is full.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        always_ff @(posedge clk) begin
            if (capture_valid && write_pointer == POINTER_BITS'(i)) begin
                queue_data[i] <= capture_data;
            end
        end
    end

    // ------------------------------------------------------------
    // Ready flip-flop
    // ------------------------------------------------------------

    // Without a credit limit upstream, ready is withdrawn while the queue
    // could not take the word now in flight plus the one in the register.
    always_ff @(posedge clk) begin
        if (reset_ready) begin
            pin_ready <= 1'b0;
        end else if (ALWAYS_READY) begin
            pin_ready <= 1'b1;
        end else begin
            pin_ready <= (32'(count_next) + 32'(pin_ready)) < DEPTH;
        end
    end

endmodule
