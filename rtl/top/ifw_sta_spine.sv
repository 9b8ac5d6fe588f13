// Spine registers between the stats partition's pins and the top units
module ifw_sta_spine (
  input  logic clk,
  input  logic rst_n,
  input  logic update_rst_n,

  input  logic sta_rdb_valid,
  input  logic [31:0] sta_rdb_data,
  input  logic [3:0] sta_upd_credit,
  output logic sta_cfg_valid,
  output logic sta_cfg_cmd,
  output logic [31:0] sta_cfg_data,

  output logic rdb_valid,
  output logic [31:0] rdb_data,
  output logic [3:0] upd_credit,
  input  logic cfg_valid,
  input  logic cfg_cmd,
  input  logic [31:0] cfg_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdb_valid <= 1'b0;
      sta_cfg_valid <= 1'b0;
    end else begin
      rdb_valid <= sta_rdb_valid;
      sta_cfg_valid <= cfg_valid;
    end
  end

  // update credits, cleared after the reset
  always_ff @(posedge clk) begin
    if (!update_rst_n) begin
      upd_credit <= 4'd0;
    end else begin
      upd_credit <= sta_upd_credit;
    end
  end

  always_ff @(posedge clk) begin
    rdb_data <= sta_rdb_data;
    sta_cfg_cmd <= cfg_cmd;
    sta_cfg_data <= cfg_data;
  end

endmodule
