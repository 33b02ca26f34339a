// March C- memory BIST controller

module jq_mbist (
  input  logic       clk,
  input  logic       rst,
  input  logic       request,
  input  logic       granted,
  output logic       drain_request,
  output logic       bist_active,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_invert,
  output logic       bist_checker,
  output logic       bist_check,
  output logic       bist_clear,
  output logic       busy_status,
  output logic       done,
  output logic       aborted,
  output logic       release_pulse
);

  logic       request_before;
  logic       busy;
  logic [2:0] element;
  logic       second_op;
  logic       start;
  logic       draining;
  logic       finishing;
  logic       finished;
  logic       run_start;
  logic       run_stop;
  logic       two_ops;
  logic       last_op;
  logic       down;
  logic       turn;
  logic       at_end;
  logic       element_end;
  logic       march_end;
  logic       step;
  logic [2:0] next_element;
  logic       next_second_op;
  logic       next_read;
  logic [7:0] next_addr;

  // Decode the phase
  // The output registers hold the phase: drain (busy alone), march (bist_ce),
  // finish (bist_active without bist_ce, the last compare) and release.
  assign start = !busy && request && !request_before;
  assign draining = busy && !bist_active && !release_pulse;
  assign finishing = bist_active && !bist_ce;
  assign run_start = draining && granted && request;
  assign run_stop = (draining && granted && !request) || (bist_ce && !request);

  // Decode the operation
  // The march elements are 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0) and 5 up(r0). Odd elements write the complement and even
  // elements read it.
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign last_op = second_op || !two_ops;
  assign down = element == 3'd3 || element == 3'd4;
  assign turn = element == 3'd2 || element == 3'd4;
  assign at_end = (bist_addr ^ {8{down}}) == 8'hFF;
  assign element_end = last_op && at_end;
  assign march_end = element_end && element == 3'd5 && bist_checker;

  // Choose the next operation
  // An element that turns direction starts on the address where the last one
  // ended, so the address holds there.
  assign next_second_op = !last_op;
  assign next_element = !element_end ? element : element == 3'd5 ? 3'd0 : element + 3'd1;
  assign next_read = !next_second_op && next_element != 3'd0;
  assign step = last_op && !(at_end && turn);
  assign next_addr = !step ? bist_addr : down ? bist_addr - 8'd1 : bist_addr + 8'd1;

  // Advance the phase
  always_ff @(posedge clk) begin
    if (rst) begin
      request_before <= 1'b1;
      busy <= 1'b0;
      bist_active <= 1'b0;
      bist_ce <= 1'b0;
      bist_clear <= 1'b0;
      release_pulse <= 1'b0;
      finished <= 1'b0;
      done <= 1'b0;
    end else begin
      request_before <= request;
      busy <= start || (busy && !release_pulse);
      bist_active <= run_start || (bist_ce && request);
      bist_ce <= run_start || (bist_ce && request && !march_end);
      bist_clear <= run_start;
      release_pulse <= run_stop || finishing;
      finished <= finishing;
      if (start) begin
        done <= 1'b0;
      end else if (finished) begin
        done <= 1'b1;
      end
    end
  end

  // Report the status to the TAP
  // The TAP reads busy, done and aborted through a synchroniser, so each
  // changes alone where it can. The last compare sets the fail bits on the
  // edge at which done rises. busy_status follows busy one edge later, so
  // done at the end of a march, and aborted at a core reset, rise one edge
  // before busy_status falls.
  always_ff @(posedge clk) begin
    busy_status <= busy;
  end

  // Keep a run that a core reset stopped
  // A core reset while busy aborts the run. The flag has no reset of its own,
  // so it outlives the core reset; it clears while the request is low, so a
  // written 0 or a TAP reset clears it, and so does the low request that
  // every TAP reset leaves at power-up.
  always_ff @(posedge clk) begin
    if (!request) begin
      aborted <= 1'b0;
    end else if (rst && busy) begin
      aborted <= 1'b1;
    end
  end

  // Advance the march
  always_ff @(posedge clk) begin
    if (draining) begin
      element <= 3'd0;
      second_op <= 1'b0;
      bist_addr <= 8'd0;
      bist_checker <= 1'b0;
      bist_we <= 1'b1;
      bist_invert <= 1'b0;
    end else if (bist_ce) begin
      element <= next_element;
      second_op <= next_second_op;
      bist_addr <= next_addr;
      bist_checker <= bist_checker || (element_end && element == 3'd5);
      bist_we <= !next_read;
      bist_invert <= next_element[0] ^ next_read;
    end
  end

  // Compare one cycle after each read
  always_ff @(posedge clk) begin
    bist_check <= bist_ce && !bist_we;
  end

  assign drain_request = busy;

endmodule
