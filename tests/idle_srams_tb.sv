// SRAM enables of the lanes under the top-level bench

`timescale 1ns / 1ps

module idle_srams_tb;

  localparam int MACROS = 13;

  jq_tb tb ();

  // Probe each macro's chip enable
  // The order is hash bank A, hash bank B, even window, odd window for each
  // lane, then the context store.
  logic [MACROS-1:0] enable;
  string names [MACROS];

  assign enable[0] = tb.dut.g_lane[0].u_lane.u_hash.u_bank_a.u_macro.ce_in;
  assign enable[1] = tb.dut.g_lane[0].u_lane.u_hash.u_bank_b.u_macro.ce_in;
  assign enable[2] = tb.dut.g_lane[0].u_lane.u_window.u_even.u_macro.ce_in;
  assign enable[3] = tb.dut.g_lane[0].u_lane.u_window.u_odd.u_macro.ce_in;
  assign enable[4] = tb.dut.g_lane[1].u_lane.u_hash.u_bank_a.u_macro.ce_in;
  assign enable[5] = tb.dut.g_lane[1].u_lane.u_hash.u_bank_b.u_macro.ce_in;
  assign enable[6] = tb.dut.g_lane[1].u_lane.u_window.u_even.u_macro.ce_in;
  assign enable[7] = tb.dut.g_lane[1].u_lane.u_window.u_odd.u_macro.ce_in;
  assign enable[8] = tb.dut.g_lane[2].u_lane.u_hash.u_bank_a.u_macro.ce_in;
  assign enable[9] = tb.dut.g_lane[2].u_lane.u_hash.u_bank_b.u_macro.ce_in;
  assign enable[10] = tb.dut.g_lane[2].u_lane.u_window.u_even.u_macro.ce_in;
  assign enable[11] = tb.dut.g_lane[2].u_lane.u_window.u_odd.u_macro.ce_in;
  assign enable[12] = tb.dut.u_ctx_store.u_ram.u_macro.ce_in;

  int initialising_cycles [MACROS];
  int working_cycles [MACROS];
  int first_working [MACROS];
  int cycles_after;
  int cycle;
  bit initialised;

  initial begin
    for (int lane = 0; lane < 3; lane++) begin
      names[4 * lane] = $sformatf("lane %0d hash bank A", lane);
      names[4 * lane + 1] = $sformatf("lane %0d hash bank B", lane);
      names[4 * lane + 2] = $sformatf("lane %0d even window", lane);
      names[4 * lane + 3] = $sformatf("lane %0d odd window", lane);
    end
    names[12] = "context store";
    for (int index = 0; index < MACROS; index++) begin
      initialising_cycles[index] = 0;
      working_cycles[index] = 0;
      first_working[index] = -1;
    end
    cycles_after = 0;
    cycle = 0;
    initialised = 0;
  end

  // Count enabled cycles before and after the end of initialisation
  // Initialisation ends at the first edge with in_ready high after the core
  // reset; a later core reset starts it again.
  always @(posedge tb.clk) begin
    cycle++;
    if (!tb.rst_n) begin
      initialised = 0;
    end else if (tb.in_ready) begin
      initialised = 1;
    end
    if (initialised) begin
      cycles_after++;
    end
    for (int index = 0; index < MACROS; index++) begin
      if (enable[index] && initialised) begin
        working_cycles[index]++;
        if (first_working[index] < 0) begin
          first_working[index] = cycle;
        end
      end else if (enable[index]) begin
        initialising_cycles[index]++;
      end
    end
  end

  // Report when the bench finishes
  final begin
    $display("SRAMS %0d cycles after initialisation", cycles_after);
    for (int index = 0; index < MACROS; index++) begin
      $display("SRAM %0d %s: enabled in %0d cycles after initialisation (first at cycle %0d), %0d before", index,
               names[index], working_cycles[index], first_working[index], initialising_cycles[index]);
    end
  end

endmodule
