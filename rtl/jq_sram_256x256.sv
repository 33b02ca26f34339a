// 256x256 SRAM wrapper

module jq_sram_256x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_invert,
  input  logic         bist_checker,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic         fail
);

  logic         even_bit;
  logic         odd_bit;
  logic [255:0] background;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic         expect_even;
  logic         expect_odd;
  logic [255:0] expected;
  logic         mismatch;

  // Build the BIST background
  assign even_bit = bist_invert ^ (bist_checker && bist_addr[0]);
  assign odd_bit = bist_invert ^ (bist_checker && !bist_addr[0]);
  assign background = {128{odd_bit, even_bit}};

  // Select the port
  assign macro_ce = bist_active ? bist_ce : ce;
  assign macro_we = bist_active ? bist_we : we;
  assign macro_addr = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? background : wdata;

  fakeram7_256x256 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // Register the expected data
  always_ff @(posedge clk) begin
    if (bist_ce) begin
      expect_even <= even_bit;
      expect_odd <= odd_bit;
    end
  end

  // Compare and keep the fail bit
  assign expected = {128{expect_odd, expect_even}};
  assign mismatch = |(rdata ^ expected);

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      fail <= 1'b0;
    end else if (bist_check && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
