// ----------------------------------------------------------------
// sre_west_port.sv    West array port and side band registers
// ----------------------------------------------------------------

module sre_west_port #(
    parameter int READ_CREDITS = 6
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         reset_ready,

    // Array port pins
    output logic         west_req_valid,
    input  logic         west_req_ready,
    output logic         west_req_write,
    output logic [1:0]   west_req_array,
    output logic [13:0]  west_req_index,
    output logic [511:0] west_wr_data,
    output logic [1:0]   west_wr_state,
    input  logic         west_rd_valid,
    output logic         west_rd_ready,
    input  logic [511:0] west_rd_data,

    // Side band pins
    input  logic         west_miss_valid,
    output logic         west_miss_ready,
    input  logic [9:0]   west_miss_set,
    output logic         west_miss_answer_valid,
    output logic         west_miss_answer_restored,

    // Walk requests
    input  logic         walk_valid,
    output logic         walk_ready,
    input  logic         walk_write,
    input  logic [1:0]   walk_array,
    input  logic [13:0]  walk_index,
    input  logic [1:0]   walk_class,
    input  logic [3:0]   walk_entry,
    output logic         read_credit,
    output logic         read_idle,
    output logic         request_idle,

    // Image writes
    input  logic         image_valid,
    output logic         image_ready,
    input  logic [1:0]   image_array,
    input  logic [9:0]   image_index,
    input  logic [511:0] image_beat,

    // Refill line writes
    input  logic         refill_valid,
    input  logic [13:0]  refill_index,
    input  logic [1:0]   refill_state,
    input  logic [511:0] refill_data,
    input  logic [3:0]   refill_entry,
    input  logic [5:0]   refill_slot,
    output logic         channel_ready,
    output logic         refill_accept_valid,
    output logic [3:0]   refill_accept_entry,
    output logic [5:0]   refill_accept_slot,

    // Read data head
    output logic         head_valid,
    output logic [1:0]   head_class,
    output logic [1:0]   head_array,
    output logic [13:0]  head_index,
    output logic [3:0]   head_entry,
    output logic [511:0] head_beat,
    output logic [31:0]  head_states,
    input  logic         image_take,
    input  logic         line_take,
    input  logic         readback_take,

    // Side band to scoreboard
    output logic         miss_valid,
    output logic [9:0]   miss_set,
    input  logic         answer_valid,
    input  logic         answer_restored
);

    localparam int REQUEST_BITS    = 1 + 2 + 14 + 2 + 512;
    localparam int SIDE_BITS       = 1 + 4 + 6;
    localparam int DESCRIPTOR_BITS = 2 + 2 + 14 + 4;

    // ------------------------------------------------------------
    // Request source selection
    // ------------------------------------------------------------

    logic                    select_refill;
    logic                    select_image;
    logic                    select_walk;
    logic                    request_valid;
    logic [REQUEST_BITS-1:0] request_data;
    logic [SIDE_BITS-1:0]    request_side;
    logic [REQUEST_BITS-1:0] refill_request;
    logic [REQUEST_BITS-1:0] image_request;
    logic [REQUEST_BITS-1:0] walk_request;
    logic                    read_push;

    assign select_refill = refill_valid;
    // A refill merge starts only in a cycle with no image or walk request,
    // so the channel is free for its line write in the next cycle without a
    // reservation that would chain the refill tag lookup into these selects.
    assign select_image  = image_valid & !refill_valid;
    assign select_walk   = walk_valid & !image_valid & !refill_valid;

    assign image_ready = channel_ready & !refill_valid;
    assign walk_ready  = channel_ready & !image_valid & !refill_valid;

    assign refill_request = {1'b1, 2'd3, refill_index, refill_state, refill_data};
    assign image_request  = {1'b1, image_array, 4'd0, image_index, 2'd0, image_beat};
    assign walk_request   = {walk_write, walk_array, walk_index, 2'd0, 512'd0};

    // Unselected sources are masked to zero, so the port registers hold
    // known values from the first cycle of reset.
    assign request_valid = select_refill | select_image | select_walk;
    assign request_data  = ({REQUEST_BITS{select_refill}} & refill_request)
                         | ({REQUEST_BITS{select_image}}  & image_request)
                         | ({REQUEST_BITS{select_walk}}   & walk_request);
    assign request_side  = {select_refill, {4{select_refill}} & refill_entry, {6{select_refill}} & refill_slot};

    assign read_push = select_walk & channel_ready & !walk_write;

    // ------------------------------------------------------------
    // Request port register
    // ------------------------------------------------------------

    logic [SIDE_BITS-1:0] out_side;

    sre_skid_buffer #(
        .WIDTH (REQUEST_BITS + SIDE_BITS)
    ) u_request (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (request_valid),
        .in_ready  (channel_ready),
        .in_data   ({request_side, request_data}),
        .out_valid (west_req_valid),
        .out_ready (west_req_ready),
        .out_data  ({out_side, west_req_write, west_req_array, west_req_index, west_wr_state, west_wr_data})
    );

    assign request_idle = channel_ready & !west_req_valid;

    // ------------------------------------------------------------
    // Refill write acceptance
    // ------------------------------------------------------------

    // The ready pin is sampled into one flip-flop so that the accepted
    // refill write can be seen a cycle later without loading the pin.
    logic                 sampled_ready;
    logic                 sampled_valid;
    logic [SIDE_BITS-1:0] sampled_side;

    always_ff @(posedge clk) begin
        sampled_ready <= west_req_ready;
        sampled_side  <= out_side;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            sampled_valid <= 1'b0;
        end else begin
            sampled_valid <= west_req_valid;
        end
    end

    assign refill_accept_valid = sampled_valid & sampled_ready & sampled_side[10];
    assign refill_accept_entry = sampled_side[9:6];
    assign refill_accept_slot  = sampled_side[5:0];

    // ------------------------------------------------------------
    // Outstanding read descriptors
    // ------------------------------------------------------------

    logic                                  head_take;
    logic                                  descriptor_valid;
    logic [DESCRIPTOR_BITS-1:0]            descriptor;
    logic [$clog2(READ_CREDITS + 1)-1:0]   outstanding;

    sre_queue #(
        .WIDTH (DESCRIPTOR_BITS),
        .DEPTH (READ_CREDITS)
    ) u_descriptors (
        .clk        (clk),
        .reset      (reset),
        .push       (read_push),
        .push_data  ({walk_class, walk_array, walk_index, walk_entry}),
        .pop        (head_take),
        .head_valid (descriptor_valid),
        .head_data  (descriptor),
        .count      (outstanding)
    );

    assign read_credit = (32'(outstanding) < READ_CREDITS) | head_take;
    assign read_idle   = !descriptor_valid;

    // ------------------------------------------------------------
    // Read data register
    // ------------------------------------------------------------

    logic read_valid;

    // The capture register holds a beat for one cycle only, so the queue
    // takes every outstanding read and ready falls only around reset.
    sre_receive_buffer #(
        .WIDTH        (512),
        .DEPTH        (READ_CREDITS),
        .ALWAYS_READY (1'b1)
    ) u_read_data (
        .clk         (clk),
        .reset       (reset),
        .reset_ready (reset_ready),
        .pin_valid   (west_rd_valid),
        .pin_ready   (west_rd_ready),
        .pin_data    (west_rd_data),
        .head_valid  (read_valid),
        .head_take   (head_take),
        .head_data   (head_beat)
    );

    assign head_valid = read_valid & descriptor_valid;
    assign head_take  = image_take | line_take | readback_take;

    assign {head_class, head_array, head_index, head_entry} = descriptor;

    for (genvar way = 0; way < 16; way++) begin : g_state
        assign head_states[2*way+1:2*way] = head_beat[32*way+31:32*way+30];
    end

    // ------------------------------------------------------------
    // Side band registers
    // ------------------------------------------------------------

    logic miss_valid_pin;
    logic miss_ready_sampled;

    always_ff @(posedge clk) begin
        miss_valid_pin <= west_miss_valid;
        miss_set       <= west_miss_set;
    end

    always_ff @(posedge clk) begin
        if (reset_ready) begin
            west_miss_ready <= 1'b0;
        end else begin
            west_miss_ready <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            miss_ready_sampled <= 1'b0;
        end else begin
            miss_ready_sampled <= west_miss_ready;
        end
    end

    assign miss_valid = miss_valid_pin & miss_ready_sampled;

    always_ff @(posedge clk) begin
        if (reset) begin
            west_miss_answer_valid    <= 1'b0;
            west_miss_answer_restored <= 1'b0;
        end else begin
            west_miss_answer_valid    <= answer_valid;
            west_miss_answer_restored <= answer_valid & answer_restored;
        end
    end

endmodule
