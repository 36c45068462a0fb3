// Muon input

module muon_input
  import kasama_pkg::*;
#(
  parameter int L = LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic mu_valid,
  input  logic [FIELD_BITS-1:0] mu_fields,

  input  logic [ABS_THRESHOLD_BITS-1:0] abs_threshold,
  input  logic [REL_WEIGHT_BITS-1:0] rel_weight,
  input  logic [QUIET_THRESHOLD_BITS-1:0] quiet_threshold,
  input  logic [BONUS_BITS-1:0] bonus_iso,
  input  logic [BONUS_BITS-1:0] bonus_quiet,
  input  logic slot_start,

  output logic beat_valid,
  output logic beat_first,
  output logic [LANE_BITS-1:0] beat_lane,
  output logic [FIELD_BITS-1:0] beat_fields,
  output logic beat_dropped,

  output logic [REL_WEIGHT_BITS-1:0] event_rel_weight,
  output logic [ABS_THRESHOLD_BITS-1:0] capture_abs_threshold,
  output logic [QUIET_THRESHOLD_BITS-1:0] capture_quiet_threshold,
  output logic [BONUS_BITS-1:0] capture_bonus_iso,
  output logic [BONUS_BITS-1:0] capture_bonus_quiet
);

  localparam logic [LANE_BITS-1:0] FULL = LANE_BITS'(L);
  localparam logic [PHI_BITS-1:0] PHI_WRAP = PHI_BITS'(PHI_RANGE);

  logic port_valid;
  logic [FIELD_BITS-1:0] port_fields;
  logic previous_valid;
  logic [LANE_BITS-1:0] next_lane;
  logic [PHI_BITS-1:0] port_phi;
  logic [PHI_BITS-1:0] reduced_phi;

  logic arrival_clk;
  logic capture_clk;
  logic [ABS_THRESHOLD_BITS-1:0] event_abs_threshold;
  logic [QUIET_THRESHOLD_BITS-1:0] event_quiet_threshold;
  logic [BONUS_BITS-1:0] event_bonus_iso;
  logic [BONUS_BITS-1:0] event_bonus_quiet;

  // port register
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= mu_valid;

  always_ff @(posedge clk)
    port_fields <= mu_fields;

  // frame the burst: a beat after an idle cycle is lane 0, beats past lane L-1 are dropped
  assign beat_first = port_valid & ~previous_valid;
  assign beat_lane = beat_first ? '0 : next_lane;
  assign beat_valid = beat_first | (port_valid & (next_lane != FULL));
  assign beat_dropped = port_valid & ~beat_valid;

  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) beat_valid |-> (beat_lane < FULL));
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      previous_valid <= 1'b0;
    else
      previous_valid <= port_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      next_lane <= '0;
    else if (beat_valid)
      next_lane <= beat_lane + 1'b1;

  // reduce phi into 0 to 575
  assign port_phi = port_fields[PHI_LSB +: PHI_BITS];
  assign reduced_phi = (port_phi >= PHI_WRAP) ? port_phi - PHI_WRAP : port_phi;

  always_comb begin
    beat_fields = port_fields;
    beat_fields[PHI_LSB +: PHI_BITS] = reduced_phi;
  end

  // sample the thresholds at the first beat of the burst
  clock_gate u_arrival_gate (
    .clk        (clk),
    .enable     (beat_first),
    .test_enable(scan_en),
    .gated_clk  (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    event_abs_threshold <= abs_threshold;
    event_rel_weight <= rel_weight;
    event_quiet_threshold <= quiet_threshold;
    event_bonus_iso <= bonus_iso;
    event_bonus_quiet <= bonus_quiet;
  end

  // hand them to the lanes at broadcast slot 0
  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (slot_start),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_abs_threshold <= event_abs_threshold;
    capture_quiet_threshold <= event_quiet_threshold;
    capture_bonus_iso <= event_bonus_iso;
    capture_bonus_quiet <= event_bonus_quiet;
  end

endmodule
