// Egress merger
module jq_merge #(
  parameter int NUM_LANES = 3,
  parameter int OUT_CREDITS = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_early,

  input  logic [NUM_LANES-1:0]        q_valid,
  input  logic [NUM_LANES-1:0][7:0]   q_flow,
  input  logic [NUM_LANES-1:0]        q_type,
  input  logic [NUM_LANES-1:0][127:0] q_data,
  input  logic [NUM_LANES-1:0][4:0]   q_bytes,
  input  logic [NUM_LANES-1:0]        q_last,
  output logic [NUM_LANES-1:0]        q_pop,
  input  logic [4*NUM_LANES-1:0]      ctx_queued,
  input  logic [32*NUM_LANES-1:0]     ctx_flow,

  input  logic                        rep_valid,
  output logic                        rep_ready,
  input  logic [7:0]                  rep_flow,
  input  logic                        rep_type,
  input  logic [127:0]                rep_data,
  input  logic [4:0]                  rep_bytes,
  input  logic                        rep_last,
  output logic                        rep_empty,

  input  logic                        out_credit,
  output logic                        out_valid,
  output logic [127:0]                out_data,
  output logic [4:0]                  out_bytes,
  output logic [7:0]                  out_flow,
  output logic [1:0]                  out_type,
  output logic                        out_last
);

  function automatic int count_bits(input int value);
    count_bits = 1;
    for (int b = 1; b < 31; b++) begin
      if ((1 << b) <= value) begin
        count_bits = b + 1;
      end
    end
  endfunction

  localparam int SOURCES = NUM_LANES + 1;
  localparam int CREDIT_BITS = count_bits(OUT_CREDITS);

  logic [1:0][7:0]                rep_entry_flow;
  logic [1:0]                     rep_entry_type;
  logic [1:0][127:0]              rep_entry_data;
  logic [1:0][4:0]                rep_entry_bytes;
  logic [1:0]                     rep_entry_last;
  logic                           rep_write_slot;
  logic                           rep_read_slot;
  logic [1:0]                     rep_count;
  logic                           rep_push;
  logic                           rep_pop;

  logic [SOURCES-1:0]             request;
  logic [SOURCES-1:0][7:0]        source_flow;
  logic [SOURCES-1:0]             source_type;
  logic [SOURCES-1:0][127:0]      source_data;
  logic [SOURCES-1:0][4:0]        source_bytes;
  logic [SOURCES-1:0]             source_last;
  logic [SOURCES-1:0]             grant;
  logic [SOURCES-1:0]             turn;
  logic [SOURCES-1:0]             after_grant;
  logic [SOURCES-1:0]             request_from_turn;
  logic                           send;

  logic                           credit_in;
  logic [CREDIT_BITS-1:0]         credits;
  logic [CREDIT_BITS-1:0]         credits_next;

  logic [127:0]                   send_data;
  logic [4:0]                     send_bytes;
  logic [7:0]                     send_flow;
  logic                           send_type;
  logic                           send_last;

  // Count the reply queue entries
  always_comb begin
    rep_ready = rep_count != 2'd2;
    rep_empty = rep_count == 2'd0;
    rep_push = rep_valid & rep_ready;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rep_count <= 2'd0;
      rep_write_slot <= 1'b0;
      rep_read_slot <= 1'b0;
    end else begin
      rep_count <= rep_count + {1'b0, rep_push} - {1'b0, rep_pop};
      if (rep_push) begin
        rep_write_slot <= ~rep_write_slot;
      end
      if (rep_pop) begin
        rep_read_slot <= ~rep_read_slot;
      end
    end
  end

  // Store the reply entries
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (rep_push & (rep_write_slot == slot[0])) begin
        rep_entry_flow[slot] <= rep_flow;
        rep_entry_type[slot] <= rep_type;
        rep_entry_data[slot] <= rep_data;
        rep_entry_bytes[slot] <= rep_bytes;
        rep_entry_last[slot] <= rep_last;
      end
    end
  end

  // Gather the sources
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      request[lane] = q_valid[lane];
      source_flow[lane] = q_flow[lane];
      source_type[lane] = q_type[lane];
      source_data[lane] = q_data[lane];
      source_bytes[lane] = q_bytes[lane];
      source_last[lane] = q_last[lane];
    end
    request[NUM_LANES] = ~rep_empty;
    source_flow[NUM_LANES] = rep_entry_flow[rep_read_slot];
    source_type[NUM_LANES] = rep_entry_type[rep_read_slot];
    source_data[NUM_LANES] = rep_entry_data[rep_read_slot];
    source_bytes[NUM_LANES] = rep_entry_bytes[rep_read_slot];
    source_last[NUM_LANES] = rep_entry_last[rep_read_slot];
  end

  // Grant round robin from the turn onward
  // turn has ones at the sources that come first in this round; when none of
  // them asks, the round starts again from source 0.
  always_comb begin
    request_from_turn = request & turn;
    grant = '0;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (request[source]) begin
        grant = '0;
        grant[source] = 1'b1;
      end
    end
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (request_from_turn[source]) begin
        grant = '0;
        grant[source] = 1'b1;
      end
    end
    after_grant = '0;
    for (int source = 1; source < SOURCES; source++) begin
      after_grant[source] = after_grant[source - 1] | grant[source - 1];
    end
    send = (|request) & (credits != '0) & ~rst_early;
    q_pop = send ? grant[NUM_LANES-1:0] : '0;
    rep_pop = send & grant[NUM_LANES];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '1;
    end else if (send) begin
      turn <= (after_grant == '0) ? '1 : after_grant;
    end
  end

  // Select the granted beat
  always_comb begin
    send_data = '0;
    send_bytes = '0;
    send_flow = '0;
    send_type = 1'b0;
    send_last = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      if (grant[source]) begin
        send_data = send_data | source_data[source];
        send_bytes = send_bytes | source_bytes[source];
        send_flow = send_flow | source_flow[source];
        send_type = send_type | source_type[source];
        send_last = send_last | source_last[source];
      end
    end
  end

  // Register the returned credit
  // At the 769 ps period out_credit has 287 ps inside the block, too little
  // for the counter's logic behind it, so it enters this register at the
  // east pins first and is counted one cycle later. A credit returned on an
  // edge in reset is dropped, as the receiver's return is reset by the same
  // rst_n.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= out_credit;
    end
  end

  // Count the credits
  // A credit that arrives with the count already full is lost.
  always_comb begin
    if (credit_in) begin
      if (send | (credits == CREDIT_BITS'(OUT_CREDITS))) begin
        credits_next = credits;
      end else begin
        credits_next = credits + 1'b1;
      end
    end else begin
      if (send) begin
        credits_next = credits - 1'b1;
      end else begin
        credits_next = credits;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(OUT_CREDITS);
    end else begin
      credits <= credits_next;
    end
  end

  // Register the outputs
  // The early reset clears the valid flag one edge before the synchronous
  // reset acts, so no beat is offered on an edge in reset.
  always_ff @(posedge clk) begin
    if (rst_early) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data <= send_data;
    end
  end

  // Reset the beat's control fields, so that no control output is unknown
  always_ff @(posedge clk) begin
    if (rst_early) begin
      out_bytes <= 5'd0;
      out_flow <= 8'd0;
      out_type <= 2'd0;
      out_last <= 1'b0;
    end else if (send) begin
      out_bytes <= send_bytes;
      out_flow <= send_flow;
      out_type <= {1'b0, send_type};
      out_last <= send_last;
    end
  end

  // Check that no flow has beats in two lanes
  always_ff @(posedge clk) begin
    if (~rst) begin
      for (int first = 0; first < 4 * NUM_LANES; first++) begin
        for (int second = 0; second < 4 * NUM_LANES; second++) begin
          if ((first / 4) < (second / 4)) begin
            assert (~(ctx_queued[first] & ctx_queued[second] &
                      (ctx_flow[8*first +: 8] == ctx_flow[8*second +: 8])))
              else $error("flow %0d has beats queued in lanes %0d and %0d",
                          ctx_flow[8*first +: 8], first / 4, second / 4);
          end
        end
      end
    end
  end

endmodule
