// SRAM enables of the lanes in a netlist

`timescale 1ns / 1ps

module idle_srams_netlist_tb;

  localparam int MACROS = 13;

  jq_tb tb ();

  // Probe each macro's chip enable by its instance name in the netlist
  // The order is hash bank A, hash bank B, even window, odd window for each
  // lane, then the context store.
  logic [MACROS-1:0] enable;
  string names [MACROS];

  assign enable[0] = tb.dut.\g_lane[0].u_lane.u_hash.u_bank_a.u_macro .ce_in;
  assign enable[1] = tb.dut.\g_lane[0].u_lane.u_hash.u_bank_b.u_macro .ce_in;
  assign enable[2] = tb.dut.\g_lane[0].u_lane.u_window.u_even.u_macro .ce_in;
  assign enable[3] = tb.dut.\g_lane[0].u_lane.u_window.u_odd.u_macro .ce_in;
  assign enable[4] = tb.dut.\g_lane[1].u_lane.u_hash.u_bank_a.u_macro .ce_in;
  assign enable[5] = tb.dut.\g_lane[1].u_lane.u_hash.u_bank_b.u_macro .ce_in;
  assign enable[6] = tb.dut.\g_lane[1].u_lane.u_window.u_even.u_macro .ce_in;
  assign enable[7] = tb.dut.\g_lane[1].u_lane.u_window.u_odd.u_macro .ce_in;
  assign enable[8] = tb.dut.\g_lane[2].u_lane.u_hash.u_bank_a.u_macro .ce_in;
  assign enable[9] = tb.dut.\g_lane[2].u_lane.u_hash.u_bank_b.u_macro .ce_in;
  assign enable[10] = tb.dut.\g_lane[2].u_lane.u_window.u_even.u_macro .ce_in;
  assign enable[11] = tb.dut.\g_lane[2].u_lane.u_window.u_odd.u_macro .ce_in;
  assign enable[12] = tb.dut.\u_ctx_store.u_ram.u_macro .ce_in;

  int initialising_cycles [MACROS];
  int working_cycles [MACROS];
  int first_working [MACROS];
  int unknown_cycles [MACROS];
  int first_unknown [MACROS];
  int cycles_after;
  int scan_active_cycles;
  int scan_cycles;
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
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end
    cycles_after = 0;
    scan_active_cycles = 0;
    scan_cycles = 0;
    cycle = 0;
    initialised = 0;
  end

  // Follow initialisation at each rising edge
  // Initialisation ends at the first edge with in_ready high after the core
  // reset; a later core reset starts it again.
  always @(posedge tb.clk) begin
    cycle++;
    if (!tb.rst_n) begin
      initialised = 0;
    end else if (tb.in_ready === 1'b1) begin
      initialised = 1;
    end
    if (initialised) begin
      cycles_after++;
    end
  end

  // Count the enables at each falling edge
  // The netlist runs without delays, so at the falling edge each enable holds
  // the settled value that the macro takes at the next rising edge; the count
  // names that edge's cycle. An unknown enable after initialisation counts
  // apart, as it may be high.
  always @(negedge tb.clk) begin
    for (int index = 0; index < MACROS; index++) begin
      if (enable[index] === 1'b1 && initialised) begin
        working_cycles[index]++;
        if (first_working[index] < 0) begin
          first_working[index] = cycle + 1;
        end
      end else if (enable[index] !== 1'b0 && initialised) begin
        unknown_cycles[index]++;
        if (first_unknown[index] < 0) begin
          first_unknown[index] = cycle + 1;
        end
      end else if (enable[index] === 1'b1) begin
        initialising_cycles[index]++;
      end
    end
  end

  // Count cycles with the scan inputs away from 0
  // The bench drives the ports of the RTL, scan_en and scan_in among them,
  // and must hold both at 0 on a netlist with its chains stitched.
  always @(negedge tb.clk) begin
    scan_cycles++;
    if (tb.scan_en !== 1'b0 || tb.scan_in !== '0) begin
      scan_active_cycles++;
    end
  end

  // Report when the bench finishes
  final begin
    $display("SRAMS %0d cycles after initialisation", cycles_after);
    $display("SCAN scan_en or scan_in away from 0 in %0d of %0d cycles", scan_active_cycles, scan_cycles);
    for (int index = 0; index < MACROS; index++) begin
      $display("SRAM %0d %s: enabled in %0d cycles after initialisation (first at cycle %0d), %0d before", index,
               names[index], working_cycles[index], first_working[index], initialising_cycles[index]);
      $display("SRAM %0d %s: unknown in %0d cycles after initialisation (first at cycle %0d)", index,
               names[index], unknown_cycles[index], first_unknown[index]);
    end
  end

endmodule
