// Calorimeter map writer

module map_writer
  import kasama_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic calo_valid,
  input  logic calo_first,
  input  logic [BEAT_SUMS*SUM_BITS-1:0] calo_data,

  output logic [BANKS-1:0] write_select_n,
  output logic [BANKS-1:0][7:0] write_address,
  output logic [BANKS-1:0][WORD_SUMS*SUM_BITS-1:0] write_data,

  output logic [TIME_BITS-1:0] now,
  output logic [SLOTS-1:0] slot_valid,
  output logic [SLOTS-1:0] slot_complete,
  output logic [SLOTS-1:0][TIME_BITS-1:0] slot_time,
  output logic start_valid,
  output logic [3:0] start_slot,
  output logic framing_error
);

  localparam int WORD_BITS = WORD_SUMS * SUM_BITS;
  localparam int BEAT_BITS = BEAT_SUMS * SUM_BITS;
  localparam int CARRY_SUMS = 4;
  localparam int CARRY_BITS = CARRY_SUMS * SUM_BITS;
  localparam int BEAT_WORDS = 11;
  localparam int MAP_WORDS = ROWS * ROW_WORDS;
  localparam int ROW_GROUPS = 4;
  localparam int WORD_GROUPS = 3;
  localparam logic [TIME_BITS-1:0] AGE_LIMIT = 12'h800;

  // bank and local word of a map word
  function automatic int word_bank(input int word);
    word_bank = WORD_GROUPS * ((word / ROW_WORDS) % ROW_GROUPS) + (word % ROW_WORDS) % WORD_GROUPS;
  endfunction

  function automatic int word_local(input int word);
    word_local = 2 * ((word / ROW_WORDS) / ROW_GROUPS) + (word % ROW_WORDS) / WORD_GROUPS;
  endfunction

  // sums of the straddling word that the previous beat carried
  function automatic int beat_phase(input int beat);
    beat_phase = (BEAT_SUMS * beat) % WORD_SUMS;
  endfunction

  // The joined beat starts at a word boundary, so its word j is map word beat_first_word + j.
  function automatic int beat_first_word(input int beat);
    beat_first_word = (BEAT_SUMS * beat) / WORD_SUMS;
  endfunction

  // word of the joined beat that is the bank's which-th word in the beat, or -1
  function automatic int bank_word(input int beat, input int bank, input int which);
    int found;
    int word;
    bank_word = -1;
    found = 0;
    for (int j = 0; j < BEAT_WORDS; j++) begin
      word = beat_first_word(beat) + j;
      if (word < MAP_WORDS && WORD_SUMS * word + WORD_SUMS - 1 <= BEAT_SUMS * beat + BEAT_SUMS - 1 && word_bank(word) == bank) begin
        if (found == which) begin
          bank_word = j;
        end
        found++;
      end
    end
  endfunction

  // cycle counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // port register
  logic beat_valid;
  logic beat_first;
  logic [BEAT_BITS-1:0] beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= calo_valid;
      beat_first <= calo_valid & calo_first;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= calo_data;
  end

  // framing
  logic map_open;
  logic [3:0] beat_count;
  logic [3:0] map_slot;
  logic [3:0] next_slot;
  logic beat_next;
  logic beat_last;
  logic restart;
  logic [3:0] beat_index;
  logic [3:0] beat_slot;

  assign beat_next = beat_valid & !beat_first & map_open;
  assign beat_last = beat_next & (beat_count == 4'(BEATS - 1));
  assign restart = beat_first & map_open;
  assign framing_error = restart | (beat_valid & !beat_first & !map_open);
  assign beat_index = beat_first ? 4'd0 : beat_count;
  assign beat_slot = beat_first ? next_slot : map_slot;
  assign start_valid = beat_first;
  assign start_slot = next_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_open <= 1'b0;
      beat_count <= '0;
      map_slot <= '0;
      next_slot <= '0;
    end else if (beat_first) begin
      map_open <= 1'b1;
      beat_count <= 4'd1;
      map_slot <= next_slot;
      next_slot <= next_slot + 1'b1;
    end else if (beat_next) begin
      map_open <= !beat_last;
      beat_count <= beat_count + 1'b1;
    end
  end

  // Keep the last four sums, because the next beat may start with the rest of their word.
  logic [CARRY_BITS-1:0] carry;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      carry <= beat_data[BEAT_BITS-1 -: CARRY_BITS];
    end
  end

  // cut words per bank
  logic [BEAT_BITS+CARRY_BITS-1:0] joined;
  logic [BEATS-1:0] beat_select;

  assign joined = {beat_data, carry};

  always_comb begin
    for (int beat = 0; beat < BEATS; beat++) begin
      beat_select[beat] = (beat_first | beat_next) & (beat_index == 4'(beat));
    end
  end

  logic [BANKS-1:0][BEATS-1:0][WORD_BITS-1:0] first_term;
  logic [BANKS-1:0][BEATS-1:0][WORD_BITS-1:0] second_term;
  logic [BANKS-1:0][BEATS-1:0][3:0] first_local_term;
  logic [BANKS-1:0][BEATS-1:0][3:0] second_local_term;
  logic [BANKS-1:0][BEATS-1:0] first_present;
  logic [BANKS-1:0][BEATS-1:0] second_present;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_cut_bank
    for (genvar beat = 0; beat < BEATS; beat++) begin : g_cut_beat
      localparam int FIRST = bank_word(beat, bank, 0);
      localparam int SECOND = bank_word(beat, bank, 1);
      localparam int SHIFT = SUM_BITS * (CARRY_SUMS - beat_phase(beat));

      if (FIRST >= 0) begin : g_first
        assign first_present[bank][beat] = beat_select[beat];
        assign first_term[bank][beat] = beat_select[beat] ? joined[SHIFT + WORD_BITS * FIRST +: WORD_BITS] : '0;
        assign first_local_term[bank][beat] = beat_select[beat] ? 4'(word_local(beat_first_word(beat) + FIRST)) : 4'd0;
      end else begin : g_no_first
        assign first_present[bank][beat] = 1'b0;
        assign first_term[bank][beat] = '0;
        assign first_local_term[bank][beat] = '0;
      end

      if (SECOND >= 0) begin : g_second
        assign second_present[bank][beat] = beat_select[beat];
        assign second_term[bank][beat] = beat_select[beat] ? joined[SHIFT + WORD_BITS * SECOND +: WORD_BITS] : '0;
        assign second_local_term[bank][beat] = beat_select[beat] ? 4'(word_local(beat_first_word(beat) + SECOND)) : 4'd0;
      end else begin : g_no_second
        assign second_present[bank][beat] = 1'b0;
        assign second_term[bank][beat] = '0;
        assign second_local_term[bank][beat] = '0;
      end
    end
  end

  logic [BANKS-1:0] first_valid;
  logic [BANKS-1:0] second_valid;
  logic [BANKS-1:0][WORD_BITS-1:0] first_word;
  logic [BANKS-1:0][WORD_BITS-1:0] second_word;
  logic [BANKS-1:0][3:0] first_local;
  logic [BANKS-1:0][3:0] second_local;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      first_valid[bank] = |first_present[bank];
      second_valid[bank] = |second_present[bank];
      first_word[bank] = '0;
      second_word[bank] = '0;
      first_local[bank] = '0;
      second_local[bank] = '0;
      for (int beat = 0; beat < BEATS; beat++) begin
        first_word[bank] = first_word[bank] | first_term[bank][beat];
        second_word[bank] = second_word[bank] | second_term[bank][beat];
        first_local[bank] = first_local[bank] | first_local_term[bank][beat];
        second_local[bank] = second_local[bank] | second_local_term[bank][beat];
      end
    end
  end

  // two-word queue per bank
  logic [BANKS-1:0][1:0] queue_valid;
  logic [BANKS-1:0][1:0][7:0] queue_address;
  logic [BANKS-1:0][1:0][WORD_BITS-1:0] queue_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    logic held;

    // Drop the words of an abandoned map, but let its head finish.
    assign held = queue_valid[bank][0] & queue_valid[bank][1] & !restart;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_valid[bank] <= '0;
      end else if (held) begin
        queue_valid[bank] <= {first_valid[bank], 1'b1};
      end else begin
        queue_valid[bank] <= {second_valid[bank], first_valid[bank]};
      end
    end

    always_ff @(posedge clk) begin
      if (held) begin
        queue_address[bank][0] <= queue_address[bank][1];
        queue_data[bank][0] <= queue_data[bank][1];
        queue_address[bank][1] <= {beat_slot, first_local[bank]};
        queue_data[bank][1] <= first_word[bank];
      end else begin
        queue_address[bank][0] <= {beat_slot, first_local[bank]};
        queue_data[bank][0] <= first_word[bank];
        queue_address[bank][1] <= {beat_slot, second_local[bank]};
        queue_data[bank][1] <= second_word[bank];
      end
    end

    assign write_select_n[bank] = !queue_valid[bank][0];
    assign write_address[bank] = queue_address[bank][0];
    assign write_data[bank] = queue_data[bank][0];

    // A bank never gets a second word while one is still waiting.
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (!rst_n) held |-> !second_valid[bank]);
    /* verilator lint_on SYNCASYNCNET */
  end

  // complete two cycles after the last beat leaves the port register
  logic done_first;
  logic done_second;
  logic [3:0] done_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_first <= 1'b0;
      done_second <= 1'b0;
      done_slot <= '0;
    end else begin
      done_first <= beat_last;
      done_second <= done_first;
      if (beat_last) begin
        done_slot <= map_slot;
      end
    end
  end

  // slot records
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_record
    logic written;
    logic aged;

    assign written = beat_first & (next_slot == 4'(slot));
    assign aged = slot_time[slot] == (now ^ AGE_LIMIT);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
        slot_complete[slot] <= 1'b0;
      end else if (written) begin
        slot_valid[slot] <= 1'b1;
        slot_complete[slot] <= 1'b0;
      end else if (aged) begin
        slot_valid[slot] <= 1'b0;
        slot_complete[slot] <= 1'b0;
      end else if (done_second && done_slot == 4'(slot)) begin
        slot_complete[slot] <= 1'b1;
      end
    end

    // Stamp the cycle in which beat 0 is in the port register.
    always_ff @(posedge clk) begin
      if (written) begin
        slot_time[slot] <= now;
      end
    end
  end

endmodule
