// Context input queue

module jq_lane_stage #(
  // Entries, at least two: the lookahead reads the second
  parameter int DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         push,
  input  logic [2:0]   push_kind,
  input  logic [127:0] push_data,
  input  logic [4:0]   push_bytes,
  input  logic         push_last,
  input  logic         advance,
  input  logic         pop,
  output logic         queued,
  output logic         room,
  output logic [2:0]   head_kind,
  output logic [127:0] head_data,
  output logic [127:0] next_data,
  output logic [3:0]   offset,
  output logic         command_ready,
  output logic         position_ready,
  output logic [4:0]   lookahead_length,
  output logic         entry_end,
  output logic         message_end
);

  localparam logic [2:0] KIND_DATA = 3'd0;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][2:0]   entry_kind;
  logic [DEPTH-1:0][127:0] entry_data;
  logic [DEPTH-1:0][4:0]   entry_bytes;
  logic [DEPTH-1:0]        entry_last;
  logic [COUNT_BITS-1:0]   count;

  // Decode the push target
  // The push arrives late from the dispatcher, so only registers feed this
  // decode and the data selects, and the push itself only gates the enables.
  // A push target is never shifted into in the same cycle.
  logic [DEPTH-1:0] write_select;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      write_select[index] = pop ? count == COUNT_BITS'(index + 1) : count == COUNT_BITS'(index);
    end
  end

  // Shift entries toward the head
  // The last entry has nothing behind it, so its shift is never enabled.
  logic [DEPTH-1:0][2:0]   behind_kind;
  logic [DEPTH-1:0][127:0] behind_data;
  logic [DEPTH-1:0][4:0]   behind_bytes;
  logic [DEPTH-1:0]        behind_last;

  assign behind_kind = {push_kind, entry_kind[DEPTH-1:1]};
  assign behind_data = {push_data, entry_data[DEPTH-1:1]};
  assign behind_bytes = {push_bytes, entry_bytes[DEPTH-1:1]};
  assign behind_last = {push_last, entry_last[DEPTH-1:1]};

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if ((push && write_select[index]) || (pop && COUNT_BITS'(index + 1) < count)) begin
        entry_kind[index] <= write_select[index] ? push_kind : behind_kind[index];
        entry_data[index] <= write_select[index] ? push_data : behind_data[index];
        entry_bytes[index] <= write_select[index] ? push_bytes : behind_bytes[index];
        entry_last[index] <= write_select[index] ? push_last : behind_last[index];
      end
    end
  end

  // Count the entries
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Tell whether the head and the next entry are present
  logic head_valid;
  logic next_valid;

  assign head_valid = count != '0;
  assign next_valid = count >= COUNT_BITS'(2);
  assign queued = head_valid;

  // Report room beyond this cycle's entry
  assign room = count < COUNT_BITS'(DEPTH - 1) || (count == COUNT_BITS'(DEPTH - 1) && !push);

  // Step the head byte offset
  always_ff @(posedge clk) begin
    if (rst) begin
      offset <= 4'd0;
    end else if (pop) begin
      offset <= 4'd0;
    end else if (advance) begin
      offset <= offset + 4'd1;
    end
  end

  // Count the head's remaining bytes
  // Kept as a count of its own, so that the end of an entry is known from a
  // register and not from a subtraction on the slot choice path.
  logic [4:0] remaining;

  always_ff @(posedge clk) begin
    if ((pop && next_valid) || (push && write_select[0]) || advance) begin
      if (pop && next_valid) begin
        remaining <= entry_bytes[1];
      end else if (write_select[0]) begin
        remaining <= push_bytes;
      end else begin
        remaining <= remaining - 5'd1;
      end
    end
  end

  assign head_kind = entry_kind[0];
  assign head_data = entry_data[0];
  assign next_data = entry_data[1];

  // Describe the head entry
  logic       head_is_data;
  logic       next_is_data;
  logic       spans_next;
  logic [5:0] continued;

  assign head_is_data = entry_kind[0] == KIND_DATA;
  assign next_is_data = entry_kind[1] == KIND_DATA;
  assign spans_next = !entry_last[0] && offset != 4'd0;
  assign continued = {1'b0, remaining} + {1'b0, entry_bytes[1]};

  // Decide readiness
  // A lookahead that runs past the head entry waits for the next entry,
  // which tells whether the segment goes on or a command ends it.
  assign command_ready = head_valid && !head_is_data;
  assign position_ready = head_valid && head_is_data && (!spans_next || next_valid);

  // Cut the lookahead at the segment end
  // At offset 0 a full entry covers the whole lookahead, and the next entry,
  // which may not have arrived, is not looked at.
  always_comb begin
    if (entry_last[0] || offset == 4'd0 || !next_is_data) begin
      lookahead_length = remaining;
    end else if (continued >= 6'd16) begin
      lookahead_length = 5'd16;
    end else begin
      lookahead_length = continued[4:0];
    end
  end

  assign entry_end = remaining == 5'd1;
  assign message_end = entry_end && entry_last[0];

  // Check the queue
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!push || count != COUNT_BITS'(DEPTH) || pop) else $error("jq_lane_stage: push into a full queue");
      assert (!pop || head_valid) else $error("jq_lane_stage: pop of an empty queue");
      assert (!head_valid || !head_is_data || (entry_bytes[0] >= 5'd1 && entry_bytes[0] <= 5'd16)) else $error("jq_lane_stage: data entry with %0d bytes", entry_bytes[0]);
      assert (!head_valid || !head_is_data || remaining + {1'b0, offset} == entry_bytes[0]) else $error("jq_lane_stage: byte counts of the head entry disagree");
    end
  end

endmodule
