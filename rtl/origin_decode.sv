// Window origin decoder

module origin_decode
  import kasama_pkg::*;
(
  input  logic signed [6:0] row_code,
  input  logic [6:0] column_code,

  output logic signed [5:0] first_row,
  output logic first_half,
  output logic [1:0] first_bank,
  output logic [2:0] first_offset
);

  localparam int COLUMN_CODES = 128;

  // first window column (cc - 2, -64 to 63 before the wrap) to {phi word / 3, phi word % 3, offset}
  function automatic logic [COLUMN_CODES-1:0][5:0] column_table();
    int column;
    int wrapped;
    int word;
    for (int code = 0; code < COLUMN_CODES; code++) begin
      column = (code < COLUMN_CODES / 2) ? code : code - COLUMN_CODES;
      wrapped = ((column % COLUMNS) + COLUMNS) % COLUMNS;
      word = wrapped / WORD_SUMS;
      column_table[code] = {word >= 3, 2'(word % 3), 3'(wrapped % WORD_SUMS)};
    end
  endfunction

  localparam logic [COLUMN_CODES-1:0][5:0] COLUMN_TABLE = column_table();

  // the row code is the first window row before the clamp to the map
  always_comb begin
    if (row_code < -7'sd2)
      first_row = -6'sd2;
    else if (row_code > 7'sd25)
      first_row = 6'sd25;
    else
      first_row = row_code[5:0];
  end

  assign {first_half, first_bank, first_offset} = COLUMN_TABLE[column_code];

endmodule
