// Core reset synchroniser

module jq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_early
);

  logic first;
  logic second;
  logic third;

  // Synchronise the reset pin
  always_ff @(posedge clk) begin
    first <= !rst_n;
    second <= first;
  end

  // Delay the reset by one edge
  always_ff @(posedge clk) begin
    third <= second;
  end

  // Bypass the flops in scan
  assign rst = test_mode ? !rst_n : third;

  // The early reset rises one edge ahead of rst, so that the port handshakes
  // are already low on the first edge at which rst acts. It is taken after
  // the second stage, so the first stage feeds nothing but the second.
  assign rst_early = test_mode ? !rst_n : second || third;

endmodule
