// Output places of the partition lists

module merge_rank
  import kasama_pkg::*;
#(
  parameter int KEY_WIDTH = 1 + RANK_BITS
) (
  input  logic [PARTITIONS-1:0][LANES-1:0][KEY_WIDTH-1:0] key,

  output logic [PARTITIONS-1:0][LANES-1:0][OUTPUT_PLACES-1:0] place_next
);

  localparam int RANK_COUNT_BITS = $clog2(PARTITIONS * LANES);

  // Each pair of entries from two lists is compared once. Equal keys go to
  // the lower partition, so the order is strict and no two entries share a place.
  logic [PARTITIONS-1:0][LANES-1:0][PARTITIONS-1:0][LANES-1:0] beaten_by;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_list
    for (genvar i = 0; i < LANES; i++) begin : g_entry
      for (genvar q = 0; q < PARTITIONS; q++) begin : g_other
        for (genvar j = 0; j < LANES; j++) begin : g_word
          if (q < p) begin : g_lower
            assign beaten_by[p][i][q][j] = key[q][j] >= key[p][i];
          end else if (q > p) begin : g_higher
            assign beaten_by[p][i][q][j] = ~beaten_by[q][j][p][i];
          end else begin : g_own
            assign beaten_by[p][i][q][j] = 1'b0;
          end
        end
      end
    end
  end

  // Each list is sorted, so an entry's place is its index plus the number of
  // entries of the other lists that beat it.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_rank
    for (genvar i = 0; i < LANES; i++) begin : g_entry
      logic [PARTITIONS-1:0][LANE_BITS-1:0] count;
      logic [RANK_COUNT_BITS-1:0] rank;

      // count the winners of each list, then add the counts
      always_comb begin
        for (int q = 0; q < PARTITIONS; q++) begin
          count[q] = '0;
          for (int j = 0; j < LANES; j++) begin
            count[q] = count[q] + LANE_BITS'(beaten_by[p][i][q][j]);
          end
        end
        rank = RANK_COUNT_BITS'(i);
        for (int q = 0; q < PARTITIONS; q++) begin
          rank = rank + RANK_COUNT_BITS'(count[q]);
        end
      end

      for (genvar place = 0; place < OUTPUT_PLACES; place++) begin : g_place
        if (place >= i) begin : g_reachable
          assign place_next[p][i][place] = rank == RANK_COUNT_BITS'(place);
        end else begin : g_above
          assign place_next[p][i][place] = 1'b0;
        end
      end
    end
  end

endmodule
