// Hash banks and candidate

module jq_hash (
  input  logic              clk,
  input  logic              rst,
  input  logic              init_active,
  input  logic [7:0]        init_row,
  input  logic              issue_valid,
  input  logic [2:0]        issue_kind,
  input  logic [1:0]        issue_ctx,
  input  logic [11:0]       issue_pos,
  input  logic              issue_saturated,
  input  logic [3:0]        issue_epoch,
  input  logic              issue_literal_only,
  input  logic [4:0]        issue_length,
  input  logic              issue_message_end,
  input  logic [127:0]      issue_data,
  input  logic [3:0]        continue_valid,
  input  logic [3:0][11:0]  continue_pos,
  input  logic [3:0][11:0]  continue_source,
  output logic [3:0]        continue_take,
  output logic              lookup_valid,
  output logic [2:0]        lookup_kind,
  output logic [1:0]        lookup_ctx,
  output logic [11:0]       lookup_pos,
  output logic [4:0]        lookup_length,
  output logic              lookup_message_end,
  output logic [127:0]      lookup_data,
  output logic              lookup_read,
  output logic              lookup_continue,
  output logic [11:0]       lookup_source,
  output logic              bank_enable,
  output logic              hash_busy,
  input  logic              bist_active,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic              bist_invert,
  input  logic              bist_checker,
  input  logic              bist_check,
  input  logic              bist_clear,
  output logic [1:0]        fail
);

  localparam logic [2:0] KIND_DATA = 3'd0;

  function automatic logic [6:0] fold(input logic [31:0] key);
    fold = key[6:0] ^ key[13:7] ^ key[20:14] ^ key[27:21] ^ {3'b000, key[31:28]};
  endfunction

  // Hash the position in cycle 1
  // Bytes past the segment end read as zero.
  logic [3:0][7:0] key_bytes;
  logic [6:0]      bucket;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      key_bytes[index] = (index < issue_length) ? issue_data[8 * index +: 8] : 8'd0;
    end
  end

  assign bucket = fold(key_bytes);

  // Launch the bank read in stage 2
  logic         stage2_valid;
  logic [2:0]   stage2_kind;
  logic [1:0]   stage2_ctx;
  logic [11:0]  stage2_pos;
  logic         stage2_saturated;
  logic [3:0]   stage2_epoch;
  logic         stage2_literal_only;
  logic [4:0]   stage2_length;
  logic         stage2_message_end;
  logic [127:0] stage2_data;
  logic [6:0]   stage2_bucket;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      stage2_kind <= issue_kind;
      stage2_ctx <= issue_ctx;
      stage2_pos <= issue_pos;
      stage2_saturated <= issue_saturated;
      stage2_epoch <= issue_epoch;
      stage2_literal_only <= issue_literal_only;
      stage2_length <= issue_length;
      stage2_message_end <= issue_message_end;
      stage2_data <= issue_data;
      stage2_bucket <= bucket;
    end
  end

  // Wait for the bucket row in stage 3
  logic         stage3_valid;
  logic [2:0]   stage3_kind;
  logic [1:0]   stage3_ctx;
  logic [11:0]  stage3_pos;
  logic         stage3_saturated;
  logic [3:0]   stage3_epoch;
  logic         stage3_literal_only;
  logic [4:0]   stage3_length;
  logic         stage3_message_end;
  logic [127:0] stage3_data;
  logic [6:0]   stage3_bucket;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_kind <= stage2_kind;
      stage3_ctx <= stage2_ctx;
      stage3_pos <= stage2_pos;
      stage3_saturated <= stage2_saturated;
      stage3_epoch <= stage2_epoch;
      stage3_literal_only <= stage2_literal_only;
      stage3_length <= stage2_length;
      stage3_message_end <= stage2_message_end;
      stage3_data <= stage2_data;
      stage3_bucket <= stage2_bucket;
    end
  end

  // Register the bucket row in stage 4
  logic [63:0]  bank_a_rdata;
  logic [63:0]  bank_b_rdata;
  logic         stage4_valid;
  logic [2:0]   stage4_kind;
  logic [1:0]   stage4_ctx;
  logic [11:0]  stage4_pos;
  logic         stage4_saturated;
  logic [3:0]   stage4_epoch;
  logic         stage4_literal_only;
  logic [4:0]   stage4_length;
  logic         stage4_message_end;
  logic [127:0] stage4_data;
  logic [6:0]   stage4_bucket;
  logic [63:0]  stage4_row;
  logic [11:0]  stage4_limit;
  logic         stage4_early;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      stage4_kind <= stage3_kind;
      stage4_ctx <= stage3_ctx;
      stage4_pos <= stage3_pos;
      stage4_saturated <= stage3_saturated;
      stage4_epoch <= stage3_epoch;
      stage4_literal_only <= stage3_literal_only;
      stage4_length <= stage3_length;
      stage4_message_end <= stage3_message_end;
      stage4_data <= stage3_data;
      stage4_bucket <= stage3_bucket;
      stage4_limit <= stage3_pos - 12'd47;
      stage4_early <= stage3_pos < 12'd47;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid && stage3_kind == KIND_DATA) begin
      stage4_row <= stage3_ctx[1] ? bank_b_rdata : bank_a_rdata;
    end
  end

  // Check every way in cycle 4
  // A way is valid at a distance from 47 up to the history length. The test
  // compares the way's position with the position and with the position
  // minus 47, so that no subtraction lies on the path to the candidate. The
  // distance itself is taken in the next cycle.
  logic [3:0][11:0] way_pos;
  logic [3:0][3:0]  way_epoch;
  logic [3:0]       way_above_limit;
  logic [3:0]       way_not_above_pos;
  logic [3:0]       way_in_range;
  logic [3:0]       way_valid;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_pos[way] = stage4_row[16 * way + 4 +: 12];
      way_epoch[way] = stage4_row[16 * way +: 4];
      way_above_limit[way] = way_pos[way] > stage4_limit;
      way_not_above_pos[way] = way_pos[way] <= stage4_pos;
      if (!stage4_saturated) begin
        way_in_range[way] = !stage4_early && !way_above_limit[way];
      end else if (stage4_early) begin
        way_in_range[way] = !way_above_limit[way] && !way_not_above_pos[way];
      end else begin
        way_in_range[way] = !(way_above_limit[way] && way_not_above_pos[way]);
      end
      way_valid[way] = way_epoch[way] == stage4_epoch && way_in_range[way] && !stage4_literal_only;
    end
  end

  // Pick the most recent valid way
  logic        candidate_found;
  logic [11:0] candidate_source;

  always_comb begin
    candidate_found = 1'b1;
    if (way_valid[0]) begin
      candidate_source = way_pos[0];
    end else if (way_valid[1]) begin
      candidate_source = way_pos[1];
    end else if (way_valid[2]) begin
      candidate_source = way_pos[2];
    end else begin
      candidate_found = way_valid[3];
      candidate_source = way_pos[3];
    end
  end

  // Take a running match's continuation
  // The run spends this position's compare on its continuation.
  logic stage4_position;
  logic continue_hit;

  assign stage4_position = stage4_valid && stage4_kind == KIND_DATA;
  assign continue_hit = stage4_position && continue_valid[stage4_ctx] && continue_pos[stage4_ctx] == stage4_pos;

  always_comb begin
    for (int ctx = 0; ctx < 4; ctx++) begin
      continue_take[ctx] = continue_hit && stage4_ctx == ctx[1:0];
    end
  end

  // Register the lookup in stage 5
  logic [6:0]  write_bucket;
  logic [63:0] write_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      lookup_kind <= stage4_kind;
      lookup_ctx <= stage4_ctx;
      lookup_pos <= stage4_pos;
      lookup_length <= stage4_length;
      lookup_message_end <= stage4_message_end;
      lookup_data <= stage4_data;
      lookup_read <= stage4_position && (continue_hit || candidate_found);
      lookup_continue <= continue_hit;
      lookup_source <= continue_hit ? continue_source[stage4_ctx] : candidate_source;
      write_bucket <= stage4_bucket;
    end
  end

  // Insert the position as way 0
  always_ff @(posedge clk) begin
    if (stage4_position) begin
      write_row <= {stage4_row[47:0], stage4_pos, stage4_epoch};
    end
  end

  // Drive the bank ports
  // Bank A serves contexts 0 and 1, bank B contexts 2 and 3. Parity-locked
  // slots put every read and every write of a bank on opposite cycles.
  logic       read_a;
  logic       read_b;
  logic       write_a;
  logic       write_b;
  logic [7:0] read_address;
  logic [7:0] write_address;
  logic       bank_a_ce;
  logic       bank_a_we;
  logic [7:0] bank_a_addr;
  logic       bank_b_ce;
  logic       bank_b_we;
  logic [7:0] bank_b_addr;
  logic [63:0] bank_wdata;

  assign read_a = stage2_valid && stage2_kind == KIND_DATA && !stage2_ctx[1];
  assign read_b = stage2_valid && stage2_kind == KIND_DATA && stage2_ctx[1];
  assign write_a = lookup_valid && lookup_kind == KIND_DATA && !lookup_ctx[1];
  assign write_b = lookup_valid && lookup_kind == KIND_DATA && lookup_ctx[1];
  assign read_address = {stage2_ctx[0], stage2_bucket};
  assign write_address = {lookup_ctx[0], write_bucket};

  // Clear every row in initialisation
  // No bank is accessed in reset, so the schedule checks hold from the start.
  assign bank_a_ce = !rst && (init_active || read_a || write_a);
  assign bank_a_we = init_active || write_a;
  assign bank_b_ce = !rst && (init_active || read_b || write_b);
  assign bank_b_we = init_active || write_b;

  always_comb begin
    if (init_active) begin
      bank_a_addr = init_row;
      bank_b_addr = init_row;
    end else begin
      bank_a_addr = write_a ? write_address : read_address;
      bank_b_addr = write_b ? write_address : read_address;
    end
  end

  assign bank_wdata = init_active ? 64'd0 : write_row;

  jq_sram_256x64 #(
    .CHECK_RMW (1)
  ) u_bank_a (
    .clk,
    .ce           (bank_a_ce),
    .we           (bank_a_we),
    .addr         (bank_a_addr),
    .wdata        (bank_wdata),
    .rdata        (bank_a_rdata),
    .bist_active,
    .bist_ce,
    .bist_we,
    .bist_addr,
    .bist_invert,
    .bist_checker,
    .bist_check,
    .bist_clear,
    .fail         (fail[0])
  );

  jq_sram_256x64 #(
    .CHECK_RMW (1)
  ) u_bank_b (
    .clk,
    .ce           (bank_b_ce),
    .we           (bank_b_we),
    .addr         (bank_b_addr),
    .wdata        (bank_wdata),
    .rdata        (bank_b_rdata),
    .bist_active,
    .bist_ce,
    .bist_we,
    .bist_addr,
    .bist_invert,
    .bist_checker,
    .bist_check,
    .bist_clear,
    .fail         (fail[1])
  );

  assign bank_enable = bank_a_ce || bank_b_ce;
  assign hash_busy = stage2_valid || stage3_valid || stage4_valid || lookup_valid;

  // Check the bank schedule
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_a && write_a) && !(read_b && write_b)) else $error("jq_hash: bank read and write in one cycle");
      assert (!(init_active && (stage2_valid || lookup_valid))) else $error("jq_hash: item in flight during initialisation");
    end
  end

endmodule
