// Isolation lane

module iso_lane
  import kasama_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] part_id,

  // arrival from the extrapolator
  input  logic arrival_write,
  input  logic [FIELD_BITS-1:0] arrival_fields_in,
  input  logic signed [6:0] arrival_row_code_in,
  input  logic [6:0] arrival_column_code_in,
  input  logic limit_write,
  input  logic [WINDOW_SUM_BITS-1:0] limit_in,

  // broadcast port register
  input  logic slot_start,
  input  logic sweep_active,
  input  logic bc_valid,
  input  logic [3:0] bc_slot,
  input  logic [BANKS-1:0][WORD_SUMS*SUM_BITS-1:0] bc_words,

  // event context
  input  logic cancel,
  input  logic map_good,
  input  logic [ABS_THRESHOLD_BITS-1:0] abs_threshold,
  input  logic [QUIET_THRESHOLD_BITS-1:0] quiet_threshold,
  input  logic [BONUS_BITS-1:0] bonus_iso,
  input  logic [BONUS_BITS-1:0] bonus_quiet,

  output logic arrival_full,
  output logic [SUMMARY_BITS-1:0] arrival_summary,

  output logic live_next,
  output logic [RANK_BITS-1:0] rank_next,
  output logic entry_live,
  output logic [63:0] entry_word
);

  localparam int WIDTH = 5;
  localparam int STORES = 5;
  localparam int GROUPS = 4;
  localparam int GROUP_BANKS = 3;
  localparam int TREE_BITS = WINDOW_SUM_BITS;

  // live bits of the partial sums
  localparam int WINDOW_HIGH = 7;
  localparam int WINDOW_LOW[4] = '{0, 1, 0, 3};
  localparam int INNER_HIGH[3] = '{6, 7, 6};
  localparam int INNER_LOW[3] = '{0, 1, 2};

  logic arrival_clk;
  logic limit_clk;
  logic capture_clk;

  logic [FIELD_BITS-1:0] arrival_fields;
  logic signed [6:0] arrival_row_code;
  logic [6:0] arrival_column_code;
  logic signed [5:0] arrival_row;
  logic arrival_half;
  logic [1:0] arrival_bank;
  logic [2:0] arrival_offset;
  logic [WINDOW_SUM_BITS-1:0] arrival_limit;

  logic capture_live;
  logic [FIELD_BITS-1:0] capture_fields;
  logic [WINDOW_SUM_BITS-1:0] capture_limit;

  logic signed [3:0] arrival_quad;
  logic [1:0] arrival_group;
  logic [1:0] arrival_second_bank;
  logic arrival_second_half;
  logic [STORES-1:0][2:0] arrival_store_quad;
  // verilator lint_off UNUSEDSIGNAL
  logic [STORES-1:0] arrival_store_in_map;
  // verilator lint_on UNUSEDSIGNAL
  logic [WIDTH-1:0] arrival_column_half;
  logic [WORD_SUMS-1:0] arrival_offset_select;

  logic origin_clk;
  logic [1:0] origin_group;
  logic [1:0] origin_first_bank;
  logic [1:0] origin_second_bank;
  logic [WORD_SUMS-1:0] origin_offset_select;
  logic [WIDTH-1:0] origin_column_half;
  logic [STORES-1:0][2:0] origin_store_quad;
  logic [STORES-2:0] origin_edge_in_map;
  logic [STORES-1:0] origin_store_in_map;

  logic [STORES-1:0][WIDTH-1:0][SUM_BITS-1:0] window;
  logic [STORES*WIDTH-1:0][TREE_BITS-1:0] window_terms;
  logic [16:0][TREE_BITS-1:0] window_level1;
  logic [11:0][TREE_BITS-1:0] window_level2;
  logic [7:0][TREE_BITS-1:0] window_level3;
  logic [5:0][TREE_BITS-1:0] window_level4;
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][TREE_BITS-1:0] window_level5;
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0][TREE_BITS-1:0] window_level6;
  logic [1:0][TREE_BITS-1:0] window_level7;
  logic [3:0][TREE_BITS-1:0] window_partial;
  logic [5:0] window_low;
  logic [4:0] window_high;
  logic [4:0] window_high_carry;
  logic [3*GROUPS-1:0][TREE_BITS-1:0] inner_terms;
  logic [7:0][TREE_BITS-1:0] inner_level1;
  logic [5:0][TREE_BITS-1:0] inner_level2;
  logic [3:0][TREE_BITS-1:0] inner_level3;
  // verilator lint_off UNUSEDSIGNAL
  logic [2:0][TREE_BITS-1:0] inner_level4;
  logic [1:0][TREE_BITS-1:0] inner_level5;
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0][INNER_SUM_BITS-1:0] inner_partial;
  logic [WINDOW_SUM_BITS-1:0] window_sum;
  logic [INNER_SUM_BITS-1:0] inner_sum;

  logic [RANK_BITS-1:0] rank_iso;
  logic [RANK_BITS-1:0] rank_quiet;
  logic [RANK_BITS-1:0] rank_both;
  logic [WINDOW_SUM_BITS-1:0] iso_limit;
  logic isolated;
  logic iso_abs;
  logic iso_rel;
  logic quiet;
  logic [RANK_BITS-1:0] rank;
  logic [FIELD_BITS-1:0] entry_fields;
  logic entry_iso_abs;
  logic entry_iso_rel;
  logic entry_quiet;
  logic entry_map_valid;
  logic [WINDOW_SUM_BITS-1:0] entry_sum;
  logic [RANK_BITS-1:0] entry_rank;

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

  // three terms to a sum and a carry
  function automatic logic [1:0][TREE_BITS-1:0] compress(input logic [TREE_BITS-1:0] a, input logic [TREE_BITS-1:0] b, input logic [TREE_BITS-1:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // arrival register
  clock_gate u_arrival_gate (
    .clk        (clk),
    .enable     (arrival_write),
    .test_enable(scan_en),
    .gated_clk  (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_fields <= arrival_fields_in;
    arrival_row_code <= arrival_row_code_in;
    arrival_column_code <= arrival_column_code_in;
  end

  clock_gate u_limit_gate (
    .clk        (clk),
    .enable     (limit_write),
    .test_enable(scan_en),
    .gated_clk  (limit_clk)
  );

  always_ff @(posedge limit_clk)
    arrival_limit <= limit_in;

  // slot 0 takes the muon, so a lane without a new muon is empty for the next event
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      arrival_full <= 1'b0;
    else if (arrival_write)
      arrival_full <= 1'b1;
    else if (slot_start)
      arrival_full <= 1'b0;

  assign arrival_summary[SUMMARY_QUALITY_LSB +: QUALITY_BITS] = arrival_fields[QUALITY_LSB +: QUALITY_BITS];
  assign arrival_summary[SUMMARY_PT_LSB +: PT_BITS] = arrival_fields[PT_LSB +: PT_BITS];
  assign arrival_summary[SUMMARY_ETA_LSB +: ETA_BITS] = arrival_fields[ETA_LSB +: ETA_BITS];
  assign arrival_summary[SUMMARY_PHI_LSB +: PHI_BITS] = arrival_fields[PHI_LSB +: PHI_BITS];

  // event context, loaded at slot 0
  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (slot_start),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n)
    if (!rst_n)
      capture_live <= 1'b0;
    else
      capture_live <= arrival_full & (arrival_fields[QUALITY_LSB +: QUALITY_BITS] != '0) & ~cancel;

  always_ff @(posedge capture_clk) begin
    capture_fields <= arrival_fields;
    capture_limit <= arrival_limit;
  end

  origin_decode u_decode (
    .row_code    (arrival_row_code),
    .column_code (arrival_column_code),
    .first_row   (arrival_row),
    .first_half  (arrival_half),
    .first_bank  (arrival_bank),
    .first_offset(arrival_offset)
  );

  // decode the origin for the capture: the first window row is 4 * quad + group
  assign arrival_quad = arrival_row[5:2];
  assign arrival_group = arrival_row[1:0];
  assign arrival_second_bank = (arrival_bank == 2'd2) ? 2'd0 : arrival_bank + 2'd1;
  assign arrival_second_half = arrival_half ^ (arrival_bank == 2'd2);

  // Store g < 4 holds the window row of group g among the first four rows, and store 4 the
  // fifth row, which is in the group of the first.
  for (genvar store = 0; store < STORES; store++) begin : g_store_origin
    logic signed [3:0] quad;

    if (store < GROUPS) begin : g_group
      assign quad = (3'(arrival_group) > 3'(store)) ? arrival_quad + 4'sd1 : arrival_quad;
    end else begin : g_last
      assign quad = arrival_quad + 4'sd1;
    end

    assign arrival_store_quad[store] = quad[2:0];
    assign arrival_store_in_map[store] = (quad >= 4'sd0) & (quad <= 4'sd6);
  end

  // columns past the end of the first phi word come from the second
  for (genvar column = 0; column < WIDTH; column++) begin : g_column_origin
    assign arrival_column_half[column] = (({1'b0, arrival_offset} + 4'(column)) >= 4'd6) ? arrival_second_half : arrival_half;
  end

  for (genvar shift = 0; shift < WORD_SUMS; shift++) begin : g_shift_origin
    assign arrival_offset_select[shift] = arrival_offset == 3'(shift);
  end

  // The origin follows the arrival register between sweeps, so at slot 0 it already holds the
  // event's origin and the capture selects come straight from registers.
  clock_gate u_origin_gate (
    .clk        (clk),
    .enable     (~sweep_active),
    .test_enable(scan_en),
    .gated_clk  (origin_clk)
  );

  always_ff @(posedge origin_clk) begin
    origin_group <= arrival_group;
    origin_first_bank <= arrival_bank;
    origin_second_bank <= arrival_second_bank;
    origin_offset_select <= arrival_offset_select;
    origin_column_half <= arrival_column_half;
    origin_store_quad <= arrival_store_quad;
    origin_edge_in_map <= {arrival_store_in_map[STORES-1:2], arrival_store_in_map[0]};
  end

  // The first window row lies between -2 and 25, so the row of group 1 among the first four is
  // always in the map, and store 1 needs no register for it.
  assign origin_store_in_map = {origin_edge_in_map[STORES-2:1], 1'b1, origin_edge_in_map[0]};

  // Each store keeps the five window columns, taken from the two phi words as they arrive, and
  // rows outside the map stay 0.
  for (genvar store = 0; store < STORES; store++) begin : g_store
    logic [WORD_SUMS*SUM_BITS-1:0] first_word;
    logic [WORD_SUMS*SUM_BITS-1:0] second_word;
    logic [2*WORD_SUMS-1:0][SUM_BITS-1:0] joined;

    if (store < GROUPS) begin : g_group
      always_comb begin
        first_word = '0;
        second_word = '0;
        for (int bank = 0; bank < GROUP_BANKS; bank++) begin
          if (origin_first_bank == 2'(bank))
            first_word = bc_words[GROUP_BANKS * store + bank];
          if (origin_second_bank == 2'(bank))
            second_word = bc_words[GROUP_BANKS * store + bank];
        end
      end
    end else begin : g_last
      always_comb begin
        first_word = '0;
        second_word = '0;
        for (int group = 0; group < GROUPS; group++) begin
          for (int bank = 0; bank < GROUP_BANKS; bank++) begin
            if ((origin_group == 2'(group)) & (origin_first_bank == 2'(bank)))
              first_word = bc_words[GROUP_BANKS * group + bank];
            if ((origin_group == 2'(group)) & (origin_second_bank == 2'(bank)))
              second_word = bc_words[GROUP_BANKS * group + bank];
          end
        end
      end
    end

    assign joined = {second_word, first_word};

    for (genvar column = 0; column < WIDTH; column++) begin : g_column
      logic capture;
      logic sum_clk;
      logic [SUM_BITS-1:0] sum;
      logic [SUM_BITS-1:0] value;

      assign capture = bc_valid & origin_store_in_map[store] & (bc_slot == {origin_store_quad[store], origin_column_half[column]});

      always_comb begin
        sum = '0;
        for (int shift = 0; shift < WORD_SUMS; shift++)
          if (origin_offset_select[shift])
            sum = joined[shift + column];
      end

      clock_gate u_sum_gate (
        .clk        (clk),
        .enable     (slot_start | capture),
        .test_enable(scan_en),
        .gated_clk  (sum_clk)
      );

      always_ff @(posedge sum_clk)
        value <= capture ? sum : '0;

      assign window[store][column] = value;
    end
  end

  // window terms: all 25 for S, the inner three columns of the three inner rows for Q
  always_comb begin
    for (int store = 0; store < STORES; store++)
      for (int column = 0; column < WIDTH; column++)
        window_terms[WIDTH * store + column] = TREE_BITS'(window[store][column]);
    for (int group = 0; group < GROUPS; group++)
      for (int column = 0; column < 3; column++)
        inner_terms[3 * group + column] = (origin_group == 2'(group)) ? '0 : TREE_BITS'(window[group][column + 1]);
  end

  // carry-save reduction, 25 terms to 4 and 12 to 3, cycle 25
  always_comb begin
    for (int i = 0; i < 8; i++)
      {window_level1[2*i+1], window_level1[2*i]} = compress(window_terms[3*i], window_terms[3*i+1], window_terms[3*i+2]);
    window_level1[16] = window_terms[24];
    for (int i = 0; i < 5; i++)
      {window_level2[2*i+1], window_level2[2*i]} = compress(window_level1[3*i], window_level1[3*i+1], window_level1[3*i+2]);
    window_level2[11:10] = window_level1[16:15];
    for (int i = 0; i < 4; i++)
      {window_level3[2*i+1], window_level3[2*i]} = compress(window_level2[3*i], window_level2[3*i+1], window_level2[3*i+2]);
    for (int i = 0; i < 2; i++)
      {window_level4[2*i+1], window_level4[2*i]} = compress(window_level3[3*i], window_level3[3*i+1], window_level3[3*i+2]);
    window_level4[5:4] = window_level3[7:6];
    for (int i = 0; i < 2; i++)
      {window_level5[2*i+1], window_level5[2*i]} = compress(window_level4[3*i], window_level4[3*i+1], window_level4[3*i+2]);
    for (int i = 0; i < 4; i++)
      {inner_level1[2*i+1], inner_level1[2*i]} = compress(inner_terms[3*i], inner_terms[3*i+1], inner_terms[3*i+2]);
    for (int i = 0; i < 2; i++)
      {inner_level2[2*i+1], inner_level2[2*i]} = compress(inner_level1[3*i], inner_level1[3*i+1], inner_level1[3*i+2]);
    inner_level2[5:4] = inner_level1[7:6];
    for (int i = 0; i < 2; i++)
      {inner_level3[2*i+1], inner_level3[2*i]} = compress(inner_level2[3*i], inner_level2[3*i+1], inner_level2[3*i+2]);
    {inner_level4[1], inner_level4[0]} = compress(inner_level3[0], inner_level3[1], inner_level3[2]);
    inner_level4[2] = inner_level3[3];
  end

  // Register only the bits of the partial sums that the carry-save tree can set. The terms are
  // 5 bits wide, so the upper bits of each partial and the low bits of the shifted carries are
  // 0 for every window.
  for (genvar i = 0; i < 4; i++) begin : g_window_partial
    logic [WINDOW_HIGH:WINDOW_LOW[i]] live;

    always_ff @(posedge clk)
      live <= window_level5[i][WINDOW_HIGH:WINDOW_LOW[i]];

    assign window_partial[i] = TREE_BITS'(live) << WINDOW_LOW[i];
  end

  for (genvar i = 0; i < 3; i++) begin : g_inner_partial
    logic [INNER_HIGH[i]:INNER_LOW[i]] live;

    always_ff @(posedge clk)
      live <= inner_level4[i][INNER_HIGH[i]:INNER_LOW[i]];

    assign inner_partial[i] = INNER_SUM_BITS'(live) << INNER_LOW[i];
  end

  // window sum S and inner sum Q, cycle 26
  always_comb begin
    {window_level6[1], window_level6[0]} = compress(window_partial[0], window_partial[1], window_partial[2]);
    window_level6[2] = window_partial[3];
    {window_level7[1], window_level7[0]} = compress(window_level6[0], window_level6[1], window_level6[2]);
    {inner_level5[1], inner_level5[0]} = compress(TREE_BITS'(inner_partial[0]), TREE_BITS'(inner_partial[1]), TREE_BITS'(inner_partial[2]));
  end

  // carry-select the upper half of S
  assign window_low = {1'b0, window_level7[0][4:0]} + {1'b0, window_level7[1][4:0]};
  assign window_high = window_level7[0][9:5] + window_level7[1][9:5];
  assign window_high_carry = window_level7[0][9:5] + window_level7[1][9:5] + 5'd1;

  always_ff @(posedge clk) begin
    window_sum <= {window_low[5] ? window_high_carry : window_high, window_low[4:0]};
    inner_sum <= inner_level5[0][INNER_SUM_BITS-1:0] + inner_level5[1][INNER_SUM_BITS-1:0];
  end

  // the three ranks with bonuses and the isolation limit, ready long before S
  always_ff @(posedge clk) begin
    rank_iso <= RANK_BITS'(capture_fields[PT_LSB +: PT_BITS]) + RANK_BITS'(bonus_iso);
    rank_quiet <= RANK_BITS'(capture_fields[PT_LSB +: PT_BITS]) + RANK_BITS'(bonus_quiet);
    rank_both <= rank_iso + RANK_BITS'(bonus_quiet);
    iso_limit <= greater(16'(abs_threshold), 16'(capture_limit)) ? capture_limit : abs_threshold;
  end

  // isolation and rank, cycle 27
  assign iso_abs = map_good & ~greater(16'(window_sum), 16'(abs_threshold));
  assign iso_rel = map_good & ~greater(16'(window_sum), 16'(capture_limit));
  assign quiet = map_good & ~greater(16'(inner_sum), 16'(quiet_threshold));

  // the rank takes one compare against the lower of the two isolation limits
  assign isolated = map_good & ~greater(16'(window_sum), 16'(iso_limit));

  always_comb begin
    if (isolated)
      rank = quiet ? rank_both : rank_iso;
    else
      rank = quiet ? rank_quiet : RANK_BITS'(capture_fields[PT_LSB +: PT_BITS]);
  end

  assign rank_next = rank;
  assign live_next = capture_live;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      entry_live <= 1'b0;
    else
      entry_live <= capture_live;

  always_ff @(posedge clk) begin
    entry_fields <= capture_fields;
    entry_iso_abs <= iso_abs;
    entry_iso_rel <= iso_rel;
    entry_quiet <= quiet;
    entry_map_valid <= map_good;
    entry_sum <= map_good ? window_sum : '0;
    entry_rank <= rank;
  end

  assign entry_word = {1'b0, entry_rank, 3'(LANE), part_id, entry_sum, entry_map_valid, entry_quiet, entry_iso_rel, entry_iso_abs, entry_fields};

endmodule
