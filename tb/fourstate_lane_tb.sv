// Four-state reset check of one filter lane
`timescale 1ns/1ps

module fourstate_lane_tb;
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
  logic [LANE_CHAINS-1:0] scan_in = '0;
  logic [1:0] lane_id = 2'd2;
  logic in_valid = 1'b0;
  logic in_refresh = 1'b0;
  logic [255:0] in_data = {8{32'h5AA5_C33C}};
  logic [5:0] in_bus = 6'h15;
  logic [28:0] in_id = 29'h0ABC_DEF1;
  logic [13:0] in_len = 14'd64;
  logic [31:0] in_ts = 32'h0001_0000;
  logic [1:0] in_port = 2'd1;
  logic [9:0] in_seq = 10'd0;
  logic in_malformed = 1'b0;
  logic [31:0] now = 32'h0001_0000;
  logic [1:0] default_verdict = 2'd1;
  logic cfg_valid = 1'b0;
  logic cfg_cmd = 1'b0;
  logic [31:0] cfg_data = 32'h0000_0000;

  // outputs
  logic [LANE_CHAINS-1:0] scan_out;
  logic vrd_valid;
  logic [31:0] vrd_data;
  logic upd_valid;
  logic [10:0] upd_counter;
  logic [13:0] upd_len;
  logic evt_valid;
  logic [61:0] evt_data;
  logic rdb_valid;
  logic [31:0] rdb_data;

  flt_lane dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane_id(lane_id),
    .in_valid(in_valid),
    .in_refresh(in_refresh),
    .in_data(in_data),
    .in_bus(in_bus),
    .in_id(in_id),
    .in_len(in_len),
    .in_ts(in_ts),
    .in_port(in_port),
    .in_seq(in_seq),
    .in_malformed(in_malformed),
    .now(now),
    .default_verdict(default_verdict),
    .cfg_valid(cfg_valid),
    .cfg_cmd(cfg_cmd),
    .cfg_data(cfg_data),
    .vrd_valid(vrd_valid),
    .vrd_data(vrd_data),
    .upd_valid(upd_valid),
    .upd_counter(upd_counter),
    .upd_len(upd_len),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .rdb_valid(rdb_valid),
    .rdb_data(rdb_data)
  );

  // control outputs
  fourstate_probe #(.NAME("vrd_valid")) probe_vrd_valid (.clk(core_clk), .armed(armed), .value(vrd_valid));
  fourstate_probe #(.NAME("upd_valid")) probe_upd_valid (.clk(core_clk), .armed(armed), .value(upd_valid));
  fourstate_probe #(.NAME("evt_valid")) probe_evt_valid (.clk(core_clk), .armed(armed), .value(evt_valid));
  fourstate_probe #(.NAME("rdb_valid")) probe_rdb_valid (.clk(core_clk), .armed(armed), .value(rdb_valid));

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
