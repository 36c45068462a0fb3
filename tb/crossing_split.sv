// Crossing model of the bridge's synchronizers and core reset flag

// Zero-delay simulation gives a register that samples a signal from another clock the signal's value at the
// edge, so every change is taken at the first edge after it. In the circuit a synchronizer's first stage can
// take a change one edge later where the change meets the edge, and the core reset flag, whose set the core
// reset releases at a clk edge, can stay set at the first hclk edge after that release. This model gives each
// of them, at each edge where it takes a change, the value from before the change for one more edge, by a
// seeded random draw. Sign-off's bench must not reach into the design, so only scripts/run_bench.sh builds
// this file in.
module crossing_split;

  localparam int REPORTS = 8;

  int seed = 1;
  int splits = 0;

  initial begin
    if (!$value$plusargs("crossing_seed=%d", seed))
      seed = 1;
  end

  // Only the run crossing, which sets crossing_splits to 0, turns the model on
  function automatic bit take_late(string name);
    bit pick;
    if (kasama_tb.crossing_splits < 0)
      return 1'b0;
    pick = 1'($random(seed));
    if (pick) begin
      splits++;
      kasama_tb.crossing_splits = splits;
      if (splits <= REPORTS)
        $display("[%0t] crossing: %s takes its change one edge late", $time, name);
    end
    return pick;
  endfunction

  // A first stage that takes a change may keep its value from before the edge until the next edge, which then
  // takes the input as it is. What it held after its last edge is known only once its reset has ended and it
  // has seen an edge. A reset that falls meanwhile gives it its reset value.
`define CROSSING_LATE(NAME, CLOCK, RESET, STAGE, RESET_VALUE) \
  logic NAME``_before = 1'b0; \
  bit   NAME``_known = 1'b0; \
  always @(negedge RESET) \
    NAME``_known = 1'b0; \
  always @(posedge CLOCK) begin \
    #0.001; \
    if (RESET !== 1'b1) begin \
      NAME``_known = 1'b0; \
    end else if (NAME``_known && STAGE !== NAME``_before && take_late(`"NAME`")) begin \
      force STAGE = NAME``_before; \
      @(negedge CLOCK or negedge RESET); \
      if (RESET !== 1'b1) begin \
        force STAGE = RESET_VALUE; \
        wait (RESET === 1'b1); \
      end \
      release STAGE; \
      NAME``_known = 1'b0; \
    end else begin \
      NAME``_before = STAGE; \
      NAME``_known = 1'b1; \
    end \
  end

  `CROSSING_LATE(request_sync, kasama_tb.dut.u_ahb_bridge.clk, kasama_tb.dut.u_ahb_bridge.core_rst_n,
                 kasama_tb.dut.u_ahb_bridge.u_request_sync.first_stage, 1'b1)
  `CROSSING_LATE(acknowledge_sync, kasama_tb.dut.u_ahb_bridge.hclk, kasama_tb.dut.u_ahb_bridge.fabric_rst_n,
                 kasama_tb.dut.u_ahb_bridge.u_acknowledge_sync.first_stage, 1'b1)
  `CROSSING_LATE(reset_flag_sync, kasama_tb.dut.u_ahb_bridge.hclk, 1'b1,
                 kasama_tb.dut.u_ahb_bridge.u_reset_flag_sync.first_stage, 1'b0)
  `CROSSING_LATE(reset_flag_core_sync, kasama_tb.dut.u_ahb_bridge.clk, kasama_tb.dut.u_ahb_bridge.core_rst_n,
                 kasama_tb.dut.u_ahb_bridge.u_reset_flag_core_sync.first_stage, 1'b1)

  // The flag itself at the first hclk edge after the core reset ends: if it clears there, it may stay set
  // until the next edge
  bit release_pending = 1'b0;

  always @(posedge kasama_tb.dut.u_ahb_bridge.core_rst_n)
    release_pending = 1'b1;

  always @(posedge kasama_tb.dut.u_ahb_bridge.hclk) begin
    if (release_pending) begin
      release_pending = 1'b0;
      #0.001;
      if (kasama_tb.dut.u_ahb_bridge.core_rst_n === 1'b1 && kasama_tb.dut.u_ahb_bridge.reset_flag === 1'b0
          && take_late("the core reset flag")) begin
        force kasama_tb.dut.u_ahb_bridge.reset_flag = 1'b1;
        @(negedge kasama_tb.dut.u_ahb_bridge.hclk);
        release kasama_tb.dut.u_ahb_bridge.reset_flag;
      end
    end
  end

`undef CROSSING_LATE

endmodule

bind kasama_tb crossing_split u_crossing_split ();
