// ----------------------------------------------------------------
// sre_expander.sv    Token expansion into image beats
// ----------------------------------------------------------------

module sre_expander (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         start,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_word,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_beat,
  output logic [1:0]   out_array,
  output logic [9:0]   out_index,
  output logic         done,
  output logic         busy
);

  localparam int LANES       = 16;
  localparam int WORD_LANES  = 8;
  localparam int QUEUE_DEPTH = 2;

  localparam logic [1:0] ARRAY_TAG         = 2'd0;
  localparam logic [1:0] ARRAY_REPLACEMENT = 2'd1;
  localparam logic [1:0] ARRAY_TLB         = 2'd2;

  localparam logic [10:0] LAST_TAG_BEAT         = 11'd1023;
  localparam logic [10:0] LAST_REPLACEMENT_BEAT = 11'd1055;
  localparam logic [10:0] LAST_TLB_BEAT         = 11'd1311;
  localparam logic [10:0] TOTAL_BEATS           = 11'd1312;

  logic accept;
  logic advance;

  assign accept = in_valid & in_ready;

  // ----------------------------------------------------------------
  // Stage 0: token weights for tag and TLB words
  // ----------------------------------------------------------------

  logic [WORD_LANES-1:0][31:0] lane;
  logic [WORD_LANES-1:0][4:0]  tag_weight;
  logic [WORD_LANES-1:0][4:0]  tlb_weight;
  logic [WORD_LANES-1:0]       tag_data;
  logic [WORD_LANES-1:0]       tlb_data;
  logic [5:0]                  tag_total;
  logic [5:0]                  tlb_total;

  assign lane = in_word;

  // Bits 4:0 hold the run length of a run token and are zero in a padding lane
  for (genvar j = 0; j < WORD_LANES; j++) begin : g_tag_weight
    assign tag_data[j]   = lane[j][31:30] != 2'b00;
    assign tag_weight[j] = tag_data[j] ? 5'd1 : lane[j][4:0];
  end

  for (genvar j = 0; j < WORD_LANES; j += 2) begin : g_tlb_weight
    assign tlb_data[j]     = lane[j+1][31];
    assign tlb_data[j+1]   = lane[j+1][31];
    assign tlb_weight[j]   = tlb_data[j] ? 5'd1 : lane[j][4:0];
    assign tlb_weight[j+1] = tlb_data[j] ? 5'd1 : 5'd0;
  end

  sre_sum_tree #(
    .COUNT       (WORD_LANES),
    .VALUE_WIDTH (5),
    .SUM_WIDTH   (6)
  ) u_tag_total (
    .values (tag_weight),
    .total  (tag_total)
  );

  sre_sum_tree #(
    .COUNT       (WORD_LANES),
    .VALUE_WIDTH (5),
    .SUM_WIDTH   (6)
  ) u_tlb_total (
    .values (tlb_weight),
    .total  (tlb_total)
  );

  // Stage 1 registers
  logic                        stage1_valid;
  logic [WORD_LANES-1:0][31:0] stage1_word;
  logic [WORD_LANES-1:0][4:0]  stage1_tag_weight;
  logic [WORD_LANES-1:0][4:0]  stage1_tlb_weight;
  logic [WORD_LANES-1:0]       stage1_tag_data;
  logic [WORD_LANES-1:0]       stage1_tlb_data;
  logic [5:0]                  stage1_tag_total;
  logic [5:0]                  stage1_tlb_total;
  logic                        stage1_clk;

  sre_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (accept | reset),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_word       <= in_word;
    stage1_tag_weight <= tag_weight;
    stage1_tlb_weight <= tlb_weight;
    stage1_tag_data   <= tag_data;
    stage1_tlb_data   <= tlb_data;
    stage1_tag_total  <= tag_total;
    stage1_tlb_total  <= tlb_total;
  end

  // The expander clock stops with the image phase, so a scrubbed image can
  // leave beats in the stages and the output queue. Start drops them.
  always_ff @(posedge clk) begin
    if (reset || start) begin
      stage1_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= accept;
    end
  end

  // ----------------------------------------------------------------
  // Stage 1: beat accounting and token offsets
  // ----------------------------------------------------------------

  logic [1:0]                 mode;
  logic [3:0]                 fill;
  logic [10:0]                beat_count;
  logic                       at_array_end;
  logic                       before_array_end;
  logic [9:0]                 array_base_index;
  logic [WORD_LANES-1:0][4:0] weight;
  logic [WORD_LANES-1:0]      data_lane;
  logic [5:0]                 weight_total;
  logic [6:0]                 fill_sum;
  logic [1:0]                 completed;
  logic [10:0]                next_beat_count;
  logic [1:0]                 next_mode;
  logic [WORD_LANES-1:0][5:0] offset;

  always_comb begin
    case (mode)
      ARRAY_TAG: begin
        weight       = stage1_tag_weight;
        data_lane    = stage1_tag_data;
        weight_total = stage1_tag_total;
      end
      ARRAY_TLB: begin
        weight       = stage1_tlb_weight;
        data_lane    = stage1_tlb_data;
        weight_total = stage1_tlb_total;
      end
      ARRAY_REPLACEMENT: begin
        weight       = {WORD_LANES{5'd1}};
        data_lane    = '1;
        weight_total = 6'(WORD_LANES);
      end
      default: begin
        weight       = '0;
        data_lane    = '0;
        weight_total = '0;
      end
    endcase
  end

  // Either beat completed by a word can be the last of its array
  always_comb begin
    fill_sum        = 7'(fill) + 7'(weight_total);
    completed       = '0;
    if (stage1_valid && fill_sum >= 7'd32) begin
      completed = 2'd2;
    end else if (stage1_valid && fill_sum >= 7'd16) begin
      completed = 2'd1;
    end
    next_beat_count = beat_count + 11'(completed);
    next_mode       = mode;
    if ((completed != 2'd0 && at_array_end) || (completed == 2'd2 && before_array_end)) begin
      next_mode = mode + 2'd1;
    end
  end

  sre_prefix_count #(
    .COUNT       (WORD_LANES),
    .VALUE_WIDTH (5),
    .SUM_WIDTH   (6)
  ) u_offset (
    .values (weight),
    .sums   (offset)
  );

  always_comb begin
    case (mode)
      ARRAY_REPLACEMENT: array_base_index = 10'(11'd1024);
      ARRAY_TLB:         array_base_index = 10'(11'd1056);
      default:           array_base_index = 10'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      mode         <= ARRAY_TAG;
      fill         <= '0;
      beat_count   <= '0;
      at_array_end     <= 1'b0;
      before_array_end <= 1'b0;
    end else if (advance && stage1_valid) begin
      mode             <= next_mode;
      fill             <= fill_sum[3:0];
      beat_count       <= next_beat_count;
      at_array_end     <= (next_beat_count == LAST_TAG_BEAT)
                        | (next_beat_count == LAST_REPLACEMENT_BEAT)
                        | (next_beat_count == LAST_TLB_BEAT);
      before_array_end <= (next_beat_count == LAST_TAG_BEAT - 11'd1)
                        | (next_beat_count == LAST_REPLACEMENT_BEAT - 11'd1)
                        | (next_beat_count == LAST_TLB_BEAT - 11'd1);
    end
  end

  // Stage 2 registers
  logic                        stage2_valid;
  logic [1:0]                  stage2_completed;
  logic [3:0]                  stage2_fill;
  logic [1:0]                  stage2_array;
  logic [9:0]                  stage2_index;
  logic [WORD_LANES-1:0][31:0] stage2_word;
  logic [WORD_LANES-1:0][5:0]  stage2_offset;
  logic [WORD_LANES-1:0]       stage2_data;
  logic                        stage2_clk;

  sre_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      ((advance & stage1_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_fill   <= fill;
    stage2_array  <= mode;
    stage2_index  <= beat_count[9:0] - array_base_index;
    stage2_word   <= stage1_word;
    stage2_offset <= offset;
    stage2_data   <= data_lane;
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      stage2_valid     <= 1'b0;
      stage2_completed <= '0;
    end else if (advance) begin
      stage2_valid     <= stage1_valid;
      stage2_completed <= completed;
    end
  end

  // ----------------------------------------------------------------
  // Stage 2: beat positions and lane selects
  // ----------------------------------------------------------------

  logic [WORD_LANES-1:0][5:0]        position;
  logic [LANES-1:0][WORD_LANES-1:0] select_first;
  logic [LANES-1:0][WORD_LANES-1:0] select_second;

  for (genvar j = 0; j < WORD_LANES; j++) begin : g_position
    assign position[j] = 6'(stage2_fill) + stage2_offset[j];

    for (genvar p = 0; p < LANES; p++) begin : g_select
      assign select_first[p][j]  = stage2_data[j] & (position[j] == 6'(p));
      assign select_second[p][j] = stage2_data[j] & (position[j] == 6'(p + LANES));
    end
  end

  // Stage 3 registers
  logic                        stage3_valid;
  logic [1:0]                  stage3_completed;
  logic [1:0]                  stage3_array;
  logic [9:0]                  stage3_index;
  logic [WORD_LANES-1:0][31:0] stage3_word;
  logic [LANES-1:0][WORD_LANES-1:0] stage3_select_first;
  logic [LANES-1:0][WORD_LANES-1:0] stage3_select_second;
  logic                        stage3_clk;

  sre_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      ((advance & stage2_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_array         <= stage2_array;
    stage3_index         <= stage2_index;
    stage3_word          <= stage2_word;
    stage3_select_first  <= select_first;
    stage3_select_second <= select_second;
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      stage3_valid     <= 1'b0;
      stage3_completed <= '0;
    end else if (advance) begin
      stage3_valid     <= stage2_valid;
      stage3_completed <= stage2_completed;
    end
  end

  // ----------------------------------------------------------------
  // Stage 3: lane gather and beat assembly
  // ----------------------------------------------------------------

  logic [LANES-1:0][31:0] second_lanes;
  logic [LANES-1:0][31:0] partial_beat;
  logic                   partial_holds;
  logic [LANES-1:0][31:0] first_beat;

  for (genvar p = 0; p < LANES; p++) begin : g_gather
    logic [31:0] first_lane;
    logic [31:0] second_lane;

    always_comb begin
      first_lane  = '0;
      second_lane = '0;
      for (int j = 0; j < WORD_LANES; j++) begin
        first_lane  = first_lane | ({32{stage3_select_first[p][j]}} & stage3_word[j]);
        second_lane = second_lane | ({32{stage3_select_second[p][j]}} & stage3_word[j]);
      end
    end

    assign second_lanes[p] = second_lane;
    assign first_beat[p]   = first_lane | (partial_holds ? partial_beat[p] : 32'd0);
  end

  logic partial_clk;

  sre_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      ((advance & stage3_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    if (stage3_completed == 2'd0) begin
      partial_beat <= first_beat;
    end else begin
      partial_beat <= second_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      partial_holds <= 1'b0;
    end else if (advance && stage3_valid) begin
      partial_holds <= stage3_completed != 2'd2;
    end
  end

  // ----------------------------------------------------------------
  // Output queue and intake control
  // ----------------------------------------------------------------

  logic [1:0]          queue_count;
  logic                pop;
  logic                latency_ok;
  logic [2:0]          ahead_stage1;
  logic [2:0]          ahead_stage2;
  logic [2:0]          ahead_stage3;
  logic [2:0]          ahead_queue;
  logic [1:0][523:0]   emit_beat;

  assign emit_beat[0] = {stage3_array, stage3_index, first_beat};
  assign emit_beat[1] = {stage3_array, stage3_index + 10'd1, second_lanes};

  assign pop           = out_valid & out_ready;
  assign advance       = (3'(queue_count) - 3'(pop) + 3'(stage3_completed)) <= 3'(QUEUE_DEPTH);

  // Take a word only if every beat ahead of its first beat can leave in time. The word
  // reaches the queue three cycles later and its first beat must be at out_valid in four.
  assign ahead_stage1 = 3'(completed);
  assign ahead_stage2 = ahead_stage1 + 3'(stage2_completed);
  assign ahead_stage3 = ahead_stage2 + 3'(stage3_completed);
  assign ahead_queue  = ahead_stage3 + 3'(queue_count);
  assign latency_ok   = (ahead_stage1 <= 3'd1) & (ahead_stage2 <= 3'd2)
                      & (ahead_stage3 <= 3'd3) & (ahead_queue <= 3'd4);

  // Include the pop in the room check, although in_ready then follows out_ready. Without
  // it the two-beat queue holds back the word that completes a spanning beat.
  assign in_ready = advance & latency_ok;

  logic [523:0] out_entry;

  sre_output_queue #(
    .WIDTH  (524),
    .DEPTH  (QUEUE_DEPTH),
    .WRITES (2)
  ) u_queue (
    .clk        (clk),
    .reset      (reset),
    .clear      (start),
    .scan_en    (scan_en),
    .push       (advance),
    .push_count (stage3_completed),
    .push_data  (emit_beat),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_entry),
    .count      (queue_count)
  );

  assign out_array = out_entry[523:522];
  assign out_index = out_entry[521:512];
  assign out_beat  = out_entry[511:0];

  // ----------------------------------------------------------------
  // Delivered beats
  // ----------------------------------------------------------------

  logic [10:0] delivered;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      delivered <= '0;
      done      <= 1'b0;
    end else if (pop) begin
      delivered <= delivered + 11'd1;
      done      <= (delivered + 11'd1) == TOTAL_BEATS;
    end
  end

  assign busy = stage1_valid | stage2_valid | stage3_valid | (fill != 4'd0) | (queue_count != 2'd0);

endmodule
