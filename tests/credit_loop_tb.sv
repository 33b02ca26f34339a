// Credit loop bench

`timescale 1ns / 1ps

module credit_loop_tb;

  localparam real PERIOD_NS = 0.769;
  localparam real DRIVE_DELAY_NS = 0.19;
  localparam real TCK_HALF_NS = 10.0;
  localparam int OUT_CREDITS = 8;
  localparam int RESET_CYCLES = 6;
  localparam int READY_LIMIT = 400;
  localparam int IN_DEPTH = 16384;
  localparam int OUT_DEPTH = 262144;
  localparam int RING = 1024;
  localparam int DRAIN_LIMIT = 20000;
  localparam int REPORT_LIMIT = 5;
  localparam logic [3:0] KIND_BEAT = 4'd0;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic [4:0]   in_bytes;
  logic [7:0]   in_flow;
  logic [1:0]   in_type;
  logic         in_last;
  logic         out_valid;
  logic [127:0] out_data;
  logic [4:0]   out_bytes;
  logic [7:0]   out_flow;
  logic [1:0]   out_type;
  logic         out_last;
  logic         out_credit;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         tdo_oe;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  joaquinite dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_bytes   (in_bytes),
    .in_flow    (in_flow),
    .in_type    (in_type),
    .in_last    (in_last),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_bytes  (out_bytes),
    .out_flow   (out_flow),
    .out_type   (out_type),
    .out_last   (out_last),
    .out_credit (out_credit),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .tdo_oe     (tdo_oe),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Vectors
  logic [159:0] in_records [IN_DEPTH];
  logic [31:0] out_records [OUT_DEPTH];
  logic [8:0] expected [256][$];
  int total_beats;
  longint total_bytes;
  int expected_bytes;

  // Receiver: each beat's credit is due a fixed number of edges after it
  int loop_cycles;
  bit credit_due [RING];
  int returned_at [RING];
  int returned;

  // Monitor state
  int cycle;
  longint taken_bytes;
  int sent_beats;
  int received_bytes;
  int errors;
  int window_start_cycle;
  int window_end_cycle;
  longint window_start_bytes;
  longint window_end_bytes;
  int window_start_beats;
  int window_end_beats;
  int most_outstanding;
  int last_taken_cycle;

  function automatic void error(input string line);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, line);
    end
  endfunction

  function automatic int record_bytes(input logic [159:0] record);
    if (!record[135] || record[132:128] == 5'd0 || record[132:128] > 5'd16) begin
      return 16;
    end
    return int'(record[132:128]);
  endfunction

  // Read the beats and the model's output bytes, one queue per flow
  task automatic load_vectors();
    string in_path;
    string out_path;
    int index;

    if (!$value$plusargs("in=%s", in_path) || !$value$plusargs("out=%s", out_path)) begin
      $fatal(1, "+in=FILE and +out=FILE name the vectors");
    end
    for (index = 0; index < IN_DEPTH; index++) begin
      in_records[index] = '1;
    end
    for (index = 0; index < OUT_DEPTH; index++) begin
      out_records[index] = '1;
    end
    $readmemh(in_path, in_records);
    $readmemh(out_path, out_records);

    total_beats = 0;
    total_bytes = 0;
    while (total_beats < IN_DEPTH && in_records[total_beats][159:156] == KIND_BEAT) begin
      if (in_records[total_beats][134:133] != 2'd0) begin
        $fatal(1, "the credit loop bench takes data beats only");
      end
      total_bytes += record_bytes(in_records[total_beats]);
      total_beats++;
    end
    expected_bytes = 0;
    index = 0;
    while (index < OUT_DEPTH && out_records[index][31:28] == 4'd0) begin
      expected[out_records[index][23:16]].push_back(out_records[index][8:0]);
      expected_bytes++;
      index++;
    end
    $display("vectors: %0d beats, %0d input bytes, %0d output bytes from the model", total_beats, total_bytes,
             expected_bytes);
  endtask

  // Check one output beat against the model, byte by byte
  function automatic void check_beat();
    logic [8:0] want;
    bit last;

    if (out_type != 2'd0) begin
      error($sformatf("beat of out_type %0d", out_type));
      return;
    end
    if (out_bytes == 5'd0 || out_bytes > 5'd16) begin
      error($sformatf("beat with out_bytes %0d", out_bytes));
      return;
    end
    for (int index = 0; index < int'(out_bytes); index++) begin
      last = out_last && index == int'(out_bytes) - 1;
      if (expected[out_flow].size() == 0) begin
        error($sformatf("flow %0d: byte beyond the model's output", out_flow));
        return;
      end
      want = expected[out_flow].pop_front();
      if (want != {last, out_data[8*index +: 8]}) begin
        error($sformatf("flow %0d: byte %02x last %0d, model %02x last %0d", out_flow, out_data[8*index +: 8], last,
                        want[7:0], want[8]));
      end
      received_bytes++;
    end
  endfunction

  // Mark the quarter points of the input
  function automatic void note_window();
    if (window_start_cycle < 0 && taken_bytes * 4 >= total_bytes) begin
      window_start_cycle = cycle;
      window_start_bytes = taken_bytes;
      window_start_beats = sent_beats;
    end
    if (window_end_cycle < 0 && taken_bytes * 4 >= total_bytes * 3) begin
      window_end_cycle = cycle;
      window_end_bytes = taken_bytes;
      window_end_beats = sent_beats;
    end
  endfunction

  // Monitor every rising edge
  always @(posedge clk) begin
    cycle++;
    returned_at[cycle % RING] = returned;
    if (rst_n && out_credit) begin
      returned++;
      returned_at[cycle % RING] = returned;
    end
    if (rst_n && in_valid && in_ready) begin
      last_taken_cycle = cycle;
      taken_bytes += record_bytes({KIND_BEAT, 12'd0, in_flow, in_last, in_type, in_bytes, in_data});
      note_window();
    end
    if (rst_n && out_valid) begin
      sent_beats++;

      // A credit sampled at edge j can carry a beat that leaves at edge j+2, which is taken at edge j+3
      if (sent_beats - returned_at[(cycle - 3) % RING] > OUT_CREDITS) begin
        error($sformatf("beat %0d sent with only %0d credits returned", sent_beats, returned_at[(cycle - 3) % RING]));
      end
      if (sent_beats - returned > most_outstanding) begin
        most_outstanding = sent_beats - returned;
      end
      // Return the credit so that a beat that waits for it is taken loop_cycles edges after this one
      credit_due[(cycle + loop_cycles - 3) % RING] = 1'b1;
      check_beat();
    end
  end

  // Drive the credit return
  always @(posedge clk) begin
    #(DRIVE_DELAY_NS);
    out_credit = credit_due[(cycle + 1) % RING];
    credit_due[(cycle + 1) % RING] = 1'b0;
  end

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_HALF_NS) tck = ~tck;
  end

  initial begin
    int index;
    int ready_wait;
    int last_out;

    // Hold every other input quiet
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_data = '0;
    in_bytes = '0;
    in_flow = '0;
    in_type = '0;
    in_last = 1'b0;
    out_credit = 1'b0;
    cycle = 0;
    taken_bytes = 0;
    sent_beats = 0;
    received_bytes = 0;
    returned = 0;
    errors = 0;
    most_outstanding = 0;
    last_taken_cycle = 0;
    window_start_cycle = -1;
    window_end_cycle = -1;
    for (index = 0; index < RING; index++) begin
      credit_due[index] = 1'b0;
      returned_at[index] = 0;
    end

    // Read the settings and the vectors
    if (!$value$plusargs("loop=%d", loop_cycles)) begin
      loop_cycles = 4;
    end
    if (loop_cycles < 4 || loop_cycles > RING / 2) begin
      $fatal(1, "+loop=%0d: the credit loop must be 4 to %0d cycles", loop_cycles, RING / 2);
    end
    load_vectors();
    $display("credit loop %0d cycles: a credit is returned at edge k+%0d for the beat taken at edge k", loop_cycles,
             loop_cycles - 3);

    // Reset the core and wait for initialisation
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    trst_n = 1'b1;
    ready_wait = 0;
    while (!in_ready && ready_wait < READY_LIMIT) begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      ready_wait++;
    end
    if (!in_ready) begin
      $fatal(1, "in_ready still low %0d cycles after the reset", READY_LIMIT);
    end
    $display("in_ready high at cycle %0d", cycle);

    // Offer each beat in order until it is taken
    for (index = 0; index < total_beats; index++) begin
      in_flow = in_records[index][143:136];
      in_last = in_records[index][135];
      in_type = in_records[index][134:133];
      in_bytes = in_records[index][132:128];
      in_data = in_records[index][127:0];
      in_valid = 1'b1;
      do begin
        @(posedge clk);
        #(DRIVE_DELAY_NS);
        if (cycle - last_taken_cycle > DRAIN_LIMIT) begin
          $fatal(1, "no beat taken for %0d cycles at cycle %0d", DRAIN_LIMIT, cycle);
        end
      end while (last_taken_cycle != cycle);
      if (index % 512 == 511) begin
        $display("cycle %0d: %0d of %0d beats taken, %0d beats sent", cycle, index + 1, total_beats, sent_beats);
      end
    end
    in_valid = 1'b0;
    $display("cycle %0d: every beat taken", cycle);

    // Wait for the rest of the output
    last_out = cycle;
    while (received_bytes < expected_bytes && cycle - last_out < DRAIN_LIMIT) begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      if (out_valid) begin
        last_out = cycle;
      end
    end

    // Report
    for (int flow = 0; flow < 256; flow++) begin
      if (expected[flow].size() != 0) begin
        error($sformatf("flow %0d: %0d bytes of the model's output never arrived", flow, expected[flow].size()));
      end
    end
    if (window_end_cycle <= window_start_cycle) begin
      error("the measurement window is empty");
    end else begin
      $display("window: edges %0d to %0d, %0d input bytes, %0d beats sent", window_start_cycle, window_end_cycle,
               window_end_bytes - window_start_bytes, window_end_beats - window_start_beats);
      $display("FIGURE bytes_per_cycle %0.4f",
               real'(window_end_bytes - window_start_bytes) / real'(window_end_cycle - window_start_cycle));
      $display("FIGURE beats_per_cycle %0.4f",
               real'(window_end_beats - window_start_beats) / real'(window_end_cycle - window_start_cycle));
    end
    $display("FIGURE most_beats_outstanding %0d", most_outstanding);
    $display("%0d output bytes checked against the model, %0d beats", received_bytes, sent_beats);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
