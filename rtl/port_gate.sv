// Muon port gates

module port_gate
  import kasama_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [PARTITIONS-1:0] port_enable,
  input  logic [PARTITIONS-1:0] link_valid,

  output logic [PARTITIONS-1:0] mu_valid,
  output logic [PARTITIONS-1:0] active
);

  // Four cycles without a beat on the ports lie only between events, since the bursts of one event leave at most
  // one empty cycle among them.
  localparam logic [1:0] QUIET_CYCLES = 2'd3;
  localparam logic [4:0] SWITCH_TIMEOUT = 5'd31;

  logic [PARTITIONS-1:0] open;
  logic [PARTITIONS-1:0] active_next;
  logic [PARTITIONS-1:0][1:0] quiet_count;
  logic [PARTITIONS-1:0] quiet;
  logic [4:0] pending_age;
  logic switch_now;

  assign mu_valid = link_valid & open;

  // A port is quiet once its link has had no beat in this cycle and the three before. Each link is watched on
  // its own, whether the port is open or not, so that a port being enabled cannot be in the middle of a burst.
  for (genvar port = 0; port < PARTITIONS; port++) begin : g_quiet
    assign quiet[port] = !link_valid[port] && quiet_count[port] == QUIET_CYCLES;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        quiet_count[port] <= '0;
      end else if (link_valid[port]) begin
        quiet_count[port] <= '0;
      end else if (quiet_count[port] != QUIET_CYCLES) begin
        quiet_count[port] <= quiet_count[port] + 1'b1;
      end
    end
  end

  // Switch when every port enabled in the old or the new value is quiet, or once the new value has waited 32
  // cycles, which only a link that breaks the event spacing can cause.
  assign switch_now = (&(quiet | ~(active | port_enable))) || pending_age == SWITCH_TIMEOUT;
  assign active_next = switch_now ? port_enable : active;

  // age of the new value, counted again from each switch, so that a value written in a switch cycle waits its own 32
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_age <= '0;
    end else begin
      if (port_enable == active || switch_now) begin
        pending_age <= '0;
      end else if (pending_age != SWITCH_TIMEOUT) begin
        pending_age <= pending_age + 1'b1;
      end
    end
  end

  // A port opens only after a cycle without a beat, so that a burst already on its link is dropped whole.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '1;
      open <= '1;
    end else begin
      active <= active_next;
      open <= active_next & (open | ~link_valid);
    end
  end

endmodule
