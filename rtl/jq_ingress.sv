// Ingress skid register
module jq_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_bytes,
  input  logic [7:0]   in_flow,
  input  logic [1:0]   in_type,
  input  logic         in_last,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic [7:0]   beat_flow,
  output logic [1:0]   beat_type,
  output logic         beat_last,
  output logic [4:0]   beat_bytes,
  input  logic         ingress_open
);

  logic         port_take;
  logic         bytes_in_range;
  logic [4:0]   port_bytes;
  logic         head_free;
  logic         head_load;
  logic         skid_load;
  logic         head_valid_next;
  logic         skid_valid_next;

  logic         skid_valid;
  logic [127:0] skid_data;
  logic [7:0]   skid_flow;
  logic [1:0]   skid_type;
  logic         skid_last;
  logic [4:0]   skid_bytes;

  // Normalise the byte count
  always_comb begin
    port_take = in_valid & in_ready;
    bytes_in_range = (in_bytes != 5'd0) & (~in_bytes[4] | (in_bytes[3:0] == 4'd0));
    if ((in_type == 2'd0) & in_last & bytes_in_range) begin
      port_bytes = in_bytes;
    end else begin
      port_bytes = 5'd16;
    end
  end

  // Track head and skid occupancy
  always_comb begin
    head_free = ~beat_valid | beat_ready;
    head_load = head_free & (skid_valid | port_take);
    skid_load = ~head_free & port_take;
    if (head_free) begin
      head_valid_next = skid_valid | port_take;
      skid_valid_next = 1'b0;
    end else begin
      head_valid_next = 1'b1;
      skid_valid_next = skid_valid | skid_load;
    end
  end

  // Update the valid flags
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      beat_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // Register the ready flag
  // It takes the early reset so that it is already low on the first edge at
  // which the synchronous reset acts.
  always_ff @(posedge clk) begin
    if (rst_early) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ingress_open & ~skid_valid_next;
    end
  end

  // Load the head register
  always_ff @(posedge clk) begin
    if (head_load) begin
      if (skid_valid) begin
        beat_data <= skid_data;
        beat_flow <= skid_flow;
        beat_type <= skid_type;
        beat_last <= skid_last;
        beat_bytes <= skid_bytes;
      end else begin
        beat_data <= in_data;
        beat_flow <= in_flow;
        beat_type <= in_type;
        beat_last <= in_last;
        beat_bytes <= port_bytes;
      end
    end
  end

  // Load the skid register
  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= in_data;
      skid_flow <= in_flow;
      skid_type <= in_type;
      skid_last <= in_last;
      skid_bytes <= port_bytes;
    end
  end

endmodule
