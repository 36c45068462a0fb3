// Muon extrapolator

module extrapolator
  import kasama_pkg::*;
#(
  parameter int L = LANES
) (
  input  logic clk,
  input  logic rst_n,

  // beat in the port register, cycle a+1
  input  logic beat_valid,
  input  logic [LANE_BITS-1:0] beat_lane,
  input  logic [FIELD_BITS-1:0] beat_fields,
  input  logic [REL_WEIGHT_BITS-1:0] event_rel_weight,

  // table read port
  output logic [5:0] phi_index,
  output logic [2:0] eta_index,
  input  logic [ENTRY_BITS-1:0] phi_entry,
  input  logic [ENTRY_BITS-1:0] eta_entry,

  // lane arrival registers, written at the end of a+2
  output logic [L-1:0] arrival_write,
  output logic [FIELD_BITS-1:0] arrival_fields,
  output logic signed [6:0] arrival_row_code,
  output logic [6:0] arrival_column_code,

  // relative isolation limit, written at the end of a+5
  output logic [L-1:0] limit_write,
  output logic [WINDOW_SUM_BITS-1:0] limit,

  // origin of the muon for the need decoder, cycle a+3
  output logic origin_valid,
  output logic origin_last,
  output logic origin_live,
  output logic signed [6:0] origin_row_code,
  output logic [6:0] origin_column_code
);

  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(L - 1);
  localparam int PIECES = REL_WEIGHT_BITS / 2;
  localparam int PIECE_BITS = PT_BITS + 2;
  localparam int HALF_BITS = PT_BITS + 4;

  logic [PT_BITS-1:0] beat_pt;
  logic signed [ETA_BITS-1:0] beat_eta;
  logic [PHI_BITS-1:0] beat_phi;
  logic [2:0] eta_inverted;
  logic [3:0] eta_high;
  logic [2:0] eta_bin;
  logic [2:0] pt_bin;

  logic stage_valid;
  logic [LANE_BITS-1:0] stage_lane;
  logic [FIELD_BITS-1:0] stage_fields;
  logic signed [10:0] stage_phi_low;
  logic signed [ENTRY_BITS-1:0] stage_deflection;
  logic signed [10:0] stage_eta_shifted;
  logic [ENTRY_BITS-1:0] stage_offset_turned;
  logic stage_last;

  logic signed [ETA_BITS-1:0] stage_eta;
  logic signed [10:0] deflection_wide;
  logic signed [10:0] turn;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [10:0] phi_calo_low;
  logic signed [10:0] eta_calo_high;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [10:0] offset_wide;

  logic [LANE_BITS-1:0] origin_lane;
  logic [PIECES-1:0][PIECE_BITS-1:0] product_piece;
  logic product_valid;
  logic [LANE_BITS-1:0] product_lane;
  // verilator lint_off UNUSEDSIGNAL
  logic [HALF_BITS-1:0] product_low;
  // verilator lint_on UNUSEDSIGNAL
  logic [HALF_BITS-1:0] product_high;
  logic limit_valid;
  logic [LANE_BITS-1:0] limit_lane;
  logic [HALF_BITS-1:0] limit_full;

  // table indices from the port register
  assign beat_pt = beat_fields[PT_LSB +: PT_BITS];
  assign beat_eta = signed'(beat_fields[ETA_LSB +: ETA_BITS]);
  assign beat_phi = beat_fields[PHI_LSB +: PHI_BITS];

  // |eta| / 32: a negative eta adds the carry of its negation, which comes only from five zero bits
  assign eta_inverted = ~beat_eta[7:5];
  assign eta_high = beat_eta[ETA_BITS-1] ? 4'(eta_inverted) + 4'(beat_eta[4:0] == '0) : 4'(beat_eta[7:5]);
  assign eta_bin = eta_high[3] ? 3'd7 : eta_high[2:0];

  always_comb begin
    pt_bin = 3'd0;
    for (int b = 2; b < PT_BITS; b++)
      if (beat_pt[b])
        pt_bin = 3'(b - 1);
  end

  assign phi_index = {eta_bin, pt_bin};
  assign eta_index = eta_bin;

  // table entries and fields, cycle a+2
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= beat_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage_lane <= '0;
    else
      stage_lane <= beat_lane;

  always_ff @(posedge clk) begin
    stage_fields <= beat_fields;
    stage_phi_low <= signed'({1'b0, beat_phi}) - 11'sd32;
    stage_deflection <= signed'(phi_entry);
    stage_eta_shifted <= {{2{beat_eta[ETA_BITS-1]}}, beat_eta} + 11'sd192;
    stage_offset_turned <= beat_eta[ETA_BITS-1] ? ~eta_entry : eta_entry;
  end

  // the beat after this one is in the port register, so the burst end is known here
  assign stage_last = stage_valid & ((stage_lane == LAST_LANE) | ~beat_valid);

  assign stage_eta = signed'(stage_fields[ETA_LSB +: ETA_BITS]);

  // deflect phi by the charge, two columns down to the first window column
  assign deflection_wide = {{3{stage_deflection[ENTRY_BITS-1]}}, stage_deflection};

  always_comb begin
    if (!stage_fields[CHARGE_VALID_BIT])
      turn = '0;
    else if (stage_fields[CHARGE_SIGN_BIT])
      turn = -deflection_wide;
    else
      turn = deflection_wide;
  end

  // The lanes and the need decoder wrap the column and clamp the row, to keep this cycle short.
  assign phi_calo_low = stage_phi_low + turn;
  assign arrival_column_code = phi_calo_low[10:4];

  // Offset eta away from the beam line: a negative eta takes the complement of the entry in a+1
  // and its carry here. 192 is two rows less than the 224 of row 0, added in a+1.
  assign offset_wide = {{3{stage_offset_turned[ENTRY_BITS-1]}}, stage_offset_turned};
  assign eta_calo_high = stage_eta_shifted + offset_wide + 11'(stage_eta[ETA_BITS-1]);

  assign arrival_row_code = eta_calo_high[10:4];

  assign arrival_fields = stage_fields;

  for (genvar lane = 0; lane < L; lane++) begin : g_arrival
    assign arrival_write[lane] = stage_valid & (stage_lane == LANE_BITS'(lane));
  end

  // origin for the need decoder, cycle a+3
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      origin_valid <= 1'b0;
      origin_last <= 1'b0;
      origin_lane <= '0;
    end else begin
      origin_valid <= stage_valid;
      origin_last <= stage_last;
      origin_lane <= stage_lane;
    end

  always_ff @(posedge clk) begin
    origin_live <= stage_fields[QUALITY_LSB +: QUALITY_BITS] != '0;
    origin_row_code <= arrival_row_code;
    origin_column_code <= arrival_column_code;
  end

  // pt * REL_WEIGHT / 16: pieces of two weight bits in a+3, halves in a+4, the sum in a+5
  always_ff @(posedge clk)
    for (int piece = 0; piece < PIECES; piece++)
      product_piece[piece] <= PIECE_BITS'(stage_fields[PT_LSB +: PT_BITS]) * PIECE_BITS'(event_rel_weight[2*piece +: 2]);

  always_ff @(posedge clk) begin
    product_low <= HALF_BITS'(product_piece[0]) + (HALF_BITS'(product_piece[1]) << 2);
    product_high <= HALF_BITS'(product_piece[2]) + (HALF_BITS'(product_piece[3]) << 2);
  end

  always_ff @(posedge clk)
    limit_full <= product_high + HALF_BITS'(product_low[HALF_BITS-1:4]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_lane <= '0;
      limit_valid <= 1'b0;
      limit_lane <= '0;
    end else begin
      product_valid <= origin_valid;
      product_lane <= origin_lane;
      limit_valid <= product_valid;
      limit_lane <= product_lane;
    end

  assign limit = (limit_full[HALF_BITS-1:WINDOW_SUM_BITS] != '0) ? '1 : limit_full[WINDOW_SUM_BITS-1:0];

  for (genvar lane = 0; lane < L; lane++) begin : g_limit
    assign limit_write[lane] = limit_valid & (limit_lane == LANE_BITS'(lane));
  end

endmodule
