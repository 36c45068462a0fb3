// Merge sort of the partition lists

module merge_sort
  import kasama_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [PARTITIONS-1:0] sort_valid,
  input  logic [PARTITIONS-1:0][LANES*64-1:0] sort_data,

  // sweep events of the read scheduler, and the word's status as loaded with it
  input  logic sweep_begin,
  input  logic sweep_close,
  input  logic [PARTITIONS-1:0] sweep_enable,
  input  logic sweep_port_miss,
  input  logic sweep_done,
  input  logic sweep_map_good,
  output logic [OUTPUT_PLACES-2:0] out_status,

  output logic out_valid,
  output logic [OUTPUT_PLACES*64-1:0] out_data
);

  localparam int ORDER_BITS = 1 + RANK_BITS;

  logic [PARTITIONS-1:0][LANES-1:0][63:0] entry;
  logic [PARTITIONS-1:0][LANES-1:0][ORDER_BITS-1:0] key;

  // An empty entry is all zero and has quality 0, so its key is below every
  // other. The partition and lane fields of the full key are left out: every
  // word of a list carries its own partition, so they can only break ties
  // between lists, which merge_rank breaks by partition, and the lane never
  // counts across lists.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int i = 0; i < LANES; i++) begin
        entry[p][i] = sort_data[p][64*i +: 64];
        key[p][i] = {|entry[p][i][QUALITY_LSB +: QUALITY_BITS], entry[p][i][RANK_LSB +: RANK_BITS]};
      end
    end
  end

  // rank stage
  logic [PARTITIONS-1:0][LANES-1:0][OUTPUT_PLACES-1:0] place_next;

  merge_rank #(
    .KEY_WIDTH(ORDER_BITS)
  ) u_rank (
    .key       (key),
    .place_next(place_next)
  );

  // place select register
  logic rank_valid;
  logic select_valid;
  logic select_clk;
  logic [PARTITIONS-1:0][LANES-1:0][OUTPUT_PLACES-1:0] place_select;

  assign rank_valid = |sort_valid;

  // every muon of a list carries the partition of that list
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_source
    for (genvar i = 0; i < LANES; i++) begin : g_word
      // verilator lint_off SYNCASYNCNET
      assert property (@(posedge clk) disable iff (!rst_n)
        (rank_valid && (|entry[p][i][QUALITY_LSB +: QUALITY_BITS])) |-> (entry[p][i][PARTITION_LSB +: 2] == 2'(p)));
      // verilator lint_on SYNCASYNCNET
    end
  end

  clock_gate u_select_gate (
    .clk        (clk),
    .enable     (rank_valid),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= rank_valid;
    end
  end

  always_ff @(posedge select_clk) begin
    place_select <= place_next;
  end

  // no place takes two entries
  for (genvar place = 0; place < OUTPUT_PLACES; place++) begin : g_check
    logic [PARTITIONS*LANES-1:0] sources;

    for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
      for (genvar i = 0; i < LANES; i++) begin : g_lane
        assign sources[p*LANES+i] = place_select[p][i][place];
      end
    end

    // verilator lint_off SYNCASYNCNET
    assert property (@(posedge clk) disable iff (!rst_n) select_valid |-> $onehot0(sources));
    // verilator lint_on SYNCASYNCNET
  end

  // Placement stage. The partitions hold sort_data until their next event,
  // so the words are read from their ports after the keys, the low halves
  // in the first cycle and the high halves in the second. Each partition adds
  // its half words to the places in turn, from west to east, so that the
  // south band carries one 256-bit bundle.
  logic high_valid;
  logic [PARTITIONS:0][OUTPUT_PLACES-1:0][31:0] partial;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_valid <= 1'b0;
    end else begin
      high_valid <= select_valid;
    end
  end

  assign partial[0] = '0;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_chain
    merge_place u_place (
      .high_half   (high_valid),
      .partial_in  (partial[p]),
      .entry       (entry[p]),
      .place_select(place_select[p]),
      .partial_out (partial[p+1])
    );
  end

  // low half register
  logic low_clk;
  logic [OUTPUT_PLACES-1:0][31:0] low_half;

  clock_gate u_low_gate (
    .clk        (clk),
    .enable     (select_valid),
    .test_enable(scan_en),
    .gated_clk  (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= partial[PARTITIONS];
  end

  // output register
  logic output_clk;
  logic [OUTPUT_PLACES-1:0][63:0] merged;

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (high_valid),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_comb begin
    for (int place = 0; place < OUTPUT_PLACES; place++) begin
      merged[place] = {partial[PARTITIONS][place], low_half[place]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= high_valid;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= merged;
    end
  end

  // Word status
  // The scheduler's events are registered here, so that only their own wires cross the partition row, each with a
  // whole cycle. The merge loads a sweep's word 25 cycles after the sweep starts, and a sweep can start 14 cycles
  // after the one before, so the status passes through two stages: one taken at the sweep start, and one taken
  // when the sweep is done, before the next start can overwrite the first.
  logic event_begin;
  logic event_close;
  logic [PARTITIONS-1:0] event_enable;
  logic event_port_miss;
  logic event_done;
  logic event_map_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_begin <= 1'b0;
      event_close <= 1'b0;
      event_enable <= '0;
      event_port_miss <= 1'b0;
      event_done <= 1'b0;
      event_map_good <= 1'b0;
    end else begin
      event_begin <= sweep_begin;
      event_close <= sweep_close;
      event_enable <= sweep_enable;
      event_port_miss <= sweep_port_miss;
      event_done <= sweep_done;
      event_map_good <= sweep_map_good;
    end
  end

  // The partitions take the map's good bit with slot 13 on the broadcast ports, three cycles after the sweep is
  // done, and the word's map miss is that bit
  logic [2:0] done_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay <= '0;
    end else begin
      done_delay <= {done_delay[1:0], event_done};
    end
  end

  logic [PARTITIONS-1:0] start_enable;
  logic start_port_miss;
  logic start_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_enable <= '0;
      start_port_miss <= 1'b0;
      start_close <= 1'b0;
    end else if (event_begin) begin
      start_enable <= event_enable;
      start_port_miss <= event_port_miss;
      start_close <= event_close;
    end
  end

  // A start that follows the done sweep within 16 cycles makes its word suspect too. word_open marks that no sweep
  // has started since the done one, so that only the next start counts.
  logic [PARTITIONS-1:0] word_enable;
  logic word_port_miss;
  logic word_suspect;
  logic word_map_miss;
  logic word_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_enable <= '0;
      word_port_miss <= 1'b0;
      word_suspect <= 1'b0;
      word_map_miss <= 1'b0;
      word_open <= 1'b0;
    end else begin
      word_open <= (event_done | word_open) & !event_begin;
      if (event_done) begin
        word_enable <= start_enable;
        word_port_miss <= start_port_miss;
        word_suspect <= start_close | event_begin;
        word_map_miss <= 1'b0;
      end else begin
        if (event_begin && event_close && word_open) begin
          word_suspect <= 1'b1;
        end
        if (done_delay[2] && !event_map_good) begin
          word_map_miss <= 1'b1;
        end
      end
    end
  end

  // The status bits load with the word and hold until the next one, on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_status <= '0;
    end else if (high_valid) begin
      out_status <= {word_port_miss, word_map_miss, word_suspect, word_enable};
    end
  end

endmodule
