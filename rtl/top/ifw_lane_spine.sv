// Spine registers between one lane's pins and the top units that use them
module ifw_lane_spine (
  input  logic clk,
  input  logic rst_n,
  input  logic update_rst_n,

  // from the lane
  input  logic lane_vrd_valid,
  input  logic [31:0] lane_vrd_data,
  input  logic lane_upd_valid,
  input  logic [10:0] lane_upd_counter,
  input  logic [13:0] lane_upd_len,
  input  logic lane_evt_valid,
  input  logic [61:0] lane_evt_data,
  input  logic lane_rdb_valid,
  input  logic [31:0] lane_rdb_data,

  // to the lane
  output logic lane_cfg_valid,
  output logic lane_cfg_cmd,
  output logic [31:0] lane_cfg_data,
  output logic [31:0] lane_now,
  output logic [1:0] lane_default_verdict,

  // east to the merge and the table path
  output logic vrd_valid,
  output logic [31:0] vrd_data,
  output logic rdb_valid,
  output logic [31:0] rdb_data,

  // west to the stats partition
  output logic upd_valid,
  output logic [10:0] upd_counter,
  output logic [13:0] upd_len,
  output logic evt_valid,
  output logic [61:0] evt_data,

  // from the register file, table path and timestamp unit
  input  logic cfg_valid,
  input  logic cfg_cmd,
  input  logic [31:0] cfg_data,
  input  logic [31:0] now,
  input  logic [1:0] default_verdict
);

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrd_valid <= 1'b0;
      evt_valid <= 1'b0;
      rdb_valid <= 1'b0;
      lane_cfg_valid <= 1'b0;
      lane_default_verdict <= 2'd0;
    end else begin
      vrd_valid <= lane_vrd_valid;
      evt_valid <= lane_evt_valid;
      rdb_valid <= lane_rdb_valid;
      lane_cfg_valid <= cfg_valid;
      lane_default_verdict <= default_verdict;
    end
  end

  // counter updates, cleared after the reset
  always_ff @(posedge clk) begin
    if (!update_rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= lane_upd_valid;
    end
  end

  // data
  always_ff @(posedge clk) begin
    vrd_data <= lane_vrd_data;
    upd_counter <= lane_upd_counter;
    upd_len <= lane_upd_len;
    evt_data <= lane_evt_data;
    rdb_data <= lane_rdb_data;
    lane_cfg_cmd <= cfg_cmd;
    lane_cfg_data <= cfg_data;
    lane_now <= now;
  end

endmodule
