// core_clk reset synchronizer and distribution.
// The synchronized reset goes through one register to each partition, which
// registers it again, and through two registers to the top's own logic, so
// every register of the core domain leaves reset in the same cycle. The
// counter update path keeps running through the reset, so the updates of
// verdicts that have left still reach their counters, and is cleared in the
// first cycle after the reset ends instead (update_rst_n).
module ifw_core_reset (
  input  logic clk,
  input  logic core_rst_n,
  input  logic test_mode,
  output logic [3:0] lane_rst_n,
  output logic sta_rst_n,
  output logic top_rst_n,
  output logic update_rst_n,
  output logic reset_status
);

  logic sync_rst_n;
  logic stage_rst_n;
  logic top_stage_rst_n;

  ifw_sync u_sync (
    .clk(clk),
    .data_in(core_rst_n),
    .data_out(sync_rst_n)
  );

  // scan tests drive the reset from the pin
  assign stage_rst_n = test_mode ? core_rst_n : sync_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= {4{stage_rst_n}};
    sta_rst_n <= stage_rst_n;
    top_stage_rst_n <= stage_rst_n;
    top_rst_n <= top_stage_rst_n;
    update_rst_n <= !(top_stage_rst_n && !top_rst_n);
  end

  // The status rises one cycle after the top's logic enters reset and falls
  // one cycle after it leaves, so the hclk side never sees it clear while a
  // core register is still held.
  always_ff @(posedge clk) begin
    reset_status <= ~top_rst_n;
  end

endmodule
