// Beat dispatcher and binding table
module jq_dispatch #(
  parameter int NUM_LANES = 3
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        beat_valid,
  output logic                        beat_ready,
  input  logic [127:0]                beat_data,
  input  logic [7:0]                  beat_flow,
  input  logic [1:0]                  beat_type,
  input  logic                        beat_last,
  input  logic [4:0]                  beat_bytes,
  output logic                        ingress_open,

  output logic [NUM_LANES-1:0]        cmd_valid,
  output logic [NUM_LANES-1:0][1:0]   cmd_ctx,
  output logic [NUM_LANES-1:0][2:0]   cmd_kind,
  output logic [NUM_LANES-1:0][127:0] cmd_data,
  output logic [NUM_LANES-1:0][4:0]   cmd_bytes,
  output logic [NUM_LANES-1:0]        cmd_last,
  input  logic [4*NUM_LANES-1:0]      ctx_room,
  input  logic [4*NUM_LANES-1:0]      evict_done,
  input  logic [4*NUM_LANES-1:0]      ctx_queued,
  input  logic [NUM_LANES-1:0]        lane_busy,
  output logic                        init_active,
  output logic [7:0]                  init_row,

  output logic                        store_request,
  output logic                        store_write,
  output logic [7:0]                  store_flow,
  output logic [63:0]                 store_word_in,
  input  logic [63:0]                 store_word,
  input  logic                        store_word_valid,

  output logic                        rep_valid,
  input  logic                        rep_ready,
  output logic [7:0]                  rep_flow,
  output logic                        rep_type,
  output logic [127:0]                rep_data,
  output logic [4:0]                  rep_bytes,
  output logic                        rep_last,
  input  logic                        rep_empty,

  input  logic                        drain_request,
  output logic                        granted,
  input  logic                        release_pulse
);

  localparam int CONTEXTS = 4 * NUM_LANES;
  localparam int PAIRS = CONTEXTS * (CONTEXTS - 1) / 2;

  // Command kinds
  localparam logic [2:0] KIND_DATA = 3'd0;
  localparam logic [2:0] KIND_BIND = 3'd1;
  localparam logic [2:0] KIND_EVICT = 3'd2;
  localparam logic [2:0] KIND_CLOSE = 3'd3;
  localparam logic [2:0] KIND_STATUS = 3'd4;
  localparam logic [2:0] KIND_MODE = 3'd5;

  // Engine modes, one flop each
  localparam int MODE_INIT = 0;
  localparam int MODE_RUN = 1;
  localparam int MODE_CLOSE = 2;
  localparam int MODE_EVICT = 3;
  localparam int MODE_DRAIN = 4;
  localparam int MODE_GRANT = 5;

  // Steps of the held beat
  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_EVICT = 3'd1;
  localparam logic [2:0] STEP_EVICT_WAIT = 3'd2;
  localparam logic [2:0] STEP_QUEUE_WAIT = 3'd3;
  localparam logic [2:0] STEP_WRITE = 3'd4;
  localparam logic [2:0] STEP_READ = 3'd5;
  localparam logic [2:0] STEP_READ_WAIT = 3'd6;
  localparam logic [2:0] STEP_FINISH = 3'd7;

  // Bit of the pair (first, second) in the recency triangle, first < second
  function automatic int pair_index(input int first, input int second);
    pair_index = first * CONTEXTS - (first * (first + 1)) / 2 + second - first - 1;
  endfunction

  // Binding table and flow words of the bound flows
  logic [CONTEXTS-1:0]        bound;
  logic [CONTEXTS-1:0][7:0]   ctx_flow_id;
  logic [CONTEXTS-1:0]        ctx_literal;
  logic [CONTEXTS-1:0][31:0]  ctx_bytes;
  logic [CONTEXTS-1:0][15:0]  ctx_messages;

  // Recency triangle, bit (i, j) set when context i was used after context j
  logic [PAIRS-1:0]           recent;

  // Engine mode
  logic [5:0]                 mode;
  logic [5:0]                 mode_next;
  logic                       close_settled;
  logic [3:0]                 evict_index;
  logic                       evict_step;
  logic                       drain_request_seen;
  logic                       drain_pending;
  logic                       lanes_idle;

  // Held beat, the second stage
  logic                       held_valid;
  logic [2:0]                 held_step;
  logic [127:0]               held_data;
  logic [7:0]                 held_flow;
  logic [4:0]                 held_bytes;
  logic                       held_last;
  logic                       held_is_data;
  logic                       held_is_close;
  logic                       held_is_status;
  logic                       held_is_mode;
  logic                       held_hit;
  logic [CONTEXTS-1:0]        held_target;
  logic                       held_complete;
  logic                       held_drop;

  // Lookup of the ingress beat
  logic [CONTEXTS-1:0]        lookup_hit;
  logic                       lookup_any;
  logic                       beat_is_data;
  logic                       beat_is_close;
  logic                       beat_is_status;
  logic                       beat_is_mode;

  // Selections by the target context
  logic [31:0]                target_bytes;
  logic [15:0]                target_messages;
  logic                       target_literal;
  logic [7:0]                 target_flow;
  logic [3:0]                 target_index;
  logic                       target_evicted;
  logic                       target_queued;

  // Victim choice
  logic                       any_unbound;
  logic [CONTEXTS-1:0]        lowest_unbound;
  logic [CONTEXTS-1:0]        oldest;
  logic [CONTEXTS-1:0]        victim;

  // Command issue
  logic                       issue_want;
  logic [CONTEXTS-1:0]        issue_target;
  logic [2:0]                 issue_kind;
  logic [127:0]               issue_data;
  logic                       issue_valid;
  logic [NUM_LANES-1:0]       issue_lane;
  logic [1:0]                 issue_slot;
  logic [CONTEXTS-1:0]        evict_onehot;
  logic                       bind_issue;
  logic                       close_issue;
  logic                       mode_issue;
  logic                       data_issue;

  // Replies
  logic [127:0]               status_bound;
  logic [127:0]               status_unbound;

  // Counter update one cycle after a data beat
  logic                       update_valid;
  logic [CONTEXTS-1:0]        update_target;
  logic [4:0]                 update_bytes;
  logic                       update_last;
  logic [31:0]                update_base_bytes;
  logic [15:0]                update_base_messages;
  logic [31:0]                update_new_bytes;
  logic [15:0]                update_new_messages;

  // Look up the ingress beat
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      lookup_hit[i] = bound[i] & (ctx_flow_id[i] == beat_flow);
    end
    lookup_any = |lookup_hit;
    beat_is_data = beat_type == 2'd0;
    beat_is_close = (beat_type == 2'd1) & (beat_data[7:0] == 8'd1);
    beat_is_status = (beat_type == 2'd1) & (beat_data[7:0] == 8'd2);
    beat_is_mode = (beat_type == 2'd1) & (beat_data[7:0] == 8'd3);
  end

  // Select the target context's state
  always_comb begin
    target_bytes = '0;
    target_messages = '0;
    target_literal = 1'b0;
    target_flow = '0;
    target_index = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (held_target[i]) begin
        target_bytes = target_bytes | ctx_bytes[i];
        target_messages = target_messages | ctx_messages[i];
        target_literal = target_literal | ctx_literal[i];
        target_flow = target_flow | ctx_flow_id[i];
        target_index = target_index | i[3:0];
      end
    end
    target_evicted = |(evict_done & held_target);
    target_queued = |(ctx_queued & held_target);
  end

  // Choose the victim
  always_comb begin
    logic older;
    any_unbound = ~&bound;
    lowest_unbound = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (~bound[i]) begin
        lowest_unbound = '0;
        lowest_unbound[i] = 1'b1;
      end
    end
    for (int i = 0; i < CONTEXTS; i++) begin
      oldest[i] = 1'b1;
      for (int j = 0; j < CONTEXTS; j++) begin
        if (i < j) begin
          older = ~recent[pair_index(i, j)];
          oldest[i] = oldest[i] & older;
        end else if (j < i) begin
          older = recent[pair_index(j, i)];
          oldest[i] = oldest[i] & older;
        end
      end
    end
    if (any_unbound) begin
      victim = lowest_unbound;
    end else begin
      victim = oldest;
    end
  end

  // Build the status replies
  always_comb begin
    status_bound = {48'd0, target_messages, target_bytes, 4'd0, target_index,
                    6'd0, target_literal, 1'b1, held_flow, 8'h02};
    status_unbound = {48'd0, store_word[47:32], store_word[31:0], 8'hFF,
                      6'd0, store_word[48], 1'b0, held_flow, 8'h02};
  end

  // Decide the command of this cycle
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      evict_onehot[i] = evict_index == i[3:0];
    end
    issue_want = 1'b0;
    issue_target = held_target;
    issue_kind = KIND_DATA;
    issue_data = held_data;
    if (mode[MODE_EVICT]) begin
      issue_want = |(bound & evict_onehot);
      issue_target = evict_onehot;
      issue_kind = KIND_EVICT;
      issue_data = '0;
    end else if (held_valid) begin
      if (held_step == STEP_IDLE) begin
        if (held_hit & held_is_data) begin
          issue_want = 1'b1;
          issue_kind = KIND_DATA;
        end
        if (held_hit & held_is_mode) begin
          issue_want = 1'b1;
          issue_kind = KIND_MODE;
          issue_data = {127'd0, held_data[8]};
        end
        if (held_hit & held_is_close) begin
          issue_want = 1'b1;
          issue_kind = KIND_CLOSE;
          issue_data = '0;
        end
        if (held_hit & held_is_status) begin
          issue_want = ~update_valid;
          issue_kind = KIND_STATUS;
          issue_data = status_bound;
        end
      end
      if (held_step == STEP_EVICT) begin
        issue_want = 1'b1;
        issue_kind = KIND_EVICT;
        issue_data = '0;
      end
      if ((held_step == STEP_FINISH) & held_is_data) begin
        issue_want = 1'b1;
        issue_kind = KIND_BIND;
        issue_data = {119'd0, store_word[48], held_flow};
      end
    end
    issue_valid = issue_want & |(issue_target & ctx_room);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      issue_lane[lane] = |issue_target[4*lane +: 4];
    end
    issue_slot = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (issue_target[i]) begin
        issue_slot = issue_slot | i[1:0];
      end
    end
    data_issue = issue_valid & (issue_kind == KIND_DATA);
    bind_issue = issue_valid & (issue_kind == KIND_BIND);
    close_issue = issue_valid & (issue_kind == KIND_CLOSE);
    mode_issue = issue_valid & (issue_kind == KIND_MODE);
  end

  // Finish the held beat
  always_comb begin
    held_drop = ~(held_is_data | held_is_close | held_is_status | held_is_mode);
    held_complete = 1'b0;
    if (held_valid & (held_step == STEP_IDLE)) begin
      held_complete = held_drop | (held_hit & issue_valid);
    end
    if (held_valid & (held_step == STEP_FINISH)) begin
      if (held_is_status | held_is_close) begin
        held_complete = rep_ready;
      end
      if (held_is_mode) begin
        held_complete = 1'b1;
      end
    end
    beat_ready = (mode[MODE_RUN] | mode[MODE_CLOSE]) & (~held_valid | held_complete);
  end

  // Request context store words
  always_comb begin
    store_request = 1'b0;
    store_write = 1'b0;
    store_flow = held_flow;
    store_word_in = '0;
    if (held_valid & (held_step == STEP_WRITE)) begin
      store_request = 1'b1;
      store_write = 1'b1;
      store_flow = target_flow;
      store_word_in = {15'd0, target_literal, target_messages, target_bytes};
    end
    if (held_valid & (held_step == STEP_READ)) begin
      store_request = 1'b1;
    end
    if (held_valid & (held_step == STEP_FINISH) & held_is_mode) begin
      store_request = 1'b1;
      store_write = 1'b1;
      store_word_in = {15'd0, held_data[8], store_word[47:0]};
    end
    if (held_valid & (held_step == STEP_FINISH) & held_is_close) begin
      store_request = rep_ready;
      store_write = 1'b1;
      store_word_in = {15'd0, store_word[48], 48'd0};
    end
  end

  // Reply for unbound flows
  always_comb begin
    rep_valid = held_valid & (held_step == STEP_FINISH) & (held_is_status | held_is_close);
    rep_flow = held_flow;
    rep_type = held_is_status;
    rep_last = 1'b1;
    if (held_is_status) begin
      rep_data = status_unbound;
      rep_bytes = 5'd16;
    end else begin
      rep_data = {112'd0, 8'h00, 8'h03};
      rep_bytes = 5'd2;
    end
  end

  // Step through the held beat
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      held_step <= STEP_IDLE;
    end else if (beat_ready) begin
      held_valid <= beat_valid;
      held_step <= STEP_IDLE;
    end else begin
      case (held_step)
        STEP_IDLE: begin
          if (held_valid & ~held_hit & ~held_drop) begin
            if (~held_is_data) begin
              held_step <= STEP_READ;
            end else if (rep_empty) begin
              held_step <= any_unbound ? STEP_READ : STEP_EVICT;
            end
          end
        end
        STEP_EVICT: begin
          if (issue_valid) begin
            held_step <= STEP_EVICT_WAIT;
          end
        end
        STEP_EVICT_WAIT: begin
          if (target_evicted) begin
            held_step <= STEP_QUEUE_WAIT;
          end
        end
        STEP_QUEUE_WAIT: begin
          if (~target_queued) begin
            held_step <= STEP_WRITE;
          end
        end
        STEP_WRITE: begin
          held_step <= STEP_READ;
        end
        STEP_READ: begin
          held_step <= STEP_READ_WAIT;
        end
        STEP_READ_WAIT: begin
          if (store_word_valid) begin
            held_step <= STEP_FINISH;
          end
        end
        default: begin
          if (bind_issue) begin
            held_step <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  // Take the beat fields
  always_ff @(posedge clk) begin
    if (beat_ready & beat_valid) begin
      held_data <= beat_data;
      held_flow <= beat_flow;
      held_bytes <= beat_bytes;
      held_last <= beat_last;
      held_is_data <= beat_is_data;
      held_is_close <= beat_is_close;
      held_is_status <= beat_is_status;
      held_is_mode <= beat_is_mode;
    end
  end

  // Set the target, from the lookup or the victim
  always_ff @(posedge clk) begin
    if (beat_ready & beat_valid) begin
      held_hit <= lookup_any;
      held_target <= lookup_hit;
    end else if (held_valid & (held_step == STEP_IDLE) & ~held_hit & held_is_data & rep_empty) begin
      held_target <= victim;
    end else if (bind_issue) begin
      held_hit <= 1'b1;
    end
  end

  // Update the binding flags
  always_ff @(posedge clk) begin
    if (rst | init_active) begin
      bound <= '0;
    end else if (bind_issue) begin
      bound <= bound | held_target;
    end
  end

  // Load flow IDs and modes
  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (bind_issue & held_target[i]) begin
        ctx_flow_id[i] <= held_flow;
        ctx_literal[i] <= store_word[48];
      end else if (mode_issue & held_target[i]) begin
        ctx_literal[i] <= held_data[8];
      end
    end
  end

  // Update the byte and message counts
  // A CLOSE clears the counts on the same edge as a pending update from the
  // data beat before it; the clear wins, which is the result in beat order.
  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (bind_issue & held_target[i]) begin
        ctx_bytes[i] <= store_word[31:0];
        ctx_messages[i] <= store_word[47:32];
      end else if (close_issue & held_target[i]) begin
        ctx_bytes[i] <= '0;
        ctx_messages[i] <= '0;
      end else if (update_valid & update_target[i]) begin
        ctx_bytes[i] <= update_new_bytes;
        ctx_messages[i] <= update_new_messages;
      end
    end
  end

  // Count the data beat in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= data_issue;
    end
  end

  // Take the counts at issue, or the pending sum for the same context
  always_ff @(posedge clk) begin
    if (data_issue) begin
      update_target <= held_target;
      update_bytes <= held_bytes;
      update_last <= held_last;
      if (update_valid & |(update_target & held_target)) begin
        update_base_bytes <= update_new_bytes;
        update_base_messages <= update_new_messages;
      end else begin
        update_base_bytes <= target_bytes;
        update_base_messages <= target_messages;
      end
    end
  end

  always_comb begin
    update_new_bytes = update_base_bytes + {27'd0, update_bytes};
    update_new_messages = update_base_messages + {15'd0, update_last};
  end

  // Mark the used context as the most recent
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        for (int j = i + 1; j < CONTEXTS; j++) begin
          if (issue_target[i]) begin
            recent[pair_index(i, j)] <= 1'b1;
          end
          if (issue_target[j]) begin
            recent[pair_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // Register the lane commands
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= '0;
    end else begin
      cmd_valid <= issue_valid ? issue_lane : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (issue_want & issue_lane[lane]) begin
        cmd_ctx[lane] <= issue_slot;
        cmd_kind[lane] <= issue_kind;
        cmd_data[lane] <= issue_data;
        cmd_bytes[lane] <= held_bytes;
        cmd_last[lane] <= held_last;
      end
    end
  end

  // Register the drain condition
  // The lanes' busy flags cross the die, so the drain test uses them one
  // cycle late. It waits one cycle in the drain mode first, so that the
  // last EVICT command is already seen as busy.
  logic drain_settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      lanes_idle <= 1'b0;
      drain_settled <= 1'b0;
    end else begin
      lanes_idle <= ~|cmd_valid & ~|lane_busy & rep_empty;
      drain_settled <= mode[MODE_DRAIN];
    end
  end

  // Sequence the engine modes
  always_comb begin
    evict_step = ~|(bound & evict_onehot) | issue_valid;
    mode_next = mode;
    if (mode[MODE_INIT] & (init_row == 8'hFF)) begin
      mode_next = 6'd1 << MODE_RUN;
    end
    if (mode[MODE_RUN] & drain_pending) begin
      mode_next = 6'd1 << MODE_CLOSE;
    end
    if (mode[MODE_CLOSE] & close_settled & ~beat_valid & ~held_valid) begin
      mode_next = 6'd1 << MODE_EVICT;
    end
    if (mode[MODE_EVICT] & evict_step & (int'(evict_index) == CONTEXTS - 1)) begin
      mode_next = 6'd1 << MODE_DRAIN;
    end
    if (mode[MODE_DRAIN] & drain_settled & lanes_idle) begin
      mode_next = 6'd1 << MODE_GRANT;
    end
    if (mode[MODE_GRANT] & release_pulse) begin
      mode_next = 6'd1 << MODE_INIT;
    end
  end

  // Register the mode
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= 6'd1 << MODE_INIT;
      ingress_open <= 1'b0;
    end else begin
      mode <= mode_next;
      ingress_open <= mode_next[MODE_RUN];
    end
  end

  always_comb begin
    init_active = mode[MODE_INIT];
    granted = mode[MODE_GRANT];
  end

  // Count the initialisation rows
  always_ff @(posedge clk) begin
    if (rst) begin
      init_row <= '0;
    end else if (mode[MODE_INIT]) begin
      init_row <= init_row + 1'b1;
    end
  end

  // Let ingress settle before the drain
  // in_ready is a register, so one more beat can be taken on the edge after
  // ingress_open falls; the ingress is empty only after that edge.
  always_ff @(posedge clk) begin
    close_settled <= mode[MODE_CLOSE];
  end

  // Step through the contexts to evict
  always_ff @(posedge clk) begin
    if (~mode[MODE_EVICT]) begin
      evict_index <= '0;
    end else if (evict_step) begin
      evict_index <= evict_index + 1'b1;
    end
  end

  // Catch the BIST request
  // The controller holds drain_request until it releases the macros, so only
  // its rising edge starts a drain.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_request_seen <= 1'b0;
      drain_pending <= 1'b0;
    end else begin
      drain_request_seen <= drain_request;
      drain_pending <= ~mode[MODE_CLOSE] & (drain_pending | (drain_request & ~drain_request_seen));
    end
  end

endmodule
