// Read scheduler and bank broadcast

module read_scheduler
  import kasama_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [PARTITIONS-1:0] need_valid,
  input  logic [PARTITIONS-1:0][BANKS-1:0] need_mask,
  input  logic [PARTITIONS-1:0] port_active,

  input  logic [TIME_BITS-1:0] now,
  input  logic [SLOTS-1:0] slot_valid,
  input  logic [SLOTS-1:0] slot_complete,
  input  logic [SLOTS-1:0][TIME_BITS-1:0] slot_time,
  input  logic start_valid,
  input  logic [3:0] start_slot,
  input  logic [DELAY_BITS-1:0] ring_delay,

  output logic [BANKS-1:0] read_select_n,
  output logic [BANKS-1:0][7:0] read_address,
  input  logic [BANKS-1:0][31:0] read_data,

  output logic bc_valid,
  output logic [3:0] bc_slot,
  output logic bc_map_good,
  output logic [BROADCAST_BITS-1:0] bc_data,

  output logic map_miss,
  output logic port_miss,

  // sweep events for the status of the output word
  output logic sweep_begin,
  output logic sweep_close,
  output logic [PARTITIONS-1:0] sweep_enable,
  output logic sweep_done
);

  localparam logic [3:0] LAST_LOCAL = 4'(BANK_WORDS - 1);

  // Time stamps are taken one cycle after beat 0 is on the port, so the
  // pairing window of cycle 5 is 4 to 11 cycles plus the ring delay.
  localparam logic [TIME_BITS-1:0] PAIRING_OFFSET = 12'd4;

  // A partition's stream starts one to three cycles before the sweep, so the store keeps three
  // slots. Slot k goes to entry k mod 3, which is read and cleared as slot k is issued, in the
  // same edge in which the earliest stream can write slot k+3 there.
  localparam int ENTRIES = 3;

  function automatic logic [1:0] following(logic [1:0] entry);
    return (entry == 2'(ENTRIES - 1)) ? 2'd0 : entry + 1'b1;
  endfunction

  // The port gates switch in a gap between events, and the wait follows three cycles later, so that it changes
  // after the last sweep of the old value and before the first stream of the new one.
  logic [2:0][PARTITIONS-1:0] active_delay;
  logic [PARTITIONS-1:0] wait_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_delay <= '1;
    end else begin
      active_delay <= {active_delay[1:0], port_active};
    end
  end

  assign wait_enable = active_delay[2];

  // collection window
  // A disabled port counts as arrived, so the sweep does not wait for it and no port miss counts it.
  logic window_open;
  logic [1:0] window_age;
  logic [PARTITIONS-1:0] arrived;
  logic sweep_start;

  assign sweep_start = window_open & ((&arrived) | (window_age == 2'd2));
  assign port_miss = sweep_start & !(&arrived);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_age <= '0;
      arrived <= '0;
    end else if (sweep_start || !window_open) begin
      window_open <= |need_valid;
      window_age <= '0;
      arrived <= need_valid | ~wait_enable;
    end else begin
      window_age <= window_age + 1'b1;
      arrived <= arrived | need_valid | ~wait_enable;
    end
  end

  // entry of each partition's slot, 0 with need_valid
  logic [PARTITIONS-1:0][1:0] write_entry;
  logic [PARTITIONS-1:0][1:0] stream_entry;

  for (genvar part = 0; part < PARTITIONS; part++) begin : g_stream
    assign write_entry[part] = need_valid[part] ? 2'd0 : stream_entry[part];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stream_entry[part] <= '0;
      end else begin
        stream_entry[part] <= following(write_entry[part]);
      end
    end
  end

  // entry of the slot issued, 0 at the sweep start
  logic issuing;
  logic [1:0] issue_entry;
  logic [1:0] read_entry;
  logic [BANKS-1:0] issue_mask;
  logic [ENTRIES-1:0][BANKS-1:0] slot_store;

  assign read_entry = sweep_start ? 2'd0 : issue_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_entry <= '0;
    end else begin
      issue_entry <= following(read_entry);
    end
  end

  // slot store
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [BANKS-1:0] incoming;
    logic [BANKS-1:0] kept;

    always_comb begin
      incoming = '0;
      for (int part = 0; part < PARTITIONS; part++) begin
        if (write_entry[part] == 2'(entry)) begin
          incoming = incoming | need_mask[part];
        end
      end
    end

    assign kept = (issuing && read_entry == 2'(entry)) ? '0 : slot_store[entry];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_store[entry] <= '0;
      end else begin
        slot_store[entry] <= kept | incoming;
      end
    end
  end

  always_comb begin
    issue_mask = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (read_entry == 2'(entry)) begin
        issue_mask = issue_mask | slot_store[entry];
      end
    end
  end

  // Keep a copy of RING_DELAY beside the window arithmetic, since the register itself stands with the bridge.
  logic [DELAY_BITS-1:0] ring_delay_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_delay_copy <= '0;
    end else begin
      ring_delay_copy <= ring_delay;
    end
  end

  // pairing window, one cycle ahead
  logic [TIME_BITS-1:0] earliest;
  logic [TIME_BITS-4:0] next_block;
  logic [SLOTS-1:0] slot_match;

  // Register the earliest matching time stamp for the next cycle and the
  // 8-cycle block after its own, so that each slot needs only compares.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      earliest <= '0;
      next_block <= '0;
    end else begin
      earliest <= now - TIME_BITS'(ring_delay_copy) - (PAIRING_OFFSET + 12'd5);
      next_block <= 9'((now - TIME_BITS'(ring_delay_copy) + (12'd3 - PAIRING_OFFSET)) >> 3);
    end
  end

  // A slot matches if its time stamp lies in the eight cycles from earliest.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_match
    logic in_block;
    logic in_next_block;

    assign in_block = (slot_time[slot][TIME_BITS-1:3] == earliest[TIME_BITS-1:3]) & (slot_time[slot][2:0] >= earliest[2:0]);
    assign in_next_block = (slot_time[slot][TIME_BITS-1:3] == next_block) & (slot_time[slot][2:0] < earliest[2:0]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_match[slot] <= 1'b0;
      end else begin
        slot_match[slot] <= in_block | in_next_block;
      end
    end
  end

  // pairing
  logic [SLOTS-1:0] slot_good;
  logic [SLOTS-1:0] slot_started;
  logic [3:0] paired_slot;
  logic paired_good;

  assign slot_good = slot_match & slot_valid & slot_complete;
  assign slot_started = {SLOTS{start_valid}} & (SLOTS'(1) << start_slot);
  assign paired_good = |(slot_good & ~slot_started);

  always_comb begin
    paired_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      paired_slot = paired_slot | (slot_good[slot] ? 4'(slot) : 4'd0);
    end
  end

  // Two complete maps start at least 16 cycles apart, so at most one matches.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(slot_good));
  /* verilator lint_on SYNCASYNCNET */

  // sweep
  logic sweep_valid;
  logic [3:0] sweep_local;
  logic [3:0] active_slot;
  logic map_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_valid <= 1'b0;
      sweep_local <= '0;
      active_slot <= '0;
      map_good <= 1'b0;
    end else if (sweep_start) begin
      sweep_valid <= 1'b1;
      sweep_local <= '0;
      active_slot <= paired_slot;
      map_good <= paired_good;
    end else begin
      if (sweep_valid) begin
        sweep_valid <= sweep_local != LAST_LOCAL;
        sweep_local <= sweep_local + 1'b1;
      end
      if (start_valid && start_slot == active_slot) begin
        map_good <= 1'b0;
      end
    end
  end

  // per-bank read registers
  logic [BANKS-1:0] read_taken;
  logic [BANKS-1:0] read_loaded;
  logic [7:0] next_address;

  assign issuing = sweep_start | (sweep_valid & (sweep_local != LAST_LOCAL));
  assign next_address = sweep_start ? {paired_slot, 4'd0} : {active_slot, sweep_local + 1'b1};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic read_clk;
    logic broadcast_clk;
    logic [31:0] read_word;
    logic [31:0] broadcast_word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_select_n[bank] <= 1'b1;
      end else begin
        read_select_n[bank] <= !(issuing & issue_mask[bank]);
      end
    end

    always_ff @(posedge clk) begin
      read_address[bank] <= next_address;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_taken[bank] <= 1'b0;
        read_loaded[bank] <= 1'b0;
      end else begin
        read_taken[bank] <= !read_select_n[bank];
        read_loaded[bank] <= read_taken[bank];
      end
    end

    // Capture at the rising edge that ends the low phase, before the
    // macro drops its read data.
    clock_gate u_read_gate (
      .clk        (clk),
      .enable     (read_taken[bank]),
      .test_enable(scan_en),
      .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_word <= read_data[bank];
    end

    clock_gate u_broadcast_gate (
      .clk        (clk),
      .enable     (read_loaded[bank]),
      .test_enable(scan_en),
      .gated_clk  (broadcast_clk)
    );

    always_ff @(posedge broadcast_clk) begin
      broadcast_word <= read_word;
    end

    assign bc_data[32*bank +: 32] = broadcast_word;
  end

  // slot number alongside the data
  logic taken_valid;
  logic [3:0] taken_local;
  logic loaded_valid;
  logic [3:0] loaded_local;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
      taken_local <= '0;
      loaded_valid <= 1'b0;
      loaded_local <= '0;
      bc_valid <= 1'b0;
      bc_slot <= '0;
      bc_map_good <= 1'b0;
    end else begin
      taken_valid <= sweep_valid;
      taken_local <= sweep_local;
      loaded_valid <= taken_valid;
      loaded_local <= taken_local;
      bc_valid <= loaded_valid;
      bc_slot <= loaded_local;
      bc_map_good <= map_good;
    end
  end

  assign map_miss = loaded_valid & (loaded_local == LAST_LOCAL) & !map_good;

  // Sweep events
  // sweep_valid and taken_valid together are high in the 15 cycles after a sweep start. A sweep is done, and makes
  // a word, in the cycle after it issued slot 13 (start + 14).
  assign sweep_begin = sweep_start;
  assign sweep_close = sweep_valid | taken_valid;
  assign sweep_enable = wait_enable;
  assign sweep_done = sweep_valid & (sweep_local == LAST_LOCAL);

endmodule
