// ----------------------------------------------------------------
// sre_queue.sv    Small flip-flop queue for control records
// ----------------------------------------------------------------

module sre_queue #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 4
) (
    input  logic                       clk,
    input  logic                       reset,

    input  logic                       push,
    input  logic [WIDTH-1:0]           push_data,
    input  logic                       pop,
    output logic                       head_valid,
    output logic [WIDTH-1:0]           head_data,
    output logic [$clog2(DEPTH+1)-1:0] count
);

    localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic [WIDTH-1:0]      entry [DEPTH];
    logic [INDEX_BITS-1:0] read_index;
    logic [INDEX_BITS-1:0] write_index;

    assign head_valid = count != '0;
    assign head_data  = entry[read_index];

    // ------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            read_index  <= '0;
            write_index <= '0;
            count       <= '0;
        end else begin
            if (push) begin
                write_index <= (32'(write_index) == DEPTH - 1) ? '0 : write_index + 1'b1;
            end

            if (pop) begin
                read_index <= (32'(read_index) == DEPTH - 1) ? '0 : read_index + 1'b1;
            end

            count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
        end
    end

    // ------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        always_ff @(posedge clk) begin
            if (push && 32'(write_index) == i) begin
                entry[i] <= push_data;
            end
        end
    end

endmodule
