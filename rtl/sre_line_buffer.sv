// ----------------------------------------------------------------
// sre_line_buffer.sv    Dirty-line and refill line buffer
// ----------------------------------------------------------------

module sre_line_buffer (
    input  logic         clk,
    input  logic         reset,

    // Line reservations from the walk
    output logic         line_space,
    input  logic         line_reserve,
    output logic         idle,

    // Dirty lines from the read data register
    input  logic         beat_valid,
    output logic         beat_ready,
    input  logic [511:0] beat_data,
    input  logic [13:0]  beat_line,

    // Line records in the pending refill table
    output logic         record_write,
    output logic [5:0]   record_write_slot,
    output logic [13:0]  record_write_value,
    output logic         record_read,
    output logic [5:0]   record_read_slot,
    input  logic [13:0]  record_read_value,

    // Line words east
    output logic         word_valid,
    input  logic         word_ready,
    output logic [255:0] word_data,
    output logic [15:0]  word_address,

    // Refill access
    input  logic         refill_write,
    input  logic         refill_read,
    input  logic         refill_half,
    input  logic [5:0]   refill_slot,
    input  logic [255:0] refill_write_data,
    output logic [255:0] refill_read_data
);

    // Each macro takes one write and one read in every two cycles. The
    // low half is written in even cycles and read in odd ones, the high
    // half the other way round.
    logic even;

    always_ff @(posedge clk) begin
        if (reset) begin
            even <= 1'b1;
        end else begin
            even <= !even;
        end
    end

    // ------------------------------------------------------------
    // Reservations
    // ------------------------------------------------------------

    logic [6:0] reserved;
    logic       release_line;

    always_ff @(posedge clk) begin
        if (reset) begin
            reserved <= '0;
        end else begin
            reserved <= reserved + 7'(line_reserve) - 7'(release_line);
        end
    end

    assign line_space = reserved != 7'd64;

    // ------------------------------------------------------------
    // Line write
    // ------------------------------------------------------------

    logic         low_write;
    logic         high_write;
    logic [5:0]   write_slot;
    logic [255:0] high_data;
    logic [6:0]   written;

    assign beat_ready = even;
    assign low_write  = beat_valid & even;

    always_ff @(posedge clk) begin
        if (reset) begin
            high_write <= 1'b0;
            write_slot <= '0;
        end else begin
            high_write <= low_write;
            if (high_write) begin
                write_slot <= write_slot + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (low_write) begin
            high_data <= beat_data[511:256];
        end
    end

    assign record_write       = low_write;
    assign record_write_slot  = write_slot;
    assign record_write_value = beat_line;

    // ------------------------------------------------------------
    // Line read
    // ------------------------------------------------------------

    logic       low_read;
    logic       high_read;
    logic       low_arrives;
    logic       high_arrives;
    logic [5:0] read_slot;
    logic [1:0] output_count;
    logic       output_push;
    logic       output_pop;
    logic       output_room;
    logic [13:0] line_held;

    // Two output entries must be free once this cycle's push and pop are
    // counted, because a line leaves as two consecutive words.
    assign output_room = (3'(output_count) + 3'(output_push) - 3'(output_pop)) <= 3'd1;
    assign low_read    = !even & (written != '0) & output_room & !refill_write & !refill_read;

    always_ff @(posedge clk) begin
        if (reset) begin
            written      <= '0;
            read_slot    <= '0;
            high_read    <= 1'b0;
            low_arrives  <= 1'b0;
            high_arrives <= 1'b0;
        end else begin
            written      <= written + 7'(low_write) - 7'(low_read);
            high_read    <= low_read;
            low_arrives  <= low_read;
            high_arrives <= high_read;
            if (high_read) begin
                read_slot <= read_slot + 1'b1;
            end
        end
    end

    assign release_line     = high_read;
    assign record_read      = low_read;
    assign record_read_slot = read_slot;

    always_ff @(posedge clk) begin
        if (low_arrives) begin
            line_held <= record_read_value;
        end
    end

    // ------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------

    logic         low_enable;
    logic         low_write_enable;
    logic [5:0]   low_address;
    logic [255:0] low_write_data;
    logic [255:0] low_read_data;
    logic         high_enable;
    logic         high_write_enable;
    logic [5:0]   high_address;
    logic [255:0] high_write_data;
    logic [255:0] high_read_data;
    logic         refill_low;
    logic         refill_high;
    logic         refill_read_half;

    assign refill_low  = (refill_write | refill_read) & !refill_half;
    assign refill_high = (refill_write | refill_read) & refill_half;

    assign low_enable       = low_write | low_read | refill_low;
    assign low_write_enable = low_write | (refill_low & refill_write);
    assign low_address      = refill_low ? refill_slot : (low_write ? write_slot : read_slot);
    assign low_write_data   = refill_low ? refill_write_data : beat_data[255:0];

    assign high_enable       = high_write | high_read | refill_high;
    assign high_write_enable = high_write | (refill_high & refill_write);
    assign high_address      = refill_high ? refill_slot : (high_write ? write_slot : read_slot);
    assign high_write_data   = refill_high ? refill_write_data : high_data;

    sre_sram_64x256 u_ram_low (
        .clk        (clk),
        .enable     (low_enable),
        .write      (low_write_enable),
        .address    (low_address),
        .write_data (low_write_data),
        .read_data  (low_read_data)
    );

    sre_sram_64x256 u_ram_high (
        .clk        (clk),
        .enable     (high_enable),
        .write      (high_write_enable),
        .address    (high_address),
        .write_data (high_write_data),
        .read_data  (high_read_data)
    );

    always_ff @(posedge clk) begin
        refill_read_half <= refill_half;
    end

    assign refill_read_data = refill_read_half ? high_read_data : low_read_data;

    // ------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------

    logic                  output_valid;
    logic [256+15-1:0]     output_entry;
    logic [13:0]           output_line;

    assign output_push = low_arrives | high_arrives;
    assign output_line = low_arrives ? record_read_value : line_held;

    sre_queue #(
        .WIDTH (256 + 15),
        .DEPTH (3)
    ) u_output (
        .clk        (clk),
        .reset      (reset),
        .push       (output_push),
        .push_data  ({output_line, high_arrives, high_arrives ? high_read_data : low_read_data}),
        .pop        (output_pop),
        .head_valid (output_valid),
        .head_data  (output_entry),
        .count      (output_count)
    );

    assign word_valid   = output_valid;
    assign output_pop   = output_valid & word_ready;
    assign word_data    = output_entry[255:0];
    assign word_address = {1'b0, output_entry[270:256]};

    assign idle = (reserved == '0) & !output_valid;

endmodule
