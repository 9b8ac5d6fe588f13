// Four-state reset check of the stats partition
`timescale 1ns/1ps

module fourstate_stats_tb;
  import ifw_pkg::*;

  localparam realtime CORE_PERIOD = 1.176;
  localparam int RESET_CYCLES = 16;
  localparam int EFFECT_CYCLES = 5;
  localparam int RUN_CYCLES = 400;

  // clock and reset
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic armed = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // inputs held idle, data at a fixed pattern
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [STA_CHAINS-1:0] scan_in = '0;
  logic [3:0] upd_valid = 4'd0;
  logic [43:0] upd_counter = {4{11'h5A3}};
  logic [55:0] upd_len = {4{14'd64}};
  logic [3:0] evt_valid = 4'd0;
  logic [247:0] evt_data = {4{62'h2AAA_5555_C33C_3CC3}};
  logic cfg_valid = 1'b0;
  logic cfg_cmd = 1'b0;
  logic [31:0] cfg_data = 32'h0000_0000;

  // outputs
  logic [STA_CHAINS-1:0] scan_out;
  logic [3:0] upd_credit;
  logic rdb_valid;
  logic [31:0] rdb_data;
  logic irq;

  sta_stats dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .upd_valid(upd_valid),
    .upd_counter(upd_counter),
    .upd_len(upd_len),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .upd_credit(upd_credit),
    .cfg_valid(cfg_valid),
    .cfg_cmd(cfg_cmd),
    .cfg_data(cfg_data),
    .rdb_valid(rdb_valid),
    .rdb_data(rdb_data),
    .irq(irq)
  );

  // control outputs
  fourstate_probe #(.NAME("upd_credit"), .WIDTH(4)) probe_upd_credit (.clk(core_clk), .armed(armed), .value(upd_credit));
  fourstate_probe #(.NAME("rdb_valid")) probe_rdb_valid (.clk(core_clk), .armed(armed), .value(rdb_valid));
  fourstate_probe #(.NAME("irq")) probe_irq (.clk(core_clk), .armed(armed), .value(irq));

  // checks start once the reset has reached every register
  initial begin
    repeat (EFFECT_CYCLES) @(posedge core_clk);
    armed <= 1'b1;
  end

  // The partition's reset comes from a register in the top, so it is
  // released just after a rising edge.
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    rst_n <= 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    $display("FOURSTATE END");
    $finish;
  end

endmodule
