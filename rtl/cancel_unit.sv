// Duplicate cancel

module cancel_unit
  import kasama_pkg::*;
#(
  parameter int L = LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] part_id,

  input  logic [L-1:0] own_valid,
  input  logic [L-1:0][SUMMARY_BITS-1:0] own_summary,
  input  logic [1:0][L-1:0] neighbour_valid,
  input  logic [1:0][L-1:0][SUMMARY_BITS-1:0] neighbour_summary,

  output logic [L-1:0] cancel
);

  localparam int STRENGTH_BITS = QUALITY_BITS + PT_BITS;
  localparam int MUONS = 3 * L;
  localparam int BLOCK = 16;
  localparam int PHI_BLOCKS = PHI_RANGE / BLOCK;
  localparam logic signed [4:0] WINDOW = 5'(CANCEL_ETA);
  localparam int WINDOW_PHI = CANCEL_PHI;

  // Ties go to the lower partition: side 1 (p-1) wins them except beside
  // partition 0, and side 0 (p+1) wins them only beside partition 3.
  logic [1:0] wins_tie;

  assign wins_tie[1] = part_id != 2'd0;
  assign wins_tie[0] = part_id == 2'd3;

  // Eta and phi are cut into blocks of 16 units. Two muons are within 8 units if their blocks
  // are equal or adjacent and the low four bits agree with that, which needs only equality
  // tests and a 4-bit difference per pair. The phi blocks count modulo 36.
  logic [MUONS-1:0] valid;
  logic [MUONS-1:0][SUMMARY_BITS-1:0] summary;
  logic [MUONS-1:0][QUALITY_BITS-1:0] quality;
  logic [MUONS-1:0][STRENGTH_BITS-1:0] strength;
  logic [MUONS-1:0][5:0] eta_block;
  logic [MUONS-1:0][5:0] eta_next;
  logic [MUONS-1:0][3:0] eta_low;
  logic [MUONS-1:0][5:0] phi_block;
  logic [MUONS-1:0][5:0] phi_next;
  logic [MUONS-1:0][3:0] phi_low;
  logic [L-1:0][1:0][L-1:0] beaten;

  // muons 0 to L-1 are own, then L from p+1 and L from p-1
  assign valid = {neighbour_valid[1], neighbour_valid[0], own_valid};
  assign summary = {neighbour_summary[1], neighbour_summary[0], own_summary};

  for (genvar muon = 0; muon < MUONS; muon++) begin : g_muon
    logic [ETA_BITS-1:0] eta;
    logic [PHI_BITS-1:0] phi;

    assign quality[muon] = summary[muon][SUMMARY_QUALITY_LSB +: QUALITY_BITS];
    assign strength[muon] = {quality[muon], summary[muon][SUMMARY_PT_LSB +: PT_BITS]};
    assign eta = summary[muon][SUMMARY_ETA_LSB +: ETA_BITS];
    assign phi = summary[muon][SUMMARY_PHI_LSB +: PHI_BITS];
    assign eta_block[muon] = {eta[ETA_BITS-1], eta[ETA_BITS-1:4]};
    assign eta_next[muon] = eta_block[muon] + 6'd1;
    assign eta_low[muon] = eta[3:0];
    assign phi_block[muon] = phi[PHI_BITS-1:4];
    assign phi_next[muon] = (phi_block[muon] == 6'(PHI_BLOCKS - 1)) ? 6'd0 : phi_block[muon] + 6'd1;
    assign phi_low[muon] = phi[3:0];
  end

  // low difference d of a pair whose blocks differ by 0, +1 (own above) or -1 (own below)
  function automatic logic near(input logic same, input logic above, input logic below, input logic signed [4:0] difference, input logic signed [4:0] window);
    near = (same & (difference <= window) & (difference >= -window)) | (above & (difference <= -window)) | (below & (difference >= window));
  endfunction

  for (genvar own = 0; own < L; own++) begin : g_own
    logic [1:0][L-1:0] duplicate;
    logic [1:0][L-1:0] pairs;

    for (genvar side = 0; side < 2; side++) begin : g_side
      for (genvar other = 0; other < L; other++) begin : g_other
        localparam int B = L * (side + 1) + other;
        logic signed [4:0] eta_difference;
        logic signed [4:0] phi_difference;
        logic near_eta;
        logic near_phi;
        logic stronger;

        assign eta_difference = signed'({1'b0, eta_low[own]}) - signed'({1'b0, eta_low[B]});
        assign phi_difference = signed'({1'b0, phi_low[own]}) - signed'({1'b0, phi_low[B]});
        assign near_eta = near(eta_block[own] == eta_block[B], eta_block[own] == eta_next[B], eta_next[own] == eta_block[B], eta_difference, WINDOW);
        assign near_phi = near(phi_block[own] == phi_block[B], phi_block[own] == phi_next[B], phi_next[own] == phi_block[B], phi_difference, 5'(WINDOW_PHI));

        assign stronger = (strength[B] > strength[own]) | ((strength[B] == strength[own]) & wins_tie[side]);

        assign duplicate[side][other] = valid[B] & (quality[B] != '0) & near_eta & near_phi & stronger;
      end
    end

    // register the pairs, then their OR; the flags are needed only at broadcast slot 0
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        pairs <= '0;
      else
        pairs <= (valid[own] & (quality[own] != '0)) ? duplicate : '0;

    assign beaten[own] = pairs;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      cancel <= '0;
    else
      for (int own = 0; own < L; own++)
        cancel[own] <= beaten[own] != '0;

endmodule
