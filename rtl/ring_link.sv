// Neighbour ring link

module ring_link
  import kasama_pkg::*;
#(
  parameter int L = LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // own beat in the port register, cycle a+1
  input  logic beat_valid,
  input  logic beat_first,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [FIELD_BITS-1:0] beat_fields,
  // verilator lint_on UNUSEDSIGNAL
  input  logic slot_start,

  output logic ring_up_out_valid,
  output logic ring_up_out_first,
  output logic [SUMMARY_BITS-1:0] ring_up_out_data,
  input  logic ring_up_in_valid,
  input  logic ring_up_in_first,
  input  logic [SUMMARY_BITS-1:0] ring_up_in_data,

  output logic ring_dn_out_valid,
  output logic ring_dn_out_first,
  output logic [SUMMARY_BITS-1:0] ring_dn_out_data,
  input  logic ring_dn_in_valid,
  input  logic ring_dn_in_first,
  input  logic [SUMMARY_BITS-1:0] ring_dn_in_data,

  // neighbour buffers, 0 from partition p+1 and 1 from partition p-1
  output logic [1:0][L-1:0] neighbour_valid,
  output logic [1:0][L-1:0][SUMMARY_BITS-1:0] neighbour_summary
);

  localparam logic [LANE_BITS-1:0] FULL = LANE_BITS'(L);

  logic [SUMMARY_BITS-1:0] summary;
  logic up_out_clk;
  logic dn_out_clk;

  logic [1:0] link_valid;
  logic [1:0] link_first;
  logic [1:0][SUMMARY_BITS-1:0] link_data;
  logic [1:0] port_valid;
  logic [1:0] port_first;
  logic [1:0][SUMMARY_BITS-1:0] port_data;

  // summary {quality, pt, eta, phi} of the own beat
  assign summary[SUMMARY_QUALITY_LSB +: QUALITY_BITS] = beat_fields[QUALITY_LSB +: QUALITY_BITS];
  assign summary[SUMMARY_PT_LSB +: PT_BITS] = beat_fields[PT_LSB +: PT_BITS];
  assign summary[SUMMARY_ETA_LSB +: ETA_BITS] = beat_fields[ETA_LSB +: ETA_BITS];
  assign summary[SUMMARY_PHI_LSB +: PHI_BITS] = beat_fields[PHI_LSB +: PHI_BITS];

  // output registers at the east edge
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ring_up_out_valid <= 1'b0;
      ring_up_out_first <= 1'b0;
    end else begin
      ring_up_out_valid <= beat_valid;
      ring_up_out_first <= beat_first;
    end

  clock_gate u_up_out_gate (
    .clk        (clk),
    .enable     (beat_valid),
    .test_enable(scan_en),
    .gated_clk  (up_out_clk)
  );

  always_ff @(posedge up_out_clk or negedge rst_n)
    if (!rst_n)
      ring_up_out_data <= '0;
    else
      ring_up_out_data <= summary;

  // output registers at the west edge
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ring_dn_out_valid <= 1'b0;
      ring_dn_out_first <= 1'b0;
    end else begin
      ring_dn_out_valid <= beat_valid;
      ring_dn_out_first <= beat_first;
    end

  clock_gate u_dn_out_gate (
    .clk        (clk),
    .enable     (beat_valid),
    .test_enable(scan_en),
    .gated_clk  (dn_out_clk)
  );

  always_ff @(posedge dn_out_clk or negedge rst_n)
    if (!rst_n)
      ring_dn_out_data <= '0;
    else
      ring_dn_out_data <= summary;

  // input port registers
  assign link_valid = {ring_dn_in_valid, ring_up_in_valid};
  assign link_first = {ring_dn_in_first, ring_up_in_first};
  assign link_data = {ring_dn_in_data, ring_up_in_data};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      port_valid <= '0;
      port_first <= '0;
    end else begin
      port_valid <= link_valid;
      port_first <= link_first;
    end

  always_ff @(posedge clk)
    port_data <= link_data;

  // store the neighbour's burst by lane, from its first summary on
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [LANE_BITS-1:0] next_lane;
    logic [LANE_BITS-1:0] write_lane;
    logic clear;

    assign write_lane = port_first[side] ? '0 : next_lane;
    assign clear = slot_start | (port_valid[side] & port_first[side]);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        next_lane <= '0;
      else if (port_valid[side] & (write_lane != FULL))
        next_lane <= write_lane + 1'b1;

    for (genvar lane = 0; lane < L; lane++) begin : g_lane
      logic write;
      logic entry_valid;
      logic entry_clk;
      logic [SUMMARY_BITS-1:0] entry_summary;

      assign write = port_valid[side] & (write_lane == LANE_BITS'(lane));

      always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
          entry_valid <= 1'b0;
        else if (write)
          entry_valid <= 1'b1;
        else if (clear)
          entry_valid <= 1'b0;

      clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (write),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk)
        entry_summary <= port_data[side];

      assign neighbour_valid[side][lane] = entry_valid;
      assign neighbour_summary[side][lane] = entry_summary;
    end
  end

endmodule
