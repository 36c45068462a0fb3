// Merge of two sorted lists

module merge_stage
  import kasama_pkg::*;
#(
  parameter int LENGTH = LANES,
  parameter int PLACES = MERGE_PLACES,
  parameter bit RESET_DATA = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [LENGTH-1:0][63:0] first_list,
  input  logic [LENGTH-1:0][63:0] second_list,

  output logic out_valid,
  output logic [PLACES-1:0][63:0] out_list
);

  // An empty entry is all zero and has quality 0, so its key is below every other.
  logic [LENGTH-1:0][KEY_BITS-1:0] first_key;
  logic [LENGTH-1:0][KEY_BITS-1:0] second_key;

  always_comb begin
    for (int i = 0; i < LENGTH; i++) begin
      first_key[i] = {|first_list[i][QUALITY_LSB +: QUALITY_BITS], first_list[i][RANK_LSB +: RANK_BITS], ~first_list[i][PARTITION_LSB +: 2], ~first_list[i][LANE_LSB +: 3]};
      second_key[i] = {|second_list[i][QUALITY_LSB +: QUALITY_BITS], second_list[i][RANK_LSB +: RANK_BITS], ~second_list[i][PARTITION_LSB +: 2], ~second_list[i][LANE_LSB +: 3]};
    end
  end

  // compare the entries that can meet within the kept places
  logic [LENGTH-1:0][LENGTH-1:0] first_wins;

  always_comb begin
    first_wins = '0;
    for (int i = 0; i < LENGTH; i++) begin
      for (int j = 0; j < LENGTH; j++) begin
        if (i + j < PLACES) begin
          first_wins[i][j] = first_key[i] >= second_key[j];
        end
      end
    end
  end

  // Both lists are sorted, so each row and column of first_wins is a
  // thermometer. An entry's place is its own index plus the number of entries
  // of the other list that beat it, which is where its thermometer steps.
  // Ties go to the first list, so every place has exactly one source.
  logic [PLACES-1:0][63:0] merged;

  always_comb begin
    for (int place = 0; place < PLACES; place++) begin
      merged[place] = '0;
      for (int i = 0; i < LENGTH; i++) begin
        if (place - i >= 0 && place - i <= LENGTH) begin
          if ((place == i || !first_wins[i][place-i-1]) && (place - i == LENGTH || first_wins[i][place-i])) begin
            merged[place] = merged[place] | first_list[i];
          end
        end
      end
      for (int j = 0; j < LENGTH; j++) begin
        if (place - j >= 0 && place - j <= LENGTH) begin
          if ((place == j || first_wins[place-j-1][j]) && (place - j == LENGTH || !first_wins[place-j][j])) begin
            merged[place] = merged[place] | second_list[j];
          end
        end
      end
    end
  end

  // stage register
  logic stage_clk;

  clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  if (RESET_DATA) begin : g_reset_data
    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        out_list <= '0;
      end else begin
        out_list <= merged;
      end
    end
  end else begin : g_plain_data
    always_ff @(posedge stage_clk) begin
      out_list <= merged;
    end
  end

endmodule
