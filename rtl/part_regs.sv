// Partition registers

module part_regs
  import kasama_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] part_id,

  // configuration bus
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [9:0] cfg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic cfg_ready,
  output logic [31:0] cfg_rdata,

  // table read port of the extrapolator
  input  logic [5:0] phi_index,
  input  logic [2:0] eta_index,
  output logic [ENTRY_BITS-1:0] phi_entry,
  output logic [ENTRY_BITS-1:0] eta_entry,

  output logic [ABS_THRESHOLD_BITS-1:0] abs_threshold,
  output logic [REL_WEIGHT_BITS-1:0] rel_weight,
  output logic [QUIET_THRESHOLD_BITS-1:0] quiet_threshold,
  output logic [BONUS_BITS-1:0] bonus_iso,
  output logic [BONUS_BITS-1:0] bonus_quiet,

  input  logic beat_dropped
);

  localparam logic [DROPPED_BITS-1:0] DROPPED_LIMIT = '1;
  localparam int DATA_BITS = 16;

  logic request_valid;
  logic request_write;
  logic [9:0] request_address;
  logic [DATA_BITS-1:0] request_data;
  logic [2:0] region;
  logic [6:0] offset;
  logic hit;
  logic write;
  logic read;
  logic [DATA_BITS-1:0] read_value;
  logic [DATA_BITS-1:0] read_data;

  logic [PHI_ENTRIES-1:0][ENTRY_BITS-1:0] phi_table;
  logic [ETA_ENTRIES-1:0][ENTRY_BITS-1:0] phi_row;
  logic [ETA_ENTRIES-1:0][ENTRY_BITS-1:0] eta_table;
  logic [DROPPED_BITS-1:0] dropped_beats;
  logic drop_pulse;
  logic [DROPPED_BITS/2-1:0] dropped_low;
  logic [DROPPED_BITS/2-1:0] dropped_high;
  logic [DROPPED_BITS-1:0] dropped_next;
  logic abs_clk;
  logic rel_clk;
  logic quiet_clk;
  logic bonus_clk;

  // request port register
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= cfg_valid;

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_address <= cfg_addr;
    request_data <= cfg_wdata[DATA_BITS-1:0];
  end

  // own region 1 + part_id, and writes to the alias of all four
  assign region = request_address[9:7];
  assign offset = request_address[6:0];
  assign hit = request_valid & ((region == 3'(part_id) + 3'd1) | (request_write & (region == ALIAS_REGION)));
  assign write = hit & request_write;
  assign read = hit & ~request_write;

  // tables, one clock gate per entry
  for (genvar entry = 0; entry < PHI_ENTRIES; entry++) begin : g_phi
    logic entry_clk;
    logic [ENTRY_BITS-1:0] value;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (write & (offset == PHI_TABLE_WORD + 7'(entry))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n)
      if (!rst_n)
        value <= '0;
      else
        value <= request_data[ENTRY_BITS-1:0];

    assign phi_table[entry] = value;
  end

  for (genvar entry = 0; entry < ETA_ENTRIES; entry++) begin : g_eta
    logic entry_clk;
    logic [ENTRY_BITS-1:0] value;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (write & (offset == ETA_TABLE_WORD + 7'(entry))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n)
      if (!rst_n)
        value <= '0;
      else
        value <= request_data[ENTRY_BITS-1:0];

    assign eta_table[entry] = value;
  end

  // read the phi table by the pt bin first, since the eta bin comes later
  for (genvar row = 0; row < ETA_ENTRIES; row++) begin : g_phi_row
    assign phi_row[row] = phi_table[ETA_ENTRIES * row + int'(phi_index[2:0])];
  end

  assign phi_entry = phi_row[phi_index[5:3]];
  assign eta_entry = eta_table[eta_index];

  // thresholds and bonuses
  clock_gate u_abs_gate (
    .clk        (clk),
    .enable     (write & (offset == ABS_THRESHOLD_WORD)),
    .test_enable(scan_en),
    .gated_clk  (abs_clk)
  );

  always_ff @(posedge abs_clk or negedge rst_n)
    if (!rst_n)
      abs_threshold <= ABS_THRESHOLD_RESET;
    else
      abs_threshold <= request_data[ABS_THRESHOLD_BITS-1:0];

  clock_gate u_rel_gate (
    .clk        (clk),
    .enable     (write & (offset == REL_WEIGHT_WORD)),
    .test_enable(scan_en),
    .gated_clk  (rel_clk)
  );

  always_ff @(posedge rel_clk or negedge rst_n)
    if (!rst_n)
      rel_weight <= REL_WEIGHT_RESET;
    else
      rel_weight <= request_data[REL_WEIGHT_BITS-1:0];

  clock_gate u_quiet_gate (
    .clk        (clk),
    .enable     (write & (offset == QUIET_THRESHOLD_WORD)),
    .test_enable(scan_en),
    .gated_clk  (quiet_clk)
  );

  always_ff @(posedge quiet_clk or negedge rst_n)
    if (!rst_n)
      quiet_threshold <= QUIET_THRESHOLD_RESET;
    else
      quiet_threshold <= request_data[QUIET_THRESHOLD_BITS-1:0];

  clock_gate u_bonus_gate (
    .clk        (clk),
    .enable     (write & (offset == BONUS_WORD)),
    .test_enable(scan_en),
    .gated_clk  (bonus_clk)
  );

  always_ff @(posedge bonus_clk or negedge rst_n)
    if (!rst_n) begin
      bonus_iso <= '0;
      bonus_quiet <= '0;
    end else begin
      bonus_iso <= request_data[BONUS_BITS-1:0];
      bonus_quiet <= request_data[2*BONUS_BITS-1:BONUS_BITS];
    end

  // dropped beats, saturating; a write clears it, also in the cycle in which it counts
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      drop_pulse <= 1'b0;
    else
      drop_pulse <= beat_dropped;

  assign dropped_low = dropped_beats[DROPPED_BITS/2-1:0];
  assign dropped_high = dropped_beats[DROPPED_BITS-1:DROPPED_BITS/2];
  assign dropped_next = {(dropped_low == '1) ? dropped_high + 1'b1 : dropped_high, dropped_low + 1'b1};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      dropped_beats <= '0;
    else if (write & (offset == DROPPED_BEATS_WORD))
      dropped_beats <= '0;
    else if (drop_pulse & (dropped_beats != DROPPED_LIMIT))
      dropped_beats <= dropped_next;

  // read data; offsets past DROPPED_BEATS read 0
  always_comb begin
    read_value = '0;
    if (offset < ETA_TABLE_WORD)
      read_value[ENTRY_BITS-1:0] = phi_table[offset[5:0]];
    else if (offset < ABS_THRESHOLD_WORD)
      read_value[ENTRY_BITS-1:0] = eta_table[offset[2:0]];
    else if (offset == ABS_THRESHOLD_WORD)
      read_value[ABS_THRESHOLD_BITS-1:0] = abs_threshold;
    else if (offset == REL_WEIGHT_WORD)
      read_value[REL_WEIGHT_BITS-1:0] = rel_weight;
    else if (offset == QUIET_THRESHOLD_WORD)
      read_value[QUIET_THRESHOLD_BITS-1:0] = quiet_threshold;
    else if (offset == BONUS_WORD)
      read_value[2*BONUS_BITS-1:0] = {bonus_quiet, bonus_iso};
    else if (offset == DROPPED_BEATS_WORD)
      read_value[DROPPED_BITS-1:0] = dropped_beats;
  end

  // response two cycles after the request; the read data is 0 in every other cycle
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cfg_ready <= 1'b0;
      read_data <= '0;
    end else begin
      cfg_ready <= hit;
      read_data <= read ? read_value : '0;
    end

  // no register is wider than 16 bits, so the upper half reads 0
  assign cfg_rdata = 32'(read_data);

endmodule
