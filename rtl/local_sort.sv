// Local sort

module local_sort
  import kasama_pkg::*;
#(
  parameter int L = LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic sort_load,
  input  logic [L-1:0] live_next,
  input  logic [L-1:0][RANK_BITS-1:0] rank_next,
  input  logic [L-1:0] entry_live,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [L-1:0][63:0] entry_word,
  // verilator lint_on UNUSEDSIGNAL

  output logic sort_valid,
  output logic [L-1:0][63:0] sort_data
);

  localparam int COUNT_BITS = LANE_BITS;
  localparam int WORD_BITS = RANK_LSB + RANK_BITS;

  logic [L-1:0][L-1:0] beats;
  logic [L-1:0][L-1:0] place_select;
  logic [L-1:0][WORD_BITS-1:0] sorted;
  logic [L-1:0][WORD_BITS-1:0] sorted_words;
  logic sort_clk;

  // a > b in a tree of 2-bit steps, so that the compare takes four levels, not a carry chain
  function automatic logic greater(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] more1;
    logic [15:0] same1;
    logic [7:0] more2;
    logic [7:0] same2;
    logic [3:0] more3;
    logic [3:0] same3;
    logic [1:0] more4;
    logic same4;
    more1 = a & ~b;
    same1 = ~(a ^ b);
    for (int i = 0; i < 8; i++) begin
      more2[i] = more1[2*i+1] | (same1[2*i+1] & more1[2*i]);
      same2[i] = same1[2*i+1] & same1[2*i];
    end
    for (int i = 0; i < 4; i++) begin
      more3[i] = more2[2*i+1] | (same2[2*i+1] & more2[2*i]);
      same3[i] = same2[2*i+1] & same2[2*i];
    end
    for (int i = 0; i < 2; i++)
      more4[i] = more3[2*i+1] | (same3[2*i+1] & more3[2*i]);
    same4 = same3[3] & same3[2];
    greater = more4[1] | (same4 & more4[0]);
  endfunction

  // Entry i beats entry j if it is live and j is empty, or has a greater rank, or an equal
  // rank and a lower lane. All entries share the partition. The comparisons are registered
  // with the entries, one cycle before the sort, and no entry beats itself.
  for (genvar j = 0; j < L; j++) begin : g_entry
    for (genvar i = 0; i < L; i++) begin : g_other
      if (i == j) begin : g_self
        assign beats[j][i] = 1'b0;
      end else begin : g_pair
        logic beat_next;
        logic beat;

        if (i < j) begin : g_lower
          assign beat_next = live_next[i] & (~live_next[j] | ~greater(16'(rank_next[j]), 16'(rank_next[i])));
        end else begin : g_higher
          assign beat_next = live_next[i] & (~live_next[j] | greater(16'(rank_next[i]), 16'(rank_next[j])));
        end

        always_ff @(posedge clk or negedge rst_n)
          if (!rst_n)
            beat <= 1'b0;
          else
            beat <= beat_next;

        assign beats[j][i] = beat;
      end
    end
  end

  // place each word where the count of entries that beat it says
  for (genvar j = 0; j < L; j++) begin : g_place
    logic [COUNT_BITS-1:0] count;

    always_comb begin
      count = '0;
      for (int i = 0; i < L; i++)
        count = count + COUNT_BITS'(beats[j][i]);
    end

    for (genvar place = 0; place < L; place++) begin : g_select
      assign place_select[place][j] = entry_live[j] & (count == COUNT_BITS'(place));
    end
  end

  // live entries have distinct counts, so no place takes two words
  for (genvar place = 0; place < L; place++) begin : g_check
    // verilator lint_off SYNCASYNCNET
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(place_select[place]));
    // verilator lint_on SYNCASYNCNET
  end

  always_comb begin
    for (int place = 0; place < L; place++) begin
      sorted[place] = '0;
      for (int j = 0; j < L; j++)
        sorted[place] = sorted[place] | (place_select[place][j] ? entry_word[j][WORD_BITS-1:0] : '0);
    end
  end

  // sort_data port register
  clock_gate u_sort_gate (
    .clk        (clk),
    .enable     (sort_load),
    .test_enable(scan_en),
    .gated_clk  (sort_clk)
  );

  always_ff @(posedge sort_clk or negedge rst_n)
    if (!rst_n)
      sorted_words <= '0;
    else
      sorted_words <= sorted;

  // the top bit of every output word is 0
  for (genvar place = 0; place < L; place++) begin : g_word
    assign sort_data[place] = {1'b0, sorted_words[place]};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      sort_valid <= 1'b0;
    else
      sort_valid <= sort_load;

endmodule
