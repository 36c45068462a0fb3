// Top-level registers

module top_regs
  import kasama_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic access,
  input  logic write,
  input  logic [6:0] word,
  input  logic [DELAY_BITS-1:0] write_data,
  output logic [31:0] read_data,
  output logic unmapped,

  input  logic map_miss,
  input  logic calo_error,
  input  logic port_miss,
  input  logic event_sent,

  output logic [DELAY_BITS-1:0] ring_delay,
  output logic [PARTITIONS-1:0] port_enable
);

  localparam int COUNT_BITS = 16;
  localparam logic [9:0] PORT_ENABLE_WORD = 10'h006;

  logic [COUNT_BITS-1:0] map_misses;
  logic [COUNT_BITS-1:0] calo_errors;
  logic [COUNT_BITS-1:0] port_misses;
  logic [COUNT_BITS-1:0] events;
  logic write_access;

  assign unmapped = word > PORT_ENABLE_WORD[6:0];
  assign write_access = access & write;

  // ring delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_delay <= '0;
    end else if (write_access && word == RING_DELAY_WORD[6:0]) begin
      ring_delay <= write_data;
    end
  end

  // port enable, which the port gates take at their next switch point
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= '1;
    end else if (write_access && word == PORT_ENABLE_WORD[6:0]) begin
      port_enable <= write_data[PARTITIONS-1:0];
    end
  end

  // Clear wins over a count in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_misses <= '0;
      calo_errors <= '0;
      port_misses <= '0;
      events <= '0;
    end else begin
      if (write_access && word == MAP_MISSES_WORD[6:0]) begin
        map_misses <= '0;
      end else if (map_miss && map_misses != '1) begin
        map_misses <= map_misses + 1'b1;
      end

      if (write_access && word == CALO_ERRORS_WORD[6:0]) begin
        calo_errors <= '0;
      end else if (calo_error && calo_errors != '1) begin
        calo_errors <= calo_errors + 1'b1;
      end

      if (write_access && word == PORT_MISSES_WORD[6:0]) begin
        port_misses <= '0;
      end else if (port_miss && port_misses != '1) begin
        port_misses <= port_misses + 1'b1;
      end

      if (write_access && word == EVENTS_WORD[6:0]) begin
        events <= '0;
      end else if (event_sent) begin
        events <= events + 1'b1;
      end
    end
  end

  // read
  always_comb begin
    case (word)
      ID_WORD[6:0]: read_data = ID_VALUE;
      RING_DELAY_WORD[6:0]: read_data = 32'(ring_delay);
      MAP_MISSES_WORD[6:0]: read_data = 32'(map_misses);
      CALO_ERRORS_WORD[6:0]: read_data = 32'(calo_errors);
      PORT_MISSES_WORD[6:0]: read_data = 32'(port_misses);
      EVENTS_WORD[6:0]: read_data = 32'(events);
      PORT_ENABLE_WORD[6:0]: read_data = 32'(port_enable);
      default: read_data = '0;
    endcase
  end

endmodule
