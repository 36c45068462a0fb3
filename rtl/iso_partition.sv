// Isolation partition

module iso_partition
  import kasama_pkg::*;
#(
  parameter int L = LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic test_mode,
  input  logic [3:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0] scan_out,
  input  logic [1:0] part_id,

  input  logic bc_valid,
  input  logic [3:0] bc_slot,
  input  logic bc_map_good,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [BROADCAST_BITS-1:0] bc_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic need_valid,
  output logic [BANKS-1:0] need_mask,

  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [9:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic cfg_ready,

  input  logic mu_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] mu_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic sort_valid,
  output logic [64*L-1:0] sort_data,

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
  input  logic [SUMMARY_BITS-1:0] ring_dn_in_data
);

  localparam int WORD_BITS = WORD_SUMS * SUM_BITS;
  localparam logic [3:0] LAST_SLOT = 4'(BANK_WORDS - 1);
  localparam int END_STAGES = 4;

  logic [ABS_THRESHOLD_BITS-1:0] abs_threshold;
  logic [REL_WEIGHT_BITS-1:0] rel_weight;
  logic [QUIET_THRESHOLD_BITS-1:0] quiet_threshold;
  logic [BONUS_BITS-1:0] bonus_iso;
  logic [BONUS_BITS-1:0] bonus_quiet;
  logic [5:0] phi_index;
  logic [2:0] eta_index;
  logic [ENTRY_BITS-1:0] phi_entry;
  logic [ENTRY_BITS-1:0] eta_entry;

  logic beat_valid;
  logic beat_first;
  logic [LANE_BITS-1:0] beat_lane;
  logic [FIELD_BITS-1:0] beat_fields;
  logic beat_dropped;
  logic [REL_WEIGHT_BITS-1:0] event_rel_weight;
  logic [ABS_THRESHOLD_BITS-1:0] capture_abs_threshold;
  logic [QUIET_THRESHOLD_BITS-1:0] capture_quiet_threshold;
  logic [BONUS_BITS-1:0] capture_bonus_iso;
  logic [BONUS_BITS-1:0] capture_bonus_quiet;

  logic [L-1:0] arrival_write;
  logic [FIELD_BITS-1:0] arrival_fields;
  logic signed [6:0] arrival_row_code;
  logic [6:0] arrival_column_code;
  logic [L-1:0] limit_write;
  logic [WINDOW_SUM_BITS-1:0] limit;
  logic origin_valid;
  logic origin_last;
  logic origin_live;
  logic signed [6:0] origin_row_code;
  logic [6:0] origin_column_code;

  logic [1:0][L-1:0] neighbour_valid;
  logic [1:0][L-1:0][SUMMARY_BITS-1:0] neighbour_summary;
  logic [L-1:0] arrival_full;
  logic [L-1:0][SUMMARY_BITS-1:0] arrival_summary;
  logic [L-1:0] cancel;

  logic [1:0] port_part_id;
  logic port_bc_valid;
  logic [3:0] port_bc_slot;
  logic port_bc_map_good;
  logic [BANKS-1:0][WORD_BITS-1:0] port_bc_words;
  logic slot_start;
  logic slot_end;
  logic sweep_active;
  logic event_map_good;
  logic [END_STAGES-1:0] end_stage;

  logic [L-1:0] live_next;
  logic [L-1:0][RANK_BITS-1:0] rank_next;
  logic [L-1:0] entry_live;
  logic [L-1:0][63:0] entry_word;

  // scan chains are stitched in layout
  assign scan_out = '0;

  // The partition number is a strap, registered like every other input to keep the port budget.
  always_ff @(posedge clk)
    port_part_id <= part_id;

  // broadcast port register; bits 31:30 of each bank word carry nothing
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      port_bc_valid <= 1'b0;
      port_bc_slot <= '0;
      port_bc_map_good <= 1'b0;
    end else begin
      port_bc_valid <= bc_valid;
      port_bc_slot <= bc_slot;
      port_bc_map_good <= bc_map_good;
    end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always_ff @(posedge clk)
      port_bc_words[bank] <= bc_data[32 * bank +: WORD_BITS];
  end

  // slot 0 starts the event in the lanes, slot 13 brings the map-good bit and ends the capture
  assign slot_start = port_bc_valid & (port_bc_slot == 4'd0);
  assign slot_end = port_bc_valid & (port_bc_slot == LAST_SLOT);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      event_map_good <= 1'b0;
    else if (slot_end)
      event_map_good <= port_bc_map_good;

  // from slot 0 to the cycle after slot 13 the lanes hold their window origin
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      sweep_active <= 1'b0;
    else if (slot_start)
      sweep_active <= 1'b1;
    else if (end_stage[0])
      sweep_active <= 1'b0;

  // cycles 24 to 27: partial sums, window sums, isolation, sort
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      end_stage <= '0;
    else
      end_stage <= {end_stage[END_STAGES-2:0], slot_end};

  part_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .part_id        (port_part_id),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ready      (cfg_ready),
    .cfg_rdata      (cfg_rdata),
    .phi_index      (phi_index),
    .eta_index      (eta_index),
    .phi_entry      (phi_entry),
    .eta_entry      (eta_entry),
    .abs_threshold  (abs_threshold),
    .rel_weight     (rel_weight),
    .quiet_threshold(quiet_threshold),
    .bonus_iso      (bonus_iso),
    .bonus_quiet    (bonus_quiet),
    .beat_dropped   (beat_dropped)
  );

  muon_input #(
    .L(L)
  ) u_input (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .mu_valid               (mu_valid),
    .mu_fields              (mu_data[FIELD_BITS-1:0]),
    .abs_threshold          (abs_threshold),
    .rel_weight             (rel_weight),
    .quiet_threshold        (quiet_threshold),
    .bonus_iso              (bonus_iso),
    .bonus_quiet            (bonus_quiet),
    .slot_start             (slot_start),
    .beat_valid             (beat_valid),
    .beat_first             (beat_first),
    .beat_lane              (beat_lane),
    .beat_fields            (beat_fields),
    .beat_dropped           (beat_dropped),
    .event_rel_weight       (event_rel_weight),
    .capture_abs_threshold  (capture_abs_threshold),
    .capture_quiet_threshold(capture_quiet_threshold),
    .capture_bonus_iso      (capture_bonus_iso),
    .capture_bonus_quiet    (capture_bonus_quiet)
  );

  extrapolator #(
    .L(L)
  ) u_extrapolator (
    .clk                (clk),
    .rst_n              (rst_n),
    .beat_valid         (beat_valid),
    .beat_lane          (beat_lane),
    .beat_fields        (beat_fields),
    .event_rel_weight   (event_rel_weight),
    .phi_index          (phi_index),
    .eta_index          (eta_index),
    .phi_entry          (phi_entry),
    .eta_entry          (eta_entry),
    .arrival_write      (arrival_write),
    .arrival_fields     (arrival_fields),
    .arrival_row_code   (arrival_row_code),
    .arrival_column_code(arrival_column_code),
    .limit_write        (limit_write),
    .limit              (limit),
    .origin_valid       (origin_valid),
    .origin_last        (origin_last),
    .origin_live        (origin_live),
    .origin_row_code    (origin_row_code),
    .origin_column_code (origin_column_code)
  );

  need_decoder #(
    .L(L)
  ) u_need (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .origin_valid      (origin_valid),
    .origin_last       (origin_last),
    .origin_live       (origin_live),
    .origin_row_code   (origin_row_code),
    .origin_column_code(origin_column_code),
    .need_valid        (need_valid),
    .need_mask         (need_mask)
  );

  ring_link #(
    .L(L)
  ) u_ring (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_fields      (beat_fields),
    .slot_start       (slot_start),
    .ring_up_out_valid(ring_up_out_valid),
    .ring_up_out_first(ring_up_out_first),
    .ring_up_out_data (ring_up_out_data),
    .ring_up_in_valid (ring_up_in_valid),
    .ring_up_in_first (ring_up_in_first),
    .ring_up_in_data  (ring_up_in_data),
    .ring_dn_out_valid(ring_dn_out_valid),
    .ring_dn_out_first(ring_dn_out_first),
    .ring_dn_out_data (ring_dn_out_data),
    .ring_dn_in_valid (ring_dn_in_valid),
    .ring_dn_in_first (ring_dn_in_first),
    .ring_dn_in_data  (ring_dn_in_data),
    .neighbour_valid  (neighbour_valid),
    .neighbour_summary(neighbour_summary)
  );

  cancel_unit #(
    .L(L)
  ) u_cancel (
    .clk              (clk),
    .rst_n            (rst_n),
    .part_id          (port_part_id),
    .own_valid        (arrival_full),
    .own_summary      (arrival_summary),
    .neighbour_valid  (neighbour_valid),
    .neighbour_summary(neighbour_summary),
    .cancel           (cancel)
  );

  for (genvar lane = 0; lane < L; lane++) begin : g_lane
    iso_lane #(
      .LANE(lane)
    ) u_lane (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .scan_en               (scan_en),
      .part_id               (port_part_id),
      .arrival_write         (arrival_write[lane]),
      .arrival_fields_in     (arrival_fields),
      .arrival_row_code_in   (arrival_row_code),
      .arrival_column_code_in(arrival_column_code),
      .limit_write           (limit_write[lane]),
      .limit_in              (limit),
      .slot_start            (slot_start),
      .sweep_active          (sweep_active),
      .bc_valid              (port_bc_valid),
      .bc_slot               (port_bc_slot),
      .bc_words              (port_bc_words),
      .cancel                (cancel[lane]),
      .map_good              (event_map_good),
      .abs_threshold         (capture_abs_threshold),
      .quiet_threshold       (capture_quiet_threshold),
      .bonus_iso             (capture_bonus_iso),
      .bonus_quiet           (capture_bonus_quiet),
      .arrival_full          (arrival_full[lane]),
      .arrival_summary       (arrival_summary[lane]),
      .live_next             (live_next[lane]),
      .rank_next             (rank_next[lane]),
      .entry_live            (entry_live[lane]),
      .entry_word            (entry_word[lane])
    );
  end

  local_sort #(
    .L(L)
  ) u_sort (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .sort_load (end_stage[END_STAGES-1]),
    .live_next (live_next),
    .rank_next (rank_next),
    .entry_live(entry_live),
    .entry_word(entry_word),
    .sort_valid(sort_valid),
    .sort_data (sort_data)
  );

endmodule
