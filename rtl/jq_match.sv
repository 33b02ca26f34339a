// Match decision

module jq_match (
  input  logic              clk,
  input  logic              rst,
  input  logic              result_valid,
  input  logic [2:0]        result_kind,
  input  logic [1:0]        result_ctx,
  input  logic [11:0]       result_pos,
  input  logic [4:0]        result_length,
  input  logic              result_message_end,
  input  logic [79:0]       result_data,
  input  logic              result_read,
  input  logic              result_continue,
  input  logic [11:0]       result_source,
  input  logic [11:0]       result_distance,
  input  logic [4:0]        result_count,
  input  logic [3:0]        continue_take,
  output logic [3:0]        continue_valid,
  output logic [3:0][11:0]  continue_pos,
  output logic [3:0][11:0]  continue_source,
  output logic              m_valid,
  output logic [1:0]        m_ctx,
  output logic              m_open,
  output logic              m_code,
  output logic              m_match,
  output logic [7:0]        m_lit,
  output logic [8:0]        m_len,
  output logic [11:0]       m_dist,
  output logic              m_flush,
  output logic              m_final,
  output logic              m_emit,
  output logic              m_last,
  output logic              m_evicted,
  output logic              m_status,
  output logic              m_bind,
  output logic [79:0]       m_payload
);

  localparam logic [2:0] KIND_DATA = 3'd0;
  localparam logic [2:0] KIND_BIND = 3'd1;
  localparam logic [2:0] KIND_EVICT = 3'd2;
  localparam logic [2:0] KIND_CLOSE = 3'd3;
  localparam logic [2:0] KIND_STATUS = 3'd4;
  localparam logic [2:0] KIND_WRITE = 3'd6;

  // Hold the match state
  // A match covers at most 15 positions beyond the one that decides it. A
  // running match continues with a compare at every 15th position after
  // its start, one byte before the rule's schedule of 16, so that the final
  // length is known at a covered position and the match code leaves with it.
  // The rule spends the compare of the position right after a match of
  // exactly 16 k bytes, so that position is a literal (spent).
  logic [3:0]       block_open;
  logic [3:0][3:0]  covered;
  logic [3:0]       matching;
  logic [3:0][7:0]  run_base;
  logic [3:0]       run_last;
  logic [3:0][11:0] run_distance;
  logic [3:0]       spent;

  // Decide the item
  logic       position;
  logic       command;
  logic [3:0] item_covered;
  logic       item_matching;
  logic [7:0] item_base;
  logic       last_run;
  logic       capped;
  logic       extend;
  logic       found;
  logic       multiple_of_16;

  assign position = result_valid && result_kind == KIND_DATA;
  assign command = result_valid && result_kind != KIND_DATA && result_kind != KIND_WRITE;
  assign item_covered = covered[result_ctx];
  assign item_matching = matching[result_ctx];
  assign item_base = run_base[result_ctx];

  // Find the cap and the spent position
  // The 17th continuation starts 255 bytes in and reaches the 258 cap.
  assign last_run = run_last[result_ctx];
  assign capped = last_run && result_count >= 5'd3;
  assign extend = result_count == 5'd16 && !last_run;
  assign found = result_read && result_count >= 5'd3;
  assign multiple_of_16 = result_count[3:0] == 4'd0 - item_base[3:0];

  logic        emit_literal;
  logic        emit_match;
  logic [8:0]  match_length;
  logic [11:0] match_distance;
  logic        start_run;
  logic        next_spent;
  logic [3:0]  next_covered;
  logic        next_matching;

  always_comb begin
    emit_literal = 1'b0;
    emit_match = 1'b0;
    match_length = {4'd0, result_count};
    match_distance = result_distance;
    start_run = 1'b0;
    next_spent = 1'b0;
    next_covered = result_count[3:0] - 4'd1;
    next_matching = 1'b1;
    if (item_matching) begin
      if (result_continue && extend) begin
        start_run = 1'b1;
        next_covered = 4'd15;
      end else if (result_continue) begin
        emit_match = 1'b1;
        match_length = capped ? 9'd258 : {1'b0, item_base} + {4'd0, result_count};
        match_distance = run_distance[result_ctx];
        next_covered = capped ? 4'd2 : result_count[3:0] - 4'd1;
        next_matching = capped || result_count > 5'd1;
        next_spent = !capped && multiple_of_16 && result_count < result_length;
      end else begin
        next_covered = item_covered - 4'd1;
        next_matching = item_covered != 4'd1;
        next_spent = spent[result_ctx];
      end
    end else if (spent[result_ctx]) begin
      emit_literal = 1'b1;
      next_matching = 1'b0;
    end else if (found && result_count == 5'd16) begin
      start_run = 1'b1;
      next_covered = 4'd15;
    end else if (found) begin
      emit_match = 1'b1;
    end else begin
      emit_literal = 1'b1;
      next_matching = 1'b0;
    end
  end

  // Update the match state
  always_ff @(posedge clk) begin
    if (rst) begin
      matching <= 4'd0;
      spent <= 4'd0;
    end else begin
      for (int ctx = 0; ctx < 4; ctx++) begin
        if (result_ctx == ctx[1:0] && position) begin
          matching[ctx] <= next_matching;
          spent[ctx] <= next_spent;
        end
      end
    end
  end

  // Count the covered positions
  always_ff @(posedge clk) begin
    for (int ctx = 0; ctx < 4; ctx++) begin
      if (result_ctx == ctx[1:0] && position && next_matching) begin
        covered[ctx] <= next_covered;
      end
    end
  end

  // Move the run base
  // A new run continues 15 positions on, a running one 15 further.
  always_ff @(posedge clk) begin
    for (int ctx = 0; ctx < 4; ctx++) begin
      if (result_ctx == ctx[1:0] && position && start_run) begin
        run_base[ctx] <= item_matching ? item_base + 8'd15 : 8'd15;
        run_last[ctx] <= item_matching && item_base == 8'd240;
        if (!item_matching) begin
          run_distance[ctx] <= result_distance;
        end
      end
    end
  end

  // Schedule the continuation compare
  always_ff @(posedge clk) begin
    if (rst) begin
      continue_valid <= 4'd0;
    end else begin
      for (int ctx = 0; ctx < 4; ctx++) begin
        if (result_ctx == ctx[1:0] && position && start_run) begin
          continue_valid[ctx] <= 1'b1;
        end else if (continue_take[ctx]) begin
          continue_valid[ctx] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int ctx = 0; ctx < 4; ctx++) begin
      if (result_ctx == ctx[1:0] && position && start_run) begin
        continue_pos[ctx] <= result_pos + 12'd15;
        continue_source[ctx] <= result_source + 12'd15;
      end
    end
  end

  // Track the open block
  logic code;
  logic open_before;
  logic close_block;
  logic flush;

  assign code = position && (emit_literal || emit_match);
  assign open_before = block_open[result_ctx];
  assign close_block = command && (result_kind == KIND_EVICT || result_kind == KIND_CLOSE);

  always_comb begin
    if (position) begin
      flush = result_message_end && (open_before || code);
    end else begin
      flush = close_block && open_before;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_open <= 4'd0;
    end else begin
      for (int ctx = 0; ctx < 4; ctx++) begin
        if (result_valid && result_ctx == ctx[1:0]) begin
          if (flush) begin
            block_open[ctx] <= 1'b0;
          end else if (code) begin
            block_open[ctx] <= 1'b1;
          end
        end
      end
    end
  end

  // Register the coder's item
  logic item_valid;

  assign item_valid = code || (position && result_message_end) || close_block || (command && (result_kind == KIND_STATUS || result_kind == KIND_BIND));

  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (item_valid) begin
      m_ctx <= result_ctx;
      m_open <= code && !open_before;
      m_code <= code;
      m_match <= emit_match;
      m_flush <= flush;
      m_final <= command && result_kind == KIND_CLOSE;
      m_emit <= (position && result_message_end) || close_block;
      m_last <= (position && result_message_end) || (command && result_kind == KIND_CLOSE);
      m_evicted <= command && result_kind == KIND_EVICT;
      m_status <= command && result_kind == KIND_STATUS;
      m_bind <= command && result_kind == KIND_BIND;
    end
  end

  always_ff @(posedge clk) begin
    if (code) begin
      m_lit <= result_data[7:0];
      m_len <= match_length;
      m_dist <= match_distance;
    end
  end

  // Keep the payload of a status reply or a bind
  always_ff @(posedge clk) begin
    if (command && (result_kind == KIND_STATUS || result_kind == KIND_BIND)) begin
      m_payload <= result_data;
    end
  end

  // Check match boundaries
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(position && result_continue) || (item_matching && item_covered == 4'd1)) else $error("jq_match: continuation compare outside its run");
      assert (!(position && result_message_end) || (!next_matching && !next_spent)) else $error("jq_match: match past a message end");
      assert (!command || (!item_matching && !spent[result_ctx] && !continue_valid[result_ctx])) else $error("jq_match: command within a match");
      assert (!(command && result_kind == KIND_BIND) || !open_before) else $error("jq_match: BIND with a block open");
      assert (!emit_match || !position || (match_length >= 9'd3 && match_distance >= 12'd47)) else $error("jq_match: match length %0d distance %0d", match_length, match_distance);
    end
  end

endmodule
