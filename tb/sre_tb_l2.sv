// ----------------------------------------------------------------
// sre_tb_l2.sv    L2 arrays and side-band model
// ----------------------------------------------------------------

module sre_tb_l2 (
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         west_req_valid,
    output logic         west_req_ready,
    input  logic         west_req_write,
    input  logic [1:0]   west_req_array,
    input  logic [13:0]  west_req_index,
    input  logic [511:0] west_wr_data,
    input  logic [1:0]   west_wr_state,
    output logic         west_rd_valid,
    input  logic         west_rd_ready,
    output logic [511:0] west_rd_data,
    output logic         west_miss_valid,
    input  logic         west_miss_ready,
    output logic [9:0]   west_miss_set,
    input  logic         west_miss_answer_valid,
    input  logic         west_miss_answer_restored
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int BEATS       = 1312;
    localparam int LINES       = 16384;
    localparam int CYCLE_LIMIT = 1 << 18;

    // ----------------------------------------------------------------
    // Arrays and settings
    // ----------------------------------------------------------------

    logic [511:0] tag_array [1024];
    logic [511:0] replacement_array [32];
    logic [511:0] tlb_array [256];
    logic [511:0] data_array [LINES];

    int req_ready_percent = 100;
    bit req_hold          = 0;
    int rd_gap_percent    = 0;
    int read_latency      = 2;
    bit write_allowed     = 0;
    int miss_percent      = 0;
    int miss_low          = 0;
    int miss_high         = 1023;
    bit miss_stress       = 0;
    bit rd_stress         = 0;
    bit readback_misses   = 0;
    bit expect_restored   = 0;
    bit image_in_order    = 1;
    bit log_answers       = 0;
    bit chase_completions = 0;
    bit quiet             = 0;

    // ----------------------------------------------------------------
    // Records
    // ----------------------------------------------------------------

    int errors;
    int cycle;
    int beat_accept_cycle [BEATS];
    int beat_write_valid_cycle [BEATS];
    int beat_writes [BEATS];
    bit west_idle [CYCLE_LIMIT];
    int line_writes [LINES];
    int set_remaining [1024];
    int set_complete_cycle [1024];
    bit set_read_back [1024];
    int sets_held;
    int peak_sets_held;
    int data_writes;
    int image_writes;
    int tag_reads;
    int misses_accepted;
    int answers_restored;
    int answers_total;
    int miss_queue [$];
    int readback_sets [$];

    bit restore_open;
    bit completions_valid;
    bit set_refilled [1024];
    int image_next;
    int readback_order [$];
    int readback_cycle [1024];
    int logged_accept_cycle [$];
    int logged_set [$];
    bit logged_restored [$];

    function automatic void fail(input string text);
        errors++;
        if (errors <= 20)
            $display("error: L2 cycle %0d: %s", cycle, text);
    endfunction

    function automatic void begin_restore();
        for (int s = 0; s < 1024; s++) begin
            set_remaining[s] = -1;
            set_complete_cycle[s] = -1;
            set_read_back[s] = 0;
        end
        sets_held = 0;
        peak_sets_held = 0;
        for (int i = 0; i < LINES; i++)
            line_writes[i] = 0;
        for (int b = 0; b < BEATS; b++) begin
            beat_writes[b] = 0;
            beat_write_valid_cycle[b] = -1;
        end
        data_writes = 0;
        image_writes = 0;
        expect_restored = 0;
        write_allowed = 1;
        restore_open = 1;
        completions_valid = 1;
        image_next = 0;
        readback_order.delete();
        for (int s = 0; s < 1024; s++) begin
            readback_cycle[s] = -1;
            set_refilled[s] = 0;
        end
    endfunction

    // DONE seen: every beat written once, and nothing more until the next restore
    function automatic void end_restore();
        int missing = 0;
        for (int b = 0; b < BEATS; b++)
            if (image_in_order ? beat_writes[b] != 1 : beat_writes[b] == 0) begin
                missing++;
                if (missing <= 4)
                    fail($sformatf("image beat %0d written %0d times before DONE", b,
                                   beat_writes[b]));
            end
        restore_open = 0;
    endfunction

    function automatic void clear_answer_log();
        logged_accept_cycle.delete();
        logged_set.delete();
        logged_restored.delete();
    endfunction

    function automatic int beat_number(input int array, input int index);
        if (array == 0)
            return index;
        if (array == 1)
            return 1024 + index;
        return 1056 + index;
    endfunction


    // ----------------------------------------------------------------
    // Sampling
    // ----------------------------------------------------------------

    // Outputs of the design are taken at the falling edge and used at the
    // next rising edge, so that no process order on the rising edge and no
    // buffer of a netlist can change what the bench sees.

    logic           sampled_west_req_valid;
    logic           sampled_west_req_write;
    logic [1:0]     sampled_west_req_array;
    logic [13:0]    sampled_west_req_index;
    logic [511:0]   sampled_west_wr_data;
    logic [1:0]     sampled_west_wr_state;
    logic           sampled_west_rd_ready;
    logic           sampled_west_miss_ready;
    logic           sampled_west_miss_answer_valid;
    logic           sampled_west_miss_answer_restored;

    // Outputs are judged only once the top has seen the engine in reset,
    // since a netlist starts from random flip-flop states.
    bit armed;

    always @(negedge clk_core) begin
        sampled_west_req_valid <= armed && west_req_valid;
        sampled_west_req_write <= west_req_write;
        sampled_west_req_array <= west_req_array;
        sampled_west_req_index <= west_req_index;
        sampled_west_wr_data <= west_wr_data;
        sampled_west_wr_state <= west_wr_state;
        sampled_west_rd_ready <= west_rd_ready;
        sampled_west_miss_ready <= west_miss_ready;
        sampled_west_miss_answer_valid <= armed && west_miss_answer_valid;
        sampled_west_miss_answer_restored <= west_miss_answer_restored;
    end

    // ----------------------------------------------------------------
    // Request channel
    // ----------------------------------------------------------------

    int  read_array [$];
    int  read_index [$];
    int  read_due [$];
    bit  request_waiting;
    bit  rd_is_image;
    bit  rd_junk;
    int  rd_beat;

    task automatic take_request();
        int array = int'(sampled_west_req_array);
        int index = int'(sampled_west_req_index);
        int limit = (array == 0) ? 1024 : (array == 1) ? 32 : (array == 2) ? 256 : LINES;

        if (index >= limit) begin
            fail($sformatf("request index %0d out of range for array %0d", index, array));
            return;
        end
        if (!sampled_west_req_write) begin
            if (sampled_west_wr_state != 0)
                fail("read request with nonzero sampled_west_wr_state");
            if (array == 0)
                tag_reads++;

            // The refill walk follows the image phase
            if (array == 0 && restore_open) begin
                if (image_in_order && image_next < BEATS && readback_order.size() == 0)
                    fail($sformatf("tag read-back of set %0d while image beat %0d is unwritten",
                                   index, image_next));
                readback_order.push_back(index);
            end

            // The walk holds a set from before its read-back until after its
            // last line write, so this count never exceeds the engine's.
            if (array == 0 && write_allowed && set_remaining[index] > 0 && !set_read_back[index]) begin
                set_read_back[index] = 1;
                sets_held++;
                if (sets_held > peak_sets_held)
                    peak_sets_held = sets_held;
            end

            if (array == 0 && readback_misses) begin
                miss_queue.push_back(index);
                miss_queue.push_back(index);
                readback_sets.push_back(index);
            end
            read_array.push_back(array);
            read_index.push_back(index);
            read_due.push_back(cycle + read_latency);
            return;
        end

        if (!write_allowed)
            fail($sformatf("unexpected write to array %0d index %0d", array, index));

        if (array == 3) begin
            int set = index / 16;
            int way = index % 16;
            data_writes++;
            line_writes[index]++;
            if (line_writes[index] > 1)
                fail($sformatf("line %0d written twice", index));
            if (set_remaining[set] < 0)
                fail($sformatf("line %0d written before its tag beat", index));
            if (tag_array[set][32 * way + 30 +: 2] == 2'd0)
                fail($sformatf("line %0d written for an invalid way", index));
            data_array[index] = sampled_west_wr_data;
            tag_array[set][32 * way + 30 +: 2] = sampled_west_wr_state;
            if (set_remaining[set] > 0) begin
                set_remaining[set]--;
                if (set_remaining[set] == 0) begin
                    set_complete_cycle[set] = cycle;
                    if (set_read_back[set])
                        sets_held--;
                    if (chase_completions) begin
                        chase_due.push_back(cycle + 1);
                        chase_set.push_back(set);
                        chase_due.push_back(cycle + 2);
                        chase_set.push_back(set);
                    end
                end
            end
            return;
        end

        if (sampled_west_wr_state != 0)
            fail("image write with nonzero sampled_west_wr_state");
        image_writes++;
        beat_writes[beat_number(array, index)]++;

        // Beats come in stream order, once each, only inside a restore
        if (!restore_open)
            fail($sformatf("image beat %0d written outside a restore", beat_number(array, index)));
        else if (image_in_order && beat_number(array, index) != image_next)
            fail($sformatf("image beat %0d written where beat %0d is due",
                           beat_number(array, index), image_next));
        if (image_in_order)
            image_next = beat_number(array, index) + 1;
        else if (image_next < BEATS)
            image_next++;

        if (array == 0) begin
            int valid_ways = 0;
            tag_array[index] = sampled_west_wr_data;
            for (int w = 0; w < 16; w++)
                if (sampled_west_wr_data[32 * w + 30 +: 2] != 0)
                    valid_ways++;
            set_remaining[index] = valid_ways;
            set_refilled[index] = valid_ways > 0;
            if (valid_ways == 0)
                set_complete_cycle[index] = cycle;
        end else if (array == 1) begin
            replacement_array[index] = sampled_west_wr_data;
        end else begin
            tlb_array[index] = sampled_west_wr_data;
        end
    endtask

    function automatic logic [511:0] read_value(input int array, input int index);
        if (array == 0)
            return tag_array[index];
        if (array == 1)
            return replacement_array[index];
        if (array == 2)
            return tlb_array[index];
        return data_array[index];
    endfunction

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
        if (cycle < CYCLE_LIMIT)
            west_idle[cycle] <= !sampled_west_req_valid;

        // First valid cycle of each image write
        if (sampled_west_req_valid && sampled_west_req_write && !request_waiting && sampled_west_req_array != 2'd3) begin
            automatic int beat = beat_number(int'(sampled_west_req_array),
                                             int'(sampled_west_req_index));
            if (beat < BEATS && beat_write_valid_cycle[beat] < 0)
                beat_write_valid_cycle[beat] = cycle;
        end
        request_waiting <= sampled_west_req_valid && !west_req_ready;

        // The L2 shares rst_core_n and drops its reads; under stress it offers
        // read data through the reset to show that none is taken.
        if (!rst_core_n) begin
            restore_open = 0;
            completions_valid = 0;
            read_array.delete();
            read_index.delete();
            read_due.delete();
            west_rd_valid <= rd_stress;
            west_rd_data <= '1;
            rd_is_image = 0;
            rd_junk = rd_stress;
        end else if (rd_junk) begin
            west_rd_valid <= 1'b0;
            rd_junk = 0;
        end else begin
            if (sampled_west_req_valid && west_req_ready)
                take_request();

            // Read data in request order
            if (west_rd_valid && sampled_west_rd_ready) begin
                if (rd_is_image)
                    beat_accept_cycle[rd_beat] = cycle;
                if (rd_is_image && rd_beat < 1024 && restore_open)
                    readback_cycle[rd_beat] = cycle;
                west_rd_valid <= 1'b0;
            end
            if (!west_rd_valid || sampled_west_rd_ready) begin
                if (read_due.size() > 0 && read_due[0] <= cycle &&
                    $urandom_range(99) >= rd_gap_percent) begin
                    west_rd_valid <= 1'b1;
                    west_rd_data <= read_value(read_array[0], read_index[0]);
                    rd_is_image = read_array[0] != 3;
                    rd_beat = beat_number(read_array[0], read_index[0]);
                    read_array.pop_front();
                    read_index.pop_front();
                    read_due.pop_front();
                end
            end
        end

        west_req_ready <= !req_hold && ($urandom_range(99) < req_ready_percent);
    end

    // ----------------------------------------------------------------
    // Side band
    // ----------------------------------------------------------------

    int answer_due [$];
    int answer_set [$];
    bit answer_allowed [$];

    // Accesses to a set that has just completed, timed to be accepted two and
    // three cycles after its last line write
    int chase_due [$];
    int chase_set [$];

    // A write and a miss of one cycle run in separate processes, so the
    // check waits for the answer, when both are recorded.
    function automatic bit restored_by(input int set, input int accept_cycle);
        return set_complete_cycle[set] >= 0 && set_complete_cycle[set] < accept_cycle;
    endfunction

    // An access accepted in the cycle of the set's last line write or before
    // is answered not restored, and one accepted two or more cycles after it
    // is answered restored.
    function automatic void check_answer(input int set, input int accepted, input bit restored,
                                         input bit allowed);
        int last_write = set_complete_cycle[set];
        bit refilled = completions_valid && set_refilled[set];
        if (restored && !allowed && refilled && last_write == accepted)
            fail($sformatf("set %0d answered restored for an access accepted in the cycle of its last refill write",
                           set));
        else if (restored && !allowed && !restored_by(set, accepted))
            fail($sformatf("set %0d answered restored before its refills were written", set));
        if (!restored && refilled && last_write >= 0 && accepted >= last_write + 2)
            fail($sformatf("set %0d answered not restored for an access accepted %0d cycles after its last refill write",
                           set, accepted - last_write));
        if (!restored && expect_restored)
            fail($sformatf("set %0d answered not restored after the restore", set));
    endfunction

    always @(posedge clk_core) begin

        // Answers exactly three cycles after acceptance
        if (!rst_core_n) begin
            answer_due.delete();
            answer_set.delete();
            answer_allowed.delete();
            chase_due.delete();
            chase_set.delete();
        end else begin
            if (answer_due.size() > 0 && answer_due[0] < cycle) begin
                fail($sformatf("no answer for the miss to set %0d", answer_set[0]));
                answer_due.pop_front();
                answer_set.pop_front();
                answer_allowed.pop_front();
            end
            if (sampled_west_miss_answer_valid) begin
                if (answer_due.size() == 0 || answer_due[0] != cycle) begin
                    fail("answer without a miss three cycles before");
                end else begin
                    answers_total++;
                    if (sampled_west_miss_answer_restored)
                        answers_restored++;
                    if (log_answers) begin
                        logged_accept_cycle.push_back(cycle - 3);
                        logged_set.push_back(answer_set[0]);
                        logged_restored.push_back(sampled_west_miss_answer_restored);
                    end
                    check_answer(answer_set[0], cycle - 3, sampled_west_miss_answer_restored,
                                 answer_allowed[0]);
                    answer_due.pop_front();
                    answer_set.pop_front();
                    answer_allowed.pop_front();
                end
            end
        end

        // Acceptance
        if (west_miss_valid && sampled_west_miss_ready) begin
            automatic int set = int'(west_miss_set);
            misses_accepted++;
            if (rst_core_n) begin
                answer_due.push_back(cycle + 3);
                answer_set.push_back(set);
                answer_allowed.push_back(expect_restored);
            end
            west_miss_valid <= 1'b0;
        end

        // Next miss
        if (!(west_miss_valid && !sampled_west_miss_ready)) begin
            if (!rst_core_n && !miss_stress) begin
                west_miss_valid <= 1'b0;
            end else if (chase_due.size() > 0 && chase_due[0] <= cycle) begin
                west_miss_valid <= 1'b1;
                west_miss_set <= 10'(chase_set.pop_front());
                chase_due.pop_front();
            end else if (miss_queue.size() > 0) begin
                west_miss_valid <= 1'b1;
                west_miss_set <= 10'(miss_queue.pop_front());
            end else if (miss_stress || $urandom_range(99) < miss_percent) begin
                west_miss_valid <= 1'b1;
                west_miss_set <= 10'($urandom_range(miss_high, miss_low));
            end else begin
                west_miss_valid <= 1'b0;
            end
        end
    end

    initial begin
        errors = 0;
        cycle = 0;
        west_req_ready = 1'b0;
        west_rd_valid = 1'b0;
        west_rd_data = '0;
        west_miss_valid = 1'b0;
        west_miss_set = '0;
        request_waiting = 0;
        rd_junk = 0;
        data_writes = 0;
        image_writes = 0;
        tag_reads = 0;
        misses_accepted = 0;
        answers_restored = 0;
        answers_total = 0;
        sets_held = 0;
        peak_sets_held = 0;
        restore_open = 0;
        completions_valid = 0;
        image_next = 0;
        for (int s = 0; s < 1024; s++) begin
            set_remaining[s] = -1;
            set_complete_cycle[s] = -1;
            set_read_back[s] = 0;
            readback_cycle[s] = -1;
            set_refilled[s] = 0;
        end
    end

endmodule
