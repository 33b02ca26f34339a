// 256x64 SRAM wrapper

module jq_sram_256x64 #(
  parameter CHECK_RMW = 0
) (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checker,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        fail
);

  logic        even_bit;
  logic        odd_bit;
  logic [63:0] background;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic        expect_even;
  logic        expect_odd;
  logic [63:0] expected;
  logic        mismatch;

  // Build the BIST background
  assign even_bit = bist_invert ^ (bist_checker && bist_addr[0]);
  assign odd_bit = bist_invert ^ (bist_checker && !bist_addr[0]);
  assign background = {32{odd_bit, even_bit}};

  // Select the port
  assign macro_ce = bist_active ? bist_ce : ce;
  assign macro_we = bist_active ? bist_we : we;
  assign macro_addr = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? background : wdata;

  fakeram_256x64 u_macro (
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
  assign expected = {32{expect_odd, expect_even}};
  assign mismatch = |(rdata ^ expected);

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      fail <= 1'b0;
    end else if (bist_check && mismatch) begin
      fail <= 1'b1;
    end
  end

  // Check the bank schedule
  // A hash bank row read one or two cycles ago still has its write pending in
  // the hash pipeline, so it must not be read again yet.
  if (CHECK_RMW != 0) begin : rmw_check
    logic       read;
    logic [1:0] read_before;
    logic [7:0] addr_before [2];

    assign read = ce && !we;

    always_ff @(posedge clk) begin
      read_before <= {read_before[0], read};
      addr_before[0] <= addr;
      addr_before[1] <= addr_before[0];
    end

    always_ff @(posedge clk) begin
      if (!bist_active) begin
        assert (!(read && read_before[0] && addr == addr_before[0]))
          else $error("hash bank row read again one cycle later");
        assert (!(read && read_before[1] && addr == addr_before[1]))
          else $error("hash bank row read again two cycles later");
      end
    end
  end

endmodule
