// History window

module jq_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         lookup_valid,
  input  logic [2:0]   lookup_kind,
  input  logic [1:0]   lookup_ctx,
  input  logic [11:0]  lookup_pos,
  input  logic [4:0]   lookup_length,
  input  logic         lookup_message_end,
  input  logic [127:0] lookup_data,
  input  logic         lookup_read,
  input  logic         lookup_continue,
  input  logic [11:0]  lookup_source,
  output logic         fetch_valid,
  output logic [2:0]   fetch_kind,
  output logic [1:0]   fetch_ctx,
  output logic [11:0]  fetch_pos,
  output logic [4:0]   fetch_length,
  output logic         fetch_message_end,
  output logic [127:0] fetch_data,
  output logic         fetch_read,
  output logic         fetch_continue,
  output logic [11:0]  fetch_source,
  output logic [11:0]  fetch_distance,
  output logic [247:0] fetch_window,
  output logic         window_enable,
  output logic         window_busy,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_invert,
  input  logic         bist_checker,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic [1:0]   fail
);

  localparam logic [2:0] KIND_DATA = 3'd0;
  localparam logic [2:0] KIND_WRITE = 3'd6;

  // Hold a word accumulator per context
  logic [3:0][31:0][7:0] accumulator;

  // Add each position's byte in cycle 5
  logic lookup_position;

  assign lookup_position = lookup_valid && lookup_kind == KIND_DATA;

  always_ff @(posedge clk) begin
    for (int ctx = 0; ctx < 4; ctx++) begin
      for (int index = 0; index < 32; index++) begin
        if (lookup_position && lookup_ctx == ctx[1:0] && lookup_pos[4:0] == index[4:0]) begin
          accumulator[ctx][index] <= lookup_data[7:0];
        end
      end
    end
  end

  // Read the two words at the source
  // Word w sits in the even or odd macro by w[0], at row {context, w[6:1]}.
  logic       read;
  logic [6:0] source_word;
  logic [7:0] even_read_row;
  logic [7:0] odd_read_row;

  assign read = lookup_valid && lookup_read;
  assign source_word = lookup_source[11:5];
  assign even_read_row = {lookup_ctx, source_word[6:1] + {5'd0, source_word[0]}};
  assign odd_read_row = {lookup_ctx, source_word[6:1]};

  // Write the completed word
  // The write item follows the position that ended the word.
  logic       write;
  logic [6:0] write_word;
  logic [7:0] write_row;

  assign write = lookup_valid && lookup_kind == KIND_WRITE;
  assign write_word = lookup_pos[11:5] - 7'd1;
  assign write_row = {lookup_ctx, write_word[6:1]};

  // Drive the macro ports
  logic         even_ce;
  logic         even_we;
  logic [7:0]   even_addr;
  logic         odd_ce;
  logic         odd_we;
  logic [7:0]   odd_addr;
  logic [255:0] window_wdata;
  logic [255:0] even_rdata;
  logic [255:0] odd_rdata;

  assign even_we = write && !write_word[0];
  assign odd_we = write && write_word[0];
  assign even_ce = !rst && (read || even_we);
  assign odd_ce = !rst && (read || odd_we);
  assign even_addr = write ? write_row : even_read_row;
  assign odd_addr = write ? write_row : odd_read_row;
  assign window_wdata = accumulator[lookup_ctx];

  jq_sram_256x256 u_even (
    .clk,
    .ce           (even_ce),
    .we           (even_we),
    .addr         (even_addr),
    .wdata        (window_wdata),
    .rdata        (even_rdata),
    .bist_active,
    .bist_ce,
    .bist_we,
    .bist_addr,
    .bist_invert,
    .bist_checker,
    .bist_check,
    .bist_clear,
    .fail         (fail[0])
  );

  jq_sram_256x256 u_odd (
    .clk,
    .ce           (odd_ce),
    .we           (odd_we),
    .addr         (odd_addr),
    .wdata        (window_wdata),
    .rdata        (odd_rdata),
    .bist_active,
    .bist_ce,
    .bist_we,
    .bist_addr,
    .bist_invert,
    .bist_checker,
    .bist_check,
    .bist_clear,
    .fail         (fail[1])
  );

  // Take the distance in stage 6
  logic         stage6_valid;
  logic [2:0]   stage6_kind;
  logic [1:0]   stage6_ctx;
  logic [11:0]  stage6_pos;
  logic [4:0]   stage6_length;
  logic         stage6_message_end;
  logic [127:0] stage6_data;
  logic         stage6_read;
  logic         stage6_continue;
  logic [11:0]  stage6_source;
  logic [11:0]  stage6_distance;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      stage6_kind <= lookup_kind;
      stage6_ctx <= lookup_ctx;
      stage6_pos <= lookup_pos;
      stage6_length <= lookup_length;
      stage6_message_end <= lookup_message_end;
      stage6_data <= lookup_data;
      stage6_read <= lookup_read;
      stage6_continue <= lookup_continue;
      stage6_source <= lookup_source;
      stage6_distance <= lookup_pos - lookup_source;
    end
  end

  // Pass the item to stage 7
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= stage6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage6_valid) begin
      fetch_kind <= stage6_kind;
      fetch_ctx <= stage6_ctx;
      fetch_pos <= stage6_pos;
      fetch_length <= stage6_length;
      fetch_message_end <= stage6_message_end;
      fetch_data <= stage6_data;
      fetch_read <= stage6_read;
      fetch_continue <= stage6_continue;
      fetch_source <= stage6_source;
      fetch_distance <= stage6_distance;
    end
  end

  // Keep 31 bytes from the source's half word
  // Bits 5 and 4 of the source select the word and its half here. The 31
  // bytes kept hold the source byte and the 15 after it at any offset.
  logic [511:0] word_pair;

  assign word_pair = stage6_source[5] ? {even_rdata, odd_rdata} : {odd_rdata, even_rdata};

  always_ff @(posedge clk) begin
    if (stage6_valid && stage6_read) begin
      fetch_window <= stage6_source[4] ? word_pair[375:128] : word_pair[247:0];
    end
  end

  assign window_enable = even_ce || odd_ce;
  assign window_busy = stage6_valid || fetch_valid;

endmodule
