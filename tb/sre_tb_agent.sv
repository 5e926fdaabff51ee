// ----------------------------------------------------------------
// sre_tb_agent.sv    Uncore save agent model and stream checks
// ----------------------------------------------------------------

module sre_tb_agent (
    input  logic         clk_core,
    input  logic         east_tx_valid,
    output logic         east_tx_ready,
    input  logic [287:0] east_tx_data,
    input  logic [2:0]   east_tx_kind,
    input  logic [15:0]  east_tx_address,
    input  logic [7:0]   east_tx_tag,
    input  logic [1:0]   east_tx_state,
    output logic         east_rx_valid,
    input  logic         east_rx_ready,
    output logic [287:0] east_rx_data,
    output logic [2:0]   east_rx_kind,
    output logic [15:0]  east_rx_address,
    output logic [7:0]   east_rx_tag,
    output logic [1:0]   east_rx_state
);

    timeunit 1ns;
    timeprecision 1ps;

    // ----------------------------------------------------------------
    // Constants
    // ----------------------------------------------------------------

    localparam int BEATS       = 1312;
    localparam int TAG_BEATS   = 1024;
    localparam int TLB_FIRST   = 1056;
    localparam int LINES       = 16384;
    localparam int MAX_WORDS   = 4096;
    localparam int CYCLE_LIMIT = 1 << 18;

    localparam logic [2:0] KIND_IMAGE       = 3'd0;
    localparam logic [2:0] KIND_LINE        = 3'd1;
    localparam logic [2:0] KIND_REFILL_REQ  = 3'd2;
    localparam logic [2:0] KIND_REFILL_DATA = 3'd3;
    localparam logic [2:0] KIND_FLUSH_REQ   = 3'd4;
    localparam logic [2:0] KIND_FLUSH_ACK   = 3'd5;
    localparam logic [2:0] KIND_RESTORE_REQ = 3'd6;
    localparam logic [2:0] KIND_IMAGE_END   = 3'd7;

    // ----------------------------------------------------------------
    // Settings written by the test
    // ----------------------------------------------------------------

    int tx_ready_percent      = 100;
    bit tx_hold               = 0;
    int rx_gap_percent        = 0;
    bit pace_images           = 0;
    int refill_delay_min      = 1;
    int refill_delay_max      = 24;
    int grant_invalid_percent = 0;
    int grant_shared_percent  = 0;
    int image_single_percent  = 0;
    int image_double_word     = -1;
    int refill_single_percent = 0;
    int refill_double_percent = 0;
    bit junk_rx               = 0;
    bit refill_hold           = 0;
    int refill_release_set    = -1;
    bit late_acks             = 0;
    bit quiet                 = 0;

    // ----------------------------------------------------------------
    // Case data
    // ----------------------------------------------------------------

    logic [7:0]   column [64];
    logic [31:0]  token_memory [32768];
    int           beat_offset [BEATS];
    int           beat_count [BEATS];
    logic [1:0]   saved_state [LINES];
    logic [511:0] line_memory [LINES];
    int           expected_dirty;

    // ----------------------------------------------------------------
    // Records
    // ----------------------------------------------------------------

    int           errors;
    int           cycle;

    logic [255:0] saved_words [MAX_WORDS];
    int           saved_count;
    logic [255:0] incoming_words [MAX_WORDS];
    int           incoming_count;

    bit           save_active;
    bit           save_done;
    int           save_line_words;
    int           save_first_cycle;
    int           save_last_cycle;
    int           dirty_lines_seen;
    logic [1:0]   line_halves [LINES];
    int           line_pending;

    bit           restore_active;
    bit           restore_request_seen;
    int           refill_requests;
    int           buffer_line_refills [64];
    int           refill_count [LINES];
    logic [1:0]   grant [LINES];
    int           refill_set_order [$];
    int           outstanding_halves;
    int           peak_halves;

    bit           flush_expected;
    int           flush_reset_cycle;
    int           flush_acks_owed;
    bit           acks_held;
    int           flush_requests;
    bit           flush_ack_sent;
    int           ack_accept_cycle [$];
    int           streams_cut;
    int           restore_request_cycle;

    int           injected_single;
    int           injected_double;

    int           image_word_valid_cycle [MAX_WORDS];
    int           rx_accept_cycle [MAX_WORDS];
    bit           east_idle [CYCLE_LIMIT];
    int           beat_word_tx [BEATS];
    bit           word_continues_tx [MAX_WORDS];
    int           beat_word_rx [BEATS];

    // ----------------------------------------------------------------
    // Loading
    // ----------------------------------------------------------------

    task automatic load_columns(input string file);
        logic [31:0] flat [64 + 96];
        $readmemh(file, flat);
        for (int i = 0; i < 64; i++)
            column[i] = flat[i][7:0];
    endtask

    task automatic load_tokens(input string file);
        int position;
        for (int i = 0; i < 32768; i++)
            token_memory[i] = '0;
        $readmemh(file, token_memory);
        position = 0;
        for (int beat = 0; beat < BEATS; beat++) begin
            beat_count[beat] = int'(token_memory[position]);
            beat_offset[beat] = position + 1;
            position = position + 1 + beat_count[beat];
        end
    endtask

    task automatic load_stream(input string file);
        logic [31:0] flat [1 + 8 * MAX_WORDS];
        $readmemh(file, flat);
        saved_count = int'(flat[0]);
        for (int w = 0; w < saved_count; w++)
            for (int l = 0; l < 8; l++)
                saved_words[w][32 * l +: 32] = flat[1 + 8 * w + l];
    endtask

    // ----------------------------------------------------------------
    // SEC-DED
    // ----------------------------------------------------------------

    function automatic logic [7:0] check_bits(input logic [63:0] data);
        logic [7:0] check = '0;
        for (int i = 0; i < 64; i++)
            if (data[i])
                check = check ^ column[i];
        return check;
    endfunction

    function automatic logic [287:0] encode_word(input logic [255:0] payload);
        logic [287:0] word;
        for (int k = 0; k < 4; k++) begin
            word[72 * k +: 64] = payload[64 * k +: 64];
            word[72 * k + 64 +: 8] = check_bits(payload[64 * k +: 64]);
        end
        return word;
    endfunction

    function automatic logic [255:0] payload_of(input logic [287:0] word);
        logic [255:0] payload;
        for (int k = 0; k < 4; k++)
            payload[64 * k +: 64] = word[72 * k +: 64];
        return payload;
    endfunction

    function automatic bit code_clean(input logic [287:0] word);
        for (int k = 0; k < 4; k++)
            if (check_bits(word[72 * k +: 64]) != word[72 * k + 64 +: 8])
                return 0;
        return 1;
    endfunction

    function automatic logic [287:0] flip_bits(input logic [287:0] word, input int count);
        int save_word = $urandom_range(3);
        int first = $urandom_range(71);
        int second = (first + 1 + $urandom_range(70)) % 72;
        word[72 * save_word + first] = ~word[72 * save_word + first];
        if (count == 2)
            word[72 * save_word + second] = ~word[72 * save_word + second];
        return word;
    endfunction

    // ----------------------------------------------------------------
    // Reporting
    // ----------------------------------------------------------------

    function automatic void fail(input string text);
        errors++;
        if (errors <= 20)
            $display("error: agent cycle %0d: %s (reset noted at %0d, save %0b)", cycle, text, flush_reset_cycle, save_active);
    endfunction

    // ----------------------------------------------------------------
    // Image stream parser
    // ----------------------------------------------------------------

    // Packer rules of the image stream: at most two beats in a word, a beat
    // in at most two words, a new word for each array, tokens from lane 0
    // upward and zero lanes after them. Tokens must equal the model's.

    typedef struct {
        int beat;
        int lanes;
        int tokens;
        int words;
    } parse_state_t;

    parse_state_t tx_parse;
    parse_state_t rx_parse;

    function automatic int array_of(input int beat);
        if (beat < TAG_BEATS)
            return 0;
        if (beat < TLB_FIRST)
            return 1;
        return 2;
    endfunction

    function automatic void expect_token(input parse_state_t state, input logic [31:0] token,
                                         input string side);
        int beat = state.beat;
        if (state.tokens >= beat_count[beat])
            fail($sformatf("%s beat %0d has more than %0d tokens", side, beat, beat_count[beat]));
        else if (token_memory[beat_offset[beat] + state.tokens] != token)
            fail($sformatf("%s beat %0d token %0d is %08h, model %08h", side, beat, state.tokens,
                           token, token_memory[beat_offset[beat] + state.tokens]));
    endfunction

    function automatic int parse_word(inout parse_state_t state, input logic [255:0] word,
                                      input int word_index, input bit transmit);
        string side = transmit ? "tx" : "rx";
        int beats_in_word = 0;
        int word_array = -1;
        int starts = 0;
        int l = 0;
        bit padding = 0;

        if (transmit && word_index < MAX_WORDS)
            word_continues_tx[word_index] = state.lanes > 0;
        if (state.lanes > 0) begin
            state.words++;
            beats_in_word = 1;
            word_array = array_of(state.beat);
            if (state.words > 2)
                fail($sformatf("%s beat %0d spans three words", side, state.beat));
        end

        while (l < 8) begin
            logic [31:0] low = word[32 * l +: 32];
            logic [31:0] high = (l < 7) ? word[32 * (l + 1) +: 32] : 32'h0;
            int array;
            int covered;

            // Padding and stream end
            if (padding || state.beat >= BEATS) begin
                if (low != 0)
                    fail($sformatf("%s word %0d lane %0d holds %08h after the last token", side,
                                   word_index, l, low));
                l++;
                continue;
            end

            array = array_of(state.beat);
            if (state.lanes == 0 && word_array >= 0 && array != word_array) begin
                padding = 1;
                continue;
            end

            if (array == 0 && low == 0 || array == 2 && low == 0 && high == 0) begin
                if (state.lanes > 0)
                    fail($sformatf("%s beat %0d is cut by padding in word %0d", side, state.beat,
                                   word_index));
                padding = 1;
                continue;
            end

            // Token of a new beat
            if (state.lanes == 0) begin
                beats_in_word++;
                starts++;
                state.tokens = 0;
                state.words = 1;
                if (transmit)
                    beat_word_tx[state.beat] = word_index;
                else
                    beat_word_rx[state.beat] = word_index;
                if (beats_in_word > 2)
                    fail($sformatf("%s word %0d holds a third beat %0d", side, word_index,
                                   state.beat));
                if (array == 2 && l % 2 != 0)
                    fail($sformatf("%s TLB beat %0d starts on odd lane", side, state.beat));
            end
            word_array = array;

            // Token
            if (array == 1) begin
                expect_token(state, low, side);
                state.tokens++;
                covered = 1;
                l++;
            end else if (array == 0) begin
                expect_token(state, low, side);
                state.tokens++;
                covered = (low[31:30] != 0) ? 1 : int'(low[4:0]);
                if (low[31:30] == 0 && (low[29:5] != 0 || low[4:0] > 16))
                    fail($sformatf("%s beat %0d has a malformed run token %08h", side, state.beat,
                                   low));
                l++;
            end else begin
                if (l == 7) begin
                    fail($sformatf("%s TLB beat %0d token pair crosses a word", side,
                                   state.beat));
                    l++;
                    continue;
                end
                expect_token(state, low, side);
                state.tokens++;
                expect_token(state, high, side);
                state.tokens++;
                covered = high[31] ? 2 : int'(low[4:0]);
                l += 2;
            end

            state.lanes += covered;
            if (state.lanes > 16)
                fail($sformatf("%s beat %0d covers %0d lanes", side, state.beat, state.lanes));
            if (state.lanes >= 16) begin
                if (state.tokens != beat_count[state.beat])
                    fail($sformatf("%s beat %0d ends after %0d tokens, model %0d", side,
                                   state.beat, state.tokens, beat_count[state.beat]));
                state.beat++;
                state.lanes = 0;
            end
        end

        if (beats_in_word == 0)
            fail($sformatf("%s word %0d holds no token", side, word_index));
        return starts;
    endfunction


    // ----------------------------------------------------------------
    // Sampling
    // ----------------------------------------------------------------

    // Outputs of the design are taken at the falling edge and used at the
    // next rising edge, so that no process order on the rising edge and no
    // buffer of a netlist can change what the bench sees.

    logic           sampled_east_tx_valid;
    // Outputs are judged only once the top has seen the engine in reset,
    // since a netlist starts from random flip-flop states.
    bit             armed;
    logic [287:0]   sampled_east_tx_data;
    logic [2:0]     sampled_east_tx_kind;
    logic [15:0]    sampled_east_tx_address;
    logic [7:0]     sampled_east_tx_tag;
    logic [1:0]     sampled_east_tx_state;
    logic           sampled_east_rx_ready;

    always @(negedge clk_core) begin
        sampled_east_tx_valid <= armed && east_tx_valid;
        sampled_east_tx_data <= east_tx_data;
        sampled_east_tx_kind <= east_tx_kind;
        sampled_east_tx_address <= east_tx_address;
        sampled_east_tx_tag <= east_tx_tag;
        sampled_east_tx_state <= east_tx_state;
        sampled_east_rx_ready <= east_rx_ready;
    end

    // ----------------------------------------------------------------
    // Test control
    // ----------------------------------------------------------------

    function automatic void begin_save();
        save_active = 1;
        save_done = 0;
        incoming_count = 0;
        save_line_words = 0;
        save_first_cycle = -1;
        save_last_cycle = -1;
        dirty_lines_seen = 0;
        line_pending = -1;
        tx_parse = '{0, 0, 0, 0};
        for (int i = 0; i < LINES; i++)
            line_halves[i] = 2'b00;
    endfunction

    function automatic void begin_restore();
        restore_active = 1;
        restore_request_seen = 0;
        refill_requests = 0;
        rx_parse = '{0, 0, 0, 0};
        refill_set_order.delete();
        for (int i = 0; i < LINES; i++) begin
            refill_count[i] = 0;
            grant[i] = 2'd0;
        end
    endfunction

    function automatic void note_core_reset();
        for (int i = 0; i < 64; i++)
            buffer_line_refills[i] = 0;
        flush_expected = 1;
        flush_reset_cycle = cycle;
        save_active = 0;
        restore_active = 0;
    endfunction

    // ----------------------------------------------------------------
    // Transmit side
    // ----------------------------------------------------------------

    int presented_cycle;
    bit tx_waiting;

    always @(posedge clk_core) begin
        if (cycle < CYCLE_LIMIT)
            east_idle[cycle] <= !sampled_east_tx_valid && east_tx_ready;
        if (sampled_east_tx_valid && !tx_waiting)
            presented_cycle = cycle;
        tx_waiting <= sampled_east_tx_valid && !east_tx_ready;

        if (sampled_east_tx_valid && east_tx_ready)
            take_transmit();

        east_tx_ready <= !tx_hold && ($urandom_range(99) < tx_ready_percent);
    end

    task automatic take_transmit();
        logic [255:0] payload = payload_of(sampled_east_tx_data);
        int kind = int'(sampled_east_tx_kind);
        bit carries_data = (kind == KIND_IMAGE) || (kind == KIND_LINE);

        // Codes and unused fields
        if (carries_data && !code_clean(sampled_east_tx_data))
            fail($sformatf("tx kind %0d carries wrong check bits", kind));
        if (!carries_data && sampled_east_tx_data != '0)
            fail($sformatf("tx kind %0d carries nonzero data", kind));
        if (kind != KIND_REFILL_REQ && (sampled_east_tx_tag != 0 || sampled_east_tx_state != 0))
            fail($sformatf("tx kind %0d carries tag or state", kind));
        if (kind >= KIND_FLUSH_REQ && sampled_east_tx_address != 0)
            fail($sformatf("tx kind %0d carries an address", kind));

        // Flush after a core reset
        if (flush_expected) begin
            if (kind == KIND_FLUSH_REQ) begin
                flush_expected = 0;
                flush_acks_owed++;
                flush_requests++;
                if (image_sending || image_end_pending)
                    streams_cut++;
                image_sending = 0;
                image_end_pending = 0;
            end else if (cycle > flush_reset_cycle + 4) begin
                fail($sformatf("tx kind %0d before FLUSH_REQ after a core reset", kind));
            end
            return;
        end

        case (kind)
            KIND_IMAGE:       take_image(payload);
            KIND_LINE:        take_line(payload);
            KIND_REFILL_REQ:  take_refill_request();
            KIND_RESTORE_REQ: begin
                if (!restore_active || restore_request_seen)
                    fail("unexpected RESTORE_REQ");
                restore_request_seen = 1;
                restore_request_cycle = cycle;
                acks_held = 0;
                image_sending = 1;
                image_pointer = 0;
                image_wait = 2 + $urandom_range(6);
            end
            KIND_IMAGE_END:   take_image_end();
            default:          fail($sformatf("tx kind %0d is not a transmit kind", kind));
        endcase
    endtask

    task automatic take_image(input logic [255:0] payload);
        if (!save_active) begin
            fail("IMAGE word outside a save");
            return;
        end
        if (line_pending >= 0)
            fail("IMAGE word between the halves of a line");
        if (int'(sampled_east_tx_address) != incoming_count)
            fail($sformatf("IMAGE word %0d has address %0d", incoming_count, sampled_east_tx_address));
        if (incoming_count >= MAX_WORDS) begin
            fail("image stream too long");
            return;
        end
        if (save_first_cycle < 0)
            save_first_cycle = cycle;
        save_last_cycle = cycle;
        image_word_valid_cycle[incoming_count] = presented_cycle;
        incoming_words[incoming_count] = payload;
        void'(parse_word(tx_parse, payload, incoming_count, 1));
        incoming_count++;
    endtask

    task automatic take_line(input logic [255:0] payload);
        int line = int'(sampled_east_tx_address[14:1]);
        int half = int'(sampled_east_tx_address[0]);
        if (!save_active) begin
            fail("LINE word outside a save");
            return;
        end
        if (sampled_east_tx_address[15])
            fail("LINE address bit 15 set");
        if (save_first_cycle < 0)
            save_first_cycle = cycle;
        save_last_cycle = cycle;
        save_line_words++;
        if (half == 0) begin
            if (line_pending >= 0)
                fail("LINE half 0 while a half 1 is due");
            line_pending = line;
        end else begin
            if (line_pending != line)
                fail($sformatf("LINE half 1 of line %0d without its half 0", line));
            line_pending = -1;
        end
        if (saved_state[line] != 2'd3)
            fail($sformatf("LINE word for line %0d, which is not Modified", line));
        if (line_halves[line][half])
            fail($sformatf("line %0d half %0d sent twice", line, half));
        line_halves[line][half] = 1'b1;
        if (line_halves[line] == 2'b11)
            dirty_lines_seen++;
        if (payload != line_memory[line][256 * half +: 256])
            fail($sformatf("line %0d half %0d data differs from the L2", line, half));
    endtask

    task automatic take_image_end();
        if (!save_active) begin
            fail("IMAGE_END outside a save");
            return;
        end
        if (tx_parse.beat != BEATS)
            fail($sformatf("IMAGE_END after %0d of %0d beats", tx_parse.beat, BEATS));
        if (line_pending >= 0)
            fail("IMAGE_END between the halves of a line");
        if (dirty_lines_seen != expected_dirty)
            fail($sformatf("save sent %0d dirty lines, image has %0d", dirty_lines_seen,
                           expected_dirty));
        for (int w = 0; w < incoming_count; w++)
            saved_words[w] = incoming_words[w];
        saved_count = incoming_count;
        save_active = 0;
        save_done = 1;
    endtask

    task automatic take_refill_request();
        int line = int'(sampled_east_tx_address[14:1]);
        int tag = int'(sampled_east_tx_tag);
        int buffer_line = tag % 64;
        int generation = tag / 64;
        if (!restore_active || image_sending || image_end_pending) begin
            fail("REFILL_REQ outside the refill walk");
            return;
        end
        if (sampled_east_tx_address[15] || sampled_east_tx_address[0])
            fail("REFILL_REQ address has bit 15 or bit 0 set");
        if (saved_state[line] == 2'd0)
            fail($sformatf("REFILL_REQ for invalid line %0d", line));
        if (sampled_east_tx_state != saved_state[line])
            fail($sformatf("REFILL_REQ line %0d state %0d, saved %0d", line, sampled_east_tx_state,
                           saved_state[line]));
        if (tag_busy[tag] != 0)
            fail($sformatf("refill tag %0d reused while in flight", tag));

        // Tag fields
        if (generation != buffer_line_refills[buffer_line] % 4)
            fail($sformatf("refill tag %0d has generation %0d after %0d refills on buffer line %0d",
                           tag, generation, buffer_line_refills[buffer_line], buffer_line));
        buffer_line_refills[buffer_line]++;

        refill_count[line]++;
        if (refill_count[line] > 1)
            fail($sformatf("line %0d refilled twice", line));
        refill_requests++;
        if (refill_set_order.size() == 0 || refill_set_order[$] != line / 16)
            refill_set_order.push_back(line / 16);

        // Granted state
        grant[line] = saved_state[line];
        if ($urandom_range(99) < grant_invalid_percent)
            grant[line] = 2'd0;
        else if (saved_state[line] == 2'd3 && $urandom_range(99) < grant_shared_percent)
            grant[line] = 2'd1;

        tag_busy[tag] = 2;
        tag_line[tag] = line;
        tag_grant[tag] = grant[line];
        for (int half = 0; half < 2; half++) begin
            pending_tag.push_back(tag);
            pending_half.push_back(half);
            pending_due.push_back(cycle + refill_delay_min +
                                  $urandom_range(refill_delay_max - refill_delay_min));
        end
        outstanding_halves += 2;
        if (outstanding_halves > peak_halves)
            peak_halves = outstanding_halves;
    endtask

    // ----------------------------------------------------------------
    // Receive side
    // ----------------------------------------------------------------

    int  tag_busy [256];
    int  tag_line [256];
    logic [1:0] tag_grant [256];
    int  pending_tag [$];
    int  pending_half [$];
    int  pending_due [$];

    bit  image_sending;
    bit  image_end_pending;
    int  image_pointer;
    int  image_wait;
    int  rx_word_index;
    bit  rx_is_image;
    int  rx_gap;
    int  paced_starts;

    task automatic present(input logic [287:0] data, input logic [2:0] kind,
                           input logic [15:0] address, input logic [7:0] tag,
                           input logic [1:0] state);
        east_rx_valid <= 1'b1;
        east_rx_data <= data;
        east_rx_kind <= kind;
        east_rx_address <= address;
        east_rx_tag <= tag;
        east_rx_state <= state;
    endtask

    task automatic next_receive();
        int due_index = -1;

        if (rx_gap > 0) begin
            rx_gap--;
            return;
        end
        if ($urandom_range(99) < rx_gap_percent)
            return;

        // Flush acknowledgements in order, after every earlier refill half.
        // With late_acks, those owed after the first wait for the next
        // RESTORE_REQ and still go ahead of the image.
        if (flush_acks_owed > 0 && pending_tag.size() == 0 && !junk_rx && !acks_held) begin
            present('0, KIND_FLUSH_ACK, '0, '0, '0);
            flush_acks_owed--;
            flush_ack_sent = 1;
            acks_held = late_acks && flush_acks_owed > 0;
            return;
        end

        if (junk_rx) begin
            present(encode_word({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                 $urandom, $urandom}), KIND_REFILL_DATA, 16'(0),
                    8'($urandom_range(255)), 2'd1);
            return;
        end

        // Image stream, up to FLUSH_REQ
        if (image_sending && !flush_request_taken()) begin
            if (image_wait > 0) begin
                image_wait--;
                return;
            end
            if (image_pointer < saved_count) begin
                logic [287:0] word = encode_word(saved_words[image_pointer]);
                int starts = parse_word(rx_parse, saved_words[image_pointer], image_pointer, 0);
                if (image_pointer == image_double_word) begin
                    word = flip_bits(word, 2);
                    injected_double++;
                end else if ($urandom_range(99) < image_single_percent) begin
                    word = flip_bits(word, 1);
                    injected_single++;
                end
                present(word, KIND_IMAGE, 16'(image_pointer), '0, '0);
                rx_is_image = 1;
                rx_word_index = image_pointer;
                image_pointer++;
                // A word that ends inside a beat is followed at once, since
                // the beat cannot be written before its second word.
                paced_starts += starts;
                if (pace_images && rx_parse.lanes == 0) begin
                    rx_gap = paced_starts + 1;
                    paced_starts = 0;
                end
                return;
            end
            image_sending = 0;
            present('0, KIND_IMAGE_END, '0, '0, '0);
            return;
        end

        // Refill halves in due order
        if (refill_hold && refill_release_set < 0)
            return;
        for (int i = 0; i < pending_tag.size(); i++)
            if (pending_due[i] <= cycle &&
                (!refill_hold || tag_line[pending_tag[i]] / 16 == refill_release_set)) begin
                due_index = i;
                break;
            end
        if (due_index >= 0) begin
            int tag = pending_tag[due_index];
            int half = pending_half[due_index];
            logic [287:0] word = encode_word(line_memory[tag_line[tag]][256 * half +: 256]);
            if ($urandom_range(99) < refill_double_percent) begin
                word = flip_bits(word, 2);
                injected_double++;
                if (grant[tag_line[tag]] != 0)
                    grant[tag_line[tag]] = 2'd0;
            end else if ($urandom_range(99) < refill_single_percent) begin
                word = flip_bits(word, 1);
                injected_single++;
            end
            present(word, KIND_REFILL_DATA, 16'(half), 8'(tag), tag_grant[tag]);
            pending_tag.delete(due_index);
            pending_half.delete(due_index);
            pending_due.delete(due_index);
            tag_busy[tag]--;
            outstanding_halves--;
        end
    endtask

    // The transmit process ends the stream at FLUSH_REQ, and its order
    // against this process at an edge is free. The receive side therefore
    // checks for the transfer itself.
    function automatic bit flush_request_taken();
        return sampled_east_tx_valid && east_tx_ready && sampled_east_tx_kind == KIND_FLUSH_REQ;
    endfunction

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
        if (east_rx_valid && sampled_east_rx_ready) begin
            if (rx_is_image && rx_word_index < MAX_WORDS)
                rx_accept_cycle[rx_word_index] = cycle;
            if (east_rx_kind == KIND_FLUSH_ACK)
                ack_accept_cycle.push_back(cycle);
            rx_is_image = 0;
            east_rx_valid <= 1'b0;
            next_receive();
        end else if (!east_rx_valid) begin
            next_receive();
        end
    end

    initial begin
        errors = 0;
        cycle = 0;
        east_tx_ready = 1'b0;
        east_rx_valid = 1'b0;
        east_rx_data = '0;
        east_rx_kind = '0;
        east_rx_address = '0;
        east_rx_tag = '0;
        east_rx_state = '0;
        saved_count = 0;
        tx_waiting = 0;
        presented_cycle = 0;
        outstanding_halves = 0;
        peak_halves = 0;
        flush_expected = 0;
        flush_acks_owed = 0;
        acks_held = 0;
        flush_requests = 0;
        flush_ack_sent = 0;
        streams_cut = 0;
        restore_request_cycle = -1;
        image_sending = 0;
        image_end_pending = 0;
        injected_single = 0;
        injected_double = 0;
        rx_gap = 0;
        paced_starts = 0;
        for (int i = 0; i < 256; i++)
            tag_busy[i] = 0;
    end

endmodule
