// Match lane

module jq_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_ctx,
  input  logic [2:0]   cmd_kind,
  input  logic [127:0] cmd_data,
  input  logic [4:0]   cmd_bytes,
  input  logic         cmd_last,
  output logic [3:0]   ctx_room,
  output logic [3:0]   evict_done,
  output logic [3:0]   ctx_queued,
  output logic [31:0]  ctx_flow,
  output logic         busy,
  input  logic         init_active,
  input  logic [7:0]   init_row,
  output logic         q_valid,
  output logic [7:0]   q_flow,
  output logic         q_type,
  output logic [127:0] q_data,
  output logic [4:0]   q_bytes,
  output logic         q_last,
  input  logic         q_pop,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_invert,
  input  logic         bist_checker,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic [3:0]   fail,
  input  logic         lane_en
);

  // Queue each context's input
  // The lookahead of a position past a beat's first byte reads the next
  // entry, so a queue holds at least two entries.
  localparam int INPUT_DEPTH = 2;

  logic [3:0]        push;
  logic [3:0]        advance;
  logic [3:0]        pop;
  logic [3:0]        queued;
  logic [3:0][2:0]   head_kind;
  logic [3:0][127:0] head_data;
  logic [3:0][127:0] next_data;
  logic [3:0][3:0]   offset;
  logic [3:0]        command_ready;
  logic [3:0]        position_ready;
  logic [3:0][4:0]   lookahead_length;
  logic [3:0]        entry_end;
  logic [3:0]        message_end;

  for (genvar ctx = 0; ctx < 4; ctx++) begin : g_context
    assign push[ctx] = cmd_valid && cmd_ctx == ctx;

    jq_lane_stage #(
      .DEPTH            (INPUT_DEPTH)
    ) u_stage (
      .clk,
      .rst,
      .push             (push[ctx]),
      .push_kind        (cmd_kind),
      .push_data        (cmd_data),
      .push_bytes       (cmd_bytes),
      .push_last        (cmd_last),
      .advance          (advance[ctx]),
      .pop              (pop[ctx]),
      .queued           (queued[ctx]),
      .room             (ctx_room[ctx]),
      .head_kind        (head_kind[ctx]),
      .head_data        (head_data[ctx]),
      .next_data        (next_data[ctx]),
      .offset           (offset[ctx]),
      .command_ready    (command_ready[ctx]),
      .position_ready   (position_ready[ctx]),
      .lookahead_length (lookahead_length[ctx]),
      .entry_end        (entry_end[ctx]),
      .message_end      (message_end[ctx])
    );
  end

  // Choose slots and issue, cycles 0 and 1
  logic [4:0]   q_free;
  logic [27:0]  held_bits;
  logic         issue_valid;
  logic [2:0]   issue_kind;
  logic [1:0]   issue_ctx;
  logic [11:0]  issue_pos;
  logic         issue_saturated;
  logic [3:0]   issue_epoch;
  logic         issue_literal_only;
  logic [4:0]   issue_length;
  logic         issue_message_end;
  logic [127:0] issue_data;
  logic         issue_busy;

  jq_issue u_issue (
    .clk,
    .rst,
    .init_active,
    .q_free,
    .held_bits,
    .head_kind,
    .head_data,
    .next_data,
    .offset,
    .command_ready,
    .position_ready,
    .lookahead_length,
    .entry_end,
    .message_end,
    .advance,
    .pop,
    .issue_valid,
    .issue_kind,
    .issue_ctx,
    .issue_pos,
    .issue_saturated,
    .issue_epoch,
    .issue_literal_only,
    .issue_length,
    .issue_message_end,
    .issue_data,
    .issue_busy
  );

  // Read and update buckets, cycles 2 to 5
  logic [3:0]       continue_valid;
  logic [3:0][11:0] continue_pos;
  logic [3:0][11:0] continue_source;
  logic [3:0]       continue_take;
  logic             lookup_valid;
  logic [2:0]       lookup_kind;
  logic [1:0]       lookup_ctx;
  logic [11:0]      lookup_pos;
  logic [4:0]       lookup_length;
  logic             lookup_message_end;
  logic [127:0]     lookup_data;
  logic             lookup_read;
  logic             lookup_continue;
  logic [11:0]      lookup_source;
  logic             bank_enable;
  logic             hash_busy;

  jq_hash u_hash (
    .clk,
    .rst,
    .init_active,
    .init_row,
    .issue_valid,
    .issue_kind,
    .issue_ctx,
    .issue_pos,
    .issue_saturated,
    .issue_epoch,
    .issue_literal_only,
    .issue_length,
    .issue_message_end,
    .issue_data,
    .continue_valid,
    .continue_pos,
    .continue_source,
    .continue_take,
    .lookup_valid,
    .lookup_kind,
    .lookup_ctx,
    .lookup_pos,
    .lookup_length,
    .lookup_message_end,
    .lookup_data,
    .lookup_read,
    .lookup_continue,
    .lookup_source,
    .bank_enable,
    .hash_busy,
    .bist_active,
    .bist_ce,
    .bist_we,
    .bist_addr,
    .bist_invert,
    .bist_checker,
    .bist_check,
    .bist_clear,
    .fail         (fail[1:0])
  );

  // Access the window, cycles 5 and 6
  logic         fetch_valid;
  logic [2:0]   fetch_kind;
  logic [1:0]   fetch_ctx;
  logic [11:0]  fetch_pos;
  logic [4:0]   fetch_length;
  logic         fetch_message_end;
  logic [127:0] fetch_data;
  logic         fetch_read;
  logic         fetch_continue;
  logic [11:0]  fetch_source;
  logic [11:0]  fetch_distance;
  logic [247:0] fetch_window;
  logic         window_enable;
  logic         window_busy;

  jq_window u_window (
    .clk,
    .rst,
    .lookup_valid,
    .lookup_kind,
    .lookup_ctx,
    .lookup_pos,
    .lookup_length,
    .lookup_message_end,
    .lookup_data,
    .lookup_read,
    .lookup_continue,
    .lookup_source,
    .fetch_valid,
    .fetch_kind,
    .fetch_ctx,
    .fetch_pos,
    .fetch_length,
    .fetch_message_end,
    .fetch_data,
    .fetch_read,
    .fetch_continue,
    .fetch_source,
    .fetch_distance,
    .fetch_window,
    .window_enable,
    .window_busy,
    .bist_active,
    .bist_ce,
    .bist_we,
    .bist_addr,
    .bist_invert,
    .bist_checker,
    .bist_check,
    .bist_clear,
    .fail         (fail[3:2])
  );

  // Align the window bytes, cycle 7
  logic         align_valid;
  logic [2:0]   align_kind;
  logic [1:0]   align_ctx;
  logic [11:0]  align_pos;
  logic [4:0]   align_length;
  logic         align_message_end;
  logic [127:0] align_data;
  logic         align_read;
  logic         align_continue;
  logic [11:0]  align_source;
  logic [11:0]  align_distance;
  logic [127:0] align_window;
  logic         align_busy;

  jq_align u_align (
    .clk,
    .rst,
    .fetch_valid,
    .fetch_kind,
    .fetch_ctx,
    .fetch_pos,
    .fetch_length,
    .fetch_message_end,
    .fetch_data,
    .fetch_read,
    .fetch_continue,
    .fetch_source,
    .fetch_distance,
    .fetch_window,
    .align_valid,
    .align_kind,
    .align_ctx,
    .align_pos,
    .align_length,
    .align_message_end,
    .align_data,
    .align_read,
    .align_continue,
    .align_source,
    .align_distance,
    .align_window,
    .align_busy
  );

  // Compare with the lookahead, cycle 8
  logic         result_valid;
  logic [2:0]   result_kind;
  logic [1:0]   result_ctx;
  logic [11:0]  result_pos;
  logic [4:0]   result_length;
  logic         result_message_end;
  logic [79:0]  result_data;
  logic         result_read;
  logic         result_continue;
  logic [11:0]  result_source;
  logic [11:0]  result_distance;
  logic [4:0]   result_count;
  logic         compare_busy;

  jq_compare u_compare (
    .clk,
    .rst,
    .align_valid,
    .align_kind,
    .align_ctx,
    .align_pos,
    .align_length,
    .align_message_end,
    .align_data,
    .align_read,
    .align_continue,
    .align_source,
    .align_distance,
    .align_window,
    .result_valid,
    .result_kind,
    .result_ctx,
    .result_pos,
    .result_length,
    .result_message_end,
    .result_data,
    .result_read,
    .result_continue,
    .result_source,
    .result_distance,
    .result_count,
    .compare_busy
  );

  // Decide matches, cycle 9
  logic         m_valid;
  logic [1:0]   m_ctx;
  logic         m_open;
  logic         m_code;
  logic         m_match;
  logic [7:0]   m_lit;
  logic [8:0]   m_len;
  logic [11:0]  m_dist;
  logic         m_flush;
  logic         m_final;
  logic         m_emit;
  logic         m_last;
  logic         m_evicted;
  logic         m_status;
  logic         m_bind;
  logic [79:0]  m_payload;

  jq_match u_match (
    .clk,
    .rst,
    .result_valid,
    .result_kind,
    .result_ctx,
    .result_pos,
    .result_length,
    .result_message_end,
    .result_data,
    .result_read,
    .result_continue,
    .result_source,
    .result_distance,
    .result_count,
    .continue_take,
    .continue_valid,
    .continue_pos,
    .continue_source,
    .m_valid,
    .m_ctx,
    .m_open,
    .m_code,
    .m_match,
    .m_lit,
    .m_len,
    .m_dist,
    .m_flush,
    .m_final,
    .m_emit,
    .m_last,
    .m_evicted,
    .m_status,
    .m_bind,
    .m_payload
  );

  // Code, pack and queue, cycles 10 to 12
  logic         h_valid;
  logic [1:0]   h_ctx;
  logic [30:0]  h_code_bits;
  logic [5:0]   h_code_count;
  logic         h_flush;
  logic         h_final;
  logic         h_emit;
  logic         h_last;
  logic         h_evicted;
  logic         h_status;
  logic         h_bind;
  logic [79:0]  h_payload;
  logic         pack_busy;

  jq_huff u_huff (.clk, .rst, .m_valid, .m_ctx, .m_open, .m_code, .m_match, .m_lit, .m_len, .m_dist, .m_flush, .m_final, .m_emit, .m_last, .m_evicted, .m_status, .m_bind, .m_payload, .h_valid, .h_ctx, .h_code_bits, .h_code_count, .h_flush, .h_final, .h_emit, .h_last, .h_evicted, .h_status, .h_bind, .h_payload);

  jq_pack u_pack (.clk, .rst, .m_valid, .m_ctx, .h_valid, .h_ctx, .h_code_bits, .h_code_count, .h_flush, .h_final, .h_emit, .h_last, .h_evicted, .h_status, .h_bind, .h_payload, .q_valid, .q_flow, .q_type, .q_data, .q_bytes, .q_last, .q_pop, .q_free, .evict_done, .ctx_queued, .ctx_flow, .held_bits, .pack_busy);

  // Report work anywhere in the lane
  assign busy = queued != '0 || issue_busy || hash_busy || window_busy || align_busy || compare_busy || m_valid || pack_busy;

  // Check the macros of a stopped lane
  // On the lane's own clock an edge means that its enable was high, so the
  // check also asks for work that holds the enable high in this cycle. A
  // macro enabled from a state without such work would stay enabled once
  // the lane stops.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(bank_enable || window_enable) || (lane_en && (busy || init_active))) else $error("jq_lane: SRAM enabled while the lane clock is stopped");
    end
  end

endmodule
