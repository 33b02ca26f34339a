// Context store
module jq_ctx_store (
  input  logic        clk,
  input  logic        rst,

  input  logic        init_active,
  input  logic [7:0]  init_row,

  input  logic        request,
  input  logic        write,
  input  logic [7:0]  flow,
  input  logic [63:0] word_in,
  output logic [63:0] word,
  output logic        word_valid,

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

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic        read_issued;

  // Register the macro inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= request | init_active;
      ram_we <= write | init_active;
    end
  end

  always_ff @(posedge clk) begin
    if (request | init_active) begin
      if (init_active) begin
        ram_addr <= init_row;
        ram_wdata <= 64'd0;
      end else begin
        ram_addr <= flow;
        ram_wdata <= word_in;
      end
    end
  end

  // Track reads in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_issued <= ram_ce & ~ram_we;
      word_valid <= read_issued;
    end
  end

  // Register the read word
  always_ff @(posedge clk) begin
    if (read_issued) begin
      word <= ram_rdata;
    end
  end

  jq_sram_256x64 u_ram (
    .clk          (clk),
    .ce           (ram_ce),
    .we           (ram_we),
    .addr         (ram_addr),
    .wdata        (ram_wdata),
    .rdata        (ram_rdata),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .fail         (fail)
  );

endmodule
