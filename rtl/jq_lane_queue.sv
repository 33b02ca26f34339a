// Lane output queue

module jq_lane_queue (
    input  logic         clk,
    input  logic         rst,
    input  logic [1:0]   claim_count,
    input  logic [1:0]   push_claim,
    input  logic         first_valid,
    input  logic [127:0] first_data,
    input  logic [3:0]   first_bytes,
    input  logic         first_last,
    input  logic         first_type,
    input  logic         second_valid,
    input  logic [127:0] second_data,
    input  logic [3:0]   second_bytes,
    input  logic         second_last,
    input  logic         second_type,
    input  logic [1:0]   push_ctx,
    output logic         q_valid,
    output logic [1:0]   q_ctx,
    output logic         q_type,
    output logic [127:0] q_data,
    output logic [4:0]   q_bytes,
    output logic         q_last,
    input  logic         q_pop,
    output logic [4:0]   q_free,
    output logic [3:0]   ctx_queued
);

    // Entries; the depth must be even, see the parity steering below
    localparam int DEPTH = 10;
    localparam int POINTER_BITS = $clog2(DEPTH);
    localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

    logic [POINTER_BITS-1:0]  write_pointer;
    logic [POINTER_BITS-1:0]  read_pointer;
    logic [4:0]               held_count;
    logic [3:0][4:0]          ctx_count;
    logic [DEPTH-1:0][127:0]  entry_data;
    logic [DEPTH-1:0][3:0]    entry_bytes;
    logic [DEPTH-1:0]         entry_last;
    logic [DEPTH-1:0]         entry_type;
    logic [DEPTH-1:0][1:0]    entry_ctx;

    // Beats pushed this cycle
    logic [1:0] push_count;

    assign push_count = {1'b0, first_valid} + {1'b0, second_valid};

    // Entries written, the first beat at the write pointer
    logic [DEPTH-1:0] first_select;
    logic [DEPTH-1:0] second_select;
    logic [DEPTH-1:0] entry_write;

    assign first_select = DEPTH'(1) << write_pointer;
    assign second_select = {first_select[DEPTH-2:0], first_select[DEPTH-1]};
    assign entry_write = (first_valid ? first_select : '0) | (second_valid ? second_select : '0);

    // Steer each beat to the even or the odd entries
    // The two beats of a cycle land in entries of opposite parity, so one
    // swap here replaces a data multiplexer in front of every entry. With an
    // even depth this holds across the wrap too.
    logic         swap;
    logic [127:0] even_data;
    logic [3:0]   even_bytes;
    logic         even_last;
    logic         even_type;
    logic [127:0] odd_data;
    logic [3:0]   odd_bytes;
    logic         odd_last;
    logic         odd_type;

    assign swap = write_pointer[0];
    assign even_data = swap ? second_data : first_data;
    assign even_bytes = swap ? second_bytes : first_bytes;
    assign even_last = swap ? second_last : first_last;
    assign even_type = swap ? second_type : first_type;
    assign odd_data = swap ? first_data : second_data;
    assign odd_bytes = swap ? first_bytes : second_bytes;
    assign odd_last = swap ? first_last : second_last;
    assign odd_type = swap ? first_type : second_type;

    // Entry storage
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        always_ff @(posedge clk) begin
            if (entry_write[index]) begin
                entry_data[index] <= (index % 2 == 1) ? odd_data : even_data;
                entry_bytes[index] <= (index % 2 == 1) ? odd_bytes : even_bytes;
                entry_last[index] <= (index % 2 == 1) ? odd_last : even_last;
                entry_type[index] <= (index % 2 == 1) ? odd_type : even_type;
                entry_ctx[index] <= push_ctx;
            end
        end
    end

    // Free entries, taken when the packer claims them a cycle ahead of the push
    // The lane counts its items in flight only up to the coder, so the beats
    // of the item in the packer's last stage must already be off q_free.
    // Claimed entries that the push leaves unused are given back.
    logic [5:0] free_kept;
    logic [5:0] free_next;

    assign free_kept = {1'b0, q_free} - {4'b0000, claim_count} + {4'b0000, push_claim} - {4'b0000, push_count};

    // q_pop arrives late from the merger, so it only selects between counts
    assign free_next = q_pop ? free_kept + 6'd1 : free_kept;

    always_ff @(posedge clk) begin
        if (rst) begin
            q_free <= 5'(DEPTH);
        end else begin
            q_free <= free_next[4:0];
        end
    end

    // Pointers and fill
    // The pointers wrap at the depth, which need not be a power of two.
    logic [5:0]              held_kept;
    logic [5:0]              held_next;
    logic [POINTER_BITS:0]   write_sum;
    logic [POINTER_BITS-1:0] write_next;
    logic [POINTER_BITS-1:0] read_next;

    assign held_kept = {1'b0, held_count} + {4'b0000, push_count};
    assign held_next = q_pop ? held_kept - 6'd1 : held_kept;
    assign write_sum = {1'b0, write_pointer} + (POINTER_BITS + 1)'(push_count);
    assign write_next = write_sum >= (POINTER_BITS + 1)'(DEPTH) ? POINTER_BITS'(write_sum - (POINTER_BITS + 1)'(DEPTH)) : write_sum[POINTER_BITS-1:0];
    assign read_next = read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer <= '0;
            held_count <= 5'd0;
        end else begin
            write_pointer <= write_next;
            read_pointer <= q_pop ? read_next : read_pointer;
            held_count <= held_next[4:0];
        end
    end

    // Beats held per context
    logic [3:0][4:0] ctx_kept;

    always_comb begin
        for (int ctx = 0; ctx < 4; ctx++) begin
            ctx_kept[ctx] = ctx_count[ctx] + ((push_ctx == ctx[1:0]) ? {3'b000, push_count} : 5'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            ctx_count <= '0;
        end else begin
            for (int ctx = 0; ctx < 4; ctx++) begin
                ctx_count[ctx] <= (q_pop && q_ctx == ctx[1:0]) ? ctx_kept[ctx] - 5'd1 : ctx_kept[ctx];
            end
        end
    end

    always_comb begin
        for (int ctx = 0; ctx < 4; ctx++) begin
            ctx_queued[ctx] = ctx_count[ctx] != 5'd0;
        end
    end

    // Head beat; a stored byte count of 0 means 16
    assign q_valid = held_count != 5'd0;
    assign q_ctx = entry_ctx[read_pointer];
    assign q_type = entry_type[read_pointer];
    assign q_data = entry_data[read_pointer];
    assign q_bytes = {entry_bytes[read_pointer] == 4'd0, entry_bytes[read_pointer]};
    assign q_last = entry_last[read_pointer];

    // Overflow and underflow
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!free_next[5] && !held_next[5] && held_next <= 6'(DEPTH)) else $error("jq_lane_queue: output queue overflow");
            assert (free_next <= 6'(DEPTH)) else $error("jq_lane_queue: free count above the queue depth");
            assert (!q_pop || q_valid) else $error("jq_lane_queue: pop of an empty queue");
            assert (!second_valid || first_valid) else $error("jq_lane_queue: second beat without a first");
            assert (push_count <= push_claim) else $error("jq_lane_queue: more beats than claimed");
        end
    end

endmodule
