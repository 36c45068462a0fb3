// Merge sort of the partition lists

module merge_sort
  import kasama_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [PARTITIONS-1:0] sort_valid,
  input  logic [PARTITIONS-1:0][LANES*64-1:0] sort_data,

  output logic out_valid,
  output logic [OUTPUT_PLACES*64-1:0] out_data
);

  // stage A, partitions 0 and 1, and 2 and 3
  logic low_valid;
  logic high_valid;
  logic [MERGE_PLACES-1:0][63:0] low_list;
  logic [MERGE_PLACES-1:0][63:0] high_list;

  merge_stage #(
    .LENGTH(LANES),
    .PLACES(MERGE_PLACES)
  ) u_stage_a_low (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (sort_valid[0] | sort_valid[1]),
    .first_list (sort_data[0]),
    .second_list(sort_data[1]),
    .out_valid  (low_valid),
    .out_list   (low_list)
  );

  merge_stage #(
    .LENGTH(LANES),
    .PLACES(MERGE_PLACES)
  ) u_stage_a_high (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (sort_valid[2] | sort_valid[3]),
    .first_list (sort_data[2]),
    .second_list(sort_data[3]),
    .out_valid  (high_valid),
    .out_list   (high_list)
  );

  // stage B, the output register
  merge_stage #(
    .LENGTH    (MERGE_PLACES),
    .PLACES    (OUTPUT_PLACES),
    .RESET_DATA(1'b1)
  ) u_stage_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (low_valid | high_valid),
    .first_list (low_list),
    .second_list(high_list),
    .out_valid  (out_valid),
    .out_list   (out_data)
  );

endmodule
