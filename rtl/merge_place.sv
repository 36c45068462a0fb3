// Placement of one partition's half words

module merge_place
  import kasama_pkg::*;
(
  input  logic high_half,
  input  logic [OUTPUT_PLACES-1:0][31:0] partial_in,
  input  logic [LANES-1:0][63:0] entry,
  input  logic [LANES-1:0][OUTPUT_PLACES-1:0] place_select,

  output logic [OUTPUT_PLACES-1:0][31:0] partial_out
);

  logic [LANES-1:0][31:0] half_word;

  // take the half of each word that this cycle carries
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      half_word[i] = high_half ? entry[i][63:32] : entry[i][31:0];
    end
  end

  // add each selected half word to its place
  always_comb begin
    for (int place = 0; place < OUTPUT_PLACES; place++) begin
      partial_out[place] = partial_in[place];
      for (int i = 0; i < LANES; i++) begin
        if (place >= i) begin
          partial_out[place] = partial_out[place] | (place_select[i][place] ? half_word[i] : '0);
        end
      end
    end
  end

endmodule
