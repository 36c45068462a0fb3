// Need mask decoder

module need_decoder
  import kasama_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic origin_valid,
  input  logic origin_last,
  input  logic origin_live,
  input  logic signed [6:0] origin_row_code,
  input  logic [6:0] origin_column_code,

  output logic need_valid,
  output logic [NEED_BITS-1:0] need_mask
);

  localparam int COLUMN_CODES = 128;
  localparam int FIRST_ROW = -2;
  localparam int LAST_FIRST_ROW = ROWS - 3;

  // first window column code (cc - 2 before the wrap) to the phi words that the window needs
  function automatic logic [COLUMN_CODES-1:0][ROW_WORDS-1:0] word_table();
    int column;
    int word;
    for (int code = 0; code < COLUMN_CODES; code++) begin
      column = (code < COLUMN_CODES / 2) ? code : code - COLUMN_CODES;
      word = (((column % COLUMNS) + COLUMNS) % COLUMNS) / WORD_SUMS;
      word_table[code] = '0;
      word_table[code][word] = 1'b1;
      word_table[code][(word + 1) % ROW_WORDS] = 1'b1;
    end
  endfunction

  localparam logic [COLUMN_CODES-1:0][ROW_WORDS-1:0] WORD_TABLE = word_table();

  logic [ROWS-1:0] row_hit;
  logic [ROW_WORDS-1:0] word_hit;
  logic [NEED_BITS-1:0] muon_mask;
  logic [NEED_BITS-1:0] burst_mask;
  logic [NEED_BITS-1:0] mask_accumulated;
  logic burst_end;
  logic accumulate_clk;
  logic need_clk;

  // Rows first_row to first_row + 4 of the row code, clamped to -2 to 25 as the lanes do. A
  // row near an edge of the map is hit by every code beyond that edge.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    localparam logic signed [6:0] TOP = 7'(row);
    localparam logic signed [6:0] BOTTOM = 7'(row - 4);
    logic below_top;
    logic above_bottom;

    if (row >= LAST_FIRST_ROW) begin : g_top
      assign below_top = 1'b1;
    end else begin : g_inside_top
      assign below_top = origin_row_code <= TOP;
    end

    if (row - 4 <= FIRST_ROW) begin : g_bottom
      assign above_bottom = 1'b1;
    end else begin : g_inside_bottom
      assign above_bottom = origin_row_code >= BOTTOM;
    end

    assign row_hit[row] = below_top & above_bottom;
  end

  assign word_hit = WORD_TABLE[origin_column_code];

  // word (row, word) is bit 14*bank + local
  for (genvar row = 0; row < ROWS; row++) begin : g_mask_row
    for (genvar word = 0; word < ROW_WORDS; word++) begin : g_mask_word
      localparam int BANK = 3 * (row % 4) + word % 3;
      localparam int LOCAL = 2 * (row / 4) + word / 3;
      assign muon_mask[BANK_WORDS * BANK + LOCAL] = origin_live & row_hit[row] & word_hit[word];
    end
  end

  // OR the masks of the burst
  assign burst_mask = mask_accumulated | muon_mask;
  assign burst_end = origin_valid & origin_last;

  clock_gate u_accumulate_gate (
    .clk        (clk),
    .enable     (origin_valid),
    .test_enable(scan_en),
    .gated_clk  (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk or negedge rst_n)
    if (!rst_n)
      mask_accumulated <= '0;
    else if (origin_last)
      mask_accumulated <= '0;
    else
      mask_accumulated <= burst_mask;

  // need mask port register
  clock_gate u_need_gate (
    .clk        (clk),
    .enable     (burst_end),
    .test_enable(scan_en),
    .gated_clk  (need_clk)
  );

  always_ff @(posedge need_clk or negedge rst_n)
    if (!rst_n)
      need_mask <= '0;
    else
      need_mask <= burst_mask;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      need_valid <= 1'b0;
    else
      need_valid <= burst_end;

endmodule
