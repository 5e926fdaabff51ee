// ----------------------------------------------------------------
// sre_refill.sv    Pending refill table and set counters
// ----------------------------------------------------------------

module sre_refill #(
    parameter int ENTRIES = 16
) (
    input  logic         clk,
    input  logic         reset,

    // Set counter entries
    output logic         entry_available,
    output logic [3:0]   entry_index,
    input  logic         entry_alloc,
    input  logic [9:0]   entry_alloc_set,

    // Read-back tag beats
    input  logic         readback_valid,
    output logic         readback_ready,
    input  logic [9:0]   readback_set,
    input  logic [3:0]   readback_entry,
    input  logic [31:0]  readback_states,

    // Refill requests east
    output logic         request_valid,
    input  logic         request_ready,
    output logic [7:0]   request_tag,
    output logic [15:0]  request_address,
    output logic [1:0]   request_state,

    // Refill data from east
    input  logic         data_valid,
    output logic         data_ready,
    input  logic [255:0] data_word,
    input  logic [7:0]   data_tag,
    input  logic         data_half,
    input  logic [1:0]   data_state,
    input  logic         data_uncorrectable,

    // Line buffer access
    output logic         buffer_write,
    output logic         buffer_read,
    output logic         buffer_half,
    output logic [5:0]   buffer_slot,
    output logic [255:0] buffer_write_data,
    input  logic [255:0] buffer_read_data,

    // Line writes west
    input  logic         channel_ready,
    output logic         write_valid,
    output logic [13:0]  write_index,
    output logic [1:0]   write_state,
    output logic [511:0] write_data,
    output logic [3:0]   write_entry,
    output logic [5:0]   write_slot,
    input  logic         accept_valid,
    input  logic [3:0]   accept_entry,
    input  logic [5:0]   accept_slot,

    // Completed sets, port 0 by a last line write, port 1 without a valid way
    output logic [1:0]       restored_valid,
    output logic [1:0][9:0]  restored_set,

    // Dirty-line records during a save
    input  logic         record_write,
    input  logic [5:0]   record_write_slot,
    input  logic [13:0]  record_write_value,
    input  logic         record_read,
    input  logic [5:0]   record_read_slot,
    output logic [13:0]  record_read_value
);

    // ------------------------------------------------------------
    // Refill slots
    // ------------------------------------------------------------

    // A tag is {generation, slot}. One line-buffer line belongs to each
    // slot, which bounds the refills in flight to 64. The generation
    // changes on every reuse of a slot.
    logic [63:0] slot_pending;
    logic [63:0] slot_has_half;
    logic [63:0] slot_half;
    logic [63:0] slot_error;
    logic [1:0]  slot_generation [64];
    logic        free_any;
    logic [5:0]  free_slot;

    always_comb begin
        free_any  = 1'b0;
        free_slot = '0;
        for (int i = 63; i >= 0; i--) begin
            if (!slot_pending[i]) begin
                free_any  = 1'b1;
                free_slot = 6'(i);
            end
        end
    end

    // ------------------------------------------------------------
    // Set counters
    // ------------------------------------------------------------

    logic [ENTRIES-1:0] entry_valid;
    logic [ENTRIES-1:0] entry_issuing;
    logic [4:0]         entry_count [ENTRIES];
    logic [9:0]         entry_set   [ENTRIES];
    logic               written_last;
    logic               issued_empty;
    logic               grant;
    logic               issue_done;
    logic [3:0]         issue_entry;
    logic [15:0]        issue_mask;
    logic [9:0]         issue_set;

    always_comb begin
        entry_available = 1'b0;
        entry_index     = '0;
        for (int i = ENTRIES - 1; i >= 0; i--) begin
            if (!entry_valid[i]) begin
                entry_available = 1'b1;
                entry_index     = 4'(i);
            end
        end
    end

    // Completion is decoded from the event that ends a set, one cycle ahead
    // of its counter, so the map is written at the second edge after the
    // last write. A cycle brings at most one accepted write and one end of
    // issue, and an issue that ends with a request leaves the set in flight,
    // so at most two sets complete at one edge, each on its own port.
    assign written_last = accept_valid & (entry_count[accept_entry] == 5'd1) & !entry_issuing[accept_entry];
    assign issued_empty = issue_done & (issue_mask == '0);

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        logic increment;
        logic decrement;

        assign increment = grant && issue_entry == 4'(i);
        assign decrement = accept_valid && accept_entry == 4'(i);

        always_ff @(posedge clk) begin
            if (reset) begin
                entry_valid[i]   <= 1'b0;
                entry_issuing[i] <= 1'b0;
            end else if (entry_alloc && entry_index == 4'(i)) begin
                entry_valid[i]   <= 1'b1;
                entry_issuing[i] <= 1'b1;
            end else begin
                if ((written_last && accept_entry == 4'(i)) || (issued_empty && issue_entry == 4'(i))) begin
                    entry_valid[i] <= 1'b0;
                end

                if (issue_done && issue_entry == 4'(i)) begin
                    entry_issuing[i] <= 1'b0;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (entry_alloc && entry_index == 4'(i)) begin
                entry_count[i] <= '0;
                entry_set[i]   <= entry_alloc_set;
            end else if (increment != decrement) begin
                entry_count[i] <= increment ? entry_count[i] + 1'b1 : entry_count[i] - 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            restored_valid <= '0;
        end else begin
            restored_valid <= {issued_empty, written_last};
        end
    end

    always_ff @(posedge clk) begin
        restored_set[0] <= entry_set[accept_entry];
        restored_set[1] <= issue_set;
    end

    // ------------------------------------------------------------
    // Request issue
    // ------------------------------------------------------------

    logic        issue_valid;
    logic [31:0] issue_states;
    logic [15:0] issue_mask_next;
    logic [3:0]  issue_way;
    logic [15:0] load_mask;
    logic        merge_start;

    always_comb begin
        issue_way = '0;
        for (int w = 15; w >= 0; w--) begin
            if (issue_mask[w]) begin
                issue_way = 4'(w);
            end
        end
    end

    for (genvar w = 0; w < 16; w++) begin : g_valid_way
        assign load_mask[w] = readback_states[2*w+1:2*w] != 2'd0;
    end

    assign readback_ready  = !issue_valid;
    assign issue_mask_next = issue_mask & ~(16'd1 << issue_way);

    // The table has one port, so a merge or a save record holds issue.
    assign request_valid   = issue_valid & (issue_mask != '0) & free_any & !merge_start
                           & !record_write & !record_read;
    assign request_tag     = {slot_generation[free_slot], free_slot};
    assign request_address = {1'b0, issue_set, issue_way, 1'b0};
    assign request_state   = issue_states[2*issue_way +: 2];
    assign grant           = request_valid & request_ready;
    assign issue_done      = issue_valid & ((issue_mask == '0) | (grant & (issue_mask_next == '0)));

    always_ff @(posedge clk) begin
        if (reset) begin
            issue_valid <= 1'b0;
        end else if (readback_valid && readback_ready) begin
            issue_valid <= 1'b1;
        end else if (issue_done) begin
            issue_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (readback_valid && readback_ready) begin
            issue_set    <= readback_set;
            issue_entry  <= readback_entry;
            issue_mask   <= load_mask;
            issue_states <= readback_states;
        end else if (grant) begin
            issue_mask <= issue_mask_next;
        end
    end

    // ------------------------------------------------------------
    // Refill data
    // ------------------------------------------------------------

    logic [5:0] data_slot;
    logic       data_match;
    logic       data_second;
    logic       merge_active;

    assign data_slot   = data_tag[5:0];
    assign data_match  = slot_pending[data_slot] & (slot_generation[data_slot] == data_tag[7:6]);
    assign data_second = data_match & slot_has_half[data_slot] & (slot_half[data_slot] != data_half);

    // The second half reserves the west channel for the next cycle, when
    // the first half comes out of the line buffer.
    assign merge_start = data_valid & data_second & channel_ready & !merge_active;
    assign data_ready  = !data_second | merge_start;

    assign buffer_write      = data_valid & data_match & !data_second;
    assign buffer_read       = merge_start;
    assign buffer_half       = data_second ? !data_half : data_half;
    assign buffer_slot       = data_slot;
    assign buffer_write_data = data_word;

    // ------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------

    for (genvar i = 0; i < 64; i++) begin : g_slot
        always_ff @(posedge clk) begin
            if (reset) begin
                slot_pending[i]    <= 1'b0;
                slot_has_half[i]   <= 1'b0;
                slot_generation[i] <= '0;
            end else if (grant && free_slot == 6'(i)) begin
                slot_pending[i]  <= 1'b1;
                slot_has_half[i] <= 1'b0;
            end else if (accept_valid && accept_slot == 6'(i)) begin
                slot_pending[i]    <= 1'b0;
                slot_has_half[i]   <= 1'b0;
                slot_generation[i] <= slot_generation[i] + 1'b1;
            end else if (buffer_write && data_slot == 6'(i)) begin
                slot_has_half[i] <= 1'b1;
            end
        end

        always_ff @(posedge clk) begin
            if (buffer_write && data_slot == 6'(i)) begin
                slot_half[i]  <= data_half;
                slot_error[i] <= data_uncorrectable;
            end
        end
    end

    // ------------------------------------------------------------
    // Line merge
    // ------------------------------------------------------------

    logic [255:0] merge_word;
    logic         merge_half;
    logic [1:0]   merge_state;
    logic         merge_error;
    logic [5:0]   merge_slot;
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0]  table_read_data;
    // verilator lint_on UNUSEDSIGNAL

    always_ff @(posedge clk) begin
        if (reset) begin
            merge_active <= 1'b0;
        end else begin
            merge_active <= merge_start;
        end
    end

    always_ff @(posedge clk) begin
        if (merge_start) begin
            merge_word  <= data_word;
            merge_half  <= data_half;
            merge_state <= data_state;
            merge_error <= data_uncorrectable | slot_error[data_slot];
            merge_slot  <= data_slot;
        end
    end

    assign write_valid   = merge_active;
    assign write_entry   = table_read_data[17:14];
    assign write_index   = table_read_data[13:0];
    assign write_slot    = merge_slot;
    assign write_state   = merge_error ? 2'd0 : merge_state;
    assign write_data    = merge_half ? {merge_word, buffer_read_data} : {buffer_read_data, merge_word};

    // ------------------------------------------------------------
    // Pending refill table
    // ------------------------------------------------------------

    logic        table_enable;
    logic        table_write;
    logic [7:0]  table_address;
    logic [63:0] table_write_data;

    assign table_enable = record_write | record_read | grant | merge_start;
    assign table_write  = record_write | grant;

    always_comb begin
        if (record_write) begin
            table_address    = {2'b00, record_write_slot};
            table_write_data = {50'd0, record_write_value};
        end else if (record_read) begin
            table_address    = {2'b00, record_read_slot};
            table_write_data = '0;
        end else if (merge_start) begin
            table_address    = data_tag;
            table_write_data = '0;
        end else begin
            table_address    = request_tag;
            table_write_data = {46'd0, issue_entry, issue_set, issue_way};
        end
    end

    sre_sram_256x64 u_ram (
        .clk        (clk),
        .enable     (table_enable),
        .write      (table_write),
        .address    (table_address),
        .write_data (table_write_data),
        .read_data  (table_read_data)
    );

    assign record_read_value = table_read_data[13:0];

endmodule
