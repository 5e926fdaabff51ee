// ----------------------------------------------------------------
// iguana_sre.sv    Cache and TLB save-and-restore engine top
// ----------------------------------------------------------------

module iguana_sre (
    // West array port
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

    // West side band
    input  logic         west_miss_valid,
    output logic         west_miss_ready,
    input  logic [9:0]   west_miss_set,
    output logic         west_miss_answer_valid,
    output logic         west_miss_answer_restored,

    // East stream
    output logic         east_tx_valid,
    input  logic         east_tx_ready,
    output logic [287:0] east_tx_data,
    output logic [2:0]   east_tx_kind,
    output logic [15:0]  east_tx_address,
    output logic [7:0]   east_tx_tag,
    output logic [1:0]   east_tx_state,
    input  logic         east_rx_valid,
    output logic         east_rx_ready,
    input  logic [287:0] east_rx_data,
    input  logic [2:0]   east_rx_kind,
    input  logic [15:0]  east_rx_address,
    input  logic [7:0]   east_rx_tag,
    input  logic [1:0]   east_rx_state,

    // AHB-Lite
    input  logic         ahb_hsel,
    input  logic [7:0]   ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic         ahb_irq,

    // Clocks, resets and scan
    input  logic         clk_core,
    input  logic         clk_fabric,
    input  logic         rst_core_n,
    // verilator lint_off SYNCASYNCNET
    input  logic         rst_fabric_n,
    // verilator lint_on SYNCASYNCNET
    input  logic         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]   scan_out
);

    localparam logic [1:0] CLASS_IMAGE    = 2'd0;
    localparam logic [1:0] CLASS_LINE     = 2'd1;
    localparam logic [1:0] CLASS_READBACK = 2'd2;

    // Chains are stitched in the layout.
    assign scan_out = '0;

    // ------------------------------------------------------------
    // Resets and clock gates
    // ------------------------------------------------------------

    logic reset;
    logic reset_ready;
    logic save_active;
    logic image_active;
    logic clk_compactor;
    logic clk_expander;
    logic clk_ring;

    sre_reset_sync u_core_reset (
        .clk         (clk_core),
        .reset_n_in  (rst_core_n),
        .reset       (reset),
        .reset_ready (reset_ready)
    );

    sre_clock_gate u_compactor_gate (
        .clk         (clk_core),
        .enable      (save_active | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_compactor)
    );

    sre_clock_gate u_expander_gate (
        .clk         (clk_core),
        .enable      (image_active | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_expander)
    );

    sre_clock_gate u_ring_gate (
        .clk         (clk_core),
        .enable      (save_active | image_active | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_ring)
    );

    // ------------------------------------------------------------
    // Fabric side and command crossing
    // ------------------------------------------------------------

    logic         fabric_command_valid;
    logic [2:0]   fabric_command;
    logic         fabric_command_pending;
    logic [127:0] fabric_status;
    logic         fabric_event_done;
    logic         fabric_event_ecc_error;
    logic         fabric_event_rejected;
    logic         fabric_event_core_reset;
    logic         command_valid;
    logic [2:0]   command;
    logic [127:0] core_status;
    logic         event_done;
    logic         event_ecc_error;
    logic         event_rejected;
    logic         walk_event_done;
    logic         walk_event_rejected;
    logic         port_ecc_error;
    logic         port_ecc_error_counted;

    sre_ahb_regs u_ahb_regs (
        .clk_fabric       (clk_fabric),
        .rst_fabric_n     (rst_fabric_n),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (ahb_hsize),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hready),
        .ahb_hrdata       (ahb_hrdata),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hresp        (ahb_hresp),
        .ahb_irq          (ahb_irq),
        .command_valid    (fabric_command_valid),
        .command          (fabric_command),
        .command_pending  (fabric_command_pending),
        .status           (fabric_status),
        .event_done       (fabric_event_done),
        .event_ecc_error  (fabric_event_ecc_error),
        .event_rejected   (fabric_event_rejected),
        .event_core_reset (fabric_event_core_reset)
    );

    sre_handshake u_handshake (
        .clk_fabric              (clk_fabric),
        .rst_fabric_n            (rst_fabric_n),
        .clk_core                (clk_core),
        .rst_core_n              (rst_core_n),
        .core_reset              (reset),
        .fabric_command_valid    (fabric_command_valid),
        .fabric_command          (fabric_command),
        .fabric_command_pending  (fabric_command_pending),
        .fabric_status           (fabric_status),
        .fabric_event_done       (fabric_event_done),
        .fabric_event_ecc_error  (fabric_event_ecc_error),
        .fabric_event_rejected   (fabric_event_rejected),
        .fabric_event_core_reset (fabric_event_core_reset),
        .core_command_valid      (command_valid),
        .core_command            (command),
        .core_status             (core_status),
        .core_event_done         (event_done),
        .core_event_ecc_error    (event_ecc_error),
        .core_event_rejected     (event_rejected)
    );

    // ------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------

    // Walk and status
    logic [2:0]   phase;
    logic         image_error;
    logic [15:0]  save_words;
    logic [15:0]  dirty_lines;
    logic [15:0]  refills;
    logic [15:0]  corrected_total;
    logic [15:0]  uncorrectable_total;
    logic         image_write_enable;
    logic         ring_clear;
    logic         expander_start;
    logic         stream_start;

    // West requests and read head
    logic         walk_valid;
    logic         walk_ready;
    logic         walk_write;
    logic [1:0]   walk_array;
    logic [13:0]  walk_index;
    logic [1:0]   walk_class;
    logic [3:0]   walk_entry;
    logic         read_credit;
    logic         read_idle;
    logic         request_idle;
    logic         channel_ready;
    logic         head_valid;
    logic [1:0]   head_class;
    logic [1:0]   head_array;
    logic [13:0]  head_index;
    logic [3:0]   head_entry;
    logic [511:0] head_beat;
    logic [31:0]  head_states;
    logic         image_take;
    logic         line_take;
    logic         readback_take;
    logic         tag_taken;
    logic         miss_valid;
    logic [9:0]   miss_set;
    logic         answer_valid;
    logic         answer_restored;

    // Compactor, ring and expander
    logic         compactor_in_valid;
    logic         compactor_in_ready;
    logic         compactor_out_valid;
    logic         compactor_out_ready;
    logic [255:0] compactor_out_word;
    logic         compactor_busy;
    logic         compactor_unit_busy;
    logic         ring_in_valid;
    logic         ring_in_ready;
    logic [255:0] ring_in_word;
    logic         ring_out_valid;
    logic         ring_out_ready;
    logic [255:0] ring_out_word;
    logic         ring_empty;
    logic         expander_in_valid;
    logic         expander_in_ready;
    logic         expander_out_valid;
    logic         expander_out_ready;
    logic [511:0] expander_out_beat;
    logic [1:0]   expander_out_array;
    logic [9:0]   expander_out_index;
    logic         expander_done;
    // verilator lint_off UNUSEDSIGNAL
    logic         expander_busy;
    // verilator lint_on UNUSEDSIGNAL
    logic         image_write_valid;
    logic         image_write_ready;

    // Line buffer
    logic         line_space;
    logic         line_reserve;
    logic         line_idle;
    logic         line_beat_valid;
    logic         line_beat_ready;
    logic         record_write;
    logic [5:0]   record_write_slot;
    logic [13:0]  record_write_value;
    logic         record_read;
    logic [5:0]   record_read_slot;
    logic [13:0]  record_read_value;
    logic         line_word_valid;
    logic         line_word_ready;
    logic [255:0] line_word_data;
    logic [15:0]  line_word_address;
    logic         buffer_write;
    logic         buffer_read;
    logic         buffer_half;
    logic [5:0]   buffer_slot;
    logic [255:0] buffer_write_data;
    logic [255:0] buffer_read_data;

    // East port
    logic         east_image_valid;
    logic         east_image_ready;
    logic         control_valid;
    logic         control_ready;
    logic [2:0]   control_kind;
    logic         sent_valid;
    logic [2:0]   sent_kind;
    logic         accept_image;
    logic         accept_image_end;
    logic         accept_refill;
    logic         accept_flush_ack;
    logic         rx_image_valid;
    logic         rx_image_ready;
    logic [255:0] rx_image_word;
    logic         rx_refill_valid;
    logic         rx_refill_ready;
    logic [255:0] rx_refill_word;
    logic [7:0]   rx_refill_tag;
    logic         rx_refill_half;
    logic [1:0]   rx_refill_state;
    logic         rx_refill_uncorrectable;
    logic         image_end_event;
    logic         flush_ack_event;
    logic         image_error_event;
    logic [2:0]   corrected_words;
    logic [2:0]   uncorrectable_words;

    // Scoreboard and refill
    logic         restore_start;
    logic         release_all;
    logic         check_valid;
    logic [9:0]   check_set;
    logic         check_done;
    logic         check_issued;
    logic         mark_valid;
    logic [9:0]   mark_set;
    logic         queue_valid;
    logic [9:0]   queue_set;
    logic         queue_pop;
    logic [10:0]  restored_count;
    logic         all_restored;
    logic [15:0]  misses;
    logic [15:0]  promotions;
    logic [1:0]   restored_valid;
    logic [1:0][9:0] restored_set;
    logic         entry_available;
    logic [3:0]   entry_index;
    logic         entry_alloc;
    logic [9:0]   entry_alloc_set;
    logic         readback_valid;
    logic         readback_ready;
    logic         request_valid;
    logic         request_ready;
    logic [7:0]   request_tag;
    logic [15:0]  request_address;
    logic [1:0]   request_state;
    logic         refill_channel_ready;
    logic         refill_write_valid;
    logic [13:0]  refill_write_index;
    logic [1:0]   refill_write_state;
    logic [511:0] refill_write_data;
    logic [3:0]   refill_write_entry;
    logic [5:0]   refill_write_slot;
    logic         refill_accept_valid;
    logic [3:0]   refill_accept_entry;
    logic [5:0]   refill_accept_slot;

    // ------------------------------------------------------------
    // West port
    // ------------------------------------------------------------

    sre_west_port #(
        .READ_CREDITS (6)
    ) u_west_port (
        .clk                       (clk_core),
        .reset                     (reset),
        .reset_ready               (reset_ready),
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
        .walk_valid                (walk_valid),
        .walk_ready                (walk_ready),
        .walk_write                (walk_write),
        .walk_array                (walk_array),
        .walk_index                (walk_index),
        .walk_class                (walk_class),
        .walk_entry                (walk_entry),
        .read_credit               (read_credit),
        .read_idle                 (read_idle),
        .request_idle              (request_idle),
        .image_valid               (image_write_valid),
        .image_ready               (image_write_ready),
        .image_array               (expander_out_array),
        .image_index               (expander_out_index),
        .image_beat                (expander_out_beat),
        .refill_valid              (refill_write_valid),
        .refill_index              (refill_write_index),
        .refill_state              (refill_write_state),
        .refill_data               (refill_write_data),
        .refill_entry              (refill_write_entry),
        .refill_slot               (refill_write_slot),
        .channel_ready             (channel_ready),
        .refill_accept_valid       (refill_accept_valid),
        .refill_accept_entry       (refill_accept_entry),
        .refill_accept_slot        (refill_accept_slot),
        .head_valid                (head_valid),
        .head_class                (head_class),
        .head_array                (head_array),
        .head_index                (head_index),
        .head_entry                (head_entry),
        .head_beat                 (head_beat),
        .head_states               (head_states),
        .image_take                (image_take),
        .line_take                 (line_take),
        .readback_take             (readback_take),
        .miss_valid                (miss_valid),
        .miss_set                  (miss_set),
        .answer_valid              (answer_valid),
        .answer_restored           (answer_restored)
    );

    // Read head routing
    assign compactor_in_valid = head_valid & (head_class == CLASS_IMAGE) & save_active;
    assign image_take         = compactor_in_valid & compactor_in_ready;
    assign tag_taken          = image_take & (head_array == 2'd0);
    assign line_beat_valid    = head_valid & (head_class == CLASS_LINE);
    assign line_take          = line_beat_valid & line_beat_ready;
    assign readback_valid     = head_valid & (head_class == CLASS_READBACK);
    assign readback_take      = readback_valid & readback_ready;

    // ------------------------------------------------------------
    // Walk
    // ------------------------------------------------------------

    sre_walk u_walk (
        .clk                 (clk_core),
        .reset               (reset),
        .command_valid       (command_valid),
        .command             (command),
        .event_done          (walk_event_done),
        .event_rejected      (walk_event_rejected),
        .phase               (phase),
        .image_error         (image_error),
        .save_words          (save_words),
        .dirty_lines         (dirty_lines),
        .refills             (refills),
        .corrected_total     (corrected_total),
        .uncorrectable_total (uncorrectable_total),
        .save_active         (save_active),
        .image_active        (image_active),
        .image_write_enable  (image_write_enable),
        .ring_clear          (ring_clear),
        .expander_start      (expander_start),
        .stream_start        (stream_start),
        .west_valid          (walk_valid),
        .west_ready          (walk_ready),
        .west_write          (walk_write),
        .west_array          (walk_array),
        .west_index          (walk_index),
        .west_class          (walk_class),
        .west_entry          (walk_entry),
        .read_credit         (read_credit),
        .read_idle           (read_idle),
        .request_idle        (request_idle),
        .tag_taken           (tag_taken),
        .tag_set             (head_index[9:0]),
        .tag_states          (head_states),
        .line_space          (line_space),
        .line_reserve        (line_reserve),
        .line_idle           (line_idle),
        .compactor_busy      (compactor_busy),
        .compactor_out_valid (compactor_out_valid),
        .ring_empty          (ring_empty),
        .ring_out_valid      (ring_out_valid),
        .expander_done       (expander_done),
        .expander_out_valid  (expander_out_valid),
        .control_valid       (control_valid),
        .control_ready       (control_ready),
        .control_kind        (control_kind),
        .sent_valid          (sent_valid),
        .sent_kind           (sent_kind),
        .image_sent          (east_image_ready),
        .line_sent           (line_word_ready),
        .accept_image        (accept_image),
        .accept_image_end    (accept_image_end),
        .accept_refill       (accept_refill),
        .accept_flush_ack    (accept_flush_ack),
        .image_end_event     (image_end_event),
        .flush_ack_event     (flush_ack_event),
        .image_error_event   (image_error_event),
        .corrected_words     (corrected_words),
        .uncorrectable_words (uncorrectable_words),
        .restore_start       (restore_start),
        .release_all         (release_all),
        .check_valid         (check_valid),
        .check_set           (check_set),
        .check_done          (check_done),
        .check_issued        (check_issued),
        .mark_valid          (mark_valid),
        .mark_set            (mark_set),
        .queue_valid         (queue_valid),
        .queue_set           (queue_set),
        .queue_pop           (queue_pop),
        .all_restored        (all_restored),
        .entry_available     (entry_available),
        .entry_index         (entry_index),
        .entry_alloc         (entry_alloc),
        .entry_alloc_set     (entry_alloc_set),
        .refill_issued       (request_ready)
    );

    // ------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------

    sre_scoreboard u_scoreboard (
        .clk             (clk_core),
        .reset           (reset),
        .restore_start   (restore_start),
        .release_all     (release_all),
        .miss_valid      (miss_valid),
        .miss_set        (miss_set),
        .answer_valid    (answer_valid),
        .answer_restored (answer_restored),
        .check_valid     (check_valid),
        .check_set       (check_set),
        .check_done      (check_done),
        .check_issued    (check_issued),
        .mark_valid      (mark_valid),
        .mark_set        (mark_set),
        .restored_valid  (restored_valid),
        .restored_set    (restored_set),
        .queue_valid     (queue_valid),
        .queue_set       (queue_set),
        .queue_pop       (queue_pop),
        .restored_count  (restored_count),
        .all_restored    (all_restored),
        .misses          (misses),
        .promotions      (promotions)
    );

    // ------------------------------------------------------------
    // Image datapath
    // ------------------------------------------------------------

    // The intake register cuts the compactor's ready, which is decoded from
    // its packer state, off the west read queue and the dirty-line path.
    logic         intake_valid;
    logic         intake_ready;
    logic [511:0] intake_beat;
    logic [1:0]   intake_array;

    sre_skid_buffer #(
        .WIDTH (514)
    ) u_intake (
        .clk       (clk_core),
        .reset     (reset),
        .in_valid  (compactor_in_valid),
        .in_ready  (compactor_in_ready),
        .in_data   ({head_array, head_beat}),
        .out_valid (intake_valid),
        .out_ready (intake_ready),
        .out_data  ({intake_array, intake_beat})
    );

    sre_compactor u_compactor (
        .clk       (clk_compactor),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (intake_valid),
        .in_ready  (intake_ready),
        .in_beat   (intake_beat),
        .in_array  (intake_array),
        .out_valid (compactor_out_valid),
        .out_ready (compactor_out_ready),
        .out_word  (compactor_out_word),
        .busy      (compactor_unit_busy)
    );

    assign compactor_busy = compactor_unit_busy | intake_valid;

    // The ring is shared: compactor to east on save, east to expander on
    // restore.
    assign ring_in_valid       = save_active ? compactor_out_valid : rx_image_valid;
    assign ring_in_word        = save_active ? compactor_out_word : rx_image_word;
    assign compactor_out_ready = save_active & ring_in_ready;
    assign rx_image_ready      = !save_active & ring_in_ready;
    assign east_image_valid    = save_active & ring_out_valid;
    assign expander_in_valid   = !save_active & ring_out_valid;
    assign ring_out_ready      = save_active ? east_image_ready : expander_in_ready;

    sre_ring u_ring (
        .clk       (clk_ring),
        .reset     (reset),
        .scan_en   (scan_en),
        .clear     (ring_clear),
        .in_valid  (ring_in_valid),
        .in_ready  (ring_in_ready),
        .in_word   (ring_in_word),
        .out_valid (ring_out_valid),
        .out_ready (ring_out_ready),
        .out_word  (ring_out_word),
        .empty     (ring_empty)
    );

    sre_expander u_expander (
        .clk       (clk_expander),
        .reset     (reset),
        .scan_en   (scan_en),
        .start     (expander_start),
        .in_valid  (expander_in_valid),
        .in_ready  (expander_in_ready),
        .in_word   (ring_out_word),
        .out_valid (expander_out_valid),
        .out_ready (expander_out_ready),
        .out_beat  (expander_out_beat),
        .out_array (expander_out_array),
        .out_index (expander_out_index),
        .done      (expander_done),
        .busy      (expander_busy)
    );

    // After an uncorrectable image word the expander output is drained
    // and dropped instead of written.
    assign image_write_valid  = expander_out_valid & image_write_enable;
    assign refill_channel_ready = channel_ready & !image_write_valid & !walk_valid;
    assign expander_out_ready = image_write_enable ? image_write_ready : 1'b1;

    // ------------------------------------------------------------
    // Line buffer and refill
    // ------------------------------------------------------------

    sre_line_buffer u_line_buffer (
        .clk                (clk_core),
        .reset              (reset),
        .line_space         (line_space),
        .line_reserve       (line_reserve),
        .idle               (line_idle),
        .beat_valid         (line_beat_valid),
        .beat_ready         (line_beat_ready),
        .beat_data          (head_beat),
        .beat_line          (head_index),
        .record_write       (record_write),
        .record_write_slot  (record_write_slot),
        .record_write_value (record_write_value),
        .record_read        (record_read),
        .record_read_slot   (record_read_slot),
        .record_read_value  (record_read_value),
        .word_valid         (line_word_valid),
        .word_ready         (line_word_ready),
        .word_data          (line_word_data),
        .word_address       (line_word_address),
        .refill_write       (buffer_write),
        .refill_read        (buffer_read),
        .refill_half        (buffer_half),
        .refill_slot        (buffer_slot),
        .refill_write_data  (buffer_write_data),
        .refill_read_data   (buffer_read_data)
    );

    sre_refill u_refill (
        .clk                (clk_core),
        .reset              (reset),
        .entry_available    (entry_available),
        .entry_index        (entry_index),
        .entry_alloc        (entry_alloc),
        .entry_alloc_set    (entry_alloc_set),
        .readback_valid     (readback_valid),
        .readback_ready     (readback_ready),
        .readback_set       (head_index[9:0]),
        .readback_entry     (head_entry),
        .readback_states    (head_states),
        .request_valid      (request_valid),
        .request_ready      (request_ready),
        .request_tag        (request_tag),
        .request_address    (request_address),
        .request_state      (request_state),
        .data_valid         (rx_refill_valid),
        .data_ready         (rx_refill_ready),
        .data_word          (rx_refill_word),
        .data_tag           (rx_refill_tag),
        .data_half          (rx_refill_half),
        .data_state         (rx_refill_state),
        .data_uncorrectable (rx_refill_uncorrectable),
        .buffer_write       (buffer_write),
        .buffer_read        (buffer_read),
        .buffer_half        (buffer_half),
        .buffer_slot        (buffer_slot),
        .buffer_write_data  (buffer_write_data),
        .buffer_read_data   (buffer_read_data),
        .channel_ready      (refill_channel_ready),
        .write_valid        (refill_write_valid),
        .write_index        (refill_write_index),
        .write_state        (refill_write_state),
        .write_data         (refill_write_data),
        .write_entry        (refill_write_entry),
        .write_slot         (refill_write_slot),
        .accept_valid       (refill_accept_valid),
        .accept_entry       (refill_accept_entry),
        .accept_slot        (refill_accept_slot),
        .restored_valid     (restored_valid),
        .restored_set       (restored_set),
        .record_write       (record_write),
        .record_write_slot  (record_write_slot),
        .record_write_value (record_write_value),
        .record_read        (record_read),
        .record_read_slot   (record_read_slot),
        .record_read_value  (record_read_value)
    );

    // ------------------------------------------------------------
    // East port
    // ------------------------------------------------------------

    sre_east_port u_east_port (
        .clk                     (clk_core),
        .reset                   (reset),
        .reset_ready             (reset_ready),
        .east_tx_valid           (east_tx_valid),
        .east_tx_ready           (east_tx_ready),
        .east_tx_data            (east_tx_data),
        .east_tx_kind            (east_tx_kind),
        .east_tx_address         (east_tx_address),
        .east_tx_tag             (east_tx_tag),
        .east_tx_state           (east_tx_state),
        .east_rx_valid           (east_rx_valid),
        .east_rx_ready           (east_rx_ready),
        .east_rx_data            (east_rx_data),
        .east_rx_kind            (east_rx_kind),
        .east_rx_address         (east_rx_address),
        .east_rx_tag             (east_rx_tag),
        .east_rx_state           (east_rx_state),
        .stream_start            (stream_start),
        .image_valid             (east_image_valid),
        .image_ready             (east_image_ready),
        .image_word              (ring_out_word),
        .line_valid              (line_word_valid),
        .line_ready              (line_word_ready),
        .line_word               (line_word_data),
        .line_address            (line_word_address),
        .refill_valid            (request_valid),
        .refill_ready            (request_ready),
        .refill_tag              (request_tag),
        .refill_address          (request_address),
        .refill_state            (request_state),
        .control_valid           (control_valid),
        .control_ready           (control_ready),
        .control_kind            (control_kind),
        .sent_valid              (sent_valid),
        .sent_kind               (sent_kind),
        .accept_image            (accept_image),
        .accept_image_end        (accept_image_end),
        .accept_refill           (accept_refill),
        .accept_flush_ack        (accept_flush_ack),
        .rx_image_valid          (rx_image_valid),
        .rx_image_ready          (rx_image_ready),
        .rx_image_word           (rx_image_word),
        .rx_refill_valid         (rx_refill_valid),
        .rx_refill_ready         (rx_refill_ready),
        .rx_refill_word          (rx_refill_word),
        .rx_refill_tag           (rx_refill_tag),
        .rx_refill_half          (rx_refill_half),
        .rx_refill_state         (rx_refill_state),
        .rx_refill_uncorrectable (rx_refill_uncorrectable),
        .image_end_event         (image_end_event),
        .flush_ack_event         (flush_ack_event),
        .image_error_event       (image_error_event),
        .ecc_error_event         (port_ecc_error),
        .corrected_words         (corrected_words),
        .uncorrectable_words     (uncorrectable_words)
    );

    // ------------------------------------------------------------
    // Status
    // ------------------------------------------------------------

    // The status copy is registered once here, because the counters sit
    // deep behind the walk and the handshake's hold register loads it.
    always_ff @(posedge clk_core) begin
        core_status <= {promotions, misses, uncorrectable_total, corrected_total, refills,
                        dirty_lines, save_words, restored_count, image_error, all_restored, phase};
    end

    // Each event reaches the handshake in the cycle in which core_status
    // first shows its effect, so that the copy that carries an event also
    // shows it. The walk raises done and rejected at the edge that changes
    // the phase and the restored count, one edge ahead of core_status. The
    // port raises ecc_error at the edge that loads the word counts; the
    // UNCORRECT total follows one edge later and core_status one more.
    always_ff @(posedge clk_core) begin
        if (reset) begin
            event_done             <= 1'b0;
            event_rejected         <= 1'b0;
            port_ecc_error_counted <= 1'b0;
            event_ecc_error        <= 1'b0;
        end else begin
            event_done             <= walk_event_done;
            event_rejected         <= walk_event_rejected;
            port_ecc_error_counted <= port_ecc_error;
            event_ecc_error        <= port_ecc_error_counted;
        end
    end

endmodule
