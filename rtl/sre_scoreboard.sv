// ----------------------------------------------------------------
// sre_scoreboard.sv    Restored and issued set maps
// ----------------------------------------------------------------

module sre_scoreboard (
    input  logic        clk,
    input  logic        reset,

    // Bulk updates
    input  logic        restore_start,
    input  logic        release_all,

    // Side-band misses
    input  logic        miss_valid,
    input  logic [9:0]  miss_set,
    output logic        answer_valid,
    output logic        answer_restored,

    // Walk check and mark
    input  logic        check_valid,
    input  logic [9:0]  check_set,
    output logic        check_done,
    output logic        check_issued,
    input  logic        mark_valid,
    input  logic [9:0]  mark_set,

    // Completed sets, up to two a cycle
    input  logic [1:0]       restored_valid,
    input  logic [1:0][9:0]  restored_set,

    // Promotion queue head
    output logic        queue_valid,
    output logic [9:0]  queue_set,
    input  logic        queue_pop,

    // Status
    output logic [10:0] restored_count,
    output logic        all_restored,
    output logic [15:0] misses,
    output logic [15:0] promotions
);

    logic [1023:0] restored;
    logic [1023:0] issued;

    // ------------------------------------------------------------
    // Map writes
    // ------------------------------------------------------------

    logic [15:0]       mark_group;
    logic [63:0]       mark_bit;
    logic [1:0][15:0]  restored_group;
    logic [1:0][63:0]  restored_bit;

    always_comb begin
        mark_group = 16'd1 << mark_set[9:6];
        mark_bit   = 64'd1 << mark_set[5:0];
    end

    for (genvar p = 0; p < 2; p++) begin : g_port
        assign restored_group[p] = restored_valid[p] ? 16'd1 << restored_set[p][9:6] : '0;
        assign restored_bit[p]   = 64'd1 << restored_set[p][5:0];
    end

    for (genvar g = 0; g < 16; g++) begin : g_group
        always_ff @(posedge clk) begin
            if (reset || restore_start) begin
                issued[64*g+63:64*g] <= '0;
            end else if (release_all) begin
                issued[64*g+63:64*g] <= '1;
            end else if (mark_valid && mark_group[g]) begin
                issued[64*g+63:64*g] <= issued[64*g+63:64*g] | mark_bit;
            end
        end

        always_ff @(posedge clk) begin
            if (reset || restore_start) begin
                restored[64*g+63:64*g] <= '0;
            end else if (release_all) begin
                restored[64*g+63:64*g] <= '1;
            end else if (restored_group[0][g] || restored_group[1][g]) begin
                restored[64*g+63:64*g] <= restored[64*g+63:64*g]
                                        | ({64{restored_group[0][g]}} & restored_bit[0])
                                        | ({64{restored_group[1][g]}} & restored_bit[1]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset || restore_start) begin
            restored_count <= '0;
        end else if (release_all) begin
            restored_count <= 11'd1024;
        end else if (restored_valid != '0) begin
            restored_count <= restored_count + 11'(restored_valid[0]) + 11'(restored_valid[1]);
        end
    end

    assign all_restored = restored_count[10];

    // ------------------------------------------------------------
    // Miss lookup
    // ------------------------------------------------------------

    // The 1,024-bit read is split into a registered 64-bit group select
    // and a bit select in the following cycle.
    logic        lookup_valid;
    logic [5:0]  lookup_bit;
    logic [9:0]  lookup_set;
    logic [63:0] lookup_restored;
    logic [63:0] lookup_issued;

    always_ff @(posedge clk) begin
        if (reset) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= miss_valid;
        end
    end

    always_ff @(posedge clk) begin
        lookup_set      <= miss_set;
        lookup_restored <= restored[64*miss_set[9:6] +: 64];
        lookup_issued   <= issued[64*miss_set[9:6] +: 64];
    end

    assign lookup_bit      = lookup_set[5:0];
    assign answer_valid    = lookup_valid;
    assign answer_restored = lookup_restored[lookup_bit];

    // ------------------------------------------------------------
    // Promotion
    // ------------------------------------------------------------

    // Marks made after the group was read are compared directly, so a set
    // that the walk has just issued is never queued.
    logic       recent_mark_valid;
    logic [9:0] recent_mark_set;
    logic       marked_since_read;
    logic       waiting;
    logic       queued;
    logic       queue_full;
    logic       promote;

    always_ff @(posedge clk) begin
        if (reset) begin
            recent_mark_valid <= 1'b0;
        end else begin
            recent_mark_valid <= mark_valid;
        end
    end

    always_ff @(posedge clk) begin
        recent_mark_set <= mark_set;
    end

    assign marked_since_read = (recent_mark_valid && recent_mark_set == lookup_set)
                             | (mark_valid && mark_set == lookup_set);
    assign waiting = !lookup_restored[lookup_bit] & !lookup_issued[lookup_bit] & !marked_since_read;
    assign promote = lookup_valid & waiting & !queued & !queue_full & !release_all;

    sre_promotion_queue #(
        .DEPTH (8)
    ) u_queue (
        .clk        (clk),
        .reset      (reset),
        .clear      (release_all),
        .push       (promote),
        .push_set   (lookup_set),
        .pop        (queue_pop),
        .head_valid (queue_valid),
        .head_set   (queue_set),
        .full       (queue_full),
        .lookup_set (lookup_set),
        .lookup_hit (queued)
    );

    // ------------------------------------------------------------
    // Walk check
    // ------------------------------------------------------------

    logic        check_pending;
    logic [5:0]  check_bit;
    logic [63:0] check_group;

    always_ff @(posedge clk) begin
        if (reset) begin
            check_pending <= 1'b0;
        end else begin
            check_pending <= check_valid;
        end
    end

    always_ff @(posedge clk) begin
        check_bit   <= check_set[5:0];
        check_group <= issued[64*check_set[9:6] +: 64];
    end

    assign check_done   = check_pending;
    assign check_issued = check_group[check_bit];

    // ------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            misses     <= '0;
            promotions <= '0;
        end else begin
            if (answer_valid && misses != 16'hFFFF) begin
                misses <= misses + 1'b1;
            end

            if (promote && promotions != 16'hFFFF) begin
                promotions <= promotions + 1'b1;
            end
        end
    end

endmodule
