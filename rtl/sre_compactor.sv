// ----------------------------------------------------------------
// sre_compactor.sv    Entry compaction and token packing
// ----------------------------------------------------------------

module sre_compactor (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_beat,
  input  logic [1:0]   in_array,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_word,
  output logic         busy
);

  localparam int LANES       = 16;
  localparam int WORD_LANES  = 8;
  localparam int QUEUE_DEPTH = 4;

  localparam logic [1:0] ARRAY_TAG = 2'd0;
  localparam logic [1:0] ARRAY_TLB = 2'd2;

  logic accept;
  logic advance;

  assign accept = in_valid & in_ready;

  // ----------------------------------------------------------------
  // Stage 0: valid mask, run lengths, tokens
  // ----------------------------------------------------------------

  logic [LANES-1:0]       lane_invalid;
  logic [LANES-1:0]       keep;
  logic [LANES-1:0]       run_end;
  logic [4:0]             run_length [LANES];
  logic [LANES-1:0][31:0] token;
  logic [4:0]             token_count;
  logic [1:0]             last_array;
  logic                   new_array;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      case (in_array)
        ARRAY_TAG: lane_invalid[i] = in_beat[32*i+30 +: 2] == 2'b00;
        ARRAY_TLB: lane_invalid[i] = ~in_beat[64*(i/2)+63];
        default:   lane_invalid[i] = 1'b0;
      endcase
    end
  end

  // TLB odd lanes follow their even partner
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (i == 0 || (in_array == ARRAY_TLB && i == 1)) begin
        keep[i] = 1'b1;
      end else if (in_array == ARRAY_TLB && i % 2 == 1) begin
        keep[i] = ~lane_invalid[i-1] | ~lane_invalid[(i+LANES-2)%LANES];
      end else begin
        keep[i] = ~lane_invalid[i] | ~lane_invalid[i-1];
      end
    end
  end

  // Run lengths from the run ends
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (k == LANES - 1) begin
        run_end[k] = lane_invalid[k];
      end else begin
        run_end[k] = lane_invalid[k] & ~lane_invalid[k+1];
      end
    end

    for (int i = 0; i < LANES; i++) begin
      logic through;
      through       = 1'b1;
      run_length[i] = '0;
      for (int k = 0; k < LANES; k++) begin
        if (k >= i) begin
          through = through & lane_invalid[k];
          if (through && run_end[k]) begin
            run_length[i] = run_length[i] | 5'(k - i + 1);
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (!keep[i]) begin
        token[i] = '0;
      end else if (!lane_invalid[i]) begin
        token[i] = in_beat[32*i +: 32];
      end else if (in_array == ARRAY_TLB && i % 2 == 1) begin
        token[i] = '0;
      end else begin
        token[i] = {27'd0, run_length[i]};
      end
    end
  end

  sre_sum_tree #(
    .COUNT       (LANES),
    .VALUE_WIDTH (1),
    .SUM_WIDTH   (5)
  ) u_token_count (
    .values (keep),
    .total  (token_count)
  );

  assign new_array = in_array != last_array;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_array <= ARRAY_TAG;
    end else if (accept) begin
      last_array <= in_array;
    end
  end

  // Stage 1 registers
  logic                   stage1_valid;
  logic                   stage1_new_array;
  logic [4:0]             stage1_count;
  logic [LANES-1:0]       stage1_keep;
  logic [LANES-1:0][31:0] stage1_token;
  logic                   stage1_clk;

  sre_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (accept | reset),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_new_array <= new_array;
    stage1_count     <= token_count;
    stage1_keep      <= keep;
    stage1_token     <= token;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= accept;
    end
  end

  // ----------------------------------------------------------------
  // Stage 1: drop counts and slot assignment
  // ----------------------------------------------------------------

  logic [LANES-1:0][4:0] drop_sum;
  logic [LANES-1:0][3:0] drop;

  sre_prefix_count #(
    .COUNT       (LANES),
    .VALUE_WIDTH (1),
    .SUM_WIDTH   (5)
  ) u_drop_count (
    .values (~stage1_keep),
    .sums   (drop_sum)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_drop
    assign drop[i] = stage1_keep[i] ? drop_sum[i][3:0] : 4'd0;
  end

  // Packer state, two stages ahead of the word data
  logic [2:0] open_fill;
  logic       join_open;
  logic       close_open;
  logic [2:0] start_lane;
  logic [4:0] end_lane;
  logic       first_done;
  logic       second_done;
  logic       keep_first;
  logic       keep_second;
  logic [2:0] next_fill;
  logic [1:0] emitted;

  always_comb begin
    join_open   = stage1_valid & (open_fill != 3'd0) & ~stage1_new_array
                  & ((5'(open_fill) + stage1_count) <= 5'd16);
    close_open  = (open_fill != 3'd0) & ~join_open;
    start_lane  = join_open ? open_fill : 3'd0;
    end_lane    = 5'(start_lane) + stage1_count;
    first_done  = stage1_valid & (join_open | (end_lane >= 5'd8));
    second_done = stage1_valid & (end_lane == 5'd16);
    keep_second = stage1_valid & (end_lane > 5'd8) & ~second_done;
    keep_first  = stage1_valid & ~first_done;

    if (keep_second) begin
      next_fill = 3'(end_lane - 5'd8);
    end else if (keep_first) begin
      next_fill = 3'(end_lane);
    end else begin
      next_fill = 3'd0;
    end

    emitted = 2'(close_open) + 2'(first_done) + 2'(second_done);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_fill <= '0;
    end else if (advance) begin
      open_fill <= next_fill;
    end
  end

  // Stage 2 registers
  logic                   stage2_valid;
  logic                   stage2_close;
  logic                   stage2_join;
  logic                   stage2_keep_first;
  logic                   stage2_keep_second;
  logic [1:0]             stage2_emitted;
  logic [2:0]             stage2_start;
  logic [LANES-1:0][3:0]  stage2_drop;
  logic [LANES-1:0][31:0] stage2_token;
  logic                   stage2_clk;

  sre_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      ((advance & stage1_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_drop  <= drop;
    stage2_token <= stage1_token;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid       <= 1'b0;
      stage2_close       <= 1'b0;
      stage2_join        <= 1'b0;
      stage2_keep_first  <= 1'b0;
      stage2_keep_second <= 1'b0;
      stage2_emitted     <= '0;
      stage2_start       <= '0;
    end else if (advance) begin
      stage2_valid       <= stage1_valid;
      stage2_close       <= close_open;
      stage2_join        <= join_open;
      stage2_keep_first  <= keep_first;
      stage2_keep_second <= keep_second;
      stage2_emitted     <= emitted;
      stage2_start       <= start_lane;
    end
  end

  // ----------------------------------------------------------------
  // Stage 2: compaction shifter
  // ----------------------------------------------------------------

  // Move each kept token down by its drop count, low bit first. Drop counts never
  // decrease along the beat, which keeps two tokens out of one lane at every level.
  logic [31:0] shift_token  [5][LANES];
  logic [3:0]  shift_amount [5][LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      shift_token[0][i]  = stage2_token[i];
      shift_amount[0][i] = stage2_drop[i];
    end

    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < LANES; i++) begin
        logic arrive;
        logic stay;
        arrive = (i + (1 << level) < LANES) && shift_amount[level][(i+(1<<level))%LANES][level];
        stay   = ~shift_amount[level][i][level];
        shift_token[level+1][i]  = ({32{arrive}} & shift_token[level][(i+(1<<level))%LANES])
                                 | ({32{stay}} & shift_token[level][i]);
        shift_amount[level+1][i] = ({4{arrive}} & shift_amount[level][(i+(1<<level))%LANES])
                                 | ({4{stay}} & shift_amount[level][i]);
      end
    end
  end

  // Stage 3 registers
  logic                   stage3_valid;
  logic                   stage3_close;
  logic                   stage3_join;
  logic                   stage3_keep_first;
  logic                   stage3_keep_second;
  logic [1:0]             stage3_emitted;
  logic [2:0]             stage3_start;
  logic [LANES-1:0][31:0] stage3_token;
  logic                   stage3_clk;

  sre_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      ((advance & stage2_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    for (int i = 0; i < LANES; i++) begin
      stage3_token[i] <= shift_token[4][i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid       <= 1'b0;
      stage3_close       <= 1'b0;
      stage3_join        <= 1'b0;
      stage3_keep_first  <= 1'b0;
      stage3_keep_second <= 1'b0;
      stage3_emitted     <= '0;
      stage3_start       <= '0;
    end else if (advance) begin
      stage3_valid       <= stage2_valid;
      stage3_close       <= stage2_close;
      stage3_join        <= stage2_join;
      stage3_keep_first  <= stage2_keep_first;
      stage3_keep_second <= stage2_keep_second;
      stage3_emitted     <= stage2_emitted;
      stage3_start       <= stage2_start;
    end
  end

  // ----------------------------------------------------------------
  // Stage 3: packer rotate and word merge
  // ----------------------------------------------------------------

  logic [31:0]                 rotate [4][LANES];
  logic [WORD_LANES-1:0][31:0] first_word;
  logic [WORD_LANES-1:0][31:0] second_word;
  logic [WORD_LANES-1:0][31:0] open_word;
  logic                        open_holds;
  logic [2:0][255:0]           emit_word;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      rotate[0][i] = stage3_token[i];
    end

    for (int level = 0; level < 3; level++) begin
      for (int i = 0; i < LANES; i++) begin
        if (stage3_start[level] && i >= (1 << level)) begin
          rotate[level+1][i] = rotate[level][(i-(1<<level))%LANES];
        end else if (stage3_start[level]) begin
          rotate[level+1][i] = '0;
        end else begin
          rotate[level+1][i] = rotate[level][i];
        end
      end
    end

    for (int i = 0; i < WORD_LANES; i++) begin
      first_word[i]  = rotate[3][i] | (stage3_join ? open_word[i] : 32'd0);
      second_word[i] = rotate[3][i+WORD_LANES];
    end
  end

  // Emission order
  always_comb begin
    if (stage3_close) begin
      emit_word[0] = open_word;
      emit_word[1] = first_word;
    end else begin
      emit_word[0] = first_word;
      emit_word[1] = second_word;
    end
    emit_word[2] = second_word;
  end

  logic open_clk;

  sre_clock_gate u_gate_open (
    .clk         (clk),
    .enable      ((advance & stage3_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    if (stage3_keep_second) begin
      open_word <= second_word;
    end else begin
      open_word <= first_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open_holds <= 1'b0;
    end else if (advance && (stage3_valid || stage3_close)) begin
      open_holds <= stage3_keep_first | stage3_keep_second;
    end
  end

  // ----------------------------------------------------------------
  // Output queue and intake control
  // ----------------------------------------------------------------

  logic [2:0] queue_count;
  logic       pop;
  logic       room_for_step;
  logic       latency_ok;
  logic [3:0] ahead_stage1;
  logic [3:0] ahead_stage2;
  logic [3:0] ahead_stage3;
  logic [3:0] ahead_queue;

  assign pop           = out_valid & out_ready;
  assign advance       = (queue_count - 3'(pop) + 3'(stage3_emitted)) <= 3'(QUEUE_DEPTH);
  assign room_for_step = (4'(queue_count) + 4'(stage3_emitted)) <= 4'(QUEUE_DEPTH);

  // Take a beat only if every word ahead of its first word can leave in time. The beat
  // is packed three cycles later and its first word must reach out_valid within five.
  assign ahead_stage1 = 4'(emitted) + 4'(next_fill != 3'd0);
  assign ahead_stage2 = ahead_stage1 + 4'(stage2_emitted);
  assign ahead_stage3 = ahead_stage2 + 4'(stage3_emitted);
  assign ahead_queue  = ahead_stage3 + 4'(queue_count);
  assign latency_ok   = (ahead_stage1 <= 4'd2) & (ahead_stage2 <= 4'd3)
                      & (ahead_stage3 <= 4'd4) & (ahead_queue <= 4'd5);

  assign in_ready = room_for_step & latency_ok;

  sre_output_queue #(
    .WIDTH  (256),
    .DEPTH  (QUEUE_DEPTH),
    .WRITES (3)
  ) u_queue (
    .clk        (clk),
    .reset      (reset),
    .clear      (1'b0),
    .scan_en    (scan_en),
    .push       (advance),
    .push_count (stage3_emitted),
    .push_data  (emit_word),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_word),
    .count      (queue_count)
  );

  assign busy = stage1_valid | stage2_valid | stage3_valid | stage2_close | stage3_close
              | (open_fill != 3'd0) | open_holds | (queue_count != 3'd0);

endmodule
