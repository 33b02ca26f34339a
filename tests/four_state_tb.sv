// Four-state reset and traffic bench

`timescale 1ns / 1ps

module four_state_tb;

  localparam real PERIOD_NS = 0.909;
  localparam real TCK_HALF_NS = 10.0;
  localparam int RESET_CYCLES = 6;
  localparam int RESET_EDGE = 4;
  localparam int READY_LIMIT = 400;
  localparam int TRAFFIC_LIMIT = 4000;
  localparam int LAST_BEATS = 5;
  localparam int REPORT_LIMIT = 5;
  localparam logic [7:0] OPCODE_CLOSE = 8'd1;
  localparam logic [7:0] OPCODE_STATUS = 8'd2;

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

  int cycle;
  int unknown_count [8];
  int first_unknown [8];
  int out_beats;
  int last_beats;
  int errors;
  string names [8];

  // Drive both clocks
  initial begin
    clk = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    tck = 0;
    #3.7;
    forever begin
      #(TCK_HALF_NS);
      tck = ~tck;
    end
  end

  // Check every control output at every edge
  // rst_n is low from the start, so the first edge sees it and the reset acts
  // at the fourth. in_ready and out_valid must be known and low from that
  // edge on, the other outputs from the edge after it.
  always @(posedge clk) begin
    logic known [8];

    cycle++;
    known[0] = !$isunknown(in_ready);
    known[1] = !$isunknown(out_valid);
    known[2] = !$isunknown(out_last);
    known[3] = !$isunknown(out_type);
    known[4] = !$isunknown(out_flow);
    known[5] = !$isunknown(out_bytes);
    known[6] = !$isunknown(tdo_oe);
    known[7] = !$isunknown(scan_out);
    for (int index = 0; index < 8; index++) begin
      if (cycle > RESET_EDGE || (index < 2 && cycle == RESET_EDGE)) begin
        if (!known[index]) begin
          if (unknown_count[index] < REPORT_LIMIT) begin
            $display("UNKNOWN %s at cycle %0d (%0d cycles after the reset acted)", names[index], cycle,
                     cycle - RESET_EDGE);
          end
          if (unknown_count[index] == 0) begin
            first_unknown[index] = cycle;
          end
          unknown_count[index]++;
        end
      end
    end
    if (cycle == RESET_EDGE && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
      $display("HANDSHAKE in_ready %b out_valid %b at cycle %0d, the edge at which the reset acts", in_ready, out_valid,
               cycle);
      errors++;
    end
    if (cycle > RESET_EDGE && out_valid === 1'b1) begin
      out_beats++;
      if (out_last === 1'b1) begin
        last_beats++;
      end
    end
  end

  // Return each beat's credit one cycle later
  always @(posedge clk) begin
    out_credit <= out_valid === 1'b1;
  end

  // Offer one beat and wait until it is taken
  task automatic send(input logic [7:0] flow, input logic [1:0] kind, input logic [127:0] data, input logic [4:0] count,
                      input logic last);
    int waited;

    @(negedge clk);
    in_valid = 1;
    in_flow = flow;
    in_type = kind;
    in_data = data;
    in_bytes = count;
    in_last = last;
    waited = 0;
    @(posedge clk);
    while (in_ready !== 1'b1) begin
      waited++;
      if (waited > TRAFFIC_LIMIT) begin
        $display("STALL beat of flow %0d not taken in %0d cycles", flow, TRAFFIC_LIMIT);
        errors++;
        break;
      end
      @(posedge clk);
    end
    @(negedge clk);
    in_valid = 0;
  endtask

  // Step the TAP once
  task automatic tap_step(input bit value);
    @(negedge tck);
    tms = value;
    @(posedge tck);
  endtask

  initial begin
    names[0] = "in_ready";
    names[1] = "out_valid";
    names[2] = "out_last";
    names[3] = "out_type";
    names[4] = "out_flow";
    names[5] = "out_bytes";
    names[6] = "tdo_oe";
    names[7] = "scan_out";
    cycle = 0;
    errors = 0;
    out_beats = 0;
    last_beats = 0;
    for (int index = 0; index < 8; index++) begin
      unknown_count[index] = 0;
      first_unknown[index] = -1;
    end

    // Hold both resets; every other input starts known
    rst_n = 0;
    trst_n = 0;
    tms = 1;
    tdi = 0;
    in_valid = 0;
    in_data = '0;
    in_bytes = '0;
    in_flow = '0;
    in_type = '0;
    in_last = 0;
    out_credit = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    // Release the resets
    repeat (RESET_EDGE + RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0);
    rst_n = 1;
    @(negedge tck);
    trst_n = 1;
    $display("reset acted at cycle %0d; rst_n and trst_n released by cycle %0d", RESET_EDGE, cycle);

    // Wait for the end of initialisation
    for (int waited = 0; in_ready !== 1'b1; waited++) begin
      if (waited > READY_LIMIT) begin
        $display("STALL in_ready still low %0d cycles after the reset", READY_LIMIT);
        errors++;
        break;
      end
      @(posedge clk);
    end
    $display("in_ready high at cycle %0d", cycle);

    // Move the TAP to Shift-IR and back to Test-Logic-Reset
    fork
      begin
        tap_step(0);
        tap_step(1);
        tap_step(1);
        tap_step(0);
        tap_step(0);
        tap_step(0);
        if (tdo_oe !== 1'b1) begin
          $display("TAP tdo_oe is %b in Shift-IR", tdo_oe);
          errors++;
        end
        repeat (5) tap_step(1);
        if (tdo_oe !== 1'b0) begin
          $display("TAP tdo_oe is %b in Test-Logic-Reset", tdo_oe);
          errors++;
        end
      end
      begin
        // Send one message on each of three flows, then STATUS and CLOSE
        for (int flow = 1; flow <= 3; flow++) begin
          send(8'(flow), 2'd0, {16{8'h41 + 8'(flow)}}, 5'd16, 1'b0);
          send(8'(flow), 2'd0, {4{32'h64636261}}, 5'd16, 1'b0);
          send(8'(flow), 2'd0, {16{8'h41 + 8'(flow)}}, 5'd9, 1'b1);
        end
        send(8'd1, 2'd1, {120'd0, OPCODE_STATUS}, 5'd16, 1'b0);
        send(8'd2, 2'd1, {120'd0, OPCODE_CLOSE}, 5'd16, 1'b0);
      end
    join

    // Wait for the last beats of three messages, the reply and the CLOSE
    for (int waited = 0; last_beats < LAST_BEATS; waited++) begin
      if (waited > TRAFFIC_LIMIT) begin
        $display("STALL %0d of %0d last beats seen after %0d cycles", last_beats, LAST_BEATS, TRAFFIC_LIMIT);
        errors++;
        break;
      end
      @(posedge clk);
    end
    repeat (50) @(posedge clk);

    // Summarise
    for (int index = 0; index < 8; index++) begin
      if (unknown_count[index] != 0) begin
        $display("%s unknown at %0d edges, first at cycle %0d", names[index], unknown_count[index],
                 first_unknown[index]);
        errors++;
      end else begin
        $display("%s known at every checked edge", names[index]);
      end
    end
    $display("%0d cycles checked, %0d output beats, %0d with out_last", cycle - RESET_EDGE + 1, out_beats, last_beats);
    if (errors == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $error("FOUR STATE FAIL: %0d faults", errors);
    end
    $finish;
  end

endmodule
