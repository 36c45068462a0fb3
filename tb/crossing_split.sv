// Crossing model of the core reset at the bridge

// Zero-delay simulation gives every register the value that a signal has after the edge at which it changes, so
// registers that sample an asynchronous change all see it at the same edge. This model lets each register on hclk
// in the bridge see the fall of the core reset at the first hclk edge after it or one edge later, chosen at random.
// A shadow copy of the bridge takes that edge with its core reset held off and its core clock stopped, and so gives
// each register the value that it would have taken with the values from before the reset. Sign-off's bench must
// not reach into the design, so only scripts/run_bench.sh builds this file in.
module crossing_split;

  localparam int REPORTS = 8;

  // The bridge's own inputs
  wire hclk = kasama_tb.dut.u_ahb_bridge.hclk;
  wire clk = kasama_tb.dut.u_ahb_bridge.clk;
  wire fabric_rst_n = kasama_tb.dut.u_ahb_bridge.fabric_rst_n;
  wire core_rst_n = kasama_tb.dut.u_ahb_bridge.core_rst_n;

  // Shadow core reset and clock, held while a fall is split
  logic hold = 1'b0;
  logic shadow_core_rst_n = 1'b0;
  logic core_clock_on = 1'b1;
  wire  shadow_clk = clk & core_clock_on;

  int seed = 1;
  int splits = 0;
  int old_values = 0;

  ahb_bridge shadow (
    .hclk         (hclk),
    .fabric_rst_n (fabric_rst_n),
    .ahb_sel      (kasama_tb.dut.u_ahb_bridge.ahb_sel),
    .ahb_addr     (kasama_tb.dut.u_ahb_bridge.ahb_addr),
    .ahb_trans    (kasama_tb.dut.u_ahb_bridge.ahb_trans),
    .ahb_write    (kasama_tb.dut.u_ahb_bridge.ahb_write),
    .ahb_size     (kasama_tb.dut.u_ahb_bridge.ahb_size),
    .ahb_wdata    (kasama_tb.dut.u_ahb_bridge.ahb_wdata),
    .ahb_ready    (kasama_tb.dut.u_ahb_bridge.ahb_ready),
    .ahb_rdata    (),
    .ahb_readyout (),
    .ahb_resp     (),
    .clk          (shadow_clk),
    .core_rst_n   (shadow_core_rst_n),
    .cfg_valid    (),
    .cfg_write    (),
    .cfg_addr     (),
    .cfg_wdata    (),
    .cfg_rdata    (kasama_tb.dut.u_ahb_bridge.cfg_rdata),
    .cfg_ready    (kasama_tb.dut.u_ahb_bridge.cfg_ready),
    .top_access   (),
    .top_read_data(kasama_tb.dut.u_ahb_bridge.top_read_data),
    .top_unmapped (kasama_tb.dut.u_ahb_bridge.top_unmapped)
  );

  initial begin
    if (!$value$plusargs("crossing_seed=%d", seed))
      seed = 1;
  end

  // Copy the design's registers into the shadow: the fabric side and the core side's data registers, which have
  // no reset
  task automatic mirror();
    force shadow.ahb_readyout = kasama_tb.dut.u_ahb_bridge.ahb_readyout;
    force shadow.ahb_resp = kasama_tb.dut.u_ahb_bridge.ahb_resp;
    force shadow.data_phase = kasama_tb.dut.u_ahb_bridge.data_phase;
    force shadow.request = kasama_tb.dut.u_ahb_bridge.request;
    force shadow.ahb_rdata = kasama_tb.dut.u_ahb_bridge.ahb_rdata;
    force shadow.held_address = kasama_tb.dut.u_ahb_bridge.held_address;
    force shadow.held_write = kasama_tb.dut.u_ahb_bridge.held_write;
    force shadow.held_wdata = kasama_tb.dut.u_ahb_bridge.held_wdata;
    force shadow.u_acknowledge_sync.first_stage = kasama_tb.dut.u_ahb_bridge.u_acknowledge_sync.first_stage;
    force shadow.u_acknowledge_sync.data_out = kasama_tb.dut.u_ahb_bridge.u_acknowledge_sync.data_out;
    force shadow.u_core_up_sync.first_stage = kasama_tb.dut.u_ahb_bridge.u_core_up_sync.first_stage;
    force shadow.u_core_up_sync.data_out = kasama_tb.dut.u_ahb_bridge.u_core_up_sync.data_out;
    force shadow.cfg_addr = kasama_tb.dut.u_ahb_bridge.cfg_addr;
    force shadow.cfg_write = kasama_tb.dut.u_ahb_bridge.cfg_write;
    force shadow.cfg_wdata = kasama_tb.dut.u_ahb_bridge.cfg_wdata;
    force shadow.core_read_data = kasama_tb.dut.u_ahb_bridge.core_read_data;
    force shadow.core_error = kasama_tb.dut.u_ahb_bridge.core_error;
    #0.001;
    release shadow.ahb_readyout;
    release shadow.ahb_resp;
    release shadow.data_phase;
    release shadow.request;
    release shadow.ahb_rdata;
    release shadow.held_address;
    release shadow.held_write;
    release shadow.held_wdata;
    release shadow.u_acknowledge_sync.first_stage;
    release shadow.u_acknowledge_sync.data_out;
    release shadow.u_core_up_sync.first_stage;
    release shadow.u_core_up_sync.data_out;
    release shadow.cfg_addr;
    release shadow.cfg_write;
    release shadow.cfg_wdata;
    release shadow.core_read_data;
    release shadow.core_error;
  endtask

  function automatic bit take_old(string name);
    bit pick;
    pick = 1'($random(seed));
    if (pick) begin
      old_values++;
      if (old_values <= REPORTS)
        $display("[%0t] crossing: %s takes the value from before the core reset", $time, name);
    end
    return pick;
  endfunction

  // Give each register that differs from the shadow the shadow's value or keep its own
  task automatic split();
    logic [31:0] value;
    if (shadow.ahb_readyout !== kasama_tb.dut.u_ahb_bridge.ahb_readyout && take_old("ahb_readyout")) begin
      value = 32'(shadow.ahb_readyout);
      force kasama_tb.dut.u_ahb_bridge.ahb_readyout = value[0];
      #0.001 release kasama_tb.dut.u_ahb_bridge.ahb_readyout;
    end
    if (shadow.ahb_resp !== kasama_tb.dut.u_ahb_bridge.ahb_resp && take_old("ahb_resp")) begin
      value = 32'(shadow.ahb_resp);
      force kasama_tb.dut.u_ahb_bridge.ahb_resp = value[0];
      #0.001 release kasama_tb.dut.u_ahb_bridge.ahb_resp;
    end
    if (shadow.data_phase !== kasama_tb.dut.u_ahb_bridge.data_phase && take_old("data_phase")) begin
      value = 32'(shadow.data_phase);
      force kasama_tb.dut.u_ahb_bridge.data_phase = value[0];
      #0.001 release kasama_tb.dut.u_ahb_bridge.data_phase;
    end
    if (shadow.request !== kasama_tb.dut.u_ahb_bridge.request && take_old("request")) begin
      value = 32'(shadow.request);
      force kasama_tb.dut.u_ahb_bridge.request = value[0];
      #0.001 release kasama_tb.dut.u_ahb_bridge.request;
    end
    if (shadow.ahb_rdata !== kasama_tb.dut.u_ahb_bridge.ahb_rdata && take_old("ahb_rdata")) begin
      value = shadow.ahb_rdata;
      force kasama_tb.dut.u_ahb_bridge.ahb_rdata = value;
      #0.001 release kasama_tb.dut.u_ahb_bridge.ahb_rdata;
    end
    if (shadow.u_acknowledge_sync.first_stage !== kasama_tb.dut.u_ahb_bridge.u_acknowledge_sync.first_stage
        && take_old("the acknowledge synchronizer's first stage")) begin
      value = 32'(shadow.u_acknowledge_sync.first_stage);
      force kasama_tb.dut.u_ahb_bridge.u_acknowledge_sync.first_stage = value[0];
      #0.001 release kasama_tb.dut.u_ahb_bridge.u_acknowledge_sync.first_stage;
    end
    if (shadow.u_core_up_sync.first_stage !== kasama_tb.dut.u_ahb_bridge.u_core_up_sync.first_stage
        && take_old("the core-up synchronizer's first stage")) begin
      value = 32'(shadow.u_core_up_sync.first_stage);
      force kasama_tb.dut.u_ahb_bridge.u_core_up_sync.first_stage = value[0];
      #0.001 release kasama_tb.dut.u_ahb_bridge.u_core_up_sync.first_stage;
    end
    if (shadow.u_core_up_sync.data_out !== kasama_tb.dut.u_ahb_bridge.u_core_up_sync.data_out
        && take_old("the core-up synchronizer's second stage")) begin
      value = 32'(shadow.u_core_up_sync.data_out);
      force kasama_tb.dut.u_ahb_bridge.u_core_up_sync.data_out = value[0];
      #0.001 release kasama_tb.dut.u_ahb_bridge.u_core_up_sync.data_out;
    end
    if (shadow.held_address !== kasama_tb.dut.u_ahb_bridge.held_address
        || shadow.held_write !== kasama_tb.dut.u_ahb_bridge.held_write
        || shadow.held_wdata !== kasama_tb.dut.u_ahb_bridge.held_wdata
        || shadow.u_acknowledge_sync.data_out !== kasama_tb.dut.u_ahb_bridge.u_acknowledge_sync.data_out) begin
      $display("[%0t] ERROR: crossing: a register that the core reset cannot reach differs in the shadow", $time);
      kasama_tb.errors++;
    end
  endtask

  // Keep the shadow equal to the design at every hclk edge outside a split
  always @(posedge hclk) begin
    #0.002;
    if (!hold)
      mirror();
  end

  // Follow the design's core reset, but for a fall with the fabric side out of reset, which is split
  always @(core_rst_n) begin
    if (core_rst_n === 1'b0 && fabric_rst_n === 1'b1 && !hold) begin
      hold = 1'b1;
      core_clock_on = 1'b0;
    end else if (!hold) begin
      shadow_core_rst_n = core_rst_n;
    end
  end

  always @(posedge hclk) begin
    if (hold) begin
      #0.004;

      // Let the shadow's core reset clear what it clears, then split the edge
      shadow_core_rst_n = 1'b0;
      #0.001;
      splits++;
      split();
      mirror();
      if (kasama_tb.crossing_splits >= 0)
        kasama_tb.crossing_splits = splits;

      // Follow the design's reset and core clock again
      shadow_core_rst_n = core_rst_n;
      if (clk)
        @(negedge clk);
      core_clock_on = 1'b1;
      hold = 1'b0;
    end
  end

endmodule

bind kasama_tb crossing_split u_crossing_split ();
