// AHB-Lite bridge

module ahb_bridge
  import kasama_pkg::*;
(
  // fabric side
  input  logic hclk,
  input  logic fabric_rst_n,
  input  logic ahb_sel,
  input  logic [11:0] ahb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] ahb_trans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ahb_write,
  input  logic [2:0] ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic ahb_readyout,
  output logic ahb_resp,

  // core side
  input  logic clk,
  input  logic core_rst_n,
  output logic cfg_valid,
  output logic cfg_write,
  output logic [9:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [PARTITIONS-1:0][31:0] cfg_rdata,
  input  logic [PARTITIONS-1:0] cfg_ready,

  output logic top_access,
  input  logic [31:0] top_read_data,
  input  logic top_unmapped
);

  localparam logic [2:0] TOP_REGION = 3'd0;

  // handshake lines
  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic reset_flag;
  logic reset_flag_seen;
  logic reset_flag_core;
  logic core_up;

  // A side ignores the other's line until it has seen it low, so the copies reset to 1.
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .data_in (request),
    .data_out(request_seen)
  );

  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk     (hclk),
    .rst_n   (fabric_rst_n),
    .data_in (acknowledge),
    .data_out(acknowledge_seen)
  );

  // The core reset flag decides once, on the fabric side, which transfers a core reset ends. Every core reset
  // sets it at once, whether hclk runs or not, and holds it while it lasts; only the fabric side clears it, on
  // hclk, once it has seen the flag through its synchronizer and has the request low. While it sees the flag
  // the fabric side raises no request and ends the one that it has raised with ERROR, and the core side takes
  // no request until it has seen the flag cleared through its own synchronizer. A request that the fabric
  // side ends for a core reset thus falls before the flag is cleared, and the core side can take only a
  // request raised after that. A fabric reset leaves the flag as it is. The fabric side's copy has no reset, so
  // that it follows the flag while the fabric side is in reset, when no request can be up: the flag is then
  // cleared as soon as the core reset has ended, and a fabric reset alone changes nothing.
  always_ff @(posedge hclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_flag <= 1'b1;
    end else if (reset_flag_seen && !request) begin
      reset_flag <= 1'b0;
    end
  end

  sync_2ff u_reset_flag_sync (
    .clk     (hclk),
    .rst_n   (1'b1),
    .data_in (reset_flag),
    .data_out(reset_flag_seen)
  );

  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_reset_flag_core_sync (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .data_in (reset_flag),
    .data_out(reset_flag_core)
  );

  // fabric side: address phase and early errors
  logic address_phase;
  logic fabric_error;
  logic data_phase;
  logic [9:0] held_address;
  logic held_write;
  logic [31:0] held_wdata;
  logic [31:0] core_read_data;
  logic core_error;

  assign address_phase = ahb_readyout & ahb_sel & ahb_ready & ahb_trans[1];
  assign fabric_error = (ahb_size != 3'd2)
                      | (ahb_addr[1:0] != 2'd0)
                      | ((ahb_addr[11:9] == ALIAS_REGION) & !ahb_write)
                      | ((ahb_addr[11:2] == ID_WORD) & ahb_write)
                      | reset_flag_seen;

  // The state is {ahb_readyout, ahb_resp, data_phase}: 100 idle, 010 and
  // 110 the two error cycles, 001 the write data cycle, 000 waiting. A read
  // raises the request with its address phase, a write once its data is held.
  always_ff @(posedge hclk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      data_phase <= 1'b0;
      request <= 1'b0;
      ahb_rdata <= '0;
    end else if (ahb_readyout) begin
      ahb_resp <= 1'b0;
      if (address_phase) begin
        ahb_readyout <= 1'b0;
        ahb_resp <= fabric_error;
        data_phase <= !fabric_error & ahb_write;
        request <= !fabric_error & !ahb_write & !acknowledge_seen;
      end
    end else if (ahb_resp) begin
      ahb_readyout <= 1'b1;
    end else if (data_phase) begin
      data_phase <= 1'b0;
      request <= !reset_flag_seen & !acknowledge_seen;
    end else if (reset_flag_seen) begin
      request <= 1'b0;
      ahb_resp <= 1'b1;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
      ahb_rdata <= core_read_data;
      ahb_readyout <= !core_error;
      ahb_resp <= core_error;
    end else if (!request && !acknowledge_seen) begin
      request <= 1'b1;
    end
  end

  // held words, stable while the request is high
  always_ff @(posedge hclk) begin
    if (address_phase) begin
      held_address <= ahb_addr[11:2];
      held_write <= ahb_write;
    end
    if (data_phase) begin
      held_wdata <= ahb_wdata;
    end
  end

  // core side
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_PARTITION,
    CORE_DONE
  } core_state_t;

  core_state_t core_state;
  logic take;
  logic [2:0] held_region;
  logic partition_access;
  logic [2:0] region;
  logic [1:0] target;
  logic target_ready;

  // Decode a partition access from the held address, so that cfg_valid
  // comes with the bus words.
  assign take = (core_state == CORE_IDLE) & core_up & request_seen;
  assign held_region = held_address[9:7];
  assign partition_access = (held_region != TOP_REGION) & (held_region <= ALIAS_REGION) & (held_address[6:0] <= LAST_PARTITION_WORD);
  assign region = cfg_addr[9:7];
  assign target = (region == ALIAS_REGION) ? 2'd0 : 2'(region - 3'd1);
  assign target_ready = cfg_ready[target];
  assign top_access = (core_state == CORE_DECODE) & (region == TOP_REGION);

  // The core reset clears the up flag, and the core side sets it once it has seen the core reset flag cleared.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
      core_state <= CORE_IDLE;
      cfg_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      if (!reset_flag_core) begin
        core_up <= 1'b1;
      end
      case (core_state)
        CORE_IDLE: begin
          if (take) begin
            cfg_valid <= partition_access;
            core_state <= partition_access ? CORE_PARTITION : CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          acknowledge <= 1'b1;
          core_state <= CORE_DONE;
        end
        CORE_PARTITION: begin
          if (target_ready) begin
            acknowledge <= 1'b1;
            core_state <= CORE_DONE;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // configuration bus words, taken from the held words behind the request
  always_ff @(posedge clk) begin
    if (take) begin
      cfg_addr <= held_address;
      cfg_write <= held_write;
      cfg_wdata <= held_wdata;
    end
  end

  // answer, held while the acknowledge is high
  always_ff @(posedge clk) begin
    if (core_state == CORE_DECODE) begin
      core_read_data <= top_read_data;
      core_error <= (region != TOP_REGION) | top_unmapped;
    end else if (core_state == CORE_PARTITION) begin
      core_read_data <= cfg_rdata[target];
      core_error <= 1'b0;
    end
  end

endmodule
