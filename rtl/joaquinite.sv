// Joaquinite-CMP compression engine
module joaquinite #(
  parameter int NUM_LANES = 3,
  parameter int OUT_CREDITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_bytes,
  input  logic [7:0]   in_flow,
  input  logic [1:0]   in_type,
  input  logic         in_last,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [4:0]   out_bytes,
  output logic [7:0]   out_flow,
  output logic [1:0]   out_type,
  output logic         out_last,
  input  logic         out_credit,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_oe,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets
  logic                        rst;
  logic                        rst_early;

  // Ingress to dispatcher
  logic                        beat_valid;
  logic                        beat_ready;
  logic [127:0]                beat_data;
  logic [7:0]                  beat_flow;
  logic [1:0]                  beat_type;
  logic                        beat_last;
  logic [4:0]                  beat_bytes;
  logic                        ingress_open;

  // Dispatcher to lanes
  logic [NUM_LANES-1:0]        cmd_valid;
  logic [NUM_LANES-1:0][1:0]   cmd_ctx;
  logic [NUM_LANES-1:0][2:0]   cmd_kind;
  logic [NUM_LANES-1:0][127:0] cmd_data;
  logic [NUM_LANES-1:0][4:0]   cmd_bytes;
  logic [NUM_LANES-1:0]        cmd_last;
  logic [4*NUM_LANES-1:0]      ctx_room;
  logic [4*NUM_LANES-1:0]      evict_done;
  logic [4*NUM_LANES-1:0]      ctx_queued;
  logic [32*NUM_LANES-1:0]     ctx_flow;
  logic [NUM_LANES-1:0]        lane_busy;
  logic                        init_active;
  logic [7:0]                  init_row;

  // Lane queues to merger
  logic [NUM_LANES-1:0]        q_valid;
  logic [NUM_LANES-1:0][7:0]   q_flow;
  logic [NUM_LANES-1:0]        q_type;
  logic [NUM_LANES-1:0][127:0] q_data;
  logic [NUM_LANES-1:0][4:0]   q_bytes;
  logic [NUM_LANES-1:0]        q_last;
  logic [NUM_LANES-1:0]        q_pop;

  // Lane clocks
  logic [NUM_LANES-1:0]        lane_enable;
  logic [NUM_LANES-1:0]        lane_clk;
  logic [NUM_LANES-1:0][3:0]   lane_fail;

  // Context store
  logic                        store_request;
  logic                        store_write;
  logic [7:0]                  store_flow;
  logic [63:0]                 store_word_in;
  logic [63:0]                 store_word;
  logic                        store_word_valid;
  logic                        store_fail;

  // Reply queue
  logic                        rep_valid;
  logic                        rep_ready;
  logic [7:0]                  rep_flow;
  logic                        rep_type;
  logic [127:0]                rep_data;
  logic [4:0]                  rep_bytes;
  logic                        rep_last;
  logic                        rep_empty;

  // BIST controller and its bus
  logic                        bist_request;
  logic                        bist_request_sync;
  logic                        drain_request;
  logic                        granted;
  logic                        release_pulse;
  logic                        bist_busy;
  logic                        bist_done;
  logic                        bist_aborted;
  logic                        mbist_active;
  logic                        mbist_ce;
  logic                        mbist_we;
  logic [7:0]                  mbist_addr;
  logic                        mbist_invert;
  logic                        mbist_checker;
  logic                        mbist_check;
  logic                        mbist_clear;
  logic                        bist_active;
  logic                        bist_ce;
  logic                        bist_we;
  logic [7:0]                  bist_addr;
  logic                        bist_invert;
  logic                        bist_checker;
  logic                        bist_check;
  logic                        bist_clear;
  logic [12:0]                 bist_fail;

  // Hold scan_out low until the layout flow stitches the chains
  assign scan_out = '0;

  jq_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst),
    .rst_early (rst_early)
  );

  jq_ingress u_ingress (
    .clk          (clk),
    .rst          (rst),
    .rst_early    (rst_early),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_bytes     (in_bytes),
    .in_flow      (in_flow),
    .in_type      (in_type),
    .in_last      (in_last),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_flow    (beat_flow),
    .beat_type    (beat_type),
    .beat_last    (beat_last),
    .beat_bytes   (beat_bytes),
    .ingress_open (ingress_open)
  );

  jq_dispatch #(
    .NUM_LANES (NUM_LANES)
  ) u_dispatch (
    .clk              (clk),
    .rst              (rst),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_flow        (beat_flow),
    .beat_type        (beat_type),
    .beat_last        (beat_last),
    .beat_bytes       (beat_bytes),
    .ingress_open     (ingress_open),
    .cmd_valid        (cmd_valid),
    .cmd_ctx          (cmd_ctx),
    .cmd_kind         (cmd_kind),
    .cmd_data         (cmd_data),
    .cmd_bytes        (cmd_bytes),
    .cmd_last         (cmd_last),
    .ctx_room         (ctx_room),
    .evict_done       (evict_done),
    .ctx_queued       (ctx_queued),
    .lane_busy        (lane_busy),
    .init_active      (init_active),
    .init_row         (init_row),
    .store_request    (store_request),
    .store_write      (store_write),
    .store_flow       (store_flow),
    .store_word_in    (store_word_in),
    .store_word       (store_word),
    .store_word_valid (store_word_valid),
    .rep_valid        (rep_valid),
    .rep_ready        (rep_ready),
    .rep_flow         (rep_flow),
    .rep_type         (rep_type),
    .rep_data         (rep_data),
    .rep_bytes        (rep_bytes),
    .rep_last         (rep_last),
    .rep_empty        (rep_empty),
    .drain_request    (drain_request),
    .granted          (granted),
    .release_pulse    (release_pulse)
  );

  jq_ctx_store u_ctx_store (
    .clk          (clk),
    .rst          (rst),
    .init_active  (init_active),
    .init_row     (init_row),
    .request      (store_request),
    .write        (store_write),
    .flow         (store_flow),
    .word_in      (store_word_in),
    .word         (store_word),
    .word_valid   (store_word_valid),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .fail         (store_fail)
  );

  // Gate each lane's clock
  // The lane's busy flag is an OR of its stage flags and counter, about five
  // logic levels after their registers, and it meets the early clock at the
  // gate. The other terms (the dispatcher's command, reset, initialisation and
  // the BIST flag) are register outputs.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    assign lane_enable[lane] = lane_busy[lane] | cmd_valid[lane] | rst | init_active | bist_active;

    jq_icg u_icg (
      .clk         (clk),
      .enable      (lane_enable[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    jq_lane u_lane (
      .clk          (lane_clk[lane]),
      .rst          (rst),
      .cmd_valid    (cmd_valid[lane]),
      .cmd_ctx      (cmd_ctx[lane]),
      .cmd_kind     (cmd_kind[lane]),
      .cmd_data     (cmd_data[lane]),
      .cmd_bytes    (cmd_bytes[lane]),
      .cmd_last     (cmd_last[lane]),
      .ctx_room     (ctx_room[4*lane +: 4]),
      .evict_done   (evict_done[4*lane +: 4]),
      .ctx_queued   (ctx_queued[4*lane +: 4]),
      .ctx_flow     (ctx_flow[32*lane +: 32]),
      .busy         (lane_busy[lane]),
      .init_active  (init_active),
      .init_row     (init_row),
      .q_valid      (q_valid[lane]),
      .q_flow       (q_flow[lane]),
      .q_type       (q_type[lane]),
      .q_data       (q_data[lane]),
      .q_bytes      (q_bytes[lane]),
      .q_last       (q_last[lane]),
      .q_pop        (q_pop[lane]),
      .bist_active  (bist_active),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_invert  (bist_invert),
      .bist_checker (bist_checker),
      .bist_check   (bist_check),
      .bist_clear   (bist_clear),
      .fail         (lane_fail[lane]),
      .lane_en      (lane_enable[lane])
    );
  end

  jq_merge #(
    .NUM_LANES   (NUM_LANES),
    .OUT_CREDITS (OUT_CREDITS)
  ) u_merge (
    .clk        (clk),
    .rst        (rst),
    .rst_early  (rst_early),
    .q_valid    (q_valid),
    .q_flow     (q_flow),
    .q_type     (q_type),
    .q_data     (q_data),
    .q_bytes    (q_bytes),
    .q_last     (q_last),
    .q_pop      (q_pop),
    .ctx_queued (ctx_queued),
    .ctx_flow   (ctx_flow),
    .rep_valid  (rep_valid),
    .rep_ready  (rep_ready),
    .rep_flow   (rep_flow),
    .rep_type   (rep_type),
    .rep_data   (rep_data),
    .rep_bytes  (rep_bytes),
    .rep_last   (rep_last),
    .rep_empty  (rep_empty),
    .out_credit (out_credit),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_bytes  (out_bytes),
    .out_flow   (out_flow),
    .out_type   (out_type),
    .out_last   (out_last)
  );

  // Bring the BIST request into the core clock
  jq_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (bist_request),
    .q   (bist_request_sync)
  );

  jq_mbist u_mbist (
    .clk           (clk),
    .rst           (rst),
    .request       (bist_request_sync),
    .granted       (granted),
    .drain_request (drain_request),
    .bist_active   (mbist_active),
    .bist_ce       (mbist_ce),
    .bist_we       (mbist_we),
    .bist_addr     (mbist_addr),
    .bist_invert   (mbist_invert),
    .bist_checker  (mbist_checker),
    .bist_check    (mbist_check),
    .bist_clear    (mbist_clear),
    .busy_status   (bist_busy),
    .done          (bist_done),
    .aborted       (bist_aborted),
    .release_pulse (release_pulse)
  );

  // Register the BIST bus
  // One stage for every macro, so that all 13 see each step on the same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_active <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_active <= mbist_active;
      bist_ce <= mbist_ce;
      bist_we <= mbist_we;
      bist_check <= mbist_check;
      bist_clear <= mbist_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= mbist_addr;
    bist_invert <= mbist_invert;
    bist_checker <= mbist_checker;
  end

  // Number the fail bits by macro
  always_comb begin
    bist_fail = '0;
    bist_fail[0] = store_fail;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      bist_fail[1 + 2*lane] = lane_fail[lane][0];
      bist_fail[2 + 2*lane] = lane_fail[lane][1];
      bist_fail[7 + 2*lane] = lane_fail[lane][2];
      bist_fail[8 + 2*lane] = lane_fail[lane][3];
    end
  end

  jq_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_oe       (tdo_oe),
    .bist_request (bist_request),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_aborted (bist_aborted),
    .bist_fail    (bist_fail)
  );

endmodule
