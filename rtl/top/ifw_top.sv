// Vidin-IFW top level: ingress band, four filter lanes, stats partition,
// verdict merge, register file, table path, timestamp unit and AHB bridge
module ifw_top
  import ifw_pkg::*;
(
  input  logic core_clk,
  input  logic hclk,
  input  logic core_rst_n,
  input  logic hresetn,

  input  logic [255:0] ing0_tdata,
  input  logic [80:0] ing0_tuser,
  input  logic ing0_tvalid,
  input  logic ing0_tlast,
  output logic ing0_tready,

  input  logic [255:0] ing1_tdata,
  input  logic [80:0] ing1_tuser,
  input  logic ing1_tvalid,
  input  logic ing1_tlast,
  output logic ing1_tready,

  input  logic [255:0] ing2_tdata,
  input  logic [80:0] ing2_tuser,
  input  logic ing2_tvalid,
  input  logic ing2_tlast,
  output logic ing2_tready,

  input  logic [255:0] ing3_tdata,
  input  logic [80:0] ing3_tuser,
  input  logic ing3_tvalid,
  input  logic ing3_tlast,
  output logic ing3_tready,

  output logic [127:0] vrd_tdata,
  output logic [15:0] vrd_tkeep,
  output logic vrd_tvalid,
  input  logic vrd_tready,

  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,
  output logic irq,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // scan chain slices
  localparam int STA_FIRST_CHAIN = 4 * LANE_CHAINS;
  localparam int TOP_FIRST_CHAIN = STA_FIRST_CHAIN + STA_CHAINS;
  localparam int TOP_CHAINS = TOP_CORE_CHAINS + TOP_HCLK_CHAINS;

  // resets
  logic [3:0] lane_rst_n;
  logic sta_rst_n;
  logic top_rst_n;
  logic update_rst_n;
  logic core_reset_status;
  logic hclk_rst_n;
  logic hclk_reset_status;

  // ingress ports
  logic [3:0] head_request;
  logic [7:0] head_lane;
  logic [3:0] head_short;
  logic [3:0] head_malformed;
  logic [1023:0] first_data;
  logic [1023:0] second_data;
  logic [323:0] head_user;
  logic [39:0] head_seq;

  // arbiter
  logic [3:0] port_grant;
  logic [3:0] port_grant_next;
  logic [15:0] first_select;
  logic [15:0] second_select;
  logic [3:0] lane_first;
  logic [3:0] lane_second;
  logic [3:0] lane_refresh;
  logic [3:0] hold;
  logic [3:0] verdict_credit;
  logic [3:0] update_credit;

  // lane pins
  logic [3:0] in_valid;
  logic [3:0] in_refresh;
  logic [1023:0] in_data;
  logic [23:0] in_bus;
  logic [115:0] in_id;
  logic [55:0] in_len;
  logic [127:0] in_ts;
  logic [7:0] in_port;
  logic [39:0] in_seq;
  logic [3:0] in_malformed;
  logic [127:0] lane_now;
  logic [7:0] lane_default_verdict;
  logic [3:0] lane_cfg_valid;
  logic [3:0] lane_cfg_cmd;
  logic [127:0] lane_cfg_data;
  logic [3:0] lane_vrd_valid;
  logic [127:0] lane_vrd_data;
  logic [3:0] lane_upd_valid;
  logic [43:0] lane_upd_counter;
  logic [55:0] lane_upd_len;
  logic [3:0] lane_evt_valid;
  logic [247:0] lane_evt_data;
  logic [3:0] lane_rdb_valid;
  logic [127:0] lane_rdb_data;

  // STA pins
  logic [3:0] sta_upd_valid;
  logic [43:0] sta_upd_counter;
  logic [55:0] sta_upd_len;
  logic [3:0] sta_evt_valid;
  logic [247:0] sta_evt_data;
  logic [3:0] sta_upd_credit;
  logic sta_cfg_valid;
  logic sta_cfg_cmd;
  logic [31:0] sta_cfg_data;
  logic sta_rdb_valid;
  logic [31:0] sta_rdb_data;
  logic sta_irq;

  // spine, east side
  logic [3:0] verdict_valid;
  logic [127:0] verdict_data;
  logic [4:0] rdb_valid;
  logic [159:0] rdb_data;

  // register file, table path and timestamp
  logic [127:0] lane_map;
  logic [7:0] default_verdict;
  logic [31:0] now;
  logic [15:0] prescale;
  logic prescale_write;
  logic now_write;
  logic [7:0] staging_write;
  logic command_start;
  logic register_start;
  logic table_done;
  logic [31:0] register_data;
  logic [255:0] staging;
  logic [31:0] table_command;
  logic [4:0] cfg_valid;
  logic cfg_cmd;
  logic [31:0] cfg_data;

  // bridge
  logic request;
  logic [6:0] request_address;
  logic request_write;
  logic [31:0] request_wdata;
  logic acknowledge;
  logic [31:0] acknowledge_rdata;
  logic acknowledge_error;
  logic access_valid;
  logic [6:0] access_address;
  logic access_write;
  logic [31:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;
  logic access_error;

  // The top's own chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-1:TOP_FIRST_CHAIN] = {TOP_CHAINS{1'b0}};

  // resets
  ifw_core_reset u_core_reset (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .lane_rst_n(lane_rst_n),
    .sta_rst_n(sta_rst_n),
    .top_rst_n(top_rst_n),
    .update_rst_n(update_rst_n),
    .reset_status(core_reset_status)
  );

  ifw_hclk_reset u_hclk_reset (
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .rst_n(hclk_rst_n),
    .reset_status(hclk_reset_status)
  );

  // ingress ports
  ifw_ingress_port u_port0 (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .tdata(ing0_tdata),
    .tuser(ing0_tuser),
    .tvalid(ing0_tvalid),
    .tlast(ing0_tlast),
    .tready(ing0_tready),
    .lane_map(lane_map),
    .head_request(head_request[0]),
    .head_lane(head_lane[2 * 0 +: 2]),
    .grant(port_grant[0]),
    .grant_next(port_grant_next[0]),
    .first_data(first_data[256 * 0 +: 256]),
    .second_data(second_data[256 * 0 +: 256]),
    .head_user(head_user[81 * 0 +: 81]),
    .head_seq(head_seq[10 * 0 +: 10]),
    .head_malformed(head_malformed[0]),
    .head_short(head_short[0])
  );

  ifw_ingress_port u_port1 (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .tdata(ing1_tdata),
    .tuser(ing1_tuser),
    .tvalid(ing1_tvalid),
    .tlast(ing1_tlast),
    .tready(ing1_tready),
    .lane_map(lane_map),
    .head_request(head_request[1]),
    .head_lane(head_lane[2 * 1 +: 2]),
    .grant(port_grant[1]),
    .grant_next(port_grant_next[1]),
    .first_data(first_data[256 * 1 +: 256]),
    .second_data(second_data[256 * 1 +: 256]),
    .head_user(head_user[81 * 1 +: 81]),
    .head_seq(head_seq[10 * 1 +: 10]),
    .head_malformed(head_malformed[1]),
    .head_short(head_short[1])
  );

  ifw_ingress_port u_port2 (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .tdata(ing2_tdata),
    .tuser(ing2_tuser),
    .tvalid(ing2_tvalid),
    .tlast(ing2_tlast),
    .tready(ing2_tready),
    .lane_map(lane_map),
    .head_request(head_request[2]),
    .head_lane(head_lane[2 * 2 +: 2]),
    .grant(port_grant[2]),
    .grant_next(port_grant_next[2]),
    .first_data(first_data[256 * 2 +: 256]),
    .second_data(second_data[256 * 2 +: 256]),
    .head_user(head_user[81 * 2 +: 81]),
    .head_seq(head_seq[10 * 2 +: 10]),
    .head_malformed(head_malformed[2]),
    .head_short(head_short[2])
  );

  ifw_ingress_port u_port3 (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .tdata(ing3_tdata),
    .tuser(ing3_tuser),
    .tvalid(ing3_tvalid),
    .tlast(ing3_tlast),
    .tready(ing3_tready),
    .lane_map(lane_map),
    .head_request(head_request[3]),
    .head_lane(head_lane[2 * 3 +: 2]),
    .grant(port_grant[3]),
    .grant_next(port_grant_next[3]),
    .first_data(first_data[256 * 3 +: 256]),
    .second_data(second_data[256 * 3 +: 256]),
    .head_user(head_user[81 * 3 +: 81]),
    .head_seq(head_seq[10 * 3 +: 10]),
    .head_malformed(head_malformed[3]),
    .head_short(head_short[3])
  );

  // steering arbiter
  ifw_steer_arbiter u_arbiter (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .update_rst_n(update_rst_n),
    .head_request(head_request),
    .head_lane(head_lane),
    .head_short(head_short),
    .hold(hold),
    .verdict_credit(verdict_credit),
    .update_credit(update_credit),
    .port_grant(port_grant),
    .port_grant_next(port_grant_next),
    .first_select(first_select),
    .second_select(second_select),
    .lane_first(lane_first),
    .lane_second(lane_second),
    .lane_refresh(lane_refresh)
  );

  // lane buses
  ifw_lane_bus u_bus0 (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .first_select(first_select[4 * 0 +: 4]),
    .second_select(second_select[4 * 0 +: 4]),
    .lane_first(lane_first[0]),
    .lane_second(lane_second[0]),
    .lane_refresh(lane_refresh[0]),
    .first_data(first_data),
    .second_data(second_data),
    .head_user(head_user),
    .head_seq(head_seq),
    .head_malformed(head_malformed),
    .in_valid(in_valid[0]),
    .in_refresh(in_refresh[0]),
    .in_data(in_data[256 * 0 +: 256]),
    .in_bus(in_bus[6 * 0 +: 6]),
    .in_id(in_id[29 * 0 +: 29]),
    .in_len(in_len[14 * 0 +: 14]),
    .in_ts(in_ts[32 * 0 +: 32]),
    .in_port(in_port[2 * 0 +: 2]),
    .in_seq(in_seq[10 * 0 +: 10]),
    .in_malformed(in_malformed[0])
  );

  ifw_lane_bus u_bus1 (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .first_select(first_select[4 * 1 +: 4]),
    .second_select(second_select[4 * 1 +: 4]),
    .lane_first(lane_first[1]),
    .lane_second(lane_second[1]),
    .lane_refresh(lane_refresh[1]),
    .first_data(first_data),
    .second_data(second_data),
    .head_user(head_user),
    .head_seq(head_seq),
    .head_malformed(head_malformed),
    .in_valid(in_valid[1]),
    .in_refresh(in_refresh[1]),
    .in_data(in_data[256 * 1 +: 256]),
    .in_bus(in_bus[6 * 1 +: 6]),
    .in_id(in_id[29 * 1 +: 29]),
    .in_len(in_len[14 * 1 +: 14]),
    .in_ts(in_ts[32 * 1 +: 32]),
    .in_port(in_port[2 * 1 +: 2]),
    .in_seq(in_seq[10 * 1 +: 10]),
    .in_malformed(in_malformed[1])
  );

  ifw_lane_bus u_bus2 (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .first_select(first_select[4 * 2 +: 4]),
    .second_select(second_select[4 * 2 +: 4]),
    .lane_first(lane_first[2]),
    .lane_second(lane_second[2]),
    .lane_refresh(lane_refresh[2]),
    .first_data(first_data),
    .second_data(second_data),
    .head_user(head_user),
    .head_seq(head_seq),
    .head_malformed(head_malformed),
    .in_valid(in_valid[2]),
    .in_refresh(in_refresh[2]),
    .in_data(in_data[256 * 2 +: 256]),
    .in_bus(in_bus[6 * 2 +: 6]),
    .in_id(in_id[29 * 2 +: 29]),
    .in_len(in_len[14 * 2 +: 14]),
    .in_ts(in_ts[32 * 2 +: 32]),
    .in_port(in_port[2 * 2 +: 2]),
    .in_seq(in_seq[10 * 2 +: 10]),
    .in_malformed(in_malformed[2])
  );

  ifw_lane_bus u_bus3 (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .first_select(first_select[4 * 3 +: 4]),
    .second_select(second_select[4 * 3 +: 4]),
    .lane_first(lane_first[3]),
    .lane_second(lane_second[3]),
    .lane_refresh(lane_refresh[3]),
    .first_data(first_data),
    .second_data(second_data),
    .head_user(head_user),
    .head_seq(head_seq),
    .head_malformed(head_malformed),
    .in_valid(in_valid[3]),
    .in_refresh(in_refresh[3]),
    .in_data(in_data[256 * 3 +: 256]),
    .in_bus(in_bus[6 * 3 +: 6]),
    .in_id(in_id[29 * 3 +: 29]),
    .in_len(in_len[14 * 3 +: 14]),
    .in_ts(in_ts[32 * 3 +: 32]),
    .in_port(in_port[2 * 3 +: 2]),
    .in_seq(in_seq[10 * 3 +: 10]),
    .in_malformed(in_malformed[3])
  );

  // filter lanes and their spine registers
  flt_lane u_lane0 (
    .core_clk(core_clk),
    .rst_n(lane_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[LANE_CHAINS * 0 +: LANE_CHAINS]),
    .scan_out(scan_out[LANE_CHAINS * 0 +: LANE_CHAINS]),
    .lane_id(2'd0),
    .in_valid(in_valid[0]),
    .in_refresh(in_refresh[0]),
    .in_data(in_data[256 * 0 +: 256]),
    .in_bus(in_bus[6 * 0 +: 6]),
    .in_id(in_id[29 * 0 +: 29]),
    .in_len(in_len[14 * 0 +: 14]),
    .in_ts(in_ts[32 * 0 +: 32]),
    .in_port(in_port[2 * 0 +: 2]),
    .in_seq(in_seq[10 * 0 +: 10]),
    .in_malformed(in_malformed[0]),
    .now(lane_now[32 * 0 +: 32]),
    .default_verdict(lane_default_verdict[2 * 0 +: 2]),
    .cfg_valid(lane_cfg_valid[0]),
    .cfg_cmd(lane_cfg_cmd[0]),
    .cfg_data(lane_cfg_data[32 * 0 +: 32]),
    .vrd_valid(lane_vrd_valid[0]),
    .vrd_data(lane_vrd_data[32 * 0 +: 32]),
    .upd_valid(lane_upd_valid[0]),
    .upd_counter(lane_upd_counter[11 * 0 +: 11]),
    .upd_len(lane_upd_len[14 * 0 +: 14]),
    .evt_valid(lane_evt_valid[0]),
    .evt_data(lane_evt_data[62 * 0 +: 62]),
    .rdb_valid(lane_rdb_valid[0]),
    .rdb_data(lane_rdb_data[32 * 0 +: 32])
  );

  ifw_lane_spine u_spine0 (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .update_rst_n(update_rst_n),
    .lane_vrd_valid(lane_vrd_valid[0]),
    .lane_vrd_data(lane_vrd_data[32 * 0 +: 32]),
    .lane_upd_valid(lane_upd_valid[0]),
    .lane_upd_counter(lane_upd_counter[11 * 0 +: 11]),
    .lane_upd_len(lane_upd_len[14 * 0 +: 14]),
    .lane_evt_valid(lane_evt_valid[0]),
    .lane_evt_data(lane_evt_data[62 * 0 +: 62]),
    .lane_rdb_valid(lane_rdb_valid[0]),
    .lane_rdb_data(lane_rdb_data[32 * 0 +: 32]),
    .lane_cfg_valid(lane_cfg_valid[0]),
    .lane_cfg_cmd(lane_cfg_cmd[0]),
    .lane_cfg_data(lane_cfg_data[32 * 0 +: 32]),
    .lane_now(lane_now[32 * 0 +: 32]),
    .lane_default_verdict(lane_default_verdict[2 * 0 +: 2]),
    .vrd_valid(verdict_valid[0]),
    .vrd_data(verdict_data[32 * 0 +: 32]),
    .rdb_valid(rdb_valid[0]),
    .rdb_data(rdb_data[32 * 0 +: 32]),
    .upd_valid(sta_upd_valid[0]),
    .upd_counter(sta_upd_counter[11 * 0 +: 11]),
    .upd_len(sta_upd_len[14 * 0 +: 14]),
    .evt_valid(sta_evt_valid[0]),
    .evt_data(sta_evt_data[62 * 0 +: 62]),
    .cfg_valid(cfg_valid[0]),
    .cfg_cmd(cfg_cmd),
    .cfg_data(cfg_data),
    .now(now),
    .default_verdict(default_verdict[2 * 0 +: 2])
  );

  flt_lane u_lane1 (
    .core_clk(core_clk),
    .rst_n(lane_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[LANE_CHAINS * 1 +: LANE_CHAINS]),
    .scan_out(scan_out[LANE_CHAINS * 1 +: LANE_CHAINS]),
    .lane_id(2'd1),
    .in_valid(in_valid[1]),
    .in_refresh(in_refresh[1]),
    .in_data(in_data[256 * 1 +: 256]),
    .in_bus(in_bus[6 * 1 +: 6]),
    .in_id(in_id[29 * 1 +: 29]),
    .in_len(in_len[14 * 1 +: 14]),
    .in_ts(in_ts[32 * 1 +: 32]),
    .in_port(in_port[2 * 1 +: 2]),
    .in_seq(in_seq[10 * 1 +: 10]),
    .in_malformed(in_malformed[1]),
    .now(lane_now[32 * 1 +: 32]),
    .default_verdict(lane_default_verdict[2 * 1 +: 2]),
    .cfg_valid(lane_cfg_valid[1]),
    .cfg_cmd(lane_cfg_cmd[1]),
    .cfg_data(lane_cfg_data[32 * 1 +: 32]),
    .vrd_valid(lane_vrd_valid[1]),
    .vrd_data(lane_vrd_data[32 * 1 +: 32]),
    .upd_valid(lane_upd_valid[1]),
    .upd_counter(lane_upd_counter[11 * 1 +: 11]),
    .upd_len(lane_upd_len[14 * 1 +: 14]),
    .evt_valid(lane_evt_valid[1]),
    .evt_data(lane_evt_data[62 * 1 +: 62]),
    .rdb_valid(lane_rdb_valid[1]),
    .rdb_data(lane_rdb_data[32 * 1 +: 32])
  );

  ifw_lane_spine u_spine1 (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .update_rst_n(update_rst_n),
    .lane_vrd_valid(lane_vrd_valid[1]),
    .lane_vrd_data(lane_vrd_data[32 * 1 +: 32]),
    .lane_upd_valid(lane_upd_valid[1]),
    .lane_upd_counter(lane_upd_counter[11 * 1 +: 11]),
    .lane_upd_len(lane_upd_len[14 * 1 +: 14]),
    .lane_evt_valid(lane_evt_valid[1]),
    .lane_evt_data(lane_evt_data[62 * 1 +: 62]),
    .lane_rdb_valid(lane_rdb_valid[1]),
    .lane_rdb_data(lane_rdb_data[32 * 1 +: 32]),
    .lane_cfg_valid(lane_cfg_valid[1]),
    .lane_cfg_cmd(lane_cfg_cmd[1]),
    .lane_cfg_data(lane_cfg_data[32 * 1 +: 32]),
    .lane_now(lane_now[32 * 1 +: 32]),
    .lane_default_verdict(lane_default_verdict[2 * 1 +: 2]),
    .vrd_valid(verdict_valid[1]),
    .vrd_data(verdict_data[32 * 1 +: 32]),
    .rdb_valid(rdb_valid[1]),
    .rdb_data(rdb_data[32 * 1 +: 32]),
    .upd_valid(sta_upd_valid[1]),
    .upd_counter(sta_upd_counter[11 * 1 +: 11]),
    .upd_len(sta_upd_len[14 * 1 +: 14]),
    .evt_valid(sta_evt_valid[1]),
    .evt_data(sta_evt_data[62 * 1 +: 62]),
    .cfg_valid(cfg_valid[1]),
    .cfg_cmd(cfg_cmd),
    .cfg_data(cfg_data),
    .now(now),
    .default_verdict(default_verdict[2 * 1 +: 2])
  );

  flt_lane u_lane2 (
    .core_clk(core_clk),
    .rst_n(lane_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[LANE_CHAINS * 2 +: LANE_CHAINS]),
    .scan_out(scan_out[LANE_CHAINS * 2 +: LANE_CHAINS]),
    .lane_id(2'd2),
    .in_valid(in_valid[2]),
    .in_refresh(in_refresh[2]),
    .in_data(in_data[256 * 2 +: 256]),
    .in_bus(in_bus[6 * 2 +: 6]),
    .in_id(in_id[29 * 2 +: 29]),
    .in_len(in_len[14 * 2 +: 14]),
    .in_ts(in_ts[32 * 2 +: 32]),
    .in_port(in_port[2 * 2 +: 2]),
    .in_seq(in_seq[10 * 2 +: 10]),
    .in_malformed(in_malformed[2]),
    .now(lane_now[32 * 2 +: 32]),
    .default_verdict(lane_default_verdict[2 * 2 +: 2]),
    .cfg_valid(lane_cfg_valid[2]),
    .cfg_cmd(lane_cfg_cmd[2]),
    .cfg_data(lane_cfg_data[32 * 2 +: 32]),
    .vrd_valid(lane_vrd_valid[2]),
    .vrd_data(lane_vrd_data[32 * 2 +: 32]),
    .upd_valid(lane_upd_valid[2]),
    .upd_counter(lane_upd_counter[11 * 2 +: 11]),
    .upd_len(lane_upd_len[14 * 2 +: 14]),
    .evt_valid(lane_evt_valid[2]),
    .evt_data(lane_evt_data[62 * 2 +: 62]),
    .rdb_valid(lane_rdb_valid[2]),
    .rdb_data(lane_rdb_data[32 * 2 +: 32])
  );

  ifw_lane_spine u_spine2 (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .update_rst_n(update_rst_n),
    .lane_vrd_valid(lane_vrd_valid[2]),
    .lane_vrd_data(lane_vrd_data[32 * 2 +: 32]),
    .lane_upd_valid(lane_upd_valid[2]),
    .lane_upd_counter(lane_upd_counter[11 * 2 +: 11]),
    .lane_upd_len(lane_upd_len[14 * 2 +: 14]),
    .lane_evt_valid(lane_evt_valid[2]),
    .lane_evt_data(lane_evt_data[62 * 2 +: 62]),
    .lane_rdb_valid(lane_rdb_valid[2]),
    .lane_rdb_data(lane_rdb_data[32 * 2 +: 32]),
    .lane_cfg_valid(lane_cfg_valid[2]),
    .lane_cfg_cmd(lane_cfg_cmd[2]),
    .lane_cfg_data(lane_cfg_data[32 * 2 +: 32]),
    .lane_now(lane_now[32 * 2 +: 32]),
    .lane_default_verdict(lane_default_verdict[2 * 2 +: 2]),
    .vrd_valid(verdict_valid[2]),
    .vrd_data(verdict_data[32 * 2 +: 32]),
    .rdb_valid(rdb_valid[2]),
    .rdb_data(rdb_data[32 * 2 +: 32]),
    .upd_valid(sta_upd_valid[2]),
    .upd_counter(sta_upd_counter[11 * 2 +: 11]),
    .upd_len(sta_upd_len[14 * 2 +: 14]),
    .evt_valid(sta_evt_valid[2]),
    .evt_data(sta_evt_data[62 * 2 +: 62]),
    .cfg_valid(cfg_valid[2]),
    .cfg_cmd(cfg_cmd),
    .cfg_data(cfg_data),
    .now(now),
    .default_verdict(default_verdict[2 * 2 +: 2])
  );

  flt_lane u_lane3 (
    .core_clk(core_clk),
    .rst_n(lane_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[LANE_CHAINS * 3 +: LANE_CHAINS]),
    .scan_out(scan_out[LANE_CHAINS * 3 +: LANE_CHAINS]),
    .lane_id(2'd3),
    .in_valid(in_valid[3]),
    .in_refresh(in_refresh[3]),
    .in_data(in_data[256 * 3 +: 256]),
    .in_bus(in_bus[6 * 3 +: 6]),
    .in_id(in_id[29 * 3 +: 29]),
    .in_len(in_len[14 * 3 +: 14]),
    .in_ts(in_ts[32 * 3 +: 32]),
    .in_port(in_port[2 * 3 +: 2]),
    .in_seq(in_seq[10 * 3 +: 10]),
    .in_malformed(in_malformed[3]),
    .now(lane_now[32 * 3 +: 32]),
    .default_verdict(lane_default_verdict[2 * 3 +: 2]),
    .cfg_valid(lane_cfg_valid[3]),
    .cfg_cmd(lane_cfg_cmd[3]),
    .cfg_data(lane_cfg_data[32 * 3 +: 32]),
    .vrd_valid(lane_vrd_valid[3]),
    .vrd_data(lane_vrd_data[32 * 3 +: 32]),
    .upd_valid(lane_upd_valid[3]),
    .upd_counter(lane_upd_counter[11 * 3 +: 11]),
    .upd_len(lane_upd_len[14 * 3 +: 14]),
    .evt_valid(lane_evt_valid[3]),
    .evt_data(lane_evt_data[62 * 3 +: 62]),
    .rdb_valid(lane_rdb_valid[3]),
    .rdb_data(lane_rdb_data[32 * 3 +: 32])
  );

  ifw_lane_spine u_spine3 (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .update_rst_n(update_rst_n),
    .lane_vrd_valid(lane_vrd_valid[3]),
    .lane_vrd_data(lane_vrd_data[32 * 3 +: 32]),
    .lane_upd_valid(lane_upd_valid[3]),
    .lane_upd_counter(lane_upd_counter[11 * 3 +: 11]),
    .lane_upd_len(lane_upd_len[14 * 3 +: 14]),
    .lane_evt_valid(lane_evt_valid[3]),
    .lane_evt_data(lane_evt_data[62 * 3 +: 62]),
    .lane_rdb_valid(lane_rdb_valid[3]),
    .lane_rdb_data(lane_rdb_data[32 * 3 +: 32]),
    .lane_cfg_valid(lane_cfg_valid[3]),
    .lane_cfg_cmd(lane_cfg_cmd[3]),
    .lane_cfg_data(lane_cfg_data[32 * 3 +: 32]),
    .lane_now(lane_now[32 * 3 +: 32]),
    .lane_default_verdict(lane_default_verdict[2 * 3 +: 2]),
    .vrd_valid(verdict_valid[3]),
    .vrd_data(verdict_data[32 * 3 +: 32]),
    .rdb_valid(rdb_valid[3]),
    .rdb_data(rdb_data[32 * 3 +: 32]),
    .upd_valid(sta_upd_valid[3]),
    .upd_counter(sta_upd_counter[11 * 3 +: 11]),
    .upd_len(sta_upd_len[14 * 3 +: 14]),
    .evt_valid(sta_evt_valid[3]),
    .evt_data(sta_evt_data[62 * 3 +: 62]),
    .cfg_valid(cfg_valid[3]),
    .cfg_cmd(cfg_cmd),
    .cfg_data(cfg_data),
    .now(now),
    .default_verdict(default_verdict[2 * 3 +: 2])
  );

  // stats partition
  sta_stats u_sta (
    .core_clk(core_clk),
    .rst_n(sta_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[STA_FIRST_CHAIN +: STA_CHAINS]),
    .scan_out(scan_out[STA_FIRST_CHAIN +: STA_CHAINS]),
    .upd_valid(sta_upd_valid),
    .upd_counter(sta_upd_counter),
    .upd_len(sta_upd_len),
    .evt_valid(sta_evt_valid),
    .evt_data(sta_evt_data),
    .upd_credit(sta_upd_credit),
    .cfg_valid(sta_cfg_valid),
    .cfg_cmd(sta_cfg_cmd),
    .cfg_data(sta_cfg_data),
    .rdb_valid(sta_rdb_valid),
    .rdb_data(sta_rdb_data),
    .irq(sta_irq)
  );

  ifw_sta_spine u_sta_spine (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .update_rst_n(update_rst_n),
    .sta_rdb_valid(sta_rdb_valid),
    .sta_rdb_data(sta_rdb_data),
    .sta_upd_credit(sta_upd_credit),
    .sta_cfg_valid(sta_cfg_valid),
    .sta_cfg_cmd(sta_cfg_cmd),
    .sta_cfg_data(sta_cfg_data),
    .rdb_valid(rdb_valid[4]),
    .rdb_data(rdb_data[128 +: 32]),
    .upd_credit(update_credit),
    .cfg_valid(cfg_valid[4]),
    .cfg_cmd(cfg_cmd),
    .cfg_data(cfg_data)
  );

  // verdict merge
  ifw_merge u_merge (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .verdict_valid(verdict_valid),
    .verdict_data(verdict_data),
    .vrd_tdata(vrd_tdata),
    .vrd_tkeep(vrd_tkeep),
    .vrd_tvalid(vrd_tvalid),
    .vrd_tready(vrd_tready),
    .credit_return(verdict_credit)
  );

  // register file, timestamp unit and table path
  ifw_regs u_regs (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_address(access_address),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_error(access_error),
    .lane_map(lane_map),
    .default_verdict(default_verdict),
    .prescale_write(prescale_write),
    .now_write(now_write),
    .prescale(prescale),
    .now(now),
    .staging_write(staging_write),
    .command_start(command_start),
    .register_start(register_start),
    .table_done(table_done),
    .register_data(register_data),
    .staging(staging),
    .table_command(table_command)
  );

  ifw_timestamp u_timestamp (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .prescale_write(prescale_write),
    .now_write(now_write),
    .write_data(access_wdata),
    .prescale(prescale),
    .now(now)
  );

  ifw_table u_table (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .staging_write(staging_write),
    .write_data(access_wdata),
    .command_start(command_start),
    .register_start(register_start),
    .register_write(access_write),
    .register_index(access_address[1:0]),
    .done(table_done),
    .register_data(register_data),
    .staging(staging),
    .table_command(table_command),
    .hold(hold),
    .cfg_valid(cfg_valid),
    .cfg_cmd(cfg_cmd),
    .cfg_data(cfg_data),
    .rdb_valid(rdb_valid),
    .rdb_data(rdb_data)
  );

  // AHB bridge
  ifw_bridge_core u_bridge_core (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .hclk_reset_status(hclk_reset_status),
    .acknowledge(acknowledge),
    .acknowledge_rdata(acknowledge_rdata),
    .acknowledge_error(acknowledge_error),
    .access_valid(access_valid),
    .access_address(access_address),
    .access_write(access_write),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_error(access_error)
  );

  ifw_ahb_slave u_ahb (
    .hclk(hclk),
    .rst_n(hclk_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .acknowledge_rdata(acknowledge_rdata),
    .acknowledge_error(acknowledge_error),
    .core_reset_status(core_reset_status)
  );

  ifw_irq_sync u_irq (
    .hclk(hclk),
    .rst_n(hclk_rst_n),
    .sta_irq(sta_irq),
    .irq(irq)
  );

endmodule
