// JTAG TAP with BIST registers

module jq_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_oe,
  output logic        bist_request,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_aborted,
  input  logic [12:0] bist_fail
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'h1;
  localparam logic [3:0] SELECT_DR = 4'h2;
  localparam logic [3:0] CAPTURE_DR = 4'h3;
  localparam logic [3:0] SHIFT_DR = 4'h4;
  localparam logic [3:0] EXIT1_DR = 4'h5;
  localparam logic [3:0] PAUSE_DR = 4'h6;
  localparam logic [3:0] EXIT2_DR = 4'h7;
  localparam logic [3:0] UPDATE_DR = 4'h8;
  localparam logic [3:0] SELECT_IR = 4'h9;
  localparam logic [3:0] CAPTURE_IR = 4'hA;
  localparam logic [3:0] SHIFT_IR = 4'hB;
  localparam logic [3:0] EXIT1_IR = 4'hC;
  localparam logic [3:0] PAUSE_IR = 4'hD;
  localparam logic [3:0] EXIT2_IR = 4'hE;
  localparam logic [3:0] UPDATE_IR = 4'hF;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  localparam logic [31:0] IDCODE_VALUE = 32'h14A51001;

  logic [3:0]  state;
  logic [3:0]  next_state;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic [31:0] dr;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;
  logic        select_idcode;
  logic        select_ctrl;
  logic        select_status;
  logic        busy_sync;
  logic        done_sync;
  logic        aborted_sync;
  logic        done_before;
  logic        aborted;
  logic [12:0] fail_held;

  // Step the state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Shift and update the instruction
  // As IEEE 1149.1 has it, the instruction changes on the falling edge of TCK
  // in Update-IR and in Test-Logic-Reset.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // Decode the instruction
  // EXTEST, SAMPLE/PRELOAD and every unused code select the bypass bit.
  assign select_idcode = ir == IDCODE;
  assign select_ctrl = ir == MBIST_CTRL;
  assign select_status = ir == MBIST_STATUS;

  // Synchronise the BIST status
  // The core holds busy, done and aborted as levels, so TCK may stop at any
  // time and the next read still gives the core's state.
  jq_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk (tck),
    .d   ({bist_aborted, bist_done, bist_busy}),
    .q   ({aborted_sync, done_sync, busy_sync})
  );

  // Hold the fail bits
  // The fail bits read 0 while done is low and are taken once, when the
  // synchronised done rises. The core sets them no later than the edge at
  // which done rises, so by then they have been steady for at least one TCK
  // cycle. Test-Logic-Reset clears this state as trst_n does, because a TAP
  // without trst_n leaves power-up only through that state.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_before <= 1'b0;
      fail_held <= 13'd0;
    end else if (state == TEST_LOGIC_RESET) begin
      done_before <= 1'b0;
      fail_held <= 13'd0;
    end else begin
      done_before <= done_sync;
      if (!done_sync) begin
        fail_held <= 13'd0;
      end else if (!done_before) begin
        fail_held <= bist_fail;
      end
    end
  end

  // Report a run stopped by a core reset
  // The core keeps the flag until it sees the request low. Reading it only
  // while the request is 1 makes it clear at once when the request is written
  // 0 or the TAP resets, and hides any value that the flag has at power-up.
  assign aborted = aborted_sync && bist_request;

  // Capture and shift the data register
  // One shift register serves every data register. TDI enters at the top bit
  // of the selected length (32, 16 or 1).
  always_comb begin
    if (select_idcode) begin
      dr_capture = IDCODE_VALUE;
    end else if (select_status) begin
      dr_capture = {16'd0, fail_held, aborted, done_sync, busy_sync};
    end else if (select_ctrl) begin
      dr_capture = {31'd0, bist_request};
    end else begin
      dr_capture = 32'd0;
    end
  end

  always_comb begin
    dr_shifted = {tdi, dr[31:1]};
    if (select_status) begin
      dr_shifted[15] = tdi;
    end
    if (!select_idcode && !select_status) begin
      dr_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      dr <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr <= dr_shifted;
    end
  end

  // Write the BIST request
  // As IEEE 1149.1 has it, the register's output changes on the falling edge
  // of TCK in Update-DR and in Test-Logic-Reset.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_request <= 1'b0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      bist_request <= dr[0];
    end
  end

  // Drive TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_oe <= 1'b0;
    end else begin
      tdo_oe <= state == SHIFT_IR || state == SHIFT_DR;
      if (state == SHIFT_IR) begin
        tdo <= ir_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo <= dr[0];
      end
    end
  end

endmodule
