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

  // Sample the reset pin
  always_ff @(posedge clk) begin
    first <= !rst_n;
    second <= first;
  end

  // Bypass the flops in scan
  assign rst = test_mode ? !rst_n : second;

  // The early reset rises one edge ahead of rst, so that the port handshakes
  // are already low on the first edge at which rst acts.
  assign rst_early = test_mode ? !rst_n : first || second;

endmodule
