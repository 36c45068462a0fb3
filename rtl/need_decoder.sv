// Need mask decoder

module need_decoder
  import kasama_pkg::*;
#(
  parameter int L = LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic origin_valid,
  input  logic origin_last,
  input  logic origin_live,
  input  logic signed [6:0] origin_row_code,
  input  logic [6:0] origin_column_code,

  output logic need_valid,
  output logic [BANKS-1:0] need_mask
);

  localparam int COLUMN_CODES = 128;
  localparam int FIRST_ROW = -2;
  localparam int LAST_FIRST_ROW = ROWS - 3;
  localparam logic [3:0] LAST_SLOT = 4'(BANK_WORDS - 1);

  // A port may end its next burst 14 cycles after this one, so the next burst's first mask can be
  // ORed in 15 - L cycles after the burst end. The slots after that stay in a tail register.
  localparam int TAIL_SLOTS = (L > 2) ? L - 2 : 0;
  localparam int HEAD_SLOTS = BANK_WORDS - 1 - TAIL_SLOTS;
  localparam logic [BANK_WORDS-1:0][BANKS-1:0] HEAD_MASK = {{((TAIL_SLOTS + 1) * BANKS){1'b0}}, {(HEAD_SLOTS * BANKS){1'b1}}};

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
  logic [BANK_WORDS-1:0][BANKS-1:0] muon_slots;
  logic [BANK_WORDS-1:0][BANKS-1:0] burst_slots;
  logic [BANK_WORDS-1:0][BANKS-1:0] shifted_slots;
  logic [BANK_WORDS-1:0][BANKS-1:0] mask_accumulated;
  logic burst_end;
  logic [3:0] send_slot;
  logic send_head;
  logic send_tail;
  logic accumulate_enable;
  logic accumulate_clk;
  logic [BANKS-1:0] tail_word;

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

  // word (row, word) is bank 3*(row%4) + word%3 in slot 2*(row/4) + word/3
  for (genvar row = 0; row < ROWS; row++) begin : g_mask_row
    for (genvar word = 0; word < ROW_WORDS; word++) begin : g_mask_word
      localparam int BANK = 3 * (row % 4) + word % 3;
      localparam int SLOT = 2 * (row / 4) + word / 3;
      assign muon_slots[SLOT][BANK] = origin_valid & origin_live & row_hit[row] & word_hit[word];
    end
  end

  // OR the masks of the burst
  assign burst_slots = mask_accumulated | muon_slots;
  assign burst_end = origin_valid & origin_last;

  // count the slots sent after the burst end
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      send_slot <= '0;
    else if (burst_end)
      send_slot <= 4'd1;
    else if (send_slot == LAST_SLOT)
      send_slot <= '0;
    else if (send_slot != '0)
      send_slot <= send_slot + 1'b1;

  assign send_head = (send_slot != '0) & (send_slot <= 4'(HEAD_SLOTS));
  assign send_tail = send_slot > 4'(HEAD_SLOTS);

  // Shift the accumulated mask down by one slot for each head slot sent. The last shift can meet
  // the first mask of the next burst, which then lands in emptied slots.
  assign shifted_slots = (mask_accumulated >> BANKS) | muon_slots;

  assign accumulate_enable = origin_valid | send_head;

  clock_gate u_accumulate_gate (
    .clk        (clk),
    .enable     (accumulate_enable),
    .test_enable(scan_en),
    .gated_clk  (accumulate_clk)
  );

  // At the burst end keep slots 1 to HEAD_SLOTS, moved down by one, and clear the rest.
  always_ff @(posedge accumulate_clk or negedge rst_n)
    if (!rst_n)
      mask_accumulated <= '0;
    else if (burst_end)
      mask_accumulated <= (burst_slots >> BANKS) & HEAD_MASK;
    else if (send_head)
      mask_accumulated <= shifted_slots;
    else
      mask_accumulated <= burst_slots;

  // tail slots, sent after the head
  if (TAIL_SLOTS > 0) begin : g_tail
    logic tail_enable;
    logic tail_clk;
    logic [TAIL_SLOTS-1:0][BANKS-1:0] tail_slots;

    assign tail_enable = burst_end | send_tail;

    clock_gate u_tail_gate (
      .clk        (clk),
      .enable     (tail_enable),
      .test_enable(scan_en),
      .gated_clk  (tail_clk)
    );

    always_ff @(posedge tail_clk)
      if (burst_end)
        tail_slots <= burst_slots[BANK_WORDS-1:HEAD_SLOTS+1];
      else
        tail_slots <= tail_slots >> BANKS;

    assign tail_word = tail_slots[0];
  end else begin : g_no_tail
    assign tail_word = '0;
  end

  // need mask port register, one slot a cycle and 0 between streams
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      need_mask <= '0;
    else if (burst_end)
      need_mask <= burst_slots[0];
    else if (send_head)
      need_mask <= mask_accumulated[0];
    else if (send_tail)
      need_mask <= tail_word;
    else
      need_mask <= '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      need_valid <= 1'b0;
    else
      need_valid <= burst_end;

endmodule
