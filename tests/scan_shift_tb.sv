// Scan shift bench for a stitched netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int DEPTH = 65536;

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

  logic [7:0] pattern [DEPTH];
  string pattern_file;
  int cycles;

  // Shift one pattern bit into every chain per clock
  // scan_in changes and scan_out is read at the falling edge, half a period
  // away from the shifting edge.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "SHIFT needs +pattern=FILE and +cycles=N");
    end
    if (cycles > DEPTH) begin
      $fatal(1, "SHIFT %0d cycles exceed the pattern depth %0d", cycles, DEPTH);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    // Hold shift mode; the TAP stays in reset
    clk = 0;
    rst_n = 1;
    scan_en = 1;
    test_mode = 1;
    scan_in = pattern[0];
    trst_n = 0;
    tck = 0;
    tms = 1;
    tdi = 0;
    in_valid = 0;
    in_data = '0;
    in_bytes = '0;
    in_flow = '0;
    in_type = '0;
    in_last = 0;
    out_credit = 0;
    $display("SHIFT start: %0d cycles of %0.1f ns", cycles, PERIOD_NS);

    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      #(PERIOD_NS / 2.0);
      clk = 1;
      #(PERIOD_NS / 2.0);
      clk = 0;
      $display("SHIFT %0d %b", edge_count, scan_out);
      if (edge_count < cycles) begin
        scan_in = pattern[edge_count];
      end
    end
    $display("SHIFT done");
    $finish;
  end

endmodule
