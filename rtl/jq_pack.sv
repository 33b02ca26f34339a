// Deflate bit packer

module jq_pack (
    input  logic         clk,
    input  logic         rst,
    input  logic         m_valid,
    input  logic [1:0]   m_ctx,
    input  logic         h_valid,
    input  logic [1:0]   h_ctx,
    input  logic [30:0]  h_code_bits,
    input  logic [5:0]   h_code_count,
    input  logic         h_flush,
    input  logic         h_final,
    input  logic         h_emit,
    input  logic         h_last,
    input  logic         h_evicted,
    input  logic         h_status,
    input  logic         h_bind,
    input  logic [79:0]  h_payload,
    output logic         q_valid,
    output logic [7:0]   q_flow,
    output logic         q_type,
    output logic [127:0] q_data,
    output logic [4:0]   q_bytes,
    output logic         q_last,
    input  logic         q_pop,
    output logic [4:0]   q_free,
    output logic [3:0]   evict_done,
    output logic [3:0]   ctx_queued,
    output logic [31:0]  ctx_flow,
    output logic [27:0]  held_bits,
    output logic         pack_busy
);

    // Per context: bits held (always below one beat), the bits, the flow ID
    logic [3:0][6:0]   bit_count;
    logic [3:0][126:0] accumulator;
    logic [3:0][7:0]   flow;

    // Cycle 10: room left in the item's beat
    // Items of one context are at least two cycles apart, so the count read
    // a cycle ahead of the item already holds its context's previous item.
    logic [7:0] h_room;

    always_ff @(posedge clk) begin
        if (m_valid) begin
            h_room <= 8'd128 - {1'b0, bit_count[m_ctx]};
        end
    end

    // Cycle 11: bit positions of the item

    // Bit position after the code, as a byte and a bit within it
    // The carries out of the low three bits are formed beside the byte sum,
    // so no carry ripples through the whole position.
    logic [6:0] start_count;
    logic [3:0] low_sum;
    logic       low_carry;
    logic       round_carry;
    logic [4:0] byte_sum;
    logic [7:0] code_end;
    logic [4:0] code_end_byte;
    logic [4:0] flush_base;

    assign start_count = bit_count[h_ctx];
    assign low_sum = {1'b0, start_count[2:0]} + {1'b0, h_code_count[2:0]};
    assign low_carry = low_sum[3];
    assign round_carry = low_sum >= 4'd7;
    assign byte_sum = {1'b0, start_count[6:3]} + {2'b00, h_code_count[5:3]};
    assign code_end_byte = byte_sum + {4'd0, low_carry};
    assign code_end = {code_end_byte, low_sum[2:0]};

    // End-of-block and the stored block header take ten bits and the padding
    // ends on a byte boundary, so the bytes 00 00 FF FF start at byte
    // flush_base + 2, where flush_base is the code end plus one bit, in bytes.
    assign flush_base = byte_sum + {4'd0, round_carry};

    // Byte positions of the flush and final block
    logic [4:0] ones_byte;
    logic [4:0] final_byte;
    logic [4:0] end_byte;
    logic [7:0] end_count;

    assign ones_byte = flush_base + 5'd4;
    assign final_byte = h_flush ? flush_base + 5'd6 : code_end_byte;

    always_comb begin
        if (h_final && h_flush) begin
            end_byte = flush_base + 5'd8;
        end else if (h_final) begin
            end_byte = code_end_byte + 5'd2;
        end else begin
            end_byte = flush_base + 5'd6;
        end
    end

    assign end_count = (h_flush || h_final) ? {end_byte, 3'b000} : code_end;

    // Beats of the item
    // At most 216 bits are held after an item, so an item makes one full
    // beat and, at a segment end, one more beat. A status reply carries no
    // code, so the bits held stay below one beat and the reply is its only
    // beat.
    logic       full;
    logic       clear;
    logic       first_valid;
    logic       first_status;
    logic       first_last;
    logic [3:0] first_bytes;
    logic       second_valid;
    logic       second_last;
    logic [3:0] second_bytes;

    assign full = end_count[7];
    assign clear = h_emit || h_bind;

    always_comb begin
        if (h_emit) begin
            first_valid = end_count != 8'd0;
            first_status = 1'b0;
            second_valid = full && end_count[6:0] != 7'd0;
            first_last = h_last && !second_valid;
            second_last = h_last;
            first_bytes = full ? 4'd0 : end_count[6:3];
            second_bytes = end_count[6:3];
        end else begin
            first_valid = !h_bind && (h_status || full);
            first_status = !full;
            second_valid = 1'b0;
            first_last = !full;
            second_last = 1'b1;
            first_bytes = 4'd0;
            second_bytes = 4'd0;
        end
    end

    // Queue entries claimed for the item
    // A position claims a beat only when its code fills the room left in the
    // beat, which the lane's issue counts on. A segment end or a status
    // reply claims the most beats that its flags allow, so the bit positions
    // stay off the path to q_free. Entries that the item leaves unused return
    // in the next cycle.
    logic [1:0] claim_count;

    always_comb begin
        if (!h_valid || h_bind) begin
            claim_count = 2'd0;
        end else if (h_emit || h_status) begin
            claim_count = 2'd2;
        end else begin
            claim_count = {1'b0, {2'b00, h_code_count} >= h_room};
        end
    end

    // Code shifted by the bit offset within its first byte
    logic [37:0] shifted_code;

    assign shifted_code = {7'd0, h_code_bits} << start_count[2:0];

    // Bits held after the item
    // The lane's issue bounds its queue use by these counts, so they start
    // at zero.
    always_ff @(posedge clk) begin
        if (rst) begin
            bit_count <= '0;
        end else if (h_valid) begin
            bit_count[h_ctx] <= clear ? 7'd0 : end_count[6:0];
        end
    end

    assign held_bits = bit_count;

    // Cycle 11 to 12 registers
    logic         merge_valid;
    logic [1:0]   merge_claim;
    logic [1:0]   merge_ctx;
    logic [37:0]  merge_code;
    logic [3:0]   merge_byte_offset;
    logic         merge_flush;
    logic [4:0]   merge_ones_byte;
    logic         merge_final;
    logic [4:0]   merge_final_byte;
    logic         merge_full;
    logic         merge_clear;
    logic         merge_first_valid;
    logic         merge_first_status;
    logic         merge_first_last;
    logic [3:0]   merge_first_bytes;
    logic         merge_second_valid;
    logic         merge_second_last;
    logic [3:0]   merge_second_bytes;
    logic         merge_evicted;
    logic         merge_bind;
    logic [79:0]  merge_payload;

    always_ff @(posedge clk) begin
        if (rst) begin
            merge_valid <= 1'b0;
        end else begin
            merge_valid <= h_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (h_valid) begin
            merge_claim <= claim_count;
            merge_ctx <= h_ctx;
            merge_code <= shifted_code;
            merge_byte_offset <= start_count[6:3];
            merge_flush <= h_flush;
            merge_ones_byte <= ones_byte;
            merge_final <= h_final;
            merge_final_byte <= final_byte;
            merge_full <= full;
            merge_clear <= clear;
            merge_first_valid <= first_valid;
            merge_first_status <= first_status;
            merge_first_last <= first_last;
            merge_first_bytes <= first_bytes;
            merge_second_valid <= second_valid;
            merge_second_last <= second_last;
            merge_second_bytes <= second_bytes;
            merge_evicted <= h_evicted;
            merge_bind <= h_bind;
        end
    end

    always_ff @(posedge clk) begin
        if (h_valid && (h_status || h_bind)) begin
            merge_payload <= h_payload;
        end
    end

    // Cycle 12: merge into the accumulator and form the beats

    // Bits held by the context
    logic [126:0] merge_held;

    assign merge_held = accumulator[merge_ctx];

    // Code at its byte offset
    logic [215:0] placed_code;

    assign placed_code = {178'd0, merge_code} << {merge_byte_offset, 3'b000};

    // Flush bytes FF FF and the final block byte 03
    logic [31:0]  ones_select;
    logic [31:0]  ones_pair;
    logic [31:0]  final_select;
    logic [215:0] marker_bits;

    assign ones_select = 32'd1 << merge_ones_byte;
    assign ones_pair = ones_select | {ones_select[30:0], 1'b0};
    assign final_select = 32'd1 << merge_final_byte;

    always_comb begin
        for (int byte_index = 0; byte_index < 27; byte_index++) begin
            marker_bits[8 * byte_index +: 8] = 8'h00;
            if (merge_flush && ones_pair[byte_index]) begin
                marker_bits[8 * byte_index +: 8] = 8'hff;
            end
            if (merge_final && final_select[byte_index]) begin
                marker_bits[8 * byte_index +: 8] = 8'h03;
            end
        end
    end

    // Held bits, code and markers never overlap
    logic [215:0] combined;

    assign combined = {89'd0, merge_held} | placed_code | marker_bits;

    // Beats to the queue
    logic [1:0]   queue_ctx;
    logic [127:0] first_data;
    logic [127:0] second_data;

    assign first_data = merge_first_status ? {48'd0, merge_payload} : combined[127:0];
    assign second_data = {40'd0, combined[215:128]};

    jq_lane_queue u_queue (
        .clk,
        .rst,
        .claim_count,
        .push_claim (merge_valid ? merge_claim : 2'd0),
        .first_valid (merge_valid && merge_first_valid),
        .first_data,
        .first_bytes (merge_first_bytes),
        .first_last (merge_first_last),
        .first_type (merge_first_status),
        .second_valid (merge_valid && merge_second_valid),
        .second_data,
        .second_bytes (merge_second_bytes),
        .second_last (merge_second_last),
        .second_type (1'b0),
        .push_ctx (merge_ctx),
        .q_valid,
        .q_ctx (queue_ctx),
        .q_type,
        .q_data,
        .q_bytes,
        .q_last,
        .q_pop,
        .q_free,
        .ctx_queued
    );

    // Bits left after the beats
    logic [126:0] next_held;

    always_comb begin
        if (merge_clear) begin
            next_held = 127'd0;
        end else if (merge_full) begin
            next_held = {39'd0, combined[215:128]};
        end else begin
            next_held = combined[126:0];
        end
    end

    always_ff @(posedge clk) begin
        for (int ctx = 0; ctx < 4; ctx++) begin
            if (merge_valid && merge_ctx == ctx[1:0]) begin
                accumulator[ctx] <= next_held;
            end
        end
    end

    // Flow ID taken at bind
    always_ff @(posedge clk) begin
        for (int ctx = 0; ctx < 4; ctx++) begin
            if (merge_valid && merge_bind && merge_ctx == ctx[1:0]) begin
                flow[ctx] <= merge_payload[7:0];
            end
        end
    end

    assign ctx_flow = flow;

    // Eviction reported once its beats are in the queue
    always_ff @(posedge clk) begin
        if (rst) begin
            evict_done <= 4'd0;
        end else begin
            for (int ctx = 0; ctx < 4; ctx++) begin
                evict_done[ctx] <= merge_valid && merge_evicted && merge_ctx == ctx[1:0];
            end
        end
    end

    // Head beat's flow
    assign q_flow = flow[queue_ctx];

    assign pack_busy = h_valid || merge_valid || q_valid;

    // Item checks
    always_ff @(posedge clk) begin
        if (!rst && h_valid) begin
            assert ((h_code_bits >> h_code_count) == 31'd0) else $error("jq_pack: code bits beyond the code count");
            assert (!h_emit || end_count[2:0] == 3'd0) else $error("jq_pack: segment end not on a byte boundary");
            assert (!h_final || h_flush || code_end[2:0] == 3'd0) else $error("jq_pack: final block after an open block");
            assert (!(h_emit && h_last) || end_count != 8'd0) else $error("jq_pack: segment end with no bytes");
            assert (!(h_emit && h_status)) else $error("jq_pack: status reply and segment end in one item");
            assert (!h_status || !full) else $error("jq_pack: status reply after a full beat");
        end
        if (!rst && m_valid && h_valid) begin
            assert (m_ctx != h_ctx) else $error("jq_pack: items of one context in adjacent cycles");
        end
        if (!rst && h_valid && !h_emit && !h_status && !h_bind) begin
            assert (claim_count == {1'b0, first_valid}) else $error("jq_pack: position claim differs from its beats");
        end
        if (!rst && merge_valid && merge_bind) begin
            assert (!ctx_queued[merge_ctx]) else $error("jq_pack: bind while beats of the context are queued");
        end
    end

endmodule
