// Four-state reset check of the top level
`timescale 1ns/1ps

module fourstate_top_tb;
  import ifw_pkg::*;

  localparam realtime CORE_PERIOD = 1.176;
  localparam realtime HCLK_PERIOD = 3.333;
  localparam realtime HCLK_HIGH = 1.667;
  localparam int EFFECT_CYCLES = 5;
  localparam int RUN_CYCLES = 400;
  localparam int READY_LIMIT = 64;
  localparam realtime WATCHDOG = 5000.0;

  // Both resets are held for the longer of 160 core_clk and 8 hclk cycles,
  // the least that the interface allows.
  localparam realtime RESET_LENGTH = (160 * CORE_PERIOD > 8 * HCLK_PERIOD) ? 160 * CORE_PERIOD : 8 * HCLK_PERIOD;

  // register addresses
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_BRIDGE_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_LANE_MAP0 = 16'h0010;
  localparam logic [15:0] ADDRESS_STA_LOG_COUNT = 16'h010C;
  localparam logic [31:0] ID_VALUE = 32'h4946_570C;

  // clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic core_armed = 1'b0;
  logic hclk_armed = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  always begin
    #(HCLK_PERIOD - HCLK_HIGH) hclk = 1'b1;
    #(HCLK_HIGH) hclk = 1'b0;
  end

  // ingress streams idle, data at a fixed pattern
  logic [255:0] ing_tdata = {8{32'h5AA5_C33C}};
  logic [80:0] ing_tuser = {32'h0001_0000, 14'd64, 29'h0ABC_DEF1, 6'h15};
  logic ing_tvalid = 1'b0;
  logic ing_tlast = 1'b0;
  logic [3:0] ing_tready;

  // verdict stream
  logic [127:0] vrd_tdata;
  logic [15:0] vrd_tkeep;
  logic vrd_tvalid;
  logic vrd_tready = 1'b1;

  // AHB-Lite, the only slave on its bus
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'h0000;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = 32'h0000_0000;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;

  // scan
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  ifw_top dut (
    .core_clk(core_clk),
    .hclk(hclk),
    .core_rst_n(core_rst_n),
    .hresetn(hresetn),
    .ing0_tdata(ing_tdata),
    .ing0_tuser(ing_tuser),
    .ing0_tvalid(ing_tvalid),
    .ing0_tlast(ing_tlast),
    .ing0_tready(ing_tready[0]),
    .ing1_tdata(ing_tdata),
    .ing1_tuser(ing_tuser),
    .ing1_tvalid(ing_tvalid),
    .ing1_tlast(ing_tlast),
    .ing1_tready(ing_tready[1]),
    .ing2_tdata(ing_tdata),
    .ing2_tuser(ing_tuser),
    .ing2_tvalid(ing_tvalid),
    .ing2_tlast(ing_tlast),
    .ing2_tready(ing_tready[2]),
    .ing3_tdata(ing_tdata),
    .ing3_tuser(ing_tuser),
    .ing3_tvalid(ing_tvalid),
    .ing3_tlast(ing_tlast),
    .ing3_tready(ing_tready[3]),
    .vrd_tdata(vrd_tdata),
    .vrd_tkeep(vrd_tkeep),
    .vrd_tvalid(vrd_tvalid),
    .vrd_tready(vrd_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // core_clk control outputs
  fourstate_probe #(.NAME("ing0_tready")) probe_ing0_tready (.clk(core_clk), .armed(core_armed), .value(ing_tready[0]));
  fourstate_probe #(.NAME("ing1_tready")) probe_ing1_tready (.clk(core_clk), .armed(core_armed), .value(ing_tready[1]));
  fourstate_probe #(.NAME("ing2_tready")) probe_ing2_tready (.clk(core_clk), .armed(core_armed), .value(ing_tready[2]));
  fourstate_probe #(.NAME("ing3_tready")) probe_ing3_tready (.clk(core_clk), .armed(core_armed), .value(ing_tready[3]));
  fourstate_probe #(.NAME("vrd_tvalid")) probe_vrd_tvalid (.clk(core_clk), .armed(core_armed), .value(vrd_tvalid));
  fourstate_probe #(.NAME("vrd_tkeep"), .WIDTH(16)) probe_vrd_tkeep (.clk(core_clk), .armed(core_armed), .value(vrd_tkeep));

  // hclk control outputs
  fourstate_probe #(.NAME("ahb_hreadyout")) probe_ahb_hreadyout (.clk(hclk), .armed(hclk_armed), .value(ahb_hreadyout));
  fourstate_probe #(.NAME("ahb_hresp")) probe_ahb_hresp (.clk(hclk), .armed(hclk_armed), .value(ahb_hresp));
  fourstate_probe #(.NAME("irq")) probe_irq (.clk(hclk), .armed(hclk_armed), .value(irq));

  // checks start once each reset has taken effect
  initial begin
    repeat (EFFECT_CYCLES) @(posedge core_clk);
    core_armed <= 1'b1;
  end

  initial begin
    repeat (EFFECT_CYCLES) @(posedge hclk);
    hclk_armed <= 1'b1;
  end

  // reset release, asynchronous to both clocks
  initial begin
    #(RESET_LENGTH);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    #(RESET_LENGTH);
    @(negedge hclk);
    hresetn = 1'b1;
  end

  // bus accesses
  logic bus_done = 1'b0;

  task automatic wait_ready(input string phase);
    int cycles;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (ahb_hreadyout !== 1'b1 && cycles < READY_LIMIT);
    if (ahb_hreadyout !== 1'b1) begin
      $display("FOURSTATE ERROR %s not ready after %0d hclk cycles, time=%0.3f ns", phase, READY_LIMIT, $realtime);
    end
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    wait_ready("address phase");

    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    wait_ready("data phase");
    data = ahb_hrdata;
    if (ahb_hresp !== 1'b0) begin
      $display("FOURSTATE ERROR read of 0x%04h ended with hresp=%b, time=%0.3f ns", address, ahb_hresp, $realtime);
    end
  endtask

  task automatic expect_word(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_word(address, data);
    if (data !== expected) begin
      $display("FOURSTATE ERROR read of 0x%04h returned %h, expected %h, time=%0.3f ns", address, data, expected, $realtime);
    end
  endtask

  // ahb_hready stays high. The bench starts no transfer while the slave is
  // busy, so the slave never sees an address phase that it stalled.
  initial begin
    logic [31:0] status;
    int polls;

    wait (hresetn);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    repeat (4) @(negedge hclk);
    ahb_hsel = 1'b0;

    expect_word(ADDRESS_ID, ID_VALUE);

    polls = 0;
    do begin
      read_word(ADDRESS_BRIDGE_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < READY_LIMIT);
    if (status[0] !== 1'b0) begin
      $display("FOURSTATE ERROR BRIDGE_STATUS still %h after %0d reads, time=%0.3f ns", status, polls, $realtime);
    end

    expect_word(ADDRESS_STA_LOG_COUNT, 32'd0);
    expect_word(ADDRESS_LANE_MAP0, 32'd0);
    bus_done = 1'b1;
  end

  // end of run
  initial begin
    wait (core_rst_n);
    repeat (RUN_CYCLES) @(posedge core_clk);
    wait (bus_done);
    repeat (8) @(posedge hclk);
    @(negedge core_clk);
    $display("FOURSTATE END");
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("FOURSTATE ERROR watchdog at %0.3f ns, the run did not end", $realtime);
    $finish;
  end

endmodule
