// Window compare

module jq_compare (
  input  logic         clk,
  input  logic         rst,
  input  logic         align_valid,
  input  logic [2:0]   align_kind,
  input  logic [1:0]   align_ctx,
  input  logic [11:0]  align_pos,
  input  logic [4:0]   align_length,
  input  logic         align_message_end,
  input  logic [127:0] align_data,
  input  logic         align_read,
  input  logic         align_continue,
  input  logic [11:0]  align_source,
  input  logic [11:0]  align_distance,
  input  logic [127:0] align_window,
  output logic         result_valid,
  output logic [2:0]   result_kind,
  output logic [1:0]   result_ctx,
  output logic [11:0]  result_pos,
  output logic [4:0]   result_length,
  output logic         result_message_end,
  output logic [79:0]  result_data,
  output logic         result_read,
  output logic         result_continue,
  output logic [11:0]  result_source,
  output logic [11:0]  result_distance,
  output logic [4:0]   result_count,
  output logic         compare_busy
);

  localparam logic [2:0] KIND_STATUS = 3'd4;

  // Compare bytes within the lookahead
  logic [15:0] equal;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      equal[index] = align_window[8 * index +: 8] == align_data[8 * index +: 8] && index < align_length;
    end
  end

  // Count the leading equal bytes
  logic [4:0] count;

  always_comb begin
    count = 5'd16;
    for (int index = 15; index >= 0; index--) begin
      if (!equal[index]) begin
        count = index[4:0];
      end
    end
  end

  // Register the count in stage 9
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (align_valid) begin
      result_kind <= align_kind;
      result_ctx <= align_ctx;
      result_pos <= align_pos;
      result_length <= align_length;
      result_message_end <= align_message_end;
      result_data <= align_data[79:0];
      result_read <= align_read;
      result_continue <= align_continue;
      result_source <= align_source;
      result_distance <= align_distance;
    end
  end

  always_ff @(posedge clk) begin
    if (align_valid && align_read) begin
      result_count <= count;
    end
  end

  // Check the status reply
  // Only the literal byte and the payload of a status reply or a bind go
  // on, so bytes 0 to 9 are passed. Bytes 10 to 15 of a status reply are
  // zero, and a bind uses bits 8 to 0.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(align_valid && align_kind == KIND_STATUS) || align_data[127:80] == 48'd0) else $error("jq_compare: status reply with bytes above byte 9");
    end
  end

  assign compare_busy = result_valid;

endmodule
