// Issue slot choice

module jq_issue (
  input  logic              clk,
  input  logic              rst,
  input  logic              init_active,
  input  logic [4:0]        q_free,
  input  logic [3:0][6:0]   held_bits,
  input  logic [3:0][2:0]   head_kind,
  input  logic [3:0][127:0] head_data,
  input  logic [3:0][127:0] next_data,
  input  logic [3:0][3:0]   offset,
  input  logic [3:0]        command_ready,
  input  logic [3:0]        position_ready,
  input  logic [3:0][4:0]   lookahead_length,
  input  logic [3:0]        entry_end,
  input  logic [3:0]        message_end,
  output logic [3:0]        advance,
  output logic [3:0]        pop,
  output logic              issue_valid,
  output logic [2:0]        issue_kind,
  output logic [1:0]        issue_ctx,
  output logic [11:0]       issue_pos,
  output logic              issue_saturated,
  output logic [3:0]        issue_epoch,
  output logic              issue_literal_only,
  output logic [4:0]        issue_length,
  output logic              issue_message_end,
  output logic [127:0]      issue_data,
  output logic              issue_busy
);

  localparam logic [2:0] KIND_DATA = 3'd0;
  localparam logic [2:0] KIND_BIND = 3'd1;
  localparam logic [2:0] KIND_EVICT = 3'd2;
  localparam logic [2:0] KIND_CLOSE = 3'd3;
  localparam logic [2:0] KIND_STATUS = 3'd4;
  localparam logic [2:0] KIND_MODE = 3'd5;
  localparam logic [2:0] KIND_WRITE = 3'd6;

  // Items in flight span the issue register, stages 2 to 9, the match
  // decision register, the coder's register and two cycles more. The packer
  // claims queue entries and adds an item's bits to its context's held count
  // from the coder's register. Both counts are registered again here, and
  // the bound takes the held counts one cycle after that, so an item is
  // counted until those copies hold it. The item counts already leave out
  // the item that drops out in the next cycle, so the line is one stage
  // shorter than the flight.
  localparam int FLIGHT = 12;

  // Queue use of an item
  // A position adds at most 31 bits: a block header, a length code with five
  // extra bits and a distance code with ten. An item that ends a segment or
  // sends a status beat counts as two whole beats, the packer's claim for it.
  localparam logic [1:0] USE_NONE = 2'd0;
  localparam logic [1:0] USE_BITS = 2'd1;
  localparam logic [1:0] USE_BEATS = 2'd2;

  function automatic logic [6:0] fold(input logic [31:0] key);
    fold = key[6:0] ^ key[13:7] ^ key[20:14] ^ key[27:21] ^ {3'b000, key[31:28]};
  endfunction

  // Hold the context state
  logic [3:0][11:0] position;
  logic [3:0]       saturated;
  logic [3:0][3:0]  epoch;
  logic [3:0]       literal_only;
  logic [3:0]       bound;
  logic [3:0]       write_pending;

  // Register the next slot's choice
  logic       slot_valid;
  logic [1:0] slot_ctx;
  logic [2:0] slot_kind;
  logic [1:0] slot_use;
  logic [4:0] slot_length;
  logic       slot_message_end;
  logic [3:0] slot_offset;
  logic [3:0] slot_select;
  logic [3:0] slot_advance;
  logic [3:0] slot_pop;

  // Track slot parity and turns
  logic       phase;
  logic [1:0] last_served;

  // Bound the beats that the items in flight and the held bits can make
  // Positions are counted per context, the other items of the queue in one
  // count for the lane.
  logic [FLIGHT-1:0][1:0] use_line;
  logic [FLIGHT-1:0][1:0] context_line;
  logic [3:0][2:0]        bit_items;
  logic [3:0]             beat_items;
  logic [3:0][3:0]        fills_one;
  logic [3:0][3:0]        fills_two;
  logic [4:0]             reserved;
  logic [4:0]             reserved_more;
  logic [3:0]             crossing;

  // Find each context's next item
  logic [3:0][2:0] item_kind;
  logic [3:0][1:0] item_use;
  logic [3:0]      allowed;
  logic [3:0]      ready;

  always_comb begin
    for (int ctx = 0; ctx < 4; ctx++) begin
      if (write_pending[ctx]) begin
        item_kind[ctx] = KIND_WRITE;
      end else if (command_ready[ctx]) begin
        item_kind[ctx] = head_kind[ctx];
      end else begin
        item_kind[ctx] = KIND_DATA;
      end

      case (item_kind[ctx])
        KIND_DATA: item_use[ctx] = message_end[ctx] ? USE_BEATS : USE_BITS;
        KIND_EVICT: item_use[ctx] = USE_BEATS;
        KIND_CLOSE: item_use[ctx] = USE_BEATS;
        KIND_STATUS: item_use[ctx] = USE_BEATS;
        default: item_use[ctx] = USE_NONE;
      endcase

      allowed[ctx] = bound[ctx] || (command_ready[ctx] && head_kind[ctx] == KIND_BIND);
      ready[ctx] = !init_active && (write_pending[ctx] || (allowed[ctx] && (command_ready[ctx] || position_ready[ctx])));
    end
  end

  // Check queue room
  // The free count and the held bits come from the far end of the lane, so
  // they are taken into registers beside the slot choice first. Of the held
  // bits only their compares with the thresholds below are kept. The bound
  // is formed from those a cycle later, so the free count is taken once
  // more, and both then show the packer of the same cycle. The bound then
  // never exceeds the free count, so each fit check is a test for equality.
  localparam logic [3:0][6:0] ONE_BEAT = {7'd4, 7'd35, 7'd66, 7'd97};
  localparam logic [3:0][6:0] TWO_BEATS = {7'd8, 7'd39, 7'd70, 7'd101};

  logic [4:0] free_copy;
  logic [4:0] queue_free;
  logic       fit_one;
  logic       fit_two;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_copy <= 5'd0;
      queue_free <= 5'd0;
      fills_one <= '0;
      fills_two <= '0;
    end else begin
      free_copy <= q_free;
      queue_free <= free_copy;
      for (int ctx = 0; ctx < 4; ctx++) begin
        for (int count = 0; count < 4; count++) begin
          fills_one[ctx][count] <= held_bits[ctx] >= ONE_BEAT[count];
          fills_two[ctx][count] <= held_bits[ctx] >= TWO_BEATS[count];
        end
      end
    end
  end

  assign fit_one = reserved != queue_free;
  assign fit_two = reserved != queue_free && reserved_more != queue_free;

  // Fit a position of each context
  // A position adds a beat only where its context's bits can cross into the
  // next beat.
  logic [3:0] fit_position;

  always_comb begin
    for (int ctx = 0; ctx < 4; ctx++) begin
      fit_position[ctx] = !crossing[ctx] || fit_one;
    end
  end

  // Hold a repeated bucket
  // The issue register holds the item of this pair's previous slot. Its
  // bucket write lands after the next slot's read, so the same context's
  // next position waits when it may hit that bucket.
  logic       issue_repeat;
  logic [3:0] hold;
  logic [3:0] fits;
  logic [3:0] eligible;

  always_comb begin
    for (int ctx = 0; ctx < 4; ctx++) begin
      hold[ctx] = item_kind[ctx] == KIND_DATA && issue_valid && issue_kind == KIND_DATA && issue_ctx == ctx[1:0] && issue_repeat;
      case (item_use[ctx])
        USE_NONE: fits[ctx] = 1'b1;
        USE_BITS: fits[ctx] = fit_position[ctx];
        default: fits[ctx] = fit_two;
      endcase
      eligible[ctx] = ready[ctx] && fits[ctx] && !hold[ctx];
    end
  end

  // Pick within the owning pair
  logic [1:0] pair_valid;
  logic [1:0] pair_pick;
  logic       pick;
  logic       choice_valid;
  logic [1:0] choice_ctx;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_valid[pair] = eligible[2 * pair] || eligible[2 * pair + 1];
      if (eligible[2 * pair] && eligible[2 * pair + 1]) begin
        pair_pick[pair] = !last_served[pair];
      end else begin
        pair_pick[pair] = eligible[2 * pair + 1];
      end
    end
  end

  assign choice_valid = pair_valid[phase];
  assign pick = pair_pick[phase];
  assign choice_ctx = {phase, pick};

  // Register the chosen context's strobes
  // They fan out to every entry of the context's input queue.
  logic [3:0] chosen;
  logic [3:0] chosen_command;

  always_comb begin
    for (int ctx = 0; ctx < 4; ctx++) begin
      chosen[ctx] = choice_valid && choice_ctx == ctx[1:0];
      chosen_command[ctx] = item_kind[ctx] != KIND_DATA && item_kind[ctx] != KIND_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      last_served <= 2'b00;
      slot_valid <= 1'b0;
      slot_use <= USE_NONE;
      slot_select <= 4'd0;
      slot_advance <= 4'd0;
      slot_pop <= 4'd0;
    end else begin
      phase <= !phase;
      if (choice_valid) begin
        last_served[phase] <= pick;
      end
      slot_valid <= choice_valid;
      slot_use <= choice_valid ? item_use[choice_ctx] : USE_NONE;
      for (int ctx = 0; ctx < 4; ctx++) begin
        slot_select[ctx] <= chosen[ctx];
        slot_advance[ctx] <= chosen[ctx] && item_kind[ctx] == KIND_DATA;
        slot_pop[ctx] <= chosen[ctx] && (chosen_command[ctx] || (item_kind[ctx] == KIND_DATA && entry_end[ctx]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (choice_valid) begin
      slot_ctx <= choice_ctx;
      slot_kind <= item_kind[choice_ctx];
      slot_length <= lookahead_length[choice_ctx];
      slot_message_end <= message_end[choice_ctx];
      slot_offset <= offset[choice_ctx];
    end
  end

  // Bound each context in bits, then sum the whole beats
  // A context makes at most the whole beats of its held bits and 31 bits a
  // position, and every other item at most two beats. With n positions the
  // bits fill one beat when the held bits reach 128 - 31 n (n = 1 to 4, and
  // always from 5) and two beats when they reach 256 - 31 n (n = 5 to 8).
  // Two beats imply one, so the count of a context needs no adder.
  logic [3:0][8:0] reach_one;
  logic [3:0][8:0] reach_two;
  logic [3:0][3:0] positions;
  logic [3:0][3:0] positions_more;
  logic [3:0][1:0] bound_beats;
  logic [3:0]      crossing_next;
  logic [4:0]      reserved_base;

  always_comb begin
    reserved_base = {beat_items, 1'b0};
    for (int ctx = 0; ctx < 4; ctx++) begin
      reach_one[ctx] = {4'b1111, fills_one[ctx], 1'b0};
      reach_two[ctx] = {fills_two[ctx], 5'b00000};
      positions[ctx] = {1'b0, bit_items[ctx]};
      positions_more[ctx] = positions[ctx] + 4'd1;
      bound_beats[ctx] = {reach_two[ctx][positions[ctx]], reach_one[ctx][positions[ctx]] && !reach_two[ctx][positions[ctx]]};
      crossing_next[ctx] = reach_one[ctx][positions_more[ctx]] != reach_one[ctx][positions[ctx]] || reach_two[ctx][positions_more[ctx]] != reach_two[ctx][positions[ctx]];
      reserved_base = reserved_base + {3'b000, bound_beats[ctx]};
    end
  end

  // Add the chosen item
  // The sums are formed ahead of the choice, which then only selects one.
  // The bound is also kept plus one, so that each fit check compares
  // registers.
  logic [4:0] reserved_next;
  logic [4:0] reserved_more_next;

  always_comb begin
    if (!choice_valid) begin
      reserved_next = reserved_base;
      reserved_more_next = reserved_base + 5'd1;
    end else begin
      case (item_use[choice_ctx])
        USE_BITS: begin
          reserved_next = crossing_next[choice_ctx] ? reserved_base + 5'd1 : reserved_base;
          reserved_more_next = crossing_next[choice_ctx] ? reserved_base + 5'd2 : reserved_base + 5'd1;
        end
        USE_BEATS: begin
          reserved_next = reserved_base + 5'd2;
          reserved_more_next = reserved_base + 5'd3;
        end
        default: begin
          reserved_next = reserved_base;
          reserved_more_next = reserved_base + 5'd1;
        end
      endcase
    end
  end

  // Register the bound
  // The crossing flags serve the next slot, whose pair was not chosen in
  // this one, so they need no update for the choice.
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 5'd0;
      reserved_more <= 5'd1;
      crossing <= 4'd0;
    end else begin
      reserved <= reserved_next;
      reserved_more <= reserved_more_next;
      crossing <= crossing_next;
    end
  end

  // Count the chosen item and drop the leaving one
  logic [1:0]      leave_use;
  logic [1:0]      leave_ctx;
  logic [3:0][2:0] bit_items_kept;
  logic [3:0]      beat_items_kept;

  assign leave_use = use_line[FLIGHT-1];
  assign leave_ctx = context_line[FLIGHT-1];

  always_comb begin
    for (int ctx = 0; ctx < 4; ctx++) begin
      bit_items_kept[ctx] = bit_items[ctx] - {2'b00, leave_use == USE_BITS && leave_ctx == ctx[1:0]};
    end
  end

  assign beat_items_kept = beat_items - {3'b000, leave_use == USE_BEATS};

  always_ff @(posedge clk) begin
    if (rst) begin
      use_line <= '0;
      bit_items <= '0;
      beat_items <= 4'd0;
    end else begin
      use_line <= {use_line[FLIGHT-2:0], slot_use};
      for (int ctx = 0; ctx < 4; ctx++) begin
        bit_items[ctx] <= (chosen[ctx] && item_use[ctx] == USE_BITS) ? bit_items_kept[ctx] + 3'd1 : bit_items_kept[ctx];
      end
      beat_items <= (choice_valid && item_use[choice_ctx] == USE_BEATS) ? beat_items_kept + 4'd1 : beat_items_kept;
    end
  end

  always_ff @(posedge clk) begin
    context_line <= {context_line[FLIGHT-2:0], slot_ctx};
  end

  // Apply the slot item
  logic [3:0] apply;

  assign apply = slot_select;
  assign advance = slot_advance;
  assign pop = slot_pop;

  // Update binding, epoch and mode
  always_ff @(posedge clk) begin
    if (rst || init_active) begin
      bound <= 4'd0;
      epoch <= '0;
      literal_only <= 4'd0;
    end else begin
      for (int ctx = 0; ctx < 4; ctx++) begin
        if (apply[ctx]) begin
          case (slot_kind)
            KIND_BIND: begin
              bound[ctx] <= 1'b1;
              epoch[ctx] <= (epoch[ctx] == 4'd15) ? 4'd1 : epoch[ctx] + 4'd1;
              literal_only[ctx] <= head_data[ctx][8];
            end
            KIND_CLOSE: begin
              epoch[ctx] <= (epoch[ctx] == 4'd15) ? 4'd1 : epoch[ctx] + 4'd1;
            end
            KIND_EVICT: begin
              bound[ctx] <= 1'b0;
            end
            KIND_MODE: begin
              literal_only[ctx] <= head_data[ctx][0];
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // Advance position and history
  // BIND and CLOSE retire the history.
  always_ff @(posedge clk) begin
    for (int ctx = 0; ctx < 4; ctx++) begin
      if (apply[ctx] && (slot_kind == KIND_BIND || slot_kind == KIND_CLOSE)) begin
        position[ctx] <= 12'd0;
        saturated[ctx] <= 1'b0;
      end else if (advance[ctx]) begin
        position[ctx] <= position[ctx] + 12'd1;
        if (position[ctx] == 12'hfff) begin
          saturated[ctx] <= 1'b1;
        end
      end
    end
  end

  // Owe a write after each word
  always_ff @(posedge clk) begin
    if (rst || init_active) begin
      write_pending <= 4'd0;
    end else begin
      for (int ctx = 0; ctx < 4; ctx++) begin
        if (advance[ctx] && position[ctx][4:0] == 5'd31) begin
          write_pending[ctx] <= 1'b1;
        end else if (apply[ctx] && slot_kind == KIND_WRITE) begin
          write_pending[ctx] <= 1'b0;
        end
      end
    end
  end

  // Select the lookahead bytes
  logic [255:0] entry_pair;
  logic [255:0] lookahead;

  always_comb begin
    entry_pair = '0;
    for (int ctx = 0; ctx < 4; ctx++) begin
      if (slot_select[ctx]) begin
        entry_pair = entry_pair | {next_data[ctx], head_data[ctx]};
      end
    end
  end

  assign lookahead = entry_pair >> {slot_offset, 3'b000};

  // Compare the next bucket
  // The fold is linear, so the two buckets are equal when the fold of the
  // difference of the two keys is zero. Within four bytes of a segment end
  // the hold is taken without a compare. Formed here and registered, so that
  // the slot choice only reads a flag.
  logic repeat_next;

  assign repeat_next = slot_length < 5'd5 || fold(lookahead[31:0] ^ lookahead[39:8]) == 7'd0;

  // Load the issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      issue_kind <= slot_kind;
      issue_ctx <= slot_ctx;
      issue_pos <= position[slot_ctx];
      issue_saturated <= saturated[slot_ctx];
      issue_epoch <= epoch[slot_ctx];
      issue_literal_only <= literal_only[slot_ctx];
      issue_length <= slot_length;
      issue_message_end <= slot_message_end;
      issue_data <= lookahead[127:0];
      issue_repeat <= repeat_next;
    end
  end

  assign issue_busy = slot_valid || issue_valid || write_pending != 4'd0;

  // Count the items of one use in the slot register and the flight line
  // A context of 4 counts the items of every context.
  function automatic logic [4:0] items_in_flight(input logic [1:0] use_kind, input logic [2:0] ctx);
    items_in_flight = (slot_use == use_kind && (ctx[2] || slot_ctx == ctx[1:0])) ? 5'd1 : 5'd0;
    for (int stage = 0; stage < FLIGHT; stage++) begin
      if (use_line[stage] == use_kind && (ctx[2] || context_line[stage] == ctx[1:0])) begin
        items_in_flight = items_in_flight + 5'd1;
      end
    end
  endfunction

  // Check the binding order and the counts of the bound
  // The bound is only safe while its counts equal the items in flight, and a
  // queue deeper than the bench's peak would hide a wrong count.
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int ctx = 0; ctx < 4; ctx++) begin
        assert ({2'b00, bit_items[ctx]} == items_in_flight(USE_BITS, 3'(ctx))) else $error("jq_issue: position count of context %0d differs from the flight line", ctx);
      end
      assert ({1'b0, beat_items} == items_in_flight(USE_BEATS, 3'd4)) else $error("jq_issue: beat item count differs from the flight line");
      assert (!(slot_valid && slot_kind == KIND_BIND && bound[slot_ctx])) else $error("jq_issue: BIND of a bound context");
      assert (reserved <= queue_free) else $error("jq_issue: queue bound above the free entries");
      for (int ctx = 0; ctx < 4; ctx++) begin
        assert (bound[ctx] || !(position_ready[ctx] || (command_ready[ctx] && head_kind[ctx] != KIND_BIND))) else $error("jq_issue: entry other than BIND for unbound context %0d", ctx);
      end
    end
  end

endmodule
