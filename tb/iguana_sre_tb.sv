// ----------------------------------------------------------------
// iguana_sre_tb.sv    Self-checking top-level testbench
// ----------------------------------------------------------------

module iguana_sre_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // ----------------------------------------------------------------
    // Constants
    // ----------------------------------------------------------------

    localparam int BEATS = 1312;
    localparam int LINES = 16384;
    localparam int LANES = 16;

    localparam logic [7:0] REG_ID          = 8'h00;
    localparam logic [7:0] REG_COMMAND     = 8'h04;
    localparam logic [7:0] REG_STATUS      = 8'h08;
    localparam logic [7:0] REG_IRQ_STATUS  = 8'h0C;
    localparam logic [7:0] REG_IRQ_ENABLE  = 8'h10;
    localparam logic [7:0] REG_SAVE_WORDS  = 8'h14;
    localparam logic [7:0] REG_DIRTY_LINES = 8'h18;
    localparam logic [7:0] REG_REFILLS     = 8'h1C;
    localparam logic [7:0] REG_CORRECTED   = 8'h20;
    localparam logic [7:0] REG_UNCORRECT   = 8'h24;
    localparam logic [7:0] REG_MISSES      = 8'h28;
    localparam logic [7:0] REG_PROMOTIONS  = 8'h2C;

    localparam logic [31:0] COMMAND_SAVE    = 32'h1;
    localparam logic [31:0] COMMAND_RESTORE = 32'h2;
    localparam logic [31:0] COMMAND_RELEASE = 32'h4;

    localparam int IRQ_DONE       = 0;
    localparam int IRQ_ECC        = 1;
    localparam int IRQ_REJECTED   = 2;
    localparam int IRQ_CORE_RESET = 3;

    localparam logic [2:0] KIND_IMAGE     = 3'd0;
    localparam logic [2:0] KIND_IMAGE_END = 3'd7;

    localparam int PHASE_IDLE   = 0;
    localparam int PHASE_FLUSH  = 1;
    localparam int PHASE_REFILL = 4;

    localparam int WATCHDOG_CYCLES = 200000;

    localparam int RELEASE_ROUNDS = 120;
    localparam int SAVE_ROUNDS    = 6;
    localparam int SCRUB_ROUNDS   = 8;

    // ----------------------------------------------------------------
    // Design
    // ----------------------------------------------------------------

    logic         clk_core;
    logic         clk_fabric;
    logic         rst_core_n;
    logic         rst_fabric_n;

    logic         west_req_valid;
    logic         west_req_ready;
    logic         west_req_write;
    logic [1:0]   west_req_array;
    logic [13:0]  west_req_index;
    logic [511:0] west_wr_data;
    logic [1:0]   west_wr_state;
    logic         west_rd_valid;
    logic         west_rd_ready;
    logic [511:0] west_rd_data;
    logic         west_miss_valid;
    logic         west_miss_ready;
    logic [9:0]   west_miss_set;
    logic         west_miss_answer_valid;
    logic         west_miss_answer_restored;

    logic         east_tx_valid;
    logic         east_tx_ready;
    logic [287:0] east_tx_data;
    logic [2:0]   east_tx_kind;
    logic [15:0]  east_tx_address;
    logic [7:0]   east_tx_tag;
    logic [1:0]   east_tx_state;
    logic         east_rx_valid;
    logic         east_rx_ready;
    logic [287:0] east_rx_data;
    logic [2:0]   east_rx_kind;
    logic [15:0]  east_rx_address;
    logic [7:0]   east_rx_tag;
    logic [1:0]   east_rx_state;

    logic         ahb_hsel;
    logic [7:0]   ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic         ahb_hwrite;
    logic [2:0]   ahb_hsize;
    logic [31:0]  ahb_hwdata;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic         ahb_irq;
    logic [7:0]   scan_out;

    iguana_sre dut (
        .west_req_valid            (west_req_valid),
        .west_req_ready            (west_req_ready),
        .west_req_write            (west_req_write),
        .west_req_array            (west_req_array),
        .west_req_index            (west_req_index),
        .west_wr_data              (west_wr_data),
        .west_wr_state             (west_wr_state),
        .west_rd_valid             (west_rd_valid),
        .west_rd_ready             (west_rd_ready),
        .west_rd_data              (west_rd_data),
        .west_miss_valid           (west_miss_valid),
        .west_miss_ready           (west_miss_ready),
        .west_miss_set             (west_miss_set),
        .west_miss_answer_valid    (west_miss_answer_valid),
        .west_miss_answer_restored (west_miss_answer_restored),
        .east_tx_valid             (east_tx_valid),
        .east_tx_ready             (east_tx_ready),
        .east_tx_data              (east_tx_data),
        .east_tx_kind              (east_tx_kind),
        .east_tx_address           (east_tx_address),
        .east_tx_tag               (east_tx_tag),
        .east_tx_state             (east_tx_state),
        .east_rx_valid             (east_rx_valid),
        .east_rx_ready             (east_rx_ready),
        .east_rx_data              (east_rx_data),
        .east_rx_kind              (east_rx_kind),
        .east_rx_address           (east_rx_address),
        .east_rx_tag               (east_rx_tag),
        .east_rx_state             (east_rx_state),
        .ahb_hsel                  (ahb_hsel),
        .ahb_haddr                 (ahb_haddr),
        .ahb_htrans                (ahb_htrans),
        .ahb_hwrite                (ahb_hwrite),
        .ahb_hsize                 (ahb_hsize),
        .ahb_hwdata                (ahb_hwdata),
        .ahb_hready                (ahb_hreadyout),
        .ahb_hrdata                (ahb_hrdata),
        .ahb_hreadyout             (ahb_hreadyout),
        .ahb_hresp                 (ahb_hresp),
        .ahb_irq                   (ahb_irq),
        .clk_core                  (clk_core),
        .clk_fabric                (clk_fabric),
        .rst_core_n                (rst_core_n),
        .rst_fabric_n              (rst_fabric_n),
        .scan_en                   (1'b0),
        .scan_in                   (8'h00),
        .scan_out                  (scan_out)
    );

    // ----------------------------------------------------------------
    // Models
    // ----------------------------------------------------------------

    sre_tb_l2 l2 (
        .clk_core                  (clk_core),
        .rst_core_n                (rst_core_n),
        .west_req_valid            (west_req_valid),
        .west_req_ready            (west_req_ready),
        .west_req_write            (west_req_write),
        .west_req_array            (west_req_array),
        .west_req_index            (west_req_index),
        .west_wr_data              (west_wr_data),
        .west_wr_state             (west_wr_state),
        .west_rd_valid             (west_rd_valid),
        .west_rd_ready             (west_rd_ready),
        .west_rd_data              (west_rd_data),
        .west_miss_valid           (west_miss_valid),
        .west_miss_ready           (west_miss_ready),
        .west_miss_set             (west_miss_set),
        .west_miss_answer_valid    (west_miss_answer_valid),
        .west_miss_answer_restored (west_miss_answer_restored)
    );

    sre_tb_agent agent (
        .clk_core        (clk_core),
        .east_tx_valid   (east_tx_valid),
        .east_tx_ready   (east_tx_ready),
        .east_tx_data    (east_tx_data),
        .east_tx_kind    (east_tx_kind),
        .east_tx_address (east_tx_address),
        .east_tx_tag     (east_tx_tag),
        .east_tx_state   (east_tx_state),
        .east_rx_valid   (east_rx_valid),
        .east_rx_ready   (east_rx_ready),
        .east_rx_data    (east_rx_data),
        .east_rx_kind    (east_rx_kind),
        .east_rx_address (east_rx_address),
        .east_rx_tag     (east_rx_tag),
        .east_rx_state   (east_rx_state)
    );

    sre_tb_ahb ahb (
        .clk_fabric    (clk_fabric),
        .rst_fabric_n  (rst_fabric_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp)
    );

    // ----------------------------------------------------------------
    // Clocks
    // ----------------------------------------------------------------

    real   period_ns = 1.176;
    real   fabric_phase_ns;
    string test = "workload";
    int    seed = 1;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        fabric_phase_ns = 0.1 + 0.01 * $urandom_range(180);
        clk_core = 1'b0;
        clk_fabric = 1'b0;
        fork
            forever #(period_ns / 2.0) clk_core = ~clk_core;
            begin
                #(fabric_phase_ns);
                forever #1.0 clk_fabric = ~clk_fabric;
            end
        join_none
    end

    // ----------------------------------------------------------------
    // Reporting
    // ----------------------------------------------------------------

    int cycle;
    int errors;

    always @(posedge clk_core)
        cycle <= cycle + 1;

    function automatic void fail(input string text);
        errors++;
        if (errors <= 20)
            $display("error: cycle %0d: %s", cycle, text);
    endfunction

    function automatic int total_errors();
        return errors + l2.errors + agent.errors + ahb.errors;
    endfunction

    task automatic finish_run();
        if (total_errors() == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", total_errors());
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    initial begin
        #(WATCHDOG_CYCLES * period_ns);
        $display("watchdog: run did not finish within %0d cycles", WATCHDOG_CYCLES);
        $display("BENCH FAIL");
        $finish;
    end

    // ----------------------------------------------------------------
    // Reset windows
    // ----------------------------------------------------------------

    // The engine takes rst_core_n through three flip-flops. The bench allows
    // one more edge for the pin register on assertion: ready outputs must be
    // low from the fifth edge after assertion and valid outputs from the
    // sixth, and both until the fourth edge after release.

    logic sampled_ready [3];
    logic sampled_valid [3];

    always @(negedge clk_core) begin
        sampled_ready[0] <= west_rd_ready;
        sampled_ready[1] <= east_rx_ready;
        sampled_ready[2] <= west_miss_ready;
        sampled_valid[0] <= west_req_valid;
        sampled_valid[1] <= east_tx_valid;
        sampled_valid[2] <= west_miss_answer_valid;
    end

    int  edges_since_assert;
    int  edges_since_release;
    bit  reset_reached;
    bit  judge;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            edges_since_assert <= edges_since_assert + 1;
            edges_since_release <= 0;
            if (edges_since_assert + 1 >= 5)
                reset_reached <= 1'b1;
            if (edges_since_assert + 1 >= 5)
                check_ready_low("in reset");
            if (edges_since_assert + 1 >= 6)
                check_valid_low("in reset");
        end else begin
            edges_since_assert <= 0;
            edges_since_release <= edges_since_release + 1;
            if (reset_reached && edges_since_release + 1 <= 4) begin
                check_ready_low("after release");
                check_valid_low("after release");
            end
            if (edges_since_release + 1 > 4)
                reset_reached <= 1'b0;
        end
    end

    function automatic void check_ready_low(input string when);
        if (!judge && !reset_reached)
            return;
        if (sampled_ready[0] || sampled_ready[1] || sampled_ready[2])
            fail($sformatf("ready output high %s (rd %0b rx %0b miss %0b)", when,
                           sampled_ready[0], sampled_ready[1], sampled_ready[2]));
    endfunction

    function automatic void check_valid_low(input string when);
        if (sampled_valid[0] || sampled_valid[1] || sampled_valid[2])
            fail($sformatf("valid output high %s (req %0b tx %0b answer %0b)", when,
                           sampled_valid[0], sampled_valid[1], sampled_valid[2]));
    endfunction

    // AHB-Lite wants hreadyout high for the whole of HRESETn, so it is
    // polled from the assertion on, between clock edges as well.
    realtime fabric_reset_time;

    always @(negedge rst_fabric_n) begin
        fabric_reset_time = $realtime;
        while (!rst_fabric_n) begin
            #0.05;
            if (ahb.checking && !rst_fabric_n && !ahb_hreadyout) begin
                fail($sformatf("ahb_hreadyout low %0.2f ns after rst_fabric_n was asserted",
                               $realtime - fabric_reset_time));
                break;
            end
        end
    end

    // ----------------------------------------------------------------
    // Register access
    // ----------------------------------------------------------------

    task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
        ahb.write(address, data);
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
        ahb.read(address, data);
    endtask

    task automatic reg_expect(input logic [7:0] address, input logic [31:0] mask,
                              input logic [31:0] value, input string name);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) != (value & mask))
            fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, value,
                           mask));
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    task automatic wait_fabric(input int cycles);
        repeat (cycles) @(posedge clk_fabric);
    endtask

    task automatic read_status(output logic [31:0] status);
        reg_read(REG_STATUS, status);
    endtask

    task automatic wait_phase(input int phase, input int limit);
        logic [31:0] status;
        for (int i = 0; i < limit; i++) begin
            read_status(status);
            if (int'(status[2:0]) == phase && !status[4])
                return;
            wait_fabric(4);
        end
        fail($sformatf("phase %0d not reached, STATUS %08h", phase, status));
    endtask

    // Counters are copies refreshed within 32 clk_fabric cycles
    task automatic settle();
        wait_fabric(40);
    endtask

    task automatic wait_done(input int limit_cycles);
        int start = cycle;
        while (!ahb_irq) begin
            @(negedge clk_fabric);
            if (cycle - start > limit_cycles) begin
                fail("DONE not reached");
                return;
            end
        end
        reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS.done");
        reg_write(REG_IRQ_STATUS, 32'h1);
        wait_phase(PHASE_IDLE, 2000);
    endtask

    // ----------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------

    task automatic assert_core_reset();
        rst_core_n = 1'b0;
        agent.note_core_reset();
    endtask

    task automatic core_reset(input int cycles, input real assert_fraction,
                              input real release_fraction);
        @(posedge clk_core);
        #(period_ns * (0.05 + 0.9 * assert_fraction));
        assert_core_reset();
        wait_core(cycles);
        #(period_ns * (0.05 + 0.9 * release_fraction));
        rst_core_n = 1'b1;
    endtask

    // The L2 takes any line write from the sixth edge of the reset to the
    // next restore as stale.
    task automatic core_reset_writes_off(input int cycles, input real assert_fraction,
                                         input real release_fraction);
        @(posedge clk_core);
        #(period_ns * (0.05 + 0.9 * assert_fraction));
        assert_core_reset();
        wait_core(6);
        l2.write_allowed = 0;
        wait_core(cycles - 6);
        #(period_ns * (0.05 + 0.9 * release_fraction));
        rst_core_n = 1'b1;
    endtask

    task automatic wait_flush_request(input int count);
        int start = cycle;
        while (agent.flush_requests < count) begin
            @(posedge clk_core);
            if (cycle - start > 2000) begin
                fail($sformatf("FLUSH_REQ %0d not seen after the core reset", count));
                return;
            end
        end
    endtask

    task automatic fabric_reset(input int cycles);
        @(posedge clk_fabric);
        #0.3;
        rst_fabric_n = 1'b0;
        wait_fabric(cycles);
        #0.3;
        rst_fabric_n = 1'b1;
    endtask

    task automatic reset_and_flush();
        core_reset(16, 0.5, 0.5);
        wait_flush_done();
        reg_write(REG_IRQ_STATUS, 32'hF);
    endtask

    task automatic wait_flush_done();
        int start = cycle;
        while (agent.flush_expected || (agent.flush_acks_owed > 0 && !agent.acks_held)) begin
            @(posedge clk_core);
            if (cycle - start > 20000) begin
                fail("no FLUSH_REQ and FLUSH_ACK after the core reset");
                break;
            end
        end
        settle();
        wait_phase(PHASE_IDLE, 3000);
    endtask

    task automatic power_on();
        rst_core_n = 1'b0;
        rst_fabric_n = 1'b0;
        agent.note_core_reset();
        wait_core(24);
        judge = 1;
        agent.armed = 1;
        l2.armed = 1;
        @(posedge clk_fabric);
        #0.3;
        rst_fabric_n = 1'b1;
        #(period_ns * 0.3);
        rst_core_n = 1'b1;
        ahb.checking = 1;
        wait_core(8);
        wait_flush_done();
        reg_write(REG_IRQ_STATUS, 32'hF);
        reg_write(REG_IRQ_ENABLE, 32'h1);
    endtask

    // ----------------------------------------------------------------
    // Cases
    // ----------------------------------------------------------------

    logic [31:0] image_flat [BEATS * 16];
    int          dirty_lines;
    int          valid_lines;

    function automatic logic [31:0] image_lane(input int beat, input int lane);
        return image_flat[beat * 16 + lane];
    endfunction

    function automatic logic [511:0] image_beat(input int beat);
        logic [511:0] value;
        for (int l = 0; l < 16; l++)
            value[32 * l +: 32] = image_flat[beat * 16 + l];
        return value;
    endfunction

    function automatic int valid_ways(input int set);
        int count = 0;
        for (int w = 0; w < 16; w++)
            if (image_lane(set, w)[31:30] != 0)
                count++;
        return count;
    endfunction

    function automatic logic [511:0] random_beat();
        logic [511:0] value;
        for (int l = 0; l < 16; l++)
            value[32 * l +: 32] = $urandom;
        return value;
    endfunction

    task automatic load_case(input string name);
        $readmemh({"tests/cases/", name, "_image.hex"}, image_flat);
        agent.load_tokens({"tests/cases/", name, "_tokens.hex"});
        dirty_lines = 0;
        valid_lines = 0;
        for (int s = 0; s < 1024; s++) begin
            l2.tag_array[s] = image_beat(s);
            for (int w = 0; w < 16; w++) begin
                logic [1:0] state = image_lane(s, w)[31:30];
                agent.saved_state[s * 16 + w] = state;
                if (state == 2'd3)
                    dirty_lines++;
                if (state != 2'd0)
                    valid_lines++;
            end
        end
        for (int b = 0; b < 32; b++)
            l2.replacement_array[b] = image_beat(1024 + b);
        for (int b = 0; b < 256; b++)
            l2.tlb_array[b] = image_beat(1056 + b);
        for (int i = 0; i < LINES; i++) begin
            l2.data_array[i] = random_beat();
            agent.line_memory[i] = l2.data_array[i];
        end
        agent.expected_dirty = dirty_lines;
    endtask

    // Tokens and states of a case whose stream the agent returns, without a save
    task automatic load_restore_case(input string name);
        $readmemh({"tests/cases/", name, "_image.hex"}, image_flat);
        agent.load_tokens({"tests/cases/", name, "_tokens.hex"});
        agent.load_stream({"tests/cases/", name, "_stream.hex"});
        valid_lines = 0;
        for (int s = 0; s < 1024; s++)
            for (int w = 0; w < 16; w++) begin
                agent.saved_state[s * 16 + w] = image_lane(s, w)[31:30];
                if (image_lane(s, w)[31:30] != 0)
                    valid_lines++;
            end
        for (int i = 0; i < LINES; i++)
            agent.line_memory[i] = random_beat();
    endtask

    // C6 loses the arrays
    task automatic scramble_l2();
        for (int s = 0; s < 1024; s++)
            l2.tag_array[s] = random_beat();
        for (int b = 0; b < 32; b++)
            l2.replacement_array[b] = random_beat();
        for (int b = 0; b < 256; b++)
            l2.tlb_array[b] = random_beat();
        for (int i = 0; i < LINES; i++)
            l2.data_array[i] = random_beat();
    endtask

    // ----------------------------------------------------------------
    // Save
    // ----------------------------------------------------------------

    task automatic run_save(input bit check_registers);
        agent.begin_save();
        l2.write_allowed = 0;
        reg_write(REG_COMMAND, COMMAND_SAVE);
        wait_done(60000);
        check_save(check_registers);
    endtask

    task automatic check_save(input bit check_registers);
        if (!agent.save_done)
            fail("save ended without IMAGE_END");
        if (check_registers) begin
            settle();
            reg_expect(REG_SAVE_WORDS, 32'hFFFF_FFFF, agent.saved_count + agent.save_line_words,
                       "SAVE_WORDS");
            reg_expect(REG_DIRTY_LINES, 32'hFFFF_FFFF, dirty_lines, "DIRTY_LINES");
        end
        $display("save: %0d image words, %0d line words, %0d dirty lines", agent.saved_count,
                 agent.save_line_words, agent.dirty_lines_seen);
    endtask

    // ----------------------------------------------------------------
    // Restore
    // ----------------------------------------------------------------

    task automatic start_restore();
        scramble_l2();
        agent.begin_restore();
        l2.begin_restore();
        peak_refills = 0;
        reg_write(REG_COMMAND, COMMAND_RESTORE);
    endtask

    task automatic finish_restore(input bit check_registers);
        logic [31:0] status;
        wait_done(200000);
        l2.end_restore();
        l2.expect_restored = 1;
        check_restored_image();
        settle();
        read_status(status);
        if (!status[3] || status[26:16] != 11'd1024)
            fail($sformatf("STATUS %08h after the restore", status));
        if (check_registers)
            reg_expect(REG_REFILLS, 32'hFFFF_FFFF, agent.refill_requests, "REFILLS");
        $display("restore: %0d refills, at most %0d in flight and %0d sets held, %0d misses answered, %0d restored",
                 agent.refill_requests, peak_refills, l2.peak_sets_held, l2.answers_total,
                 l2.answers_restored);
    endtask

    task automatic run_restore(input bit check_registers);
        start_restore();
        finish_restore(check_registers);
    endtask

    // Restored arrays equal the image with invalid entries as zero and the
    // granted states applied
    function automatic void check_restored_image();
        int mismatches = 0;
        for (int s = 0; s < 1024; s++) begin
            logic [511:0] expected = '0;
            for (int w = 0; w < 16; w++) begin
                logic [31:0] entry = image_lane(s, w);
                int line = s * 16 + w;
                if (entry[31:30] != 0) begin
                    expected[32 * w +: 32] = {agent.grant[line], entry[29:0]};
                    if (agent.refill_count[line] != 1)
                        fail($sformatf("line %0d refilled %0d times", line,
                                       agent.refill_count[line]));
                    if (agent.grant[line] != 0 && l2.data_array[line] != agent.line_memory[line])
                        fail($sformatf("line %0d data differs after the refill", line));
                end
            end
            if (l2.tag_array[s] != expected) begin
                mismatches++;
                if (mismatches < 5)
                    fail($sformatf("tag beat %0d differs after the restore", s));
            end
        end
        for (int b = 0; b < 32; b++)
            if (l2.replacement_array[b] != image_beat(1024 + b))
                fail($sformatf("replacement beat %0d differs after the restore", b));
        for (int b = 0; b < 256; b++) begin
            logic [511:0] expected = image_beat(1056 + b);
            for (int e = 0; e < 8; e++)
                if (!expected[64 * e + 63])
                    expected[64 * e +: 64] = '0;
            if (l2.tlb_array[b] != expected) begin
                mismatches++;
                if (mismatches < 10)
                    fail($sformatf("TLB beat %0d differs after the restore", b));
            end
        end
        if (l2.data_writes != agent.refill_requests)
            fail($sformatf("%0d line writes for %0d refills", l2.data_writes,
                           agent.refill_requests));
        if (agent.refill_requests != valid_lines)
            fail($sformatf("%0d refills for %0d valid lines", agent.refill_requests, valid_lines));
    endfunction

    // Restore whose image word WORD has a double error: scrub and DONE
    task automatic run_scrub(input int word);
        logic [31:0] status;
        agent.image_double_word = word;
        l2.image_in_order = 0;
        start_restore();
        wait_done(200000);
        l2.end_restore();
        l2.image_in_order = 1;
        agent.image_double_word = -1;
        for (int s = 0; s < 1024; s++)
            if (l2.tag_array[s] != '0)
                fail($sformatf("tag beat %0d not scrubbed", s));
        for (int b = 0; b < 32; b++)
            if (l2.replacement_array[b] != '0)
                fail($sformatf("replacement beat %0d not scrubbed", b));
        for (int b = 0; b < 256; b++)
            if (l2.tlb_array[b] != '0)
                fail($sformatf("TLB beat %0d not scrubbed", b));
        for (int b = 0; b < BEATS; b++)
            if (l2.beat_writes[b] == 0)
                fail($sformatf("beat %0d never written in the scrub", b));
        if (agent.refill_requests != 0)
            fail("refills after an uncorrectable image word");
        settle();
        read_status(status);
        if (!status[5] || !status[3] || status[26:16] != 11'd1024)
            fail($sformatf("STATUS %08h after an uncorrectable image word", status));
        expect_irq_bit(IRQ_ECC, 1, "ecc_error");
    endtask

    // ----------------------------------------------------------------
    // Refills in flight and sets held
    // ----------------------------------------------------------------

    // A refill is in flight from its REFILL_REQ until its line write is
    // accepted west. Both counts are taken at the falling edge, when the
    // agent and the L2 have recorded the transfers of the rising edge.

    int refills_in_flight;
    int peak_refills;

    always @(negedge clk_core) begin
        refills_in_flight = agent.refill_requests - l2.data_writes;
        if (refills_in_flight > peak_refills)
            peak_refills = refills_in_flight;
        if (refills_in_flight > 64)
            fail($sformatf("%0d refills in flight", refills_in_flight));
        if (l2.sets_held > 16)
            fail($sformatf("refill walk holds %0d sets", l2.sets_held));
    end

    // ----------------------------------------------------------------
    // Latency
    // ----------------------------------------------------------------

    // A bound counts only for beats that met an empty ring. The bench takes
    // the ring as empty when the port in front of the beat's path was never
    // busy for more than two cycles in a row from nine cycles before the
    // beat's acceptance to the cycle before its result, so no word queued.

    int save_latency_worst = -1;
    int restore_latency_worst = -1;
    int save_latency_count;
    int restore_latency_count;

    function automatic bit east_quiet(input int first, input int last);
        int busy = 0;
        for (int c = (first < 0 ? 0 : first); c <= last; c++) begin
            busy = agent.east_idle[c] ? 0 : busy + 1;
            if (busy > 2)
                return 0;
        end
        return 1;
    endfunction

    function automatic bit west_quiet(input int first, input int last);
        int busy = 0;
        for (int c = (first < 0 ? 0 : first); c <= last; c++) begin
            busy = l2.west_idle[c] ? 0 : busy + 1;
            if (busy > 2)
                return 0;
        end
        return 1;
    endfunction

    function automatic void measure_save_latency();
        for (int b = 0; b < BEATS; b++) begin
            int w = agent.beat_word_tx[b];
            int accepted = l2.beat_accept_cycle[b];
            int valid_cycle = agent.image_word_valid_cycle[w];
            int latency = valid_cycle - accepted;
            if (!east_quiet(accepted - 9, valid_cycle - 1))
                continue;
            save_latency_count++;
            if (latency > save_latency_worst)
                save_latency_worst = latency;
            if (latency > 10)
                fail($sformatf("save latency of beat %0d is %0d cycles (accepted %0d, word %0d valid %0d)",
                               b, latency, accepted, w, valid_cycle));
        end
    endfunction

    function automatic void measure_restore_latency();
        for (int b = 0; b < BEATS; b++) begin
            int valid_cycle = l2.beat_write_valid_cycle[b];
            int accepted = agent.rx_accept_cycle[agent.beat_word_rx[b]];
            int latency = valid_cycle - accepted;
            if (valid_cycle < 0 || !west_quiet(accepted - 9, valid_cycle - 1))
                continue;
            restore_latency_count++;
            if (latency > restore_latency_worst)
                restore_latency_worst = latency;
            if (latency > 10)
                fail($sformatf("restore latency of beat %0d is %0d cycles (accepted %0d, write valid %0d)",
                               b, latency, accepted, valid_cycle));
        end
    endfunction

    // ----------------------------------------------------------------
    // Word closing
    // ----------------------------------------------------------------

    // A word is closed early only when no beat enters the packer in the
    // next cycle. With an empty ring the beats of consecutive west cycles
    // enter the packer in consecutive cycles, so an empty beat that opens a
    // word must share it with the empty beat after it. The packer holds no
    // word of a larger beat at the first beat of a save, or after three
    // empty beats in consecutive cycles. Callers keep east_tx_ready high.

    int joins_checked;

    function automatic bit empty_beat(input int beat);
        return agent.beat_count[beat] == (agent.array_of(beat) == 0 ? 1 : 2);
    endfunction

    function automatic bit in_step(input int beat);
        return l2.beat_accept_cycle[beat] == l2.beat_accept_cycle[beat - 1] + 1;
    endfunction

    function automatic void check_word_joins();
        for (int b = 0; b < BEATS - 1; b++) begin
            int array = agent.array_of(b);
            int word = agent.beat_word_tx[b];
            int next_word = agent.beat_word_tx[b + 1];
            int first = b;

            if (array == 1 || agent.array_of(b + 1) != array)
                continue;
            if (!empty_beat(b) || !empty_beat(b + 1) || !in_step(b + 1))
                continue;
            if (b > 0 && word == agent.beat_word_tx[b - 1])
                continue;

            while (first > 0 && b - first < 3 && agent.array_of(first - 1) == array
                   && empty_beat(first - 1) && in_step(first))
                first--;
            if (first != 0 && (b - first < 3 ||
                !east_quiet(l2.beat_accept_cycle[first] - 9, agent.image_word_valid_cycle[next_word] - 1)))
                continue;

            joins_checked++;
            if (next_word != word)
                fail($sformatf("empty beats %0d and %0d, accepted in consecutive cycles, in words %0d and %0d",
                               b, b + 1, word, next_word));
        end
    endfunction

    function automatic void report_joins();
        if (joins_checked == 0)
            fail("no pair of empty beats met the conditions of the word-closing check");
        $display("word closing: %0d pairs of empty beats checked", joins_checked);
    endfunction

    function automatic void report_latency();
        if (save_latency_count == 0 || restore_latency_count == 0)
            fail("no beat met the conditions of the latency bounds");
        $display("latency: save worst %0d over %0d beats, restore worst %0d over %0d beats",
                 save_latency_worst, save_latency_count, restore_latency_worst,
                 restore_latency_count);
    endfunction

    // ----------------------------------------------------------------
    // Checks shared by the tests
    // ----------------------------------------------------------------

    function automatic void check_hsiao_samples();
        logic [31:0] flat [64 + 96];
        $readmemh("tests/cases/hsiao.hex", flat);
        for (int i = 0; i < 32; i++) begin
            logic [63:0] data = {flat[64 + 3 * i], flat[64 + 3 * i + 1]};
            if (agent.check_bits(data) != flat[64 + 3 * i + 2][7:0])
                fail($sformatf("bench encoder differs from the model for %016h", data));
        end
    endfunction

    task automatic expect_irq_bit(input int position, input bit value, input string name);
        logic [31:0] data;
        reg_read(REG_IRQ_STATUS, data);
        if (data[position] != value)
            fail($sformatf("IRQ_STATUS.%s is %0b, expected %0b", name, data[position], value));
    endtask

    task automatic read_counter(input logic [7:0] address, output int value);
        logic [31:0] data;
        reg_read(address, data);
        value = int'(data[15:0]);
    endtask

    // ----------------------------------------------------------------
    // Test: workload
    // ----------------------------------------------------------------

    task automatic test_workload();
        int save_cycles;
        int save_words;
        int intake_first;
        int intake_last;

        // Uncompressed save with dirty lines
        load_case("full");
        run_save(1);
        save_cycles = agent.save_last_cycle - agent.save_first_cycle + 1;
        save_words = agent.saved_count + agent.save_line_words;
        measure_save_latency();
        check_word_joins();

        // Compressible save
        load_case("light");
        run_save(1);
        check_word_joins();
        intake_first = l2.beat_accept_cycle[0];
        intake_last = l2.beat_accept_cycle[0];
        for (int b = 0; b < BEATS; b++) begin
            if (l2.beat_accept_cycle[b] < intake_first)
                intake_first = l2.beat_accept_cycle[b];
            if (l2.beat_accept_cycle[b] > intake_last)
                intake_last = l2.beat_accept_cycle[b];
        end
        measure_save_latency();

        // Restore with refills and early misses
        agent.pace_images = 1;
        l2.miss_percent = 5;
        run_restore(1);
        l2.miss_percent = 0;
        measure_restore_latency();

        report_latency();
        report_joins();
        $display("FIGURE save_latency_cycles %0d", save_latency_worst);
        $display("FIGURE restore_latency_cycles %0d", restore_latency_worst);
        $display("FIGURE save_cycles %0d", save_cycles);
        $display("FIGURE save_east_words %0d", save_words);
        $display("FIGURE intake_images %0d", BEATS);
        $display("FIGURE intake_cycles %0d", intake_last - intake_first + 1);
        $display("FIGURE lanes %0d", LANES);
        if (save_words < 0.95 * save_cycles)
            fail($sformatf("east utilisation %0d words in %0d cycles", save_words, save_cycles));
        if (BEATS < 0.9 * (intake_last - intake_first + 1))
            fail("compactor intake below 0.9 set images a cycle");
    endtask

    // ----------------------------------------------------------------
    // Test: sparse and empty images (R1)
    // ----------------------------------------------------------------

    task automatic test_sparse();
        load_case("sparse");
        run_save(1);
        measure_save_latency();
        check_word_joins();
        agent.pace_images = 1;
        run_restore(1);
        measure_restore_latency();
        report_latency();
        report_joins();
    endtask

    // ----------------------------------------------------------------
    // Test: long backpressure on both directions (R2)
    // ----------------------------------------------------------------

    task automatic test_backpressure();
        int reads_before;
        int stall_cycles = 0;

        // Save held east until the ring is full and the west port stops
        load_case("full");
        agent.begin_save();
        reg_write(REG_COMMAND, COMMAND_SAVE);
        wait (agent.incoming_count >= 300);
        agent.tx_hold = 1;
        wait_core(1200);
        reads_before = l2.tag_reads;
        wait_core(200);
        if (l2.tag_reads != reads_before)
            fail("west reads go on while the east port has been held for 1,200 cycles");
        agent.tx_hold = 0;
        wait_done(60000);
        check_save(1);

        // Refill data held: the engine stops at 64 refills in flight, and
        // again once every line of the first 64 has been written and freed
        agent.refill_hold = 1;
        start_restore();
        wait_refill_window("first");
        agent.refill_hold = 0;
        wait (l2.data_writes >= 64);
        agent.refill_hold = 1;
        wait_refill_window("second");
        agent.refill_hold = 0;
        finish_restore(1);

        // Refill data held on the light image. Its sets have at most three
        // valid lines, so 16 sets never use up the tags, and the walk comes
        // to rest holding 16 sets.
        load_restore_case("light");
        agent.refill_hold = 1;
        start_restore();
        wait_refill_rest();
        $display("walk at rest: %0d sets held, %0d refills in flight", l2.sets_held,
                 refills_in_flight);
        if (l2.sets_held != 16 || refills_in_flight >= 64)
            fail($sformatf("refill walk at rest holds %0d sets with %0d refills in flight, not 16",
                           l2.sets_held, refills_in_flight));
        agent.refill_hold = 0;
        finish_restore(1);

        check_set_waiting_for_tags();

        // Restore held west until east_rx_ready falls
        load_restore_case("sparse");
        start_restore();
        wait (agent.image_pointer >= 20);
        l2.req_hold = 1;
        for (int i = 0; i < 1500; i++) begin
            @(posedge clk_core);
            if (east_rx_valid && !agent.sampled_east_rx_ready)
                stall_cycles++;
        end
        l2.req_hold = 0;
        if (stall_cycles < 500)
            fail($sformatf("east_rx_ready held the agent for only %0d cycles", stall_cycles));
        finish_restore(1);
    endtask

    // No refill request and no tag read for 300 cycles
    task automatic wait_refill_rest();
        int last = -1;
        int quiet_cycles = 0;
        int start = cycle;

        wait (agent.refill_requests > 0);
        while (quiet_cycles < 300 && cycle - start < 60000) begin
            @(posedge clk_core);
            quiet_cycles = (agent.refill_requests + l2.tag_reads == last) ? quiet_cycles + 1 : 0;
            last = agent.refill_requests + l2.tag_reads;
        end
    endtask

    task automatic wait_refill_window(input string which);
        wait_refill_rest();
        $display("%s refill window: %0d refills in flight", which, refills_in_flight);
        if (refills_in_flight != 64)
            fail($sformatf("refill requests stop at %0d in flight (%s window), not 64",
                           refills_in_flight, which));
    endtask

    // ----------------------------------------------------------------
    // Set waiting for refill tags
    // ----------------------------------------------------------------

    // Cycles in which the watched set has no refill in flight and ways
    // still to request, numbered like the L2's acceptance cycles
    int watched_set = -1;
    int watched_ways = 0;
    bit watched_gap [int];

    always @(negedge clk_core) begin
        if (watched_set >= 0) begin
            automatic int requested = 0;
            automatic int written = 0;
            for (int w = 0; w < 16; w++) begin
                requested += agent.refill_count[watched_set * 16 + w];
                written += l2.line_writes[watched_set * 16 + w];
            end
            if (requested > 0 && requested == written && requested < watched_ways)
                watched_gap[cycle] = 1;
        end
    end

    // Three promoted sets of 16 valid ways and one of 15 take 63 tags. The
    // fifth promoted set then gets the last tag, and 15 of its ways wait.
    // Refill data returns for that set alone while the L2 offers it in
    // every cycle.
    task automatic check_set_waiting_for_tags();
        int order [$];
        int fifteen = -1;
        int target;
        int requests = 0;
        int last_write;
        int start;
        int gap_accesses = 0;
        int gap_restored = 0;
        int early_restored = 0;
        int late_accesses = 0;
        int late_waiting = 0;

        load_restore_case("sparse");
        for (int s = 0; s < 1024; s++) begin
            if (valid_ways(s) == 16 && order.size() < 4)
                order.push_back(s);
            if (valid_ways(s) == 15 && fifteen < 0)
                fifteen = s;
        end
        order.insert(3, fifteen);
        target = order[4];

        agent.refill_hold = 1;
        start_restore();
        wait (agent.restore_request_seen);
        foreach (order[i])
            l2.miss_queue.push_back(order[i]);
        wait_refill_window("waiting-set");
        for (int w = 0; w < 16; w++)
            requests += agent.refill_count[target * 16 + w];
        if (agent.refill_set_order.size() != 5 || agent.refill_set_order[4] != target || requests != 1)
            fail($sformatf("walk at rest with %0d sets requested and %0d refills of set %0d, not 5 sets ending with one refill of it",
                           agent.refill_set_order.size(), requests, target));

        // Target set offered in every cycle
        watched_gap.delete();
        watched_ways = valid_ways(target);
        watched_set = target;
        l2.clear_answer_log();
        l2.log_answers = 1;
        l2.miss_low = target;
        l2.miss_high = target;
        l2.miss_percent = 100;
        wait_core(8);
        agent.refill_release_set = target;
        start = cycle;
        while (l2.set_complete_cycle[target] < 0 && cycle - start < 20000)
            @(posedge clk_core);
        last_write = l2.set_complete_cycle[target];
        wait_core(40);
        l2.miss_percent = 0;
        wait_core(8);
        l2.log_answers = 0;
        l2.miss_low = 0;
        l2.miss_high = 1023;
        watched_set = -1;

        // Answers against the last line write
        foreach (l2.logged_set[i]) begin
            int accepted = l2.logged_accept_cycle[i];
            if (watched_gap.exists(accepted)) begin
                gap_accesses++;
                gap_restored += l2.logged_restored[i];
            end
            if (last_write < 0 || accepted <= last_write)
                early_restored += l2.logged_restored[i];
            if (last_write >= 0 && accepted >= last_write + 2) begin
                late_accesses++;
                late_waiting += !l2.logged_restored[i];
            end
        end
        $display("set %0d: %0d accesses with no refill of it in flight and ways waiting for tags, %0d answered restored",
                 target, gap_accesses, gap_restored);
        if (last_write < 0)
            fail($sformatf("set %0d not refilled while only its data returned", target));
        if (gap_accesses == 0)
            fail($sformatf("no access to set %0d while its ways waited for tags with none in flight",
                           target));
        if (early_restored != 0)
            fail($sformatf("set %0d answered restored %0d times before its last line write", target,
                           early_restored));
        if (late_accesses == 0 || late_waiting != 0)
            fail($sformatf("set %0d answered not restored %0d times in %0d accesses from two cycles after its last line write",
                           target, late_waiting, late_accesses));

        agent.refill_release_set = -1;
        agent.refill_hold = 0;
        finish_restore(1);
    endtask

    // ----------------------------------------------------------------
    // Test: random backpressure on every channel (R5)
    // ----------------------------------------------------------------

    task automatic test_random();
        int shared;

        agent.tx_ready_percent = 40 + $urandom_range(40);
        agent.rx_gap_percent = $urandom_range(50);
        l2.req_ready_percent = 40 + $urandom_range(40);
        l2.rd_gap_percent = $urandom_range(50);
        l2.read_latency = 1 + $urandom_range(6);
        agent.grant_invalid_percent = 5;
        agent.grant_shared_percent = 30;
        load_case("sparse");
        run_save(1);

        // Misses at random and two and three cycles after the last line
        // write of each set. Some of those writes meet the read-back of a set
        // without valid ways, which completes in the same cycle.
        l2.miss_percent = 3;
        l2.chase_completions = 1;
        run_restore(1);
        l2.chase_completions = 0;
        shared = shared_completions();
        $display("%0d sets completed in the cycle of another set's read-back", shared);
        if (shared == 0)
            fail("no set completed in the cycle of another set's read-back");
    endtask

    // ----------------------------------------------------------------
    // Test: promotion, repeated misses and granted states (R3)
    // ----------------------------------------------------------------

    task automatic test_promotion();
        int promoted [$];
        int promotions_base;
        int promotions;
        int misses;
        int set;

        load_restore_case("sparse");
        agent.grant_invalid_percent = 15;
        agent.grant_shared_percent = 60;
        agent.refill_delay_min = 40;
        agent.refill_delay_max = 200;
        read_counter(REG_PROMOTIONS, promotions_base);

        // Image phase: one set ten times, six more sets, a second miss to each
        // of those six while the queue is not full, then four more sets for a
        // full queue
        set = 300 + $urandom_range(100);
        while (image_lane(set, 0)[31:30] == 0 && image_lane(set, 1)[31:30] == 0)
            set++;
        promoted.push_back(set);
        while (promoted.size() < 11) begin
            int candidate = 420 + $urandom_range(600);
            bit used = 0;
            bit valid = 0;
            foreach (promoted[i])
                if (promoted[i] == candidate)
                    used = 1;
            for (int w = 0; w < 16; w++)
                if (image_lane(candidate, w)[31:30] != 0)
                    valid = 1;
            if (!used && valid)
                promoted.push_back(candidate);
        end
        start_restore();
        wait (agent.restore_request_seen);
        for (int i = 0; i < 10; i++)
            l2.miss_queue.push_back(promoted[0]);
        for (int i = 1; i < 7; i++)
            l2.miss_queue.push_back(promoted[i]);
        for (int i = 1; i < 7; i++)
            l2.miss_queue.push_back(promoted[i]);
        for (int i = 7; i < 11; i++)
            l2.miss_queue.push_back(promoted[i]);
        wait_phase(PHASE_REFILL, 5000);
        settle();
        read_counter(REG_PROMOTIONS, promotions);
        if (promotions != promotions_base + 8)
            fail($sformatf("PROMOTIONS rose by %0d for eleven waiting sets and a queue of eight",
                           promotions - promotions_base));

        // Promoted sets go first, in queue order
        wait (agent.refill_set_order.size() >= 9);
        for (int i = 0; i < 8; i++)
            if (agent.refill_set_order[i] != promoted[i])
                fail($sformatf("refill set %0d is %0d, promoted set %0d", i,
                               agent.refill_set_order[i], promoted[i]));

        // Misses to issued sets whose refills are in flight
        for (int i = 0; i < 4; i++)
            for (int k = 0; k < 3; k++)
                l2.miss_queue.push_back(agent.refill_set_order[i]);
        wait_core(60);
        settle();
        read_counter(REG_PROMOTIONS, promotions);
        if (promotions != promotions_base + 8)
            fail("a miss to an issued set was queued for promotion");

        // Misses during read-back and at random
        l2.readback_misses = 1;
        l2.miss_percent = 4;
        finish_restore(1);
        l2.readback_misses = 0;
        l2.miss_percent = 0;

        // After the restore every answer is restored
        for (int i = 0; i < 16; i++)
            l2.miss_queue.push_back($urandom_range(1023));
        wait_core(60);
        settle();
        read_counter(REG_MISSES, misses);
        if (misses != (l2.misses_accepted > 65535 ? 65535 : l2.misses_accepted))
            fail($sformatf("MISSES is %0d, the side band answered %0d", misses,
                           l2.misses_accepted));

        // Misses around the start of a restore, then answers around the
        // last refill write of a set, each in a restore that a core reset ends
        reset_and_flush();
        check_restore_start_misses();
        reset_and_flush();
        check_restored_edge();
        reset_and_flush();
    endtask

    task automatic wait_readbacks(input int count);
        int start = cycle;
        while (l2.readback_order.size() < count) begin
            @(posedge clk_core);
            if (cycle - start > 20000) begin
                fail($sformatf("refill walk read back %0d sets, %0d expected",
                               l2.readback_order.size(), count));
                return;
            end
        end
    endtask

    // Every set waits after a core reset, so each miss joins the queue
    // whether the engine looks it up before or after RESTORE takes effect.
    task automatic check_restore_start_misses();
        int promotions_base;
        int promotions;
        int request_cycle;
        int queued [$];
        string offsets = "";

        load_restore_case("one_set");
        read_counter(REG_PROMOTIONS, promotions_base);
        l2.clear_answer_log();
        l2.log_answers = 1;
        start_restore();
        for (int i = 0; i < 12; i++)
            l2.miss_queue.push_back(100 + i);
        wait (agent.restore_request_seen);
        request_cycle = cycle;
        wait_core(24);
        l2.log_answers = 0;

        if (l2.logged_set.size() != 12)
            fail($sformatf("%0d of 12 misses around RESTORE answered", l2.logged_set.size()));
        foreach (l2.logged_set[i]) begin
            offsets = {offsets, $sformatf(" %0d", l2.logged_accept_cycle[i] - request_cycle)};
            if (!l2.logged_restored[i] && queued.size() < 8)
                queued.push_back(l2.logged_set[i]);
        end
        $display("misses around RESTORE accepted at%s cycles from RESTORE_REQ", offsets);

        wait_readbacks(queued.size());
        settle();
        read_counter(REG_PROMOTIONS, promotions);
        if (promotions - promotions_base != queued.size())
            fail($sformatf("PROMOTIONS rose by %0d for %0d misses to waiting sets around RESTORE",
                           promotions - promotions_base, queued.size()));
        foreach (queued[i])
            if (l2.readback_order[i] != queued[i])
                fail($sformatf("refill walk pick %0d is set %0d, set %0d expected from the promotion queue",
                               i, l2.readback_order[i], queued[i]));
    endtask

    // Set 3 holds the only valid ways, and the L2 offers it in every cycle
    // from RESTORE_REQ. The L2 judges each answer against W, the cycle in
    // which the set's last line write was accepted.
    task automatic check_restored_edge();
        int last_write;
        int offered = 0;
        string answers = "";

        load_restore_case("one_set");
        agent.refill_delay_min = 1;
        agent.refill_delay_max = 6;
        start_restore();
        wait (agent.restore_request_seen);
        l2.clear_answer_log();
        l2.log_answers = 1;
        l2.miss_low = 3;
        l2.miss_high = 3;
        l2.miss_percent = 100;
        wait (l2.set_complete_cycle[3] >= 0);
        last_write = l2.set_complete_cycle[3];
        wait_core(42);
        l2.miss_percent = 0;
        wait_core(8);
        l2.log_answers = 0;

        foreach (l2.logged_set[i]) begin
            int offset = l2.logged_accept_cycle[i] - last_write;
            if (offset >= 0 && offset <= 40)
                offered++;
            if (offset >= 0 && offset <= 3)
                answers = {answers, l2.logged_restored[i] ? " restored" : " waiting"};
        end
        $display("set 3 answers to accesses at W to W+3:%s", answers);
        if (offered != 41)
            fail($sformatf("set 3 offered in %0d of the 41 cycles from W to W+40", offered));
        l2.miss_low = 0;
        l2.miss_high = 1023;
        agent.refill_delay_max = 24;
    endtask

    // Sets with valid ways whose last line write was accepted in the cycle in
    // which the walk took the read-back of a set without one
    function automatic int shared_completions();
        bit readback_at [int];
        int count = 0;
        for (int s = 0; s < 1024; s++)
            if (!l2.set_refilled[s] && l2.readback_cycle[s] >= 0)
                readback_at[l2.readback_cycle[s]] = 1;
        for (int s = 0; s < 1024; s++)
            if (l2.set_refilled[s] && readback_at.exists(l2.set_complete_cycle[s]))
                count++;
        return count;
    endfunction

    // ----------------------------------------------------------------
    // Test: core reset in mid-traffic (R4, R8)
    // ----------------------------------------------------------------

    task automatic test_core_reset();
        logic [31:0] status;

        // Save with stalled pipelines
        load_case("full");
        agent.begin_save();
        l2.rd_gap_percent = 30;
        reg_write(REG_COMMAND, COMMAND_SAVE);
        wait (agent.incoming_count >= 100);
        agent.tx_hold = 1;
        wait_core(300);
        l2.misses_accepted = 0;
        core_reset(16, 0.4, 0.6);
        agent.tx_hold = 0;
        l2.rd_gap_percent = 0;
        wait_flush_done();
        expect_irq_bit(IRQ_CORE_RESET, 1, "core_reset");
        read_status(status);
        if (status[4] || status[3])
            fail($sformatf("STATUS %08h after a core reset", status));
        reg_write(REG_IRQ_STATUS, 32'hF);

        // Clean save afterwards
        load_case("light");
        run_save(1);

        // Restore reset with many refills in flight
        agent.refill_delay_min = 400;
        agent.refill_delay_max = 900;
        load_restore_case("light");
        start_restore();
        // At most 64 refills are in flight (one a line-buffer line). The
        // light case's walk issues about one refill in 23 cycles, so with
        // delays of 400 to 900 cycles about 25 refills are in flight.
        wait (agent.outstanding_halves >= 48);
        $display("core reset with %0d refill halves in flight", agent.outstanding_halves);
        @(posedge clk_core);
        #(period_ns * 0.3);
        assert_core_reset();
        wait_core(5);
        l2.write_allowed = 0;
        wait_core(11);
        #(period_ns * 0.5);
        rst_core_n = 1'b1;
        wait_core(4);
        if (agent.outstanding_halves == 0)
            fail("no refill data left in flight for the flush");
        wait_flush_done();
        if (!agent.flush_ack_sent)
            fail("flush ended before FLUSH_ACK");
        if (agent.outstanding_halves != 0)
            fail("FLUSH_ACK overtook earlier refill data");
        reg_write(REG_IRQ_STATUS, 32'hF);

        // Restore again from the images the agent kept
        agent.refill_delay_min = 1;
        agent.refill_delay_max = 24;
        agent.flush_ack_sent = 0;
        run_restore(1);

        // Two core resets before FLUSH_ACK
        double_reset(0);
        double_reset(1);
    endtask

    // Refill data from before the first reset holds both FLUSH_ACKs back
    // past the second FLUSH_REQ. The first acknowledgement therefore ends
    // the second flush, and the second reaches the engine in IDLE. With
    // late set, the agent holds the second one until RESTORE_REQ, and it
    // arrives in the image phase.
    task automatic double_reset(input bit late);
        int requests = agent.flush_requests;
        int acks = agent.ack_accept_cycle.size();
        int start;
        logic [31:0] status;

        agent.refill_delay_min = 400;
        agent.refill_delay_max = 900;
        agent.late_acks = late;
        load_restore_case("light");
        start_restore();

        // Resets with refills in flight
        wait (agent.outstanding_halves >= 32);
        core_reset_writes_off(16, 0.3, 0.6);
        wait_flush_request(requests + 1);
        if (agent.flush_acks_owed != 1 || agent.ack_accept_cycle.size() != acks)
            fail("FLUSH_ACK before the second core reset");
        core_reset(17, 0.7, 0.2);
        wait_flush_request(requests + 2);
        $display("second FLUSH_REQ with %0d refill halves from before the first reset in flight",
                 agent.outstanding_halves);
        if (agent.outstanding_halves == 0)
            fail("refill data drained before the second FLUSH_REQ");

        // End of the flush
        wait_flush_done();
        if (agent.outstanding_halves != 0)
            fail("FLUSH_ACK overtook earlier refill data");
        if (agent.ack_accept_cycle.size() != acks + (late ? 1 : 2))
            fail($sformatf("%0d FLUSH_ACKs taken at the end of the flush", agent.ack_accept_cycle.size() - acks));
        expect_irq_bit(IRQ_CORE_RESET, 1, "core_reset");
        reg_write(REG_IRQ_STATUS, 32'hF);

        agent.refill_delay_min = 1;
        agent.refill_delay_max = 24;
        start_restore();

        // Restore going on past the held acknowledgement
        if (late) begin
            start = cycle;
            while (agent.ack_accept_cycle.size() < acks + 2 && cycle - start < 5000)
                @(posedge clk_core);
            settle();
            read_status(status);
            if (int'(status[2:0]) == PHASE_IDLE) begin
                fail($sformatf("STATUS %08h: a FLUSH_ACK in the image phase ended the restore", status));
                return;
            end
        end
        finish_restore(1);
        agent.late_acks = 0;
        if (agent.ack_accept_cycle.size() != acks + 2) begin
            fail($sformatf("%0d FLUSH_ACKs taken for two core resets", agent.ack_accept_cycle.size() - acks));
        end else if (late) begin
            $display("second FLUSH_ACK taken %0d cycles after RESTORE_REQ and %0d before the first image word",
                     agent.ack_accept_cycle[$] - agent.restore_request_cycle,
                     agent.rx_accept_cycle[0] - agent.ack_accept_cycle[$]);
            if (agent.ack_accept_cycle[$] <= agent.restore_request_cycle
                || agent.ack_accept_cycle[$] >= agent.rx_accept_cycle[0])
                fail("second FLUSH_ACK not taken between RESTORE_REQ and the first image word");
        end else begin
            $display("second FLUSH_ACK taken %0d cycles after the first",
                     agent.ack_accept_cycle[$] - agent.ack_accept_cycle[acks]);
        end
    endtask

    // ----------------------------------------------------------------
    // Test: beats around reset edges (R9)
    // ----------------------------------------------------------------

    task automatic test_reset_edges();
        for (int i = 0; i < 6; i++) begin
            load_case("light");
            agent.begin_save();
            reg_write(REG_COMMAND, COMMAND_SAVE);
            wait_core(40 + 7 * i);
            l2.miss_stress = 1;
            l2.rd_stress = 1;
            agent.junk_rx = 1;
            core_reset(16 + i, i / 6.0, (5 - i) / 6.0);
            wait_core(12);
            l2.miss_stress = 0;
            l2.rd_stress = 0;
            agent.junk_rx = 0;
            wait_flush_done();
            reg_write(REG_IRQ_STATUS, 32'hF);
        end
        load_case("light");
        run_save(1);

        // Core resets in an image stream, each followed by a full restore
        load_restore_case("sparse");
        for (int point = 0; point < 4; point++)
            reset_in_image(point);
    endtask

    // Reset points: RESTORE_REQ, the first beat, halfway and the last image
    // word. At the last point the agent holds IMAGE_END back over the reset
    // to make it arrive in the flush. At the others, the word presented
    // during the reset is taken in the flush, because the engine's ready is
    // low until then.
    task automatic reset_in_image(input int point);
        int start;
        int reset_word;
        int cut = agent.streams_cut;
        int words = 0;
        bit image_end = 0;
        string taken;
        string stream;

        start_restore();
        wait (agent.restore_request_seen);
        case (point)
            1: wait (agent.image_pointer >= 3);
            2: wait (agent.image_pointer >= agent.saved_count / 2);
            3: begin
                wait (agent.image_pointer >= agent.saved_count);
                agent.rx_gap_percent = 100;
            end
            default: ;
        endcase
        reset_word = agent.image_pointer;
        core_reset_writes_off(16 + point, point / 4.0, (3 - point) / 4.0);
        agent.rx_gap_percent = 0;

        // Stream words taken from the release to FLUSH_ACK
        start = cycle;
        while (agent.flush_expected || agent.flush_acks_owed > 0) begin
            @(negedge clk_core);
            if (east_rx_valid && east_rx_ready && east_rx_kind == KIND_IMAGE)
                words++;
            if (east_rx_valid && east_rx_ready && east_rx_kind == KIND_IMAGE_END)
                image_end = 1;
            if (cycle - start > 20000) begin
                fail("no FLUSH_REQ and FLUSH_ACK after a core reset in an image stream");
                break;
            end
        end
        taken = $sformatf("%0d image words", words);
        if (image_end)
            taken = {taken, " and IMAGE_END"};
        stream = "cut by FLUSH_REQ";
        if (agent.streams_cut == cut)
            stream = "complete before FLUSH_REQ";
        $display("core reset at image word %0d of %0d: %s taken in the flush, stream %s", reset_word,
                 agent.saved_count, taken, stream);
        if (point < 3 && (words == 0 || agent.streams_cut == cut))
            fail("image stream not running into the flush");
        if (point == 3 && !image_end)
            fail("IMAGE_END held over the core reset not taken in the flush");

        wait_flush_done();
        reg_write(REG_IRQ_STATUS, 32'hF);
        run_restore(1);
    endtask

    // ----------------------------------------------------------------
    // Test: fabric reset and AHB in the first cycle (R10)
    // ----------------------------------------------------------------

    task automatic first_cycle_access();
        logic [31:0] data;
        ahb.write_read(REG_IRQ_ENABLE, 32'h5, REG_IRQ_ENABLE, data);
        if (data != 32'h5)
            fail($sformatf("IRQ_ENABLE written in the first cycle after reset reads %08h", data));
        ahb.read(REG_ID, data);
        if (data != 32'h5352_4501)
            fail($sformatf("ID reads %08h", data));
        reg_write(REG_IRQ_ENABLE, 32'h1);
    endtask

    task automatic fabric_reset_then_access(input int cycles);
        fabric_reset(cycles);
        first_cycle_access();
    endtask

    bit held_write_done;

    task automatic test_fabric_reset();
        logic [31:0] status;
        bit pending_seen;
        bit held_low;

        // Registers reset alone, access in the first cycle
        reg_write(REG_IRQ_ENABLE, 32'hF);
        fabric_reset(4);
        ahb.read(REG_IRQ_ENABLE, status);
        if (status != 0)
            fail("IRQ_ENABLE survives rst_fabric_n");
        fabric_reset_then_access(4);

        // Save goes on through a fabric reset
        load_case("light");
        agent.begin_save();
        reg_write(REG_COMMAND, COMMAND_SAVE);
        wait_core(300);
        fabric_reset_then_access(4);
        wait (agent.save_done || cycle > 400000);
        wait_phase(PHASE_IDLE, 2000);
        check_save(0);
        reg_write(REG_IRQ_STATUS, 32'hF);

        // Accesses in every cycle of a command crossing
        reg_write(REG_COMMAND, COMMAND_RELEASE);
        pending_seen = 0;
        for (int i = 0; i < 24; i++) begin
            read_status(status);
            if (status[4])
                pending_seen = 1;
        end
        if (!pending_seen)
            fail("STATUS.pending never seen during a command crossing");
        if (status[4] || !status[3])
            fail($sformatf("STATUS %08h after RELEASE", status));
        reg_write(REG_IRQ_STATUS, 32'hF);

        // Fabric reset between two edges while a COMMAND write is held in its
        // data phase
        held_write_done = 0;
        reg_write(REG_COMMAND, COMMAND_RELEASE);
        fork
            begin
                ahb.write(REG_COMMAND, COMMAND_RELEASE);
                held_write_done = 1;
            end
        join_none
        held_low = 0;
        for (int i = 0; i < 40 && !held_low; i++) begin
            @(negedge clk_fabric);
            held_low = !ahb_hreadyout;
        end
        if (!held_low)
            fail("a COMMAND write while STATUS.pending is 1 never held ahb_hreadyout low");
        #0.3;
        rst_fabric_n = 1'b0;
        wait_fabric(4);
        #0.3;
        rst_fabric_n = 1'b1;
        wait (held_write_done);
        reg_write(REG_IRQ_ENABLE, 32'h1);
        wait_core(80);
        settle();
        read_status(status);
        if (status[4] || !status[3])
            fail($sformatf("STATUS %08h after a fabric reset in a held data phase", status));
        reg_write(REG_IRQ_STATUS, 32'hF);

        // Fabric reset in each cycle of a crossing: executed once or not at all
        for (int k = 0; k < 12; k++) begin
            core_reset(16, 0.5, 0.5);
            wait_flush_done();
            reg_write(REG_IRQ_STATUS, 32'hF);
            reg_write(REG_COMMAND, COMMAND_RELEASE);
            wait_fabric(k);
            fabric_reset_then_access(4);
            wait_core(80);
            settle();
            read_status(status);
            if (status[4])
                fail($sformatf("STATUS.pending stays set after a fabric reset, offset %0d", k));
            if (status[3] != (status[26:16] == 11'd1024))
                fail($sformatf("STATUS %08h is inconsistent, offset %0d", status, k));
            $display("fabric reset %0d cycles into a crossing: command %s", k,
                     status[3] ? "executed" : "dropped");
        end

        // Fabric reset inside a core reset: the core reset is not reported
        // again, and a command written before the core runs waits for it
        @(posedge clk_core);
        #(period_ns * 0.4);
        assert_core_reset();
        wait_fabric(8);
        fabric_reset(4);
        wait_fabric(4);
        reg_write(REG_COMMAND, COMMAND_RELEASE);
        wait_fabric(8);
        read_status(status);
        if (!status[4])
            fail($sformatf("STATUS %08h: a command written in a core reset did not wait for it",
                           status));
        expect_irq_bit(IRQ_CORE_RESET, 0, "core_reset after a fabric reset inside a core reset");
        @(posedge clk_core);
        #(period_ns * 0.6);
        rst_core_n = 1'b1;
        wait_flush_done();
        expect_irq_bit(IRQ_CORE_RESET, 0, "core_reset after a fabric reset inside a core reset");
        reg_read(REG_IRQ_STATUS, status);
        if (status[IRQ_DONE] == status[IRQ_REJECTED])
            fail($sformatf("IRQ_STATUS %08h: the waiting command neither done nor rejected", status));
        reg_write(REG_IRQ_STATUS, 32'hF);
        reg_write(REG_IRQ_ENABLE, 32'h1);

        // SAVE crossing cut by a fabric reset is sent at most once
        for (int k = 0; k < 4; k++) begin
            load_case("light");
            agent.begin_save();
            reg_write(REG_COMMAND, COMMAND_SAVE);
            wait_fabric(2 * k);
            fabric_reset_then_access(4);
            wait_core(3000);
            wait_phase(PHASE_IDLE, 2000);
            $display("fabric reset %0d cycles into a SAVE crossing: %s", 2 * k,
                     agent.save_done ? "saved" : "dropped");
            if (agent.save_active && agent.incoming_count != 0)
                fail("save stopped part way");
            agent.save_active = 0;
        end
    endtask

    // ----------------------------------------------------------------
    // Test: minimum reset lengths (random start, crossings)
    // ----------------------------------------------------------------

    task automatic test_reset_length();
        logic [31:0] status;
        int start;

        for (int round = 0; round < 3; round++) begin

            // Random point in a save
            load_case("light");
            agent.begin_save();
            reg_write(REG_COMMAND, COMMAND_SAVE);
            wait_core($urandom_range(1500));
            case (round)
                0: begin
                    l2.miss_queue.push_back($urandom_range(1023));
                    core_reset(16, 0.01 * $urandom_range(99), 0.01 * $urandom_range(99));
                end
                1: fabric_reset_then_access(4);
                default: begin
                    fork
                        core_reset(16, 0.01 * $urandom_range(99), 0.01 * $urandom_range(99));
                        fabric_reset_then_access(4);
                    join
                end
            endcase

            // Access in the first cycle after the core reset ends
            if (round != 1) begin
                l2.miss_queue.push_back($urandom_range(1023));
                start = l2.answers_total;
                wait_core(20);
                if (l2.answers_total == start)
                    fail("miss offered at the end of the core reset got no answer");
                wait_flush_done();
            end else begin
                wait (agent.save_done || cycle > 400000);
                wait_phase(PHASE_IDLE, 2000);
                check_save(0);
            end
            agent.save_active = 0;
            reg_write(REG_IRQ_STATUS, 32'hF);
            reg_write(REG_IRQ_ENABLE, 32'h1);
        end

        // Core reset in each cycle of a command crossing
        for (int k = 0; k < 10; k++) begin
            reg_write(REG_COMMAND, COMMAND_RELEASE);
            wait_core(k);
            core_reset(16, 0.5, 0.5);
            wait_flush_done();
            settle();
            read_status(status);
            if (status[4])
                fail($sformatf("STATUS.pending set after a core reset, offset %0d", k));
            expect_irq_bit(IRQ_CORE_RESET, 1, "core_reset");
            reg_write(REG_IRQ_STATUS, 32'hF);
        end

        // Healthy afterwards
        reg_write(REG_COMMAND, COMMAND_RELEASE);
        wait_done(2000);
        load_case("light");
        run_save(0);
    endtask

    // ----------------------------------------------------------------
    // Test: single and double errors (case 3)
    // ----------------------------------------------------------------

    task automatic test_ecc();
        int corrected_base;
        int uncorrect_base;
        int corrected;
        int uncorrect;

        read_counter(REG_CORRECTED, corrected_base);
        read_counter(REG_UNCORRECT, uncorrect_base);

        // Single errors in image and refill words, double errors in refills.
        // Long refill delays keep the refill table full (16 sets, about 30
        // refills of the light case), so that errors land in the upper
        // line-buffer slots as well.
        load_restore_case("light");
        agent.image_single_percent = 10;
        agent.refill_single_percent = 5;
        agent.refill_double_percent = 3;
        agent.refill_delay_min = 1000;
        agent.refill_delay_max = 1600;
        agent.peak_halves = 0;
        run_restore(1);
        agent.refill_delay_min = 1;
        agent.refill_delay_max = 24;
        if (agent.peak_halves < 60)
            fail($sformatf("at most %0d refill halves in flight; the run needs 60", agent.peak_halves));
        agent.image_single_percent = 0;
        agent.refill_single_percent = 0;
        agent.refill_double_percent = 0;
        settle();
        read_counter(REG_CORRECTED, corrected);
        read_counter(REG_UNCORRECT, uncorrect);
        if (corrected - corrected_base != agent.injected_single)
            fail($sformatf("CORRECTED rose by %0d for %0d single errors",
                           corrected - corrected_base, agent.injected_single));
        if (uncorrect - uncorrect_base != agent.injected_double)
            fail($sformatf("UNCORRECT rose by %0d for %0d double errors",
                           uncorrect - uncorrect_base, agent.injected_double));
        expect_irq_bit(IRQ_ECC, agent.injected_double != 0, "ecc_error");
        reg_write(REG_IRQ_STATUS, 32'hF);

        // Double error in an image word: scrub
        load_restore_case("sparse");
        run_scrub(40 + $urandom_range(400));
        read_counter(REG_UNCORRECT, uncorrect);
        if (uncorrect - uncorrect_base != agent.injected_double)
            fail("UNCORRECT missed the image word");
        l2.expect_restored = 1;
        for (int i = 0; i < 8; i++)
            l2.miss_queue.push_back($urandom_range(1023));
        wait_core(40);
    endtask

    // ----------------------------------------------------------------
    // Test: restores with no core reset between them
    // ----------------------------------------------------------------

    task automatic test_restore_again();

        // Scrub for a double error near the end of the stream, then a clean
        // restore
        load_restore_case("light");
        run_scrub(agent.saved_count - 1 - $urandom_range(5));
        reg_write(REG_IRQ_STATUS, 32'hF);
        load_restore_case("one_set");
        run_restore(1);

        // Two restores after a core reset, the second at one word a cycle
        reset_and_flush();
        load_restore_case("one_set");
        run_restore(1);
        run_restore(1);

        // Save of the restored arrays
        dirty_lines = 0;
        for (int line = 0; line < LINES; line++)
            if (agent.saved_state[line] == 2'd3)
                dirty_lines++;
        agent.expected_dirty = dirty_lines;
        run_save(1);
    endtask

    // ----------------------------------------------------------------
    // Test: the STATUS copy that carries an event
    // ----------------------------------------------------------------

    // IRQ_STATUS.done and ecc_error are set with the STATUS copy that
    // follows the event, so every read after the first IRQ_STATUS read with
    // the bit set shows the event's effect (interface specification,
    // section 5.1). IRQ_STATUS and a register of the copy are read
    // alternately with no idle cycle until the bit reads 1, and the two
    // reads that follow are checked. A random wait before each command
    // moves the event against the copy's request and acknowledge loop. The
    // rejected event changes no field of the copy, so it has no such check.
    // It runs in test=registers, after the register checks.

    int event_checks;
    int event_misses;
    int event_misses_by_read [string];

    function automatic void check_event_copy(input string what, input logic [31:0] data,
                                             input logic [31:0] mask, input logic [31:0] value);
        event_checks++;
        if ((data & mask) != (value & mask)) begin
            event_misses++;
            if (event_misses_by_read.exists(what))
                event_misses_by_read[what]++;
            else
                event_misses_by_read[what] = 1;
            fail($sformatf("%s reads %08h after the interrupt bit, expected %08h under mask %08h",
                           what, data, value, mask));
        end
    endfunction

    task automatic test_status_with_event();
        localparam logic [31:0] RESTORED_MASK = 32'h07FF_003F;
        localparam logic [31:0] RESTORED = {5'd0, 11'd1024, 10'd0, 6'b001000};
        localparam logic [31:0] SCRUBBED = {5'd0, 11'd1024, 10'd0, 6'b101000};
        logic [31:0] first;
        logic [31:0] second;
        bit seen;
        int uncorrect;

        event_checks = 0;
        event_misses = 0;

        // RELEASE after a core reset and the flush
        for (int i = 0; i < RELEASE_ROUNDS; i++) begin
            reset_and_flush();
            wait_fabric($urandom_range(15));
            ahb.poll_flag(1, REG_COMMAND, COMMAND_RELEASE, IRQ_DONE, REG_STATUS, REG_STATUS, 4000,
                          first, second, seen);
            check_event_copy("STATUS after RELEASE", first, RESTORED_MASK, RESTORED);
            check_event_copy("second STATUS after RELEASE", second, RESTORED_MASK, RESTORED);
            reg_write(REG_IRQ_STATUS, 32'hF);
        end

        // SAVE, then RESTORE of the image of that save, with no core reset
        load_restore_case("one_set");
        run_restore(0);
        dirty_lines = 0;
        for (int line = 0; line < LINES; line++)
            if (agent.saved_state[line] == 2'd3)
                dirty_lines++;
        for (int i = 0; i < SAVE_ROUNDS; i++) begin
            agent.expected_dirty = dirty_lines;
            agent.begin_save();
            l2.write_allowed = 0;
            wait_fabric($urandom_range(15));
            ahb.poll_flag(1, REG_COMMAND, COMMAND_SAVE, IRQ_DONE, REG_STATUS, REG_STATUS, 40000,
                          first, second, seen);
            check_event_copy("STATUS after SAVE", first, 32'h17, 32'h0);
            check_event_copy("second STATUS after SAVE", second, 32'h17, 32'h0);
            wait_done(60000);
            check_save(0);

            scramble_l2();
            agent.begin_restore();
            l2.begin_restore();
            peak_refills = 0;
            wait_fabric($urandom_range(15));
            ahb.poll_flag(1, REG_COMMAND, COMMAND_RESTORE, IRQ_DONE, REG_STATUS, REG_STATUS, 40000,
                          first, second, seen);
            check_event_copy("STATUS after RESTORE", first, RESTORED_MASK, RESTORED);
            check_event_copy("second STATUS after RESTORE", second, RESTORED_MASK, RESTORED);
            finish_restore(0);
        end

        // RESTORE with a double error in one image word: ecc_error with
        // UNCORRECT and STATUS.image_error, then done after the scrub
        for (int i = 0; i < SCRUB_ROUNDS; i++) begin
            read_counter(REG_UNCORRECT, uncorrect);
            agent.image_double_word = $urandom_range(agent.saved_count - 1);
            l2.image_in_order = 0;
            scramble_l2();
            agent.begin_restore();
            l2.begin_restore();
            wait_fabric($urandom_range(15));
            if (i % 2 == 0) begin
                ahb.poll_flag(1, REG_COMMAND, COMMAND_RESTORE, IRQ_ECC, REG_UNCORRECT, REG_STATUS,
                              40000, first, second, seen);
                check_event_copy("UNCORRECT after ecc_error", first, 32'hFFFF, uncorrect + 1);
                check_event_copy("STATUS after ecc_error", second, 32'h20, 32'h20);
            end else begin
                ahb.poll_flag(1, REG_COMMAND, COMMAND_RESTORE, IRQ_ECC, REG_STATUS, REG_UNCORRECT,
                              40000, first, second, seen);
                check_event_copy("STATUS after ecc_error", first, 32'h20, 32'h20);
                check_event_copy("UNCORRECT after ecc_error", second, 32'hFFFF, uncorrect + 1);
            end
            ahb.poll_flag(0, REG_COMMAND, 32'h0, IRQ_DONE, REG_STATUS, REG_STATUS, 40000, first,
                          second, seen);
            check_event_copy("STATUS after the scrub", first, RESTORED_MASK, SCRUBBED);
            check_event_copy("second STATUS after the scrub", second, RESTORED_MASK, SCRUBBED);
            wait_done(200000);
            l2.end_restore();
            l2.image_in_order = 1;
            agent.image_double_word = -1;
            reg_write(REG_IRQ_STATUS, 32'hF);
        end

        $display("%0d of %0d reads after an interrupt bit showed the state from before the event",
                 event_misses, event_checks);
        foreach (event_misses_by_read[what])
            $display("  %s: %0d", what, event_misses_by_read[what]);
    endtask

    // ----------------------------------------------------------------
    // Test: registers, IRQ and commands
    // ----------------------------------------------------------------

    task automatic test_registers();
        logic [31:0] status;
        int misses;

        // Map
        reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h5352_4501, "ID");
        reg_write(REG_ID, 32'h0);
        reg_expect(REG_ID, 32'hFFFF_FFFF, 32'h5352_4501, "ID after a write");
        reg_expect(REG_COMMAND, 32'hFFFF_FFFF, 32'h0, "COMMAND");
        reg_expect(8'h30, 32'hFFFF_FFFF, 32'h0, "unmapped 0x30");
        reg_expect(8'hFC, 32'hFFFF_FFFF, 32'h0, "unmapped 0xFC");
        reg_write(8'h30, 32'hFFFF_FFFF);
        reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
        reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'hF, "IRQ_ENABLE");
        reg_write(REG_IRQ_ENABLE, 32'h0);
        reg_expect(REG_STATUS, 32'h07FF_003F, 32'h0, "STATUS after reset");
        reg_expect(REG_CORRECTED, 32'hFFFF_FFFF, 32'h0, "CORRECTED");
        reg_expect(REG_UNCORRECT, 32'hFFFF_FFFF, 32'h0, "UNCORRECT");

        // Misses while every set waits
        for (int i = 0; i < 5; i++)
            l2.miss_queue.push_back($urandom_range(1023));
        wait_core(40);
        settle();
        read_counter(REG_MISSES, misses);
        if (misses != l2.misses_accepted)
            fail($sformatf("MISSES is %0d for %0d misses", misses, l2.misses_accepted));

        // Ignored command values
        reg_write(REG_COMMAND, 32'h3);
        reg_write(REG_COMMAND, 32'h0);
        wait_fabric(40);
        reg_expect(REG_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS after ignored commands");
        reg_expect(REG_STATUS, 32'h0000_0017, 32'h0, "STATUS after ignored commands");

        // RELEASE with the interrupt masked, then enabled, then cleared
        reg_write(REG_COMMAND, COMMAND_RELEASE);
        wait_fabric(60);
        if (ahb_irq)
            fail("ahb_irq high with IRQ_ENABLE zero");
        reg_expect(REG_IRQ_STATUS, 32'hF, 32'h1, "IRQ_STATUS after RELEASE");
        reg_expect(REG_STATUS, 32'h07FF_003F, {5'd0, 11'd1024, 10'd0, 6'b001000},
                   "STATUS after RELEASE");
        reg_write(REG_IRQ_ENABLE, 32'h1);
        wait_fabric(2);
        if (!ahb_irq)
            fail("ahb_irq low with done set and enabled");
        reg_write(REG_IRQ_STATUS, 32'h1);
        wait_fabric(2);
        if (ahb_irq)
            fail("ahb_irq high after the W1C");
        l2.expect_restored = 1;
        for (int i = 0; i < 6; i++)
            l2.miss_queue.push_back($urandom_range(1023));
        wait_core(40);
        l2.expect_restored = 0;

        // COMMAND while one is crossing, then rejected during the save
        load_case("light");
        agent.begin_save();
        reg_write(REG_IRQ_ENABLE, 32'h0);
        reg_write(REG_COMMAND, COMMAND_SAVE);
        reg_write(REG_COMMAND, COMMAND_RESTORE);
        if (ahb.last_waits == 0)
            fail("COMMAND during pending completed without wait states");
        wait_fabric(20);
        reg_expect(REG_IRQ_STATUS, 32'hF, 32'h4, "IRQ_STATUS.rejected during the save");
        reg_write(REG_IRQ_STATUS, 32'h4);
        reg_write(REG_COMMAND, COMMAND_RELEASE);
        wait_fabric(20);
        reg_expect(REG_IRQ_STATUS, 32'hF, 32'h4, "IRQ_STATUS.rejected for RELEASE in the save");
        reg_write(REG_IRQ_STATUS, 32'h4);
        reg_write(REG_IRQ_ENABLE, 32'h1);
        wait_done(60000);
        check_save(1);
        // The earlier RELEASE made every set restored; neither the save nor
        // the rejected RELEASE changes the set map.
        reg_expect(REG_STATUS, 32'h0000_0008, 32'h8, "STATUS.all_restored after a save and a rejected RELEASE");
        reg_expect(REG_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS after clearing");
    endtask

    // ----------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------

    initial begin
        errors = 0;
        cycle = 0;
        judge = 0;
        reset_reached = 0;
        edges_since_assert = 0;
        edges_since_release = 0;
        rst_core_n = 1'b0;
        rst_fabric_n = 1'b0;
        #0.01;
        agent.load_columns("tests/cases/hsiao.hex");
        check_hsiao_samples();
        $display("test %s, seed %0d, period %0.3f ns, lanes %0d", test, seed, period_ns, LANES);
        power_on();

        case (test)
            "workload":      test_workload();
            "sparse":        test_sparse();
            "backpressure":  test_backpressure();
            "random":        test_random();
            "promotion":     test_promotion();
            "core_reset":    test_core_reset();
            "reset_edges":   test_reset_edges();
            "fabric_reset":  test_fabric_reset();
            "reset_length":  test_reset_length();
            "ecc":           test_ecc();
            "registers": begin
                test_registers();
                test_status_with_event();
            end
            "restore_again": test_restore_again();
            default:         fail({"unknown test ", test});
        endcase

        wait_core(20);
        finish_run();
    end

endmodule
