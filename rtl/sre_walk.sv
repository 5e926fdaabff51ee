// ----------------------------------------------------------------
// sre_walk.sv    Walk controller, commands and phase
// ----------------------------------------------------------------

module sre_walk (
    input  logic        clk,
    input  logic        reset,

    // Commands
    input  logic        command_valid,
    input  logic [2:0]  command,
    output logic        event_done,
    output logic        event_rejected,

    // Status
    output logic [2:0]  phase,
    output logic        image_error,
    output logic [15:0] save_words,
    output logic [15:0] dirty_lines,
    output logic [15:0] refills,
    output logic [15:0] corrected_total,
    output logic [15:0] uncorrectable_total,

    // Pipeline control
    output logic        save_active,
    output logic        image_active,
    output logic        image_write_enable,
    output logic        ring_clear,
    output logic        expander_start,
    output logic        stream_start,

    // West requests
    output logic        west_valid,
    input  logic        west_ready,
    output logic        west_write,
    output logic [1:0]  west_array,
    output logic [13:0] west_index,
    output logic [1:0]  west_class,
    output logic [3:0]  west_entry,
    input  logic        read_credit,
    input  logic        read_idle,
    input  logic        request_idle,

    // Tag beats taken by the compactor
    input  logic        tag_taken,
    input  logic [9:0]  tag_set,
    input  logic [31:0] tag_states,

    // Line buffer
    input  logic        line_space,
    output logic        line_reserve,
    input  logic        line_idle,

    // Datapath state
    input  logic        compactor_busy,
    input  logic        compactor_out_valid,
    input  logic        ring_empty,
    input  logic        ring_out_valid,
    input  logic        expander_done,
    input  logic        expander_out_valid,

    // East port
    output logic        control_valid,
    input  logic        control_ready,
    output logic [2:0]  control_kind,
    input  logic        sent_valid,
    input  logic [2:0]  sent_kind,
    input  logic        image_sent,
    input  logic        line_sent,
    output logic        accept_image,
    output logic        accept_image_end,
    output logic        accept_refill,
    output logic        accept_flush_ack,
    input  logic        image_end_event,
    input  logic        flush_ack_event,
    input  logic        image_error_event,
    input  logic [2:0]  corrected_words,
    input  logic [2:0]  uncorrectable_words,

    // Scoreboard
    output logic        restore_start,
    output logic        release_all,
    output logic        check_valid,
    output logic [9:0]  check_set,
    input  logic        check_done,
    input  logic        check_issued,
    output logic        mark_valid,
    output logic [9:0]  mark_set,
    input  logic        queue_valid,
    input  logic [9:0]  queue_set,
    output logic        queue_pop,
    input  logic        all_restored,

    // Refill
    input  logic        entry_available,
    input  logic [3:0]  entry_index,
    output logic        entry_alloc,
    output logic [9:0]  entry_alloc_set,
    input  logic        refill_issued
);

    localparam logic [2:0] PHASE_IDLE   = 3'd0;
    localparam logic [2:0] PHASE_FLUSH  = 3'd1;
    localparam logic [2:0] PHASE_SAVE   = 3'd2;
    localparam logic [2:0] PHASE_IMAGE  = 3'd3;
    localparam logic [2:0] PHASE_REFILL = 3'd4;
    localparam logic [2:0] PHASE_SCRUB  = 3'd5;

    localparam logic [2:0] KIND_FLUSH_REQ   = 3'd4;
    localparam logic [2:0] KIND_RESTORE_REQ = 3'd6;
    localparam logic [2:0] KIND_IMAGE_END   = 3'd7;

    localparam logic [1:0] CLASS_IMAGE    = 2'd0;
    localparam logic [1:0] CLASS_LINE     = 2'd1;
    localparam logic [1:0] CLASS_READBACK = 2'd2;

    localparam logic [1:0] ARRAY_TAG         = 2'd0;
    localparam logic [1:0] ARRAY_REPLACEMENT = 2'd1;
    localparam logic [1:0] ARRAY_TLB         = 2'd2;
    localparam logic [1:0] ARRAY_DATA        = 2'd3;

    localparam int DIRTY_DEPTH = 8;

    // ------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------

    logic start_save;
    logic start_restore;
    logic start_release;
    logic save_finished;
    logic image_finished;
    logic scrub_finished;
    logic refill_finished;
    logic flush_finished;

    assign start_save    = command_valid & (phase == PHASE_IDLE) & command[0];
    assign start_restore = command_valid & (phase == PHASE_IDLE) & command[1];
    assign start_release = command_valid & (phase == PHASE_IDLE) & command[2];

    always_ff @(posedge clk) begin
        if (reset) begin
            event_done     <= 1'b0;
            event_rejected <= 1'b0;
        end else begin
            event_done     <= start_release | save_finished | scrub_finished | refill_finished;
            event_rejected <= command_valid & (phase != PHASE_IDLE);
        end
    end

    // ------------------------------------------------------------
    // Phase
    // ------------------------------------------------------------

    logic image_error_flag;

    always_ff @(posedge clk) begin
        if (reset) begin
            phase <= PHASE_FLUSH;
        end else if (start_save) begin
            phase <= PHASE_SAVE;
        end else if (start_restore) begin
            phase <= PHASE_IMAGE;
        end else if (flush_finished || save_finished || scrub_finished || refill_finished) begin
            phase <= PHASE_IDLE;
        end else if (image_finished) begin
            phase <= image_error_flag ? PHASE_SCRUB : PHASE_REFILL;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            ring_clear     <= 1'b0;
            expander_start <= 1'b0;
            stream_start   <= 1'b0;
            restore_start  <= 1'b0;
        end else begin
            ring_clear     <= start_save | start_restore;
            expander_start <= start_restore;
            stream_start   <= start_save;
            restore_start  <= start_restore;
        end
    end

    assign release_all = start_release | scrub_finished;

    // The expander clock stopped with the last image, so in the
    // expander_start cycle its queue and done still belong to that image.
    // No beat is written and no done is taken in that cycle.
    assign save_active        = phase == PHASE_SAVE;
    assign image_active       = phase == PHASE_IMAGE;
    assign image_write_enable = image_active & !image_error_flag & !expander_start;
    assign image_error        = image_error_flag;

    assign accept_image     = image_active & !image_error_flag;
    assign accept_image_end = image_active;
    assign accept_refill    = phase == PHASE_REFILL;

    // ------------------------------------------------------------
    // Control words
    // ------------------------------------------------------------

    logic flush_sent;
    logic restore_request_sent;
    logic image_end_pending;
    logic image_end_sent;

    always_ff @(posedge clk) begin
        if (reset) begin
            flush_sent           <= 1'b0;
            restore_request_sent <= 1'b0;
            image_end_sent       <= 1'b0;
        end else begin
            if (phase == PHASE_FLUSH && control_ready) begin
                flush_sent <= 1'b1;
            end

            if (start_restore) begin
                restore_request_sent <= 1'b0;
            end else if (image_active && control_ready) begin
                restore_request_sent <= 1'b1;
            end

            if (start_save) begin
                image_end_sent <= 1'b0;
            end else if (save_active && control_ready) begin
                image_end_sent <= 1'b1;
            end
        end
    end

    assign accept_flush_ack = (phase == PHASE_FLUSH) & flush_sent;
    assign flush_finished   = flush_ack_event & accept_flush_ack;

    always_comb begin
        control_valid = 1'b0;
        control_kind  = KIND_FLUSH_REQ;
        if (phase == PHASE_FLUSH && !flush_sent) begin
            control_valid = 1'b1;
        end else if (image_active && !restore_request_sent) begin
            control_valid = 1'b1;
            control_kind  = KIND_RESTORE_REQ;
        end else if (save_active && image_end_pending && !image_end_sent) begin
            control_valid = 1'b1;
            control_kind  = KIND_IMAGE_END;
        end
    end

    // ------------------------------------------------------------
    // Image counters
    // ------------------------------------------------------------

    // Shared by the save walk and the scrub: tag beats, replacement beats,
    // then TLB beats.
    logic [1:0] sweep_array;
    logic [9:0] sweep_index;
    logic       sweep_done;
    logic       sweep_step;
    logic       sweep_last;

    always_comb begin
        case (sweep_array)
            ARRAY_TAG:         sweep_last = sweep_index == 10'd1023;
            ARRAY_REPLACEMENT: sweep_last = sweep_index == 10'd31;
            default:           sweep_last = sweep_index == 10'd255;
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset || start_save || image_finished) begin
            sweep_array <= ARRAY_TAG;
            sweep_index <= '0;
            sweep_done  <= 1'b0;
        end else if (sweep_step) begin
            if (!sweep_last) begin
                sweep_index <= sweep_index + 1'b1;
            end else if (sweep_array == ARRAY_TLB) begin
                sweep_done <= 1'b1;
            end else begin
                sweep_array <= (sweep_array == ARRAY_TAG) ? ARRAY_REPLACEMENT : ARRAY_TLB;
                sweep_index <= '0;
            end
        end
    end

    // ------------------------------------------------------------
    // Dirty lines
    // ------------------------------------------------------------

    logic [15:0] dirty_mask;
    logic        dirty_push;
    logic        dirty_head_valid;
    logic [25:0] dirty_head;
    logic [3:0]  dirty_count;
    logic        dirty_load;
    logic        current_valid;
    logic [9:0]  current_set;
    logic [15:0] current_mask;
    logic [3:0]  current_way;
    logic [15:0] current_mask_next;
    logic [3:0]  tags_outstanding;
    logic        tag_budget;

    for (genvar way = 0; way < 16; way++) begin : g_dirty
        assign dirty_mask[way] = tag_states[2*way+1:2*way] == 2'd3;
    end

    assign dirty_push = tag_taken & (dirty_mask != '0);

    sre_queue #(
        .WIDTH (26),
        .DEPTH (DIRTY_DEPTH)
    ) u_dirty (
        .clk        (clk),
        .reset      (reset),
        .push       (dirty_push),
        .push_data  ({tag_set, dirty_mask}),
        .pop        (dirty_load),
        .head_valid (dirty_head_valid),
        .head_data  (dirty_head),
        .count      (dirty_count)
    );

    always_comb begin
        current_way = '0;
        for (int w = 15; w >= 0; w--) begin
            if (current_mask[w]) begin
                current_way = 4'(w);
            end
        end
    end

    assign current_mask_next = current_mask & ~(16'd1 << current_way);

    // ------------------------------------------------------------
    // West request selection
    // ------------------------------------------------------------

    typedef enum logic [1:0] {
        REFILL_SELECT,
        REFILL_CHECK,
        REFILL_REQUEST
    } refill_state_t;

    refill_state_t refill_state;
    logic [9:0]    candidate;
    logic [3:0]    candidate_entry;
    logic          line_request;
    logic          image_request;
    logic          scrub_request;
    logic          readback_request;
    logic          west_accept;

    // Every tag read keeps a place in the dirty queue until its beat is
    // taken, so the read data path never waits for the queue.
    assign tag_budget = (32'(tags_outstanding) + 32'(dirty_count)) < DIRTY_DEPTH;

    assign line_request     = save_active & current_valid & line_space & read_credit;
    assign image_request    = save_active & !current_valid & !sweep_done & read_credit
                            & ((sweep_array != ARRAY_TAG) | tag_budget);
    assign scrub_request    = (phase == PHASE_SCRUB) & !sweep_done;
    assign readback_request = accept_refill & (refill_state == REFILL_REQUEST) & read_credit;

    assign west_valid = line_request | image_request | scrub_request | readback_request;
    assign west_write = scrub_request;
    assign west_entry = candidate_entry;

    always_comb begin
        west_array = sweep_array;
        west_index = {4'd0, sweep_index};
        west_class = CLASS_IMAGE;
        if (line_request) begin
            west_array = ARRAY_DATA;
            west_index = {current_set, current_way};
            west_class = CLASS_LINE;
        end else if (readback_request) begin
            west_array = ARRAY_TAG;
            west_index = {4'd0, candidate};
            west_class = CLASS_READBACK;
        end
    end

    assign west_accept  = west_valid & west_ready;
    assign sweep_step   = west_accept & (image_request | scrub_request);
    assign line_reserve = west_accept & line_request;
    assign dirty_load   = dirty_head_valid & (!current_valid | (line_reserve & current_mask_next == '0));

    always_ff @(posedge clk) begin
        if (reset) begin
            current_valid    <= 1'b0;
            tags_outstanding <= '0;
        end else begin
            if (dirty_load) begin
                current_valid <= 1'b1;
            end else if (line_reserve && current_mask_next == '0) begin
                current_valid <= 1'b0;
            end

            tags_outstanding <= tags_outstanding + 4'(sweep_step && save_active && sweep_array == ARRAY_TAG)
                              - 4'(tag_taken);
        end
    end

    always_ff @(posedge clk) begin
        if (dirty_load) begin
            {current_set, current_mask} <= dirty_head;
        end else if (line_reserve) begin
            current_mask <= current_mask_next;
        end
    end

    // ------------------------------------------------------------
    // Save completion
    // ------------------------------------------------------------

    assign image_end_pending = sweep_done & !current_valid & !dirty_head_valid & read_idle
                             & !compactor_busy & !compactor_out_valid & ring_empty & !ring_out_valid
                             & line_idle;

    assign save_finished = save_active & image_end_sent & sent_valid & (sent_kind == KIND_IMAGE_END);

    // ------------------------------------------------------------
    // Image restore
    // ------------------------------------------------------------

    logic image_end_seen;
    logic expander_finished;

    always_ff @(posedge clk) begin
        if (reset || start_restore) begin
            image_end_seen    <= 1'b0;
            expander_finished <= 1'b0;
            image_error_flag  <= 1'b0;
        end else if (image_active) begin
            if (image_end_event) begin
                image_end_seen <= 1'b1;
            end

            if (expander_done && !expander_start) begin
                expander_finished <= 1'b1;
            end

            if (image_error_event) begin
                image_error_flag <= 1'b1;
            end
        end
    end

    assign image_finished = image_active & image_end_seen & restore_request_sent
                          & (image_error_flag | (expander_finished & !expander_out_valid));

    // ------------------------------------------------------------
    // Scrub
    // ------------------------------------------------------------

    assign scrub_finished = (phase == PHASE_SCRUB) & sweep_done & request_idle;

    // ------------------------------------------------------------
    // Refill walk
    // ------------------------------------------------------------

    logic        from_queue;
    logic [10:0] scan_set;
    logic        select_queue;
    logic        select_scan;
    logic        issue_set;

    logic        refill_active;

    assign refill_active = phase == PHASE_REFILL;
    assign select_queue  = refill_active & (refill_state == REFILL_SELECT) & entry_available & queue_valid;
    assign select_scan   = refill_active & (refill_state == REFILL_SELECT) & entry_available & !queue_valid
                         & !scan_set[10];
    assign check_valid  = select_queue | select_scan;
    assign check_set    = select_queue ? queue_set : scan_set[9:0];

    assign issue_set       = (refill_state == REFILL_CHECK) & check_done & !check_issued;
    assign mark_valid      = issue_set;
    assign mark_set        = candidate;
    assign entry_alloc     = issue_set;
    assign entry_alloc_set = candidate;
    assign queue_pop       = (refill_state == REFILL_CHECK) & check_done & from_queue;

    assign refill_finished = refill_active & all_restored;

    always_ff @(posedge clk) begin
        if (reset || image_finished) begin
            refill_state <= REFILL_SELECT;
            scan_set     <= '0;
        end else begin
            case (refill_state)
                REFILL_SELECT: begin
                    if (check_valid) begin
                        refill_state <= REFILL_CHECK;
                    end
                end

                REFILL_CHECK: begin
                    if (check_done) begin
                        if (check_issued) begin
                            refill_state <= REFILL_SELECT;
                        end else begin
                            refill_state <= REFILL_REQUEST;
                        end
                        if (!from_queue) begin
                            scan_set <= scan_set + 1'b1;
                        end
                    end
                end

                default: begin
                    if (west_accept) begin
                        refill_state <= REFILL_SELECT;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (check_valid) begin
            candidate  <= check_set;
            from_queue <= select_queue;
        end

        if (issue_set) begin
            candidate_entry <= entry_index;
        end
    end

    // ------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset || start_save) begin
            save_words  <= '0;
            dirty_lines <= '0;
        end else begin
            if (image_sent || line_sent) begin
                save_words <= save_words + 1'b1;
            end

            if (line_reserve) begin
                dirty_lines <= dirty_lines + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset || start_restore) begin
            refills <= '0;
        end else if (refill_issued) begin
            refills <= refills + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            corrected_total     <= '0;
            uncorrectable_total <= '0;
        end else begin
            corrected_total     <= (17'(corrected_total) + 17'(corrected_words) > 17'hFFFF)
                                 ? 16'hFFFF : corrected_total + 16'(corrected_words);
            uncorrectable_total <= (17'(uncorrectable_total) + 17'(uncorrectable_words) > 17'hFFFF)
                                 ? 16'hFFFF : uncorrectable_total + 16'(uncorrectable_words);
        end
    end

endmodule
