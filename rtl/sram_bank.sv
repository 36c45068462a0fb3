// Map SRAM bank

module sram_bank (
  input  logic clk,

  input  logic write_select_n,
  input  logic [7:0] write_address,
  input  logic [31:0] write_data,

  input  logic read_select_n,
  input  logic [7:0] read_address,
  output logic [31:0] read_data
);

  // Port 0 only writes, so its read data stays open.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0  (clk),
    .csb0  (write_select_n),
    .web0  (1'b0),
    .wmask0(4'hF),
    .addr0 (write_address),
    .din0  (write_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0 (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1  (clk),
    .csb1  (read_select_n),
    .addr1 (read_address),
    .dout1 (read_data)
  );

endmodule
