// Fixed-Huffman coder

module jq_huff (
    input  logic         clk,
    input  logic         rst,
    input  logic         m_valid,
    input  logic [1:0]   m_ctx,
    input  logic         m_open,
    input  logic         m_code,
    input  logic         m_match,
    input  logic [7:0]   m_lit,
    input  logic [8:0]   m_len,
    input  logic [11:0]  m_dist,
    input  logic         m_flush,
    input  logic         m_final,
    input  logic         m_emit,
    input  logic         m_last,
    input  logic         m_evicted,
    input  logic         m_status,
    input  logic         m_bind,
    input  logic [79:0]  m_payload,
    output logic         h_valid,
    output logic [1:0]   h_ctx,
    output logic [30:0]  h_code_bits,
    output logic [5:0]   h_code_count,
    output logic         h_flush,
    output logic         h_final,
    output logic         h_emit,
    output logic         h_last,
    output logic         h_evicted,
    output logic         h_status,
    output logic         h_bind,
    output logic [79:0]  h_payload
);

    // Literal code, most significant bit at bit 8
    logic [8:0] literal_code;
    logic [3:0] literal_count;

    always_comb begin
        if (m_lit < 8'd144) begin
            literal_code = {m_lit + 8'd48, 1'b0};
            literal_count = 4'd8;
        end else begin
            literal_code = {1'b1, m_lit};
            literal_count = 4'd9;
        end
    end

    // Length symbol minus 257 and its extra bit count
    logic [7:0] length_offset;
    logic [4:0] length_symbol;
    logic [2:0] length_extra_count;

    assign length_offset = m_len[7:0] - 8'd3;

    always_comb begin
        if (length_offset == 8'd255) begin
            length_symbol = 5'd28;
            length_extra_count = 3'd0;
        end else if (length_offset[7]) begin
            length_symbol = {3'b110, length_offset[6:5]};
            length_extra_count = 3'd5;
        end else if (length_offset[6]) begin
            length_symbol = {3'b101, length_offset[5:4]};
            length_extra_count = 3'd4;
        end else if (length_offset[5]) begin
            length_symbol = {3'b100, length_offset[4:3]};
            length_extra_count = 3'd3;
        end else if (length_offset[4]) begin
            length_symbol = {3'b011, length_offset[3:2]};
            length_extra_count = 3'd2;
        end else if (length_offset[3]) begin
            length_symbol = {3'b010, length_offset[2:1]};
            length_extra_count = 3'd1;
        end else begin
            length_symbol = {2'b00, length_offset[2:0]};
            length_extra_count = 3'd0;
        end
    end

    // Length code: seven bits up to symbol 279, eight bits above
    logic [8:0] length_code;
    logic       length_long;

    assign length_long = length_symbol > 5'd22;

    always_comb begin
        if (length_long) begin
            length_code = {{3'b000, length_symbol} + 8'd169, 1'b0};
        end else begin
            length_code = {{2'b00, length_symbol} + 7'd1, 2'b00};
        end
    end

    // Length extra bits, low bits of the offset
    logic [4:0] length_extra;

    assign length_extra = length_offset[4:0] & ~(5'h1f << length_extra_count);

    // Distance code from the leading one of distance minus one
    logic [11:0] distance_offset;
    logic [3:0]  distance_top;
    logic [4:0]  distance_code;
    logic [3:0]  distance_extra_count;
    logic [9:0]  distance_extra;

    assign distance_offset = m_dist - 12'd1;

    // Distances start at 47, so the leading one is at bit 5 or above
    always_comb begin
        if (distance_offset[11]) begin
            distance_top = 4'd11;
        end else if (distance_offset[10]) begin
            distance_top = 4'd10;
        end else if (distance_offset[9]) begin
            distance_top = 4'd9;
        end else if (distance_offset[8]) begin
            distance_top = 4'd8;
        end else if (distance_offset[7]) begin
            distance_top = 4'd7;
        end else if (distance_offset[6]) begin
            distance_top = 4'd6;
        end else begin
            distance_top = 4'd5;
        end
    end

    assign distance_code = {distance_top, distance_offset[distance_top - 4'd1]};
    assign distance_extra_count = distance_top - 4'd1;
    assign distance_extra = distance_offset[9:0] & ~(10'h3ff << distance_extra_count);

    // Codes in stream order, most significant bit first
    logic [8:0]  literal_field;
    logic [8:0]  length_field;
    logic [4:0]  distance_field;

    always_comb begin
        for (int bit_index = 0; bit_index < 9; bit_index++) begin
            literal_field[bit_index] = literal_code[8 - bit_index];
            length_field[bit_index] = length_code[8 - bit_index];
        end
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
            distance_field[bit_index] = distance_code[4 - bit_index];
        end
    end

    // Match: length code, length extra, distance code, distance extra
    logic [3:0]  length_code_count;
    logic [3:0]  tail_offset;
    logic [14:0] distance_tail;
    logic [27:0] match_bits;
    logic [4:0]  match_count;

    assign length_code_count = length_long ? 4'd8 : 4'd7;
    assign tail_offset = length_code_count + {1'b0, length_extra_count};
    assign distance_tail = {distance_extra, distance_field};
    assign match_bits = {19'd0, length_field} | ({23'd0, length_extra} << length_code_count) | ({13'd0, distance_tail} << tail_offset);
    assign match_count = {1'b0, tail_offset} + 5'd5 + {1'b0, distance_extra_count};

    // Symbol bits, then the block header in front
    logic [27:0] symbol_bits;
    logic [4:0]  symbol_count;
    logic [30:0] code_bits;
    logic [5:0]  code_count;

    always_comb begin
        if (!m_code) begin
            symbol_bits = 28'd0;
            symbol_count = 5'd0;
        end else if (m_match) begin
            symbol_bits = match_bits;
            symbol_count = match_count;
        end else begin
            symbol_bits = {19'd0, literal_field};
            symbol_count = {1'b0, literal_count};
        end
    end

    // The header is BFINAL 0 then BTYPE 01, low bit first
    always_comb begin
        if (m_open) begin
            code_bits = {symbol_bits, 3'b010};
            code_count = {1'b0, symbol_count} + 6'd3;
        end else begin
            code_bits = {3'b000, symbol_bits};
            code_count = {1'b0, symbol_count};
        end
    end

    // Item valid
    always_ff @(posedge clk) begin
        if (rst) begin
            h_valid <= 1'b0;
        end else begin
            h_valid <= m_valid;
        end
    end

    // Codes and actions
    always_ff @(posedge clk) begin
        if (m_valid) begin
            h_ctx <= m_ctx;
            h_code_bits <= code_bits;
            h_code_count <= code_count;
            h_flush <= m_flush;
            h_final <= m_final;
            h_emit <= m_emit;
            h_last <= m_last;
            h_evicted <= m_evicted;
            h_status <= m_status;
            h_bind <= m_bind;
        end
    end

    // Status reply or flow ID
    always_ff @(posedge clk) begin
        if (m_valid && (m_status || m_bind)) begin
            h_payload <= m_payload;
        end
    end

    // Match fields in range
    always_ff @(posedge clk) begin
        if (!rst && m_valid && m_code && m_match) begin
            assert (m_len >= 9'd3 && m_len <= 9'd258) else $error("jq_huff: match length %0d out of range", m_len);
            assert (m_dist >= 12'd47) else $error("jq_huff: match distance %0d below 47", m_dist);
        end
    end

endmodule
