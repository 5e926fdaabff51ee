// ----------------------------------------------------------------
// sre_promotion_queue.sv    Eight-set queue of promoted sets
// ----------------------------------------------------------------

module sre_promotion_queue #(
    parameter int DEPTH = 8
) (
    input  logic       clk,
    input  logic       reset,
    input  logic       clear,

    input  logic       push,
    input  logic [9:0] push_set,
    input  logic       pop,
    output logic       head_valid,
    output logic [9:0] head_set,
    output logic       full,

    input  logic [9:0] lookup_set,
    output logic       lookup_hit
);

    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic [9:0]            entry_set   [DEPTH];
    logic [DEPTH-1:0]      entry_valid;
    logic [DEPTH-1:0]      entry_match;
    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0] write_index;
    logic                  do_pop;
    logic                  do_push;

    assign head_valid = entry_valid[0];
    assign head_set   = entry_set[0];
    assign full       = entry_valid[DEPTH-1];

    assign do_pop      = pop & entry_valid[0];
    assign do_push     = push & (!full | do_pop);
    assign write_index = count - COUNT_BITS'(do_pop);

    // ------------------------------------------------------------
    // Membership
    // ------------------------------------------------------------

    for (genvar i = 0; i < DEPTH; i++) begin : g_match
        assign entry_match[i] = entry_valid[i] & (entry_set[i] == lookup_set);
    end

    assign lookup_hit = |entry_match;

    // ------------------------------------------------------------
    // Shift queue
    // ------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset || clear) begin
            count <= '0;
        end else begin
            count <= count + COUNT_BITS'(do_push) - COUNT_BITS'(do_pop);
        end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        always_ff @(posedge clk) begin
            if (reset || clear) begin
                entry_valid[i] <= 1'b0;
            end else if (do_push && write_index == COUNT_BITS'(i)) begin
                entry_valid[i] <= 1'b1;
            end else if (do_pop) begin
                entry_valid[i] <= (i < DEPTH - 1) ? entry_valid[(i + 1) % DEPTH] : 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (do_push && write_index == COUNT_BITS'(i)) begin
                entry_set[i] <= push_set;
            end else if (do_pop && i < DEPTH - 1) begin
                entry_set[i] <= entry_set[(i + 1) % DEPTH];
            end
        end
    end

endmodule
