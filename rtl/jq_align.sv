// Window byte alignment

module jq_align (
  input  logic         clk,
  input  logic         rst,
  input  logic         fetch_valid,
  input  logic [2:0]   fetch_kind,
  input  logic [1:0]   fetch_ctx,
  input  logic [11:0]  fetch_pos,
  input  logic [4:0]   fetch_length,
  input  logic         fetch_message_end,
  input  logic [127:0] fetch_data,
  input  logic         fetch_read,
  input  logic         fetch_continue,
  input  logic [11:0]  fetch_source,
  input  logic [11:0]  fetch_distance,
  input  logic [247:0] fetch_window,
  output logic         align_valid,
  output logic [2:0]   align_kind,
  output logic [1:0]   align_ctx,
  output logic [11:0]  align_pos,
  output logic [4:0]   align_length,
  output logic         align_message_end,
  output logic [127:0] align_data,
  output logic         align_read,
  output logic         align_continue,
  output logic [11:0]  align_source,
  output logic [11:0]  align_distance,
  output logic [127:0] align_window,
  output logic         align_busy
);

  // Shift the source byte down
  logic [247:0] shifted;

  assign shifted = fetch_window >> {fetch_source[3:0], 3'b000};

  // Register 16 window bytes in stage 8
  always_ff @(posedge clk) begin
    if (rst) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      align_kind <= fetch_kind;
      align_ctx <= fetch_ctx;
      align_pos <= fetch_pos;
      align_length <= fetch_length;
      align_message_end <= fetch_message_end;
      align_data <= fetch_data;
      align_read <= fetch_read;
      align_continue <= fetch_continue;
      align_source <= fetch_source;
      align_distance <= fetch_distance;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid && fetch_read) begin
      align_window <= shifted[127:0];
    end
  end

  assign align_busy = align_valid;

endmodule
