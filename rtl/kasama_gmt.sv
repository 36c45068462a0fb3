// Kasama-GMT top level

module kasama_gmt
  import kasama_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic calo_valid,
  input  logic calo_first,
  input  logic [BEAT_SUMS*SUM_BITS-1:0] calo_data,
  input  logic mu0_valid,
  input  logic [63:0] mu0_data,
  input  logic mu1_valid,
  input  logic [63:0] mu1_data,
  input  logic mu2_valid,
  input  logic [63:0] mu2_data,
  input  logic mu3_valid,
  input  logic [63:0] mu3_data,

  output logic out_valid,
  output logic [OUTPUT_PLACES*64-1:0] out_data,

  input  logic hclk,
  input  logic hresetn,
  input  logic ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0] ahb_trans,
  input  logic ahb_write,
  input  logic [2:0] ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic ahb_readyout,
  output logic ahb_resp,

  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0] scan_out
);

  // resets
  logic core_rst_n;
  logic fabric_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .test_mode (test_mode),
    .sync_rst_n(core_rst_n)
  );

  // One registered stage for each region that the core reset clears, so that no reset net crosses the die in a
  // cycle: the map writer, the read scheduler and its bank strips, the bridge's core side, the top's registers,
  // the merge in the south band, and each partition's reset pin.
  logic writer_rst_n;
  logic scheduler_rst_n;
  logic bridge_rst_n;
  logic regs_rst_n;
  logic merge_rst_n;
  logic [3:0] part_rst_n;

  reset_stage u_reset_writer (.clk(clk), .sync_rst_n(core_rst_n), .raw_rst_n(rst_n), .test_mode(test_mode),
    .region_rst_n(writer_rst_n));
  reset_stage u_reset_scheduler (.clk(clk), .sync_rst_n(core_rst_n), .raw_rst_n(rst_n), .test_mode(test_mode),
    .region_rst_n(scheduler_rst_n));
  reset_stage u_reset_bridge (.clk(clk), .sync_rst_n(core_rst_n), .raw_rst_n(rst_n), .test_mode(test_mode),
    .region_rst_n(bridge_rst_n));
  reset_stage u_reset_regs (.clk(clk), .sync_rst_n(core_rst_n), .raw_rst_n(rst_n), .test_mode(test_mode),
    .region_rst_n(regs_rst_n));
  reset_stage u_reset_merge (.clk(clk), .sync_rst_n(core_rst_n), .raw_rst_n(rst_n), .test_mode(test_mode),
    .region_rst_n(merge_rst_n));

  for (genvar part = 0; part < 4; part++) begin : g_part_reset
    reset_stage u_reset_part (.clk(clk), .sync_rst_n(core_rst_n), .raw_rst_n(rst_n), .test_mode(test_mode),
      .region_rst_n(part_rst_n[part]));
  end

  reset_sync u_fabric_reset (
    .clk       (hclk),
    .raw_rst_n (hresetn),
    .test_mode (test_mode),
    .sync_rst_n(fabric_rst_n)
  );

  // The top's own chains are stitched in layout, so scan_in[20:16] stays unread here.
  assign scan_out[20:16] = '0;

  // map writer
  logic [BANKS-1:0] write_select_n;
  logic [BANKS-1:0][7:0] write_address;
  logic [BANKS-1:0][WORD_SUMS*SUM_BITS-1:0] write_data;
  logic [TIME_BITS-1:0] now;
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_complete;
  logic [SLOTS-1:0][TIME_BITS-1:0] slot_time;
  logic start_valid;
  logic [3:0] start_slot;
  logic calo_error;

  map_writer u_map_writer (
    .clk           (clk),
    .rst_n         (writer_rst_n),
    .calo_valid    (calo_valid),
    .calo_first    (calo_first),
    .calo_data     (calo_data),
    .write_select_n(write_select_n),
    .write_address (write_address),
    .write_data    (write_data),
    .now           (now),
    .slot_valid    (slot_valid),
    .slot_complete (slot_complete),
    .slot_time     (slot_time),
    .start_valid   (start_valid),
    .start_slot    (start_slot),
    .framing_error (calo_error)
  );

  // banks
  logic [BANKS-1:0] read_select_n;
  logic [BANKS-1:0][7:0] read_address;
  logic [BANKS-1:0][31:0] read_data;

  sram_bank u_bank0 (
    .clk           (clk),
    .write_select_n(write_select_n[0]),
    .write_address (write_address[0]),
    .write_data    ({2'b00, write_data[0]}),
    .read_select_n (read_select_n[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0])
  );

  sram_bank u_bank1 (
    .clk           (clk),
    .write_select_n(write_select_n[1]),
    .write_address (write_address[1]),
    .write_data    ({2'b00, write_data[1]}),
    .read_select_n (read_select_n[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1])
  );

  sram_bank u_bank2 (
    .clk           (clk),
    .write_select_n(write_select_n[2]),
    .write_address (write_address[2]),
    .write_data    ({2'b00, write_data[2]}),
    .read_select_n (read_select_n[2]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2])
  );

  sram_bank u_bank3 (
    .clk           (clk),
    .write_select_n(write_select_n[3]),
    .write_address (write_address[3]),
    .write_data    ({2'b00, write_data[3]}),
    .read_select_n (read_select_n[3]),
    .read_address  (read_address[3]),
    .read_data     (read_data[3])
  );

  sram_bank u_bank4 (
    .clk           (clk),
    .write_select_n(write_select_n[4]),
    .write_address (write_address[4]),
    .write_data    ({2'b00, write_data[4]}),
    .read_select_n (read_select_n[4]),
    .read_address  (read_address[4]),
    .read_data     (read_data[4])
  );

  sram_bank u_bank5 (
    .clk           (clk),
    .write_select_n(write_select_n[5]),
    .write_address (write_address[5]),
    .write_data    ({2'b00, write_data[5]}),
    .read_select_n (read_select_n[5]),
    .read_address  (read_address[5]),
    .read_data     (read_data[5])
  );

  sram_bank u_bank6 (
    .clk           (clk),
    .write_select_n(write_select_n[6]),
    .write_address (write_address[6]),
    .write_data    ({2'b00, write_data[6]}),
    .read_select_n (read_select_n[6]),
    .read_address  (read_address[6]),
    .read_data     (read_data[6])
  );

  sram_bank u_bank7 (
    .clk           (clk),
    .write_select_n(write_select_n[7]),
    .write_address (write_address[7]),
    .write_data    ({2'b00, write_data[7]}),
    .read_select_n (read_select_n[7]),
    .read_address  (read_address[7]),
    .read_data     (read_data[7])
  );

  sram_bank u_bank8 (
    .clk           (clk),
    .write_select_n(write_select_n[8]),
    .write_address (write_address[8]),
    .write_data    ({2'b00, write_data[8]}),
    .read_select_n (read_select_n[8]),
    .read_address  (read_address[8]),
    .read_data     (read_data[8])
  );

  sram_bank u_bank9 (
    .clk           (clk),
    .write_select_n(write_select_n[9]),
    .write_address (write_address[9]),
    .write_data    ({2'b00, write_data[9]}),
    .read_select_n (read_select_n[9]),
    .read_address  (read_address[9]),
    .read_data     (read_data[9])
  );

  sram_bank u_bank10 (
    .clk           (clk),
    .write_select_n(write_select_n[10]),
    .write_address (write_address[10]),
    .write_data    ({2'b00, write_data[10]}),
    .read_select_n (read_select_n[10]),
    .read_address  (read_address[10]),
    .read_data     (read_data[10])
  );

  sram_bank u_bank11 (
    .clk           (clk),
    .write_select_n(write_select_n[11]),
    .write_address (write_address[11]),
    .write_data    ({2'b00, write_data[11]}),
    .read_select_n (read_select_n[11]),
    .read_address  (read_address[11]),
    .read_data     (read_data[11])
  );

  // read scheduler
  logic [PARTITIONS-1:0] need_valid;
  logic [PARTITIONS-1:0][BANKS-1:0] need_mask;
  logic [DELAY_BITS-1:0] ring_delay;
  logic bc_valid;
  logic [3:0] bc_slot;
  logic bc_map_good;
  logic [BROADCAST_BITS-1:0] bc_data;
  logic map_miss;
  logic port_miss;
  logic sweep_begin;
  logic sweep_close;
  logic [PARTITIONS-1:0] sweep_enable;
  logic sweep_done;
  logic [PARTITIONS-1:0] port_active;

  read_scheduler u_read_scheduler (
    .clk          (clk),
    .rst_n        (scheduler_rst_n),
    .scan_en      (scan_en),
    .need_valid   (need_valid),
    .need_mask    (need_mask),
    .port_active  (port_active),
    .now          (now),
    .slot_valid   (slot_valid),
    .slot_complete(slot_complete),
    .slot_time    (slot_time),
    .start_valid  (start_valid),
    .start_slot   (start_slot),
    .ring_delay   (ring_delay),
    .read_select_n(read_select_n),
    .read_address (read_address),
    .read_data    (read_data),
    .bc_valid     (bc_valid),
    .bc_slot      (bc_slot),
    .bc_map_good  (bc_map_good),
    .bc_data      (bc_data),
    .map_miss     (map_miss),
    .port_miss    (port_miss),
    .sweep_begin  (sweep_begin),
    .sweep_close  (sweep_close),
    .sweep_enable (sweep_enable),
    .sweep_done   (sweep_done)
  );

  // configuration
  logic cfg_valid;
  logic cfg_write;
  logic [9:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [PARTITIONS-1:0][31:0] cfg_rdata;
  logic [PARTITIONS-1:0] cfg_ready;
  logic top_access;
  logic [31:0] top_read_data;
  logic top_unmapped;
  logic [PARTITIONS-1:0] port_enable;

  ahb_bridge u_ahb_bridge (
    .hclk          (hclk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (ahb_size),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready     (ahb_ready),
    .ahb_rdata     (ahb_rdata),
    .ahb_readyout  (ahb_readyout),
    .ahb_resp      (ahb_resp),
    .clk           (clk),
    .core_rst_n    (bridge_rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .cfg_ready     (cfg_ready),
    .top_access    (top_access),
    .top_read_data (top_read_data),
    .top_unmapped  (top_unmapped)
  );

  top_regs u_top_regs (
    .clk       (clk),
    .rst_n     (regs_rst_n),
    .access    (top_access),
    .write     (cfg_write),
    .word      (cfg_addr[6:0]),
    .write_data(cfg_wdata[DELAY_BITS-1:0]),
    .read_data (top_read_data),
    .unmapped  (top_unmapped),
    .map_miss  (map_miss),
    .calo_error(calo_error),
    .port_miss (port_miss),
    .event_sent(out_valid),
    .ring_delay(ring_delay),
    .port_enable(port_enable)
  );

  // partitions
  logic [PARTITIONS-1:0] mu_valid;
  logic [PARTITIONS-1:0][63:0] mu_data;
  logic [PARTITIONS-1:0] sort_valid;
  logic [PARTITIONS-1:0][LANES*64-1:0] sort_data;
  logic [PARTITIONS-1:0] ring_up_valid;
  logic [PARTITIONS-1:0] ring_up_first;
  logic [PARTITIONS-1:0][SUMMARY_BITS-1:0] ring_up_data;
  logic [PARTITIONS-1:0] ring_dn_valid;
  logic [PARTITIONS-1:0] ring_dn_first;
  logic [PARTITIONS-1:0][SUMMARY_BITS-1:0] ring_dn_data;

  // Beats of a disabled port stop here, at the south edge, and never reach the partition.
  port_gate u_port_gate (
    .clk        (clk),
    .rst_n      (merge_rst_n),
    .port_enable(port_enable),
    .link_valid ({mu3_valid, mu2_valid, mu1_valid, mu0_valid}),
    .mu_valid   (mu_valid),
    .active     (port_active)
  );

  assign mu_data = {mu3_data, mu2_data, mu1_data, mu0_data};

  iso_partition u_part0 (
    .clk              (clk),
    .rst_n            (part_rst_n[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .part_id          (2'd0),
    .bc_valid         (bc_valid),
    .bc_slot          (bc_slot),
    .bc_map_good      (bc_map_good),
    .bc_data          (bc_data),
    .need_valid       (need_valid[0]),
    .need_mask        (need_mask[0]),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[0]),
    .cfg_ready        (cfg_ready[0]),
    .mu_valid         (mu_valid[0]),
    .mu_data          (mu_data[0]),
    .sort_valid       (sort_valid[0]),
    .sort_data        (sort_data[0]),
    .ring_up_out_valid(ring_up_valid[0]),
    .ring_up_out_first(ring_up_first[0]),
    .ring_up_out_data (ring_up_data[0]),
    .ring_up_in_valid (ring_dn_valid[1]),
    .ring_up_in_first (ring_dn_first[1]),
    .ring_up_in_data  (ring_dn_data[1]),
    .ring_dn_out_valid(ring_dn_valid[0]),
    .ring_dn_out_first(ring_dn_first[0]),
    .ring_dn_out_data (ring_dn_data[0]),
    .ring_dn_in_valid (ring_up_valid[3]),
    .ring_dn_in_first (ring_up_first[3]),
    .ring_dn_in_data  (ring_up_data[3])
  );

  iso_partition u_part1 (
    .clk              (clk),
    .rst_n            (part_rst_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .part_id          (2'd1),
    .bc_valid         (bc_valid),
    .bc_slot          (bc_slot),
    .bc_map_good      (bc_map_good),
    .bc_data          (bc_data),
    .need_valid       (need_valid[1]),
    .need_mask        (need_mask[1]),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[1]),
    .cfg_ready        (cfg_ready[1]),
    .mu_valid         (mu_valid[1]),
    .mu_data          (mu_data[1]),
    .sort_valid       (sort_valid[1]),
    .sort_data        (sort_data[1]),
    .ring_up_out_valid(ring_up_valid[1]),
    .ring_up_out_first(ring_up_first[1]),
    .ring_up_out_data (ring_up_data[1]),
    .ring_up_in_valid (ring_dn_valid[2]),
    .ring_up_in_first (ring_dn_first[2]),
    .ring_up_in_data  (ring_dn_data[2]),
    .ring_dn_out_valid(ring_dn_valid[1]),
    .ring_dn_out_first(ring_dn_first[1]),
    .ring_dn_out_data (ring_dn_data[1]),
    .ring_dn_in_valid (ring_up_valid[0]),
    .ring_dn_in_first (ring_up_first[0]),
    .ring_dn_in_data  (ring_up_data[0])
  );

  iso_partition u_part2 (
    .clk              (clk),
    .rst_n            (part_rst_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .part_id          (2'd2),
    .bc_valid         (bc_valid),
    .bc_slot          (bc_slot),
    .bc_map_good      (bc_map_good),
    .bc_data          (bc_data),
    .need_valid       (need_valid[2]),
    .need_mask        (need_mask[2]),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[2]),
    .cfg_ready        (cfg_ready[2]),
    .mu_valid         (mu_valid[2]),
    .mu_data          (mu_data[2]),
    .sort_valid       (sort_valid[2]),
    .sort_data        (sort_data[2]),
    .ring_up_out_valid(ring_up_valid[2]),
    .ring_up_out_first(ring_up_first[2]),
    .ring_up_out_data (ring_up_data[2]),
    .ring_up_in_valid (ring_dn_valid[3]),
    .ring_up_in_first (ring_dn_first[3]),
    .ring_up_in_data  (ring_dn_data[3]),
    .ring_dn_out_valid(ring_dn_valid[2]),
    .ring_dn_out_first(ring_dn_first[2]),
    .ring_dn_out_data (ring_dn_data[2]),
    .ring_dn_in_valid (ring_up_valid[1]),
    .ring_dn_in_first (ring_up_first[1]),
    .ring_dn_in_data  (ring_up_data[1])
  );

  iso_partition u_part3 (
    .clk              (clk),
    .rst_n            (part_rst_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .part_id          (2'd3),
    .bc_valid         (bc_valid),
    .bc_slot          (bc_slot),
    .bc_map_good      (bc_map_good),
    .bc_data          (bc_data),
    .need_valid       (need_valid[3]),
    .need_mask        (need_mask[3]),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[3]),
    .cfg_ready        (cfg_ready[3]),
    .mu_valid         (mu_valid[3]),
    .mu_data          (mu_data[3]),
    .sort_valid       (sort_valid[3]),
    .sort_data        (sort_data[3]),
    .ring_up_out_valid(ring_up_valid[3]),
    .ring_up_out_first(ring_up_first[3]),
    .ring_up_out_data (ring_up_data[3]),
    .ring_up_in_valid (ring_dn_valid[0]),
    .ring_up_in_first (ring_dn_first[0]),
    .ring_up_in_data  (ring_dn_data[0]),
    .ring_dn_out_valid(ring_dn_valid[3]),
    .ring_dn_out_first(ring_dn_first[3]),
    .ring_dn_out_data (ring_dn_data[3]),
    .ring_dn_in_valid (ring_up_valid[2]),
    .ring_dn_in_first (ring_up_first[2]),
    .ring_dn_in_data  (ring_up_data[2])
  );

  // merge sort and output register
  logic [OUTPUT_PLACES*64-1:0] sorted_data;
  logic [OUTPUT_PLACES-2:0] out_status;

  merge_sort u_merge_sort (
    .clk       (clk),
    .rst_n     (merge_rst_n),
    .scan_en   (scan_en),
    .sort_valid(sort_valid),
    .sort_data (sort_data),
    .sweep_begin    (sweep_begin),
    .sweep_close    (sweep_close),
    .sweep_enable   (sweep_enable),
    .sweep_port_miss(port_miss),
    .sweep_done     (sweep_done),
    .sweep_map_good (bc_map_good),
    .out_status(out_status),
    .out_valid (out_valid),
    .out_data  (sorted_data)
  );

  // Bit 63 of places 0 to 6 carries the word's status; place 7 keeps the sorted word's bit 63, which is 0
  always_comb begin
    out_data = sorted_data;
    for (int place = 0; place < OUTPUT_PLACES - 1; place++) begin
      out_data[64*place + 63] = out_status[place];
    end
  end

endmodule
