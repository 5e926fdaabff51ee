// ----------------------------------------------------------------
// sre_east_port.sv    East stream arbitration, ECC and registers
// ----------------------------------------------------------------

module sre_east_port (
    input  logic         clk,
    input  logic         reset,
    input  logic         reset_ready,

    // Transmit pins
    output logic         east_tx_valid,
    input  logic         east_tx_ready,
    output logic [287:0] east_tx_data,
    output logic [2:0]   east_tx_kind,
    output logic [15:0]  east_tx_address,
    output logic [7:0]   east_tx_tag,
    output logic [1:0]   east_tx_state,

    // Receive pins
    input  logic         east_rx_valid,
    output logic         east_rx_ready,
    input  logic [287:0] east_rx_data,
    input  logic [2:0]   east_rx_kind,
    // Only bit 0 of a received address, the half, has a meaning.
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0]  east_rx_address,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [7:0]   east_rx_tag,
    input  logic [1:0]   east_rx_state,

    // Transmit sources
    input  logic         stream_start,
    input  logic         image_valid,
    output logic         image_ready,
    input  logic [255:0] image_word,
    input  logic         line_valid,
    output logic         line_ready,
    input  logic [255:0] line_word,
    input  logic [15:0]  line_address,
    input  logic         refill_valid,
    output logic         refill_ready,
    input  logic [7:0]   refill_tag,
    input  logic [15:0]  refill_address,
    input  logic [1:0]   refill_state,
    input  logic         control_valid,
    output logic         control_ready,
    input  logic [2:0]   control_kind,
    output logic         sent_valid,
    output logic [2:0]   sent_kind,

    // Receive dispatch
    input  logic         accept_image,
    input  logic         accept_image_end,
    input  logic         accept_refill,
    input  logic         accept_flush_ack,
    output logic         rx_image_valid,
    input  logic         rx_image_ready,
    output logic [255:0] rx_image_word,
    output logic         rx_refill_valid,
    input  logic         rx_refill_ready,
    output logic [255:0] rx_refill_word,
    output logic [7:0]   rx_refill_tag,
    output logic         rx_refill_half,
    output logic [1:0]   rx_refill_state,
    output logic         rx_refill_uncorrectable,
    output logic         image_end_event,
    output logic         flush_ack_event,
    output logic         image_error_event,
    output logic         ecc_error_event,
    output logic [2:0]   corrected_words,
    output logic [2:0]   uncorrectable_words
);

    localparam logic [2:0] KIND_IMAGE       = 3'd0;
    localparam logic [2:0] KIND_LINE        = 3'd1;
    localparam logic [2:0] KIND_REFILL_REQ  = 3'd2;
    localparam logic [2:0] KIND_REFILL_DATA = 3'd3;
    localparam logic [2:0] KIND_FLUSH_ACK   = 3'd5;
    localparam logic [2:0] KIND_IMAGE_END   = 3'd7;

    localparam int FIELD_BITS   = 3 + 16 + 8 + 2;
    localparam int WORD_BITS    = 288 + FIELD_BITS;
    localparam int RX_BITS      = 3 + 1 + 8 + 2;
    localparam int RX_WORD_BITS = 288 + RX_BITS;

    // ------------------------------------------------------------
    // Transmit arbitration
    // ------------------------------------------------------------

    // The two halves of a dirty line go out as consecutive transfers, so
    // half 1 is locked in after half 0. Otherwise image words go first.
    logic                  encode_valid;
    logic                  encode_advance;
    logic                  transmit_ready;
    logic                  line_locked;
    logic                  select_image;
    logic                  select_line;
    logic                  select_refill;
    logic                  select_control;
    logic [255:0]          payload;
    logic [FIELD_BITS-1:0] fields;
    logic [15:0]           image_count;

    assign encode_advance = !encode_valid | transmit_ready;

    assign select_line    = encode_advance & line_valid & (line_locked | !image_valid);
    assign select_image   = encode_advance & image_valid & !line_locked;
    assign select_refill  = encode_advance & refill_valid & !line_locked & !image_valid & !line_valid;
    assign select_control = encode_advance & control_valid & !line_locked & !image_valid & !line_valid
                          & !refill_valid;

    assign image_ready   = select_image;
    assign line_ready    = select_line;
    assign refill_ready  = select_refill;
    assign control_ready = select_control;

    always_ff @(posedge clk) begin
        if (reset) begin
            line_locked <= 1'b0;
        end else if (select_line) begin
            line_locked <= !line_address[0];
        end
    end

    always_ff @(posedge clk) begin
        if (reset || stream_start) begin
            image_count <= '0;
        end else if (select_image) begin
            image_count <= image_count + 1'b1;
        end
    end

    assign payload = ({256{select_image}} & image_word) | ({256{select_line}} & line_word);
    assign fields  = ({FIELD_BITS{select_image}}   & {KIND_IMAGE, image_count, 8'd0, 2'd0})
                   | ({FIELD_BITS{select_line}}    & {KIND_LINE, line_address, 8'd0, 2'd0})
                   | ({FIELD_BITS{select_refill}}  & {KIND_REFILL_REQ, refill_address, refill_tag, refill_state})
                   | ({FIELD_BITS{select_control}} & {control_kind, 16'd0, 8'd0, 2'd0});

    // ------------------------------------------------------------
    // Encode register
    // ------------------------------------------------------------

    logic [31:0]          check;
    logic [287:0]         code;
    logic [WORD_BITS-1:0] encode_word;

    for (genvar k = 0; k < 4; k++) begin : g_encode
        sre_ecc_encode u_encode (
            .data  (payload[64*k+63:64*k]),
            .check (check[8*k+7:8*k])
        );

        assign code[72*k+71:72*k] = {check[8*k+7:8*k], payload[64*k+63:64*k]};
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            encode_valid <= 1'b0;
        end else if (encode_advance) begin
            encode_valid <= select_image | select_line | select_refill | select_control;
        end
    end

    always_ff @(posedge clk) begin
        if (encode_advance) begin
            encode_word <= {fields, code};
        end
    end

    // ------------------------------------------------------------
    // Transmit register
    // ------------------------------------------------------------

    sre_skid_buffer #(
        .WIDTH (WORD_BITS)
    ) u_transmit (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (encode_valid),
        .in_ready  (transmit_ready),
        .in_data   (encode_word),
        .out_valid (east_tx_valid),
        .out_ready (east_tx_ready),
        .out_data  ({east_tx_kind, east_tx_address, east_tx_tag, east_tx_state, east_tx_data})
    );

    // Sampled ready gives the completed transfer one cycle late.
    logic       sampled_ready;
    logic       sampled_valid;
    logic [2:0] sampled_kind;

    always_ff @(posedge clk) begin
        sampled_ready <= east_tx_ready;
        sampled_kind  <= east_tx_kind;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            sampled_valid <= 1'b0;
        end else begin
            sampled_valid <= east_tx_valid;
        end
    end

    assign sent_valid = sampled_valid & sampled_ready;
    assign sent_kind  = sampled_kind;

    // ------------------------------------------------------------
    // Receive register
    // ------------------------------------------------------------

    logic                    head_valid;
    logic                    head_take;
    logic [RX_WORD_BITS-1:0] head_word;

    sre_receive_buffer #(
        .WIDTH        (RX_WORD_BITS),
        .DEPTH        (2),
        .ALWAYS_READY (1'b0)
    ) u_receive (
        .clk         (clk),
        .reset       (reset),
        .reset_ready (reset_ready),
        .pin_valid   (east_rx_valid),
        .pin_ready   (east_rx_ready),
        .pin_data    ({east_rx_kind, east_rx_address[0], east_rx_tag, east_rx_state, east_rx_data}),
        .head_valid  (head_valid),
        .head_take   (head_take),
        .head_data   (head_word)
    );

    // ------------------------------------------------------------
    // Correction
    // ------------------------------------------------------------

    logic               decode_advance;
    logic               syndrome_valid;
    logic [RX_BITS-1:0] syndrome_fields;
    logic               corrected_valid;
    logic [RX_BITS-1:0] corrected_fields;
    logic [255:0]          corrected_data;
    logic [3:0]            corrected;
    logic [3:0]            uncorrectable;
    logic                  consume;

    assign decode_advance = !corrected_valid | consume;
    assign head_take      = decode_advance & head_valid;

    for (genvar k = 0; k < 4; k++) begin : g_decode
        sre_ecc_decode u_decode (
            .clk           (clk),
            .reset         (reset),
            .enable        (decode_advance),
            .code          (head_word[72*k+71:72*k]),
            .data          (corrected_data[64*k+63:64*k]),
            .corrected     (corrected[k]),
            .uncorrectable (uncorrectable[k])
        );
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            syndrome_valid  <= 1'b0;
            corrected_valid <= 1'b0;
        end else if (decode_advance) begin
            syndrome_valid  <= head_valid;
            corrected_valid <= syndrome_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (decode_advance) begin
            syndrome_fields  <= head_word[RX_WORD_BITS-1:288];
            corrected_fields <= syndrome_fields;
        end
    end

    // ------------------------------------------------------------
    // Receive dispatch
    // ------------------------------------------------------------

    logic [2:0] kind;
    logic       is_image;
    logic       is_refill;
    logic       damaged;

    assign kind      = corrected_fields[RX_BITS-1:RX_BITS-3];
    assign damaged   = |uncorrectable;
    assign is_image  = corrected_valid & (kind == KIND_IMAGE) & accept_image;
    assign is_refill = corrected_valid & (kind == KIND_REFILL_DATA) & accept_refill;

    assign rx_image_valid = is_image & !damaged;
    assign rx_image_word  = corrected_data;

    assign rx_refill_valid         = is_refill;
    assign rx_refill_word          = corrected_data;
    assign rx_refill_half          = corrected_fields[10];
    assign rx_refill_tag           = corrected_fields[9:2];
    assign rx_refill_state         = corrected_fields[1:0];
    assign rx_refill_uncorrectable = damaged;

    // Words of a kind that the phase does not expect are taken and dropped.
    assign consume = corrected_valid
                   & (!(rx_image_valid | rx_refill_valid) | (rx_image_valid & rx_image_ready)
                      | (rx_refill_valid & rx_refill_ready));

    assign image_end_event   = consume & (kind == KIND_IMAGE_END) & accept_image_end;
    assign flush_ack_event   = consume & (kind == KIND_FLUSH_ACK) & accept_flush_ack;
    assign image_error_event = consume & is_image & damaged;

    // ------------------------------------------------------------
    // Error counts
    // ------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            corrected_words     <= '0;
            uncorrectable_words <= '0;
            ecc_error_event     <= 1'b0;
        end else begin
            corrected_words     <= consume ? 3'($countones(corrected)) : 3'd0;
            uncorrectable_words <= consume ? 3'($countones(uncorrectable)) : 3'd0;
            ecc_error_event     <= consume & damaged;
        end
    end

endmodule
