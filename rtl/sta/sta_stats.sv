// Stats partition with the shared pool of 2,048 counters and the event log.
// Updates wait in one queue per lane and are steered to eight banks (bank is
// counter bits 2:0), where they are merged and added by read-modify-write.
// Events go through one small queue per lane into the log SRAM. Every input is
// registered at its pin and every output leaves from a register. The update
// path drains through a core reset and is cleared in the cycle after it, so
// every update that has left a lane reaches its counter.
module sta_stats
  import ifw_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [STA_CHAINS-1:0] scan_in,
  output logic [STA_CHAINS-1:0] scan_out,
  input  logic [3:0] upd_valid,
  input  logic [43:0] upd_counter,
  input  logic [55:0] upd_len,
  input  logic [3:0] evt_valid,
  input  logic [247:0] evt_data,
  output logic [3:0] upd_credit,
  input  logic cfg_valid,
  input  logic cfg_cmd,
  input  logic [31:0] cfg_data,
  output logic rdb_valid,
  output logic [31:0] rdb_data,
  output logic irq
);

  localparam int LANES = 4;
  localparam int BANKS = 8;

  // scan chains are stitched after placement
  logic unused_scan;

  assign unused_scan = ^{scan_in, test_mode};
  assign scan_out = '0;

  // reset, registered again at the pin, and the update path's clear
  logic reset_n;
  logic update_reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
    update_reset_n <= !(rst_n && !reset_n);
  end

  // pin registers
  logic [3:0] update_valid;
  logic [3:0][10:0] update_counter;
  logic [3:0][13:0] update_length;
  logic [3:0] event_valid;
  logic [3:0][61:0] event_data;
  logic command_valid;
  logic command_flag;
  logic [31:0] command_data;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      event_valid <= '0;
      command_valid <= 1'b0;
    end else begin
      event_valid <= evt_valid;
      command_valid <= cfg_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!update_reset_n) begin
      update_valid <= '0;
    end else begin
      update_valid <= upd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    update_counter <= upd_counter;
    update_length <= upd_len;
    event_data <= evt_data;
    command_flag <= cfg_cmd;
    command_data <= cfg_data;
  end

  // lane update queues
  logic [3:0] head_valid;
  logic [3:0][10:0] head_counter;
  logic [3:0][13:0] head_length;
  logic [3:0][2:0] head_bank;
  logic [3:0][7:0] head_address;
  logic [3:0] lane_pop;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    sta_update_fifo u_fifo (
      .clk(core_clk),
      .rst_n(reset_n),
      .clear_n(update_reset_n),
      .scan_en(scan_en),
      .push(update_valid[k]),
      .push_counter(update_counter[k]),
      .push_length(update_length[k]),
      .pop(lane_pop[k]),
      .head_valid(head_valid[k]),
      .head_counter(head_counter[k]),
      .head_length(head_length[k])
    );

    assign head_bank[k] = head_counter[k][2:0];
    assign head_address[k] = head_counter[k][10:3];
  end

  always_ff @(posedge core_clk) begin
    if (!update_reset_n) begin
      upd_credit <= '0;
    end else begin
      upd_credit <= lane_pop;
    end
  end

  // steering
  logic [BANKS-1:0][1:0] inbox_released;
  logic [BANKS-1:0][3:0] grant_first;
  logic [BANKS-1:0][3:0] grant_second;

  sta_update_arbiter u_arbiter (
    .clk(core_clk),
    .rst_n(update_reset_n),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .inbox_released(inbox_released),
    .lane_pop(lane_pop),
    .grant_first(grant_first),
    .grant_second(grant_second)
  );

  // counter banks
  logic [BANKS-1:0] table_start;
  logic table_write;
  logic [7:0] table_address;
  logic [63:0] table_word;
  logic [BANKS-1:0] bank_read_valid;
  logic [BANKS-1:0][63:0] bank_read_data;
  logic [BANKS-1:0] bank_write_done;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sta_counter_bank u_bank (
      .clk(core_clk),
      .rst_n(reset_n),
      .clear_n(update_reset_n),
      .scan_en(scan_en),
      .grant_first(grant_first[b]),
      .grant_second(grant_second[b]),
      .lane_address(head_address),
      .lane_length(head_length),
      .inbox_released(inbox_released[b]),
      .table_start(table_start[b]),
      .table_write(table_write),
      .table_address(table_address),
      .table_word(table_word),
      .table_read_valid(bank_read_valid[b]),
      .table_write_done(bank_write_done[b]),
      .read_data(bank_read_data[b])
    );
  end

  // event log
  logic log_read;
  logic [8:0] log_count;
  logic log_read_valid;
  logic [63:0] log_read_data;

  sta_event_log u_log (
    .clk(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .event_valid(event_valid),
    .event_data(event_data),
    .read(log_read),
    .count(log_count),
    .read_valid(log_read_valid),
    .read_data(log_read_data)
  );

  // table path and registers
  sta_table_path u_table (
    .clk(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .cfg_valid(command_valid),
    .cfg_cmd(command_flag),
    .cfg_data(command_data),
    .table_start(table_start),
    .table_write(table_write),
    .table_address(table_address),
    .word(table_word),
    .bank_read_valid(bank_read_valid),
    .bank_read_data(bank_read_data),
    .bank_write_done(bank_write_done),
    .log_read(log_read),
    .log_count(log_count),
    .log_read_valid(log_read_valid),
    .log_read_data(log_read_data),
    .rdb_valid(rdb_valid),
    .rdb_data(rdb_data),
    .irq(irq)
  );

endmodule
