// Vidin-IFW top-level testbench
`timescale 1ns/1ps

module ifw_tb;
  import ifw_pkg::*;

  // case file capacity, in records
  localparam int AHB_DEPTH = 16384;
  localparam int ING_DEPTH = 65536;
  localparam int VRD_DEPTH = 262144;
  localparam int LOG_RECORDS = 4096;

  // watchdog, in core cycles
  localparam int OP_LIMIT = 100000;
  localparam int RUN_LIMIT = 3000000;
  localparam int POLL_LIMIT = 1000;

  // A reset takes effect within five cycles of its own clock after the pin
  // changes, so the reset state is judged from the sixth sample on. irq
  // crosses back through a synchronizer and gets a few hclk cycles more.
  localparam int CORE_SETTLE = 6;
  localparam int HCLK_SETTLE = 6;
  localparam int IRQ_SETTLE = 8;

  // hclk edges after a release of hresetn before the next access, whose
  // address phase is then sampled at the third edge, the first that the
  // slave takes after its two-flop synchronizer
  localparam int HCLK_RELEASE = 1;

  // shortest resets, in cycles of their own clock
  localparam int CORE_RESET_MIN = 160;
  localparam int HCLK_RESET_MIN = 8;

  localparam int END_QUIET = 64;

  localparam logic [15:0] STAGING_ADDRESS = 16'h0040;

  // AHB access classes for the wait-state check
  localparam int WAIT_CLASSES = 12;
  localparam int HCLK_REGISTER = 0;
  localparam int REFUSED = 1;
  localparam int TOP_REGISTER = 2;
  localparam int STA_REGISTER = 3;
  localparam int LOG_READ = 4;
  localparam int COUNTER_READ = 5;
  localparam int COUNTER_WRITE = 6;
  localparam int RULE_OR_BUCKET_READ = 7;
  localparam int RULE_OR_BUCKET_WRITE = 8;
  localparam int PROFILE_READ = 9;
  localparam int PROFILE_WRITE = 10;
  localparam int COMMAND_ERROR = 11;

  // stream states
  localparam int WAIT_GO = 0;
  localparam int GAP = 1;
  localparam int OFFER = 2;
  localparam int ENDED = 3;

  // clocks and resets
  logic core_clk;
  logic hclk;
  logic core_rst_n;
  logic hresetn;

  // ingress
  logic [255:0] ing_tdata [4];
  logic [80:0] ing_tuser [4];
  logic [3:0] ing_tvalid;
  logic [3:0] ing_tlast;
  wire [3:0] ing_tready;

  // verdicts
  wire [127:0] vrd_tdata;
  wire [15:0] vrd_tkeep;
  wire vrd_tvalid;
  logic vrd_tready;

  // AHB-Lite
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire irq;

  // scan, held off
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;

  // single slave, so HREADY is the slave's own
  assign ahb_hready = ahb_hreadyout;

  ifw_top dut (
    .core_clk(core_clk),
    .hclk(hclk),
    .core_rst_n(core_rst_n),
    .hresetn(hresetn),
    .ing0_tdata(ing_tdata[0]),
    .ing0_tuser(ing_tuser[0]),
    .ing0_tvalid(ing_tvalid[0]),
    .ing0_tlast(ing_tlast[0]),
    .ing0_tready(ing_tready[0]),
    .ing1_tdata(ing_tdata[1]),
    .ing1_tuser(ing_tuser[1]),
    .ing1_tvalid(ing_tvalid[1]),
    .ing1_tlast(ing_tlast[1]),
    .ing1_tready(ing_tready[1]),
    .ing2_tdata(ing_tdata[2]),
    .ing2_tuser(ing_tuser[2]),
    .ing2_tvalid(ing_tvalid[2]),
    .ing2_tlast(ing_tlast[2]),
    .ing2_tready(ing_tready[2]),
    .ing3_tdata(ing_tdata[3]),
    .ing3_tuser(ing_tuser[3]),
    .ing3_tvalid(ing_tvalid[3]),
    .ing3_tlast(ing_tlast[3]),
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

  // case files
  logic [127:0] ahb_mem [AHB_DEPTH];
  logic [359:0] ing0_mem [ING_DEPTH];
  logic [359:0] ing1_mem [ING_DEPTH];
  logic [359:0] ing2_mem [ING_DEPTH];
  logic [359:0] ing3_mem [ING_DEPTH];
  logic [47:0] vrd_mem [VRD_DEPTH];
  int vrd_count;
  logic [63:0] log_mem [LOG_RECORDS];
  int log_count;

  // run settings
  string test_name;
  string case_dir;
  real core_period;
  real core_drive;
  real hclk_drive;
  int run_limit;
  bit clocks_on;
  bit finished;

  // cycle counts and reset tracking
  int core_cycle;
  int core_low;
  int core_low_hclk;
  int hclk_low;
  bit core_armed;
  bit hclk_armed;
  bit reset_seen;

  // streams
  int stream_state [4];
  int stream_index [4];
  int stream_gap [4];
  int stream_section [4];
  int go_count;
  bit [3:0] take;

  // heads and verdicts since the last core reset
  int heads_accepted;
  int verdicts_received;
  bit [3:0] first_beat;
  int port_sequence [4];
  int accept_cycle [4096];
  bit accept_valid [4096];
  int accept_length [4096];
  int latency_max;
  int latency_last;
  int vrd_next [16];
  int log_next [4];

  // verdict stream checks
  bit vrd_waiting;
  logic [127:0] vrd_last_data;
  logic [15:0] vrd_last_keep;

  // vrd_tready pattern
  int ready_mode;
  int ready_low_left;
  int ready_chance;

  // measurement window
  int measure_left;
  int measure_count;

  // AHB master
  bit ahb_data_phase;
  bit ahb_after_abort;
  bit ahb_address_sent;
  int ahb_waits;

  // wait-state bounds; off while a reset meets an access, and for the first
  // core-domain access after an hclk reset that may have cut one short
  bit waits_unchecked;
  bit waits_after_abandon;
  int waits_low [WAIT_CLASSES][2];
  int waits_high [WAIT_CLASSES][2];

  // core reset timed from a verdict
  bit timed_armed;
  bit timed_seen;
  int timed_cycle;
  int timed_lane;
  int timed_follow;

  // core reset timed from a head's predicted verdict
  bit predict_armed;
  bit predict_seen;
  int predict_slot;
  int predict_accept;
  int predict_verdict;

  // core reset timed from a verdict beat as it leaves
  bit beat_armed;
  bit beat_last;
  bit beat_seen;

  // verdicts that left, by lane and rule, and heads that a core reset cut
  // off, since the last clear
  int tally_frames [4096];
  longint tally_bytes [4096];
  int lost_heads;
  longint lost_bytes;

  // checks that let the run go on and fail it at its end
  int misses;
  string first_miss;

  // accesses right after a reset: outcomes seen since the last sweep check
  int sweep_taken;
  int sweep_refused;

  // op watchdog
  bit op_active;
  int op_record;
  int op_code;
  int op_start;
  int op_allow;

  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endfunction

  function automatic void miss(string reason);
    $display("MISS %s", reason);
    if (misses == 0) begin
      first_miss = reason;
    end
    misses++;
  endfunction

  // Written out because Icarus gets $isunknown of a concatenation wrong.
  // This is never true in a two-state simulator.
  function automatic bit unknown(logic [63:0] value);
    return (^value) !== 1'b0 && (^value) !== 1'b1;
  endfunction

  // case file access

  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  // Records are counted first, because $readmemh stops the simulator on a
  // file longer than its array before the bench can say which file it was.
  function automatic int count_records(string name);
    int fd;
    int count;
    string line;
    count = 0;
    fd = $fopen(name, "r");
    while ($fgets(line, fd) != 0) begin
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "/") begin
          break;
        end
        if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") begin
          count++;
          break;
        end
      end
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic logic [359:0] ing_record(int port, int index);
    case (port)
      0: return ing0_mem[index];
      1: return ing1_mem[index];
      2: return ing2_mem[index];
      default: return ing3_mem[index];
    endcase
  endfunction

  function automatic void load_stream(int port);
    string name;
    int count;
    logic [359:0] record;
    name = $sformatf("%s/%s/ing%0d.hex", case_dir, test_name, port);
    for (int i = 0; i < ING_DEPTH; i++) begin
      case (port)
        0: ing0_mem[i] = '1;
        1: ing1_mem[i] = '1;
        2: ing2_mem[i] = '1;
        default: ing3_mem[i] = '1;
      endcase
    end
    if (!file_exists(name)) begin
      return;
    end
    count = count_records(name);
    if (count >= ING_DEPTH) begin
      fail($sformatf("%s has %0d records, the bench holds %0d", name, count, ING_DEPTH - 1));
      return;
    end
    if (count == 0) begin
      return;
    end
    case (port)
      0: $readmemh(name, ing0_mem, 0, count - 1);
      1: $readmemh(name, ing1_mem, 0, count - 1);
      2: $readmemh(name, ing2_mem, 0, count - 1);
      default: $readmemh(name, ing3_mem, 0, count - 1);
    endcase
    for (int i = 0; i < count; i++) begin
      record = ing_record(port, i);
      if (record[359:356] > 4'd2 || record[339:338] != 2'b0) begin
        fail($sformatf("%s record %0d is outside the format: %h", name, i, record));
        return;
      end
    end
  endfunction

  function automatic void load_cases();
    string name;
    int count;
    logic [127:0] record;
    logic [47:0] expect_record;

    // script
    name = $sformatf("%s/%s/ahb.hex", case_dir, test_name);
    for (int i = 0; i < AHB_DEPTH; i++) begin
      ahb_mem[i] = '1;
    end
    if (!file_exists(name)) begin
      fail($sformatf("%s is missing", name));
      return;
    end
    count = count_records(name);
    if (count == 0) begin
      fail($sformatf("%s is empty", name));
      return;
    end
    if (count >= AHB_DEPTH) begin
      fail($sformatf("%s has %0d records, the bench holds %0d", name, count, AHB_DEPTH - 1));
      return;
    end
    $readmemh(name, ahb_mem, 0, count - 1);
    for (int i = 0; i < count; i++) begin
      record = ahb_mem[i];
      if (record[127:120] > 8'h1E || record[95:84] != 12'b0) begin
        fail($sformatf("%s record %0d is outside the format: %h", name, i, record));
        return;
      end
    end

    // streams
    for (int port = 0; port < 4; port++) begin
      load_stream(port);
    end

    // expected verdicts
    name = $sformatf("%s/%s/vrd.hex", case_dir, test_name);
    for (int i = 0; i < VRD_DEPTH; i++) begin
      vrd_mem[i] = '1;
    end
    vrd_count = 0;
    if (file_exists(name)) begin
      count = count_records(name);
      if (count >= VRD_DEPTH) begin
        fail($sformatf("%s has %0d records, the bench holds %0d", name, count, VRD_DEPTH - 1));
        return;
      end
      if (count > 0) begin
        $readmemh(name, vrd_mem, 0, count - 1);
      end
      vrd_count = count;
      for (int i = 0; i < count; i++) begin
        expect_record = vrd_mem[i];
        if (expect_record[47:41] != 7'b0 || expect_record[39:34] != 6'b0) begin
          fail($sformatf("%s record %0d is outside the format: %h", name, i, expect_record));
          return;
        end
      end
    end
    for (int list = 0; list < 16; list++) begin
      vrd_next[list] = next_record(list, 0);
    end

    // expected log entries of reads whose order between lanes is free
    name = $sformatf("%s/%s/log.hex", case_dir, test_name);
    log_count = 0;
    if (file_exists(name)) begin
      count = count_records(name);
      if (count >= LOG_RECORDS) begin
        fail($sformatf("%s has %0d records, the bench holds %0d", name, count, LOG_RECORDS - 1));
        return;
      end
      if (count > 0) begin
        $readmemh(name, log_mem, 0, count - 1);
      end
      log_count = count;
    end
    for (int lane = 0; lane < 4; lane++) begin
      log_next[lane] = next_log_record(lane, 0);
    end
  endfunction

  // Expected verdicts form one ordered list per lane and port, numbered
  // 4 * lane + port, since the order between ports on one lane is free.

  function automatic int next_record(int list, int from);
    int i;
    i = from;
    while (i < vrd_count && {vrd_mem[i][33:32], vrd_mem[i][8:7]} != list[3:0]) begin
      i++;
    end
    return i;
  endfunction

  function automatic void check_verdict(int lane, logic [31:0] verdict);
    int list;
    int i;
    list = lane * 4 + int'(verdict[8:7]);
    i = vrd_next[list];
    while (i < vrd_count && vrd_mem[i][40] && vrd_mem[i][31:0] != verdict) begin
      i = next_record(list, i + 1);
    end
    if (i >= vrd_count) begin
      fail($sformatf("lane %0d sent verdict %08x (port %0d, sequence %0d) with no expected record left",
                     lane, verdict, verdict[8:7], verdict[18:9]));
    end else if (vrd_mem[i][31:0] != verdict) begin
      fail($sformatf("lane %0d sent verdict %08x (port %0d, sequence %0d), expected %08x from vrd.hex record %0d",
                     lane, verdict, verdict[8:7], verdict[18:9], vrd_mem[i][31:0], i));
    end else begin
      vrd_next[list] = next_record(list, i + 1);
    end
  endfunction

  // Expected log entries form one ordered list per lane, in bits 45:44.

  function automatic int next_log_record(int lane, int from);
    int i;
    i = from;
    while (i < log_count && int'(log_mem[i][45:44]) != lane) begin
      i++;
    end
    return i;
  endfunction

  function automatic void check_log_entry(logic [63:0] entry);
    int lane;
    int i;
    lane = int'(entry[45:44]);
    i = log_next[lane];
    if (unknown(entry)) begin
      fail("log entry read has unknown bits");
    end else if (i >= log_count) begin
      fail($sformatf("log entry %016x of lane %0d with no expected record left", entry, lane));
    end else if (log_mem[i] != entry) begin
      fail($sformatf("log entry %016x of lane %0d, expected %016x from log.hex record %0d",
                     entry, lane, log_mem[i], i));
    end else begin
      log_next[lane] = next_log_record(lane, i + 1);
    end
  endfunction

  function automatic void check_all_arrived();
    int i;
    for (int list = 0; list < 16; list++) begin
      i = vrd_next[list];
      while (i < vrd_count) begin
        if (!vrd_mem[i][40]) begin
          fail($sformatf("lane %0d never sent verdict %08x of vrd.hex record %0d", list / 4, vrd_mem[i][31:0], i));
          return;
        end
        i = next_record(list, i + 1);
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (log_next[lane] < log_count) begin
        fail($sformatf("log entry %016x of log.hex record %0d was never read", log_mem[log_next[lane]], log_next[lane]));
        return;
      end
    end
  endfunction

  // streams

  function automatic bit stream_busy(int port);
    return stream_state[port] == GAP || stream_state[port] == OFFER
           || (stream_state[port] == WAIT_GO && go_count > stream_section[port]);
  endfunction

  function automatic bit streams_busy();
    for (int port = 0; port < 4; port++) begin
      if (stream_busy(port)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void offer_beat(int port);
    logic [359:0] record;
    record = ing_record(port, stream_index[port]);
    ing_tdata[port] = record[255:0];
    ing_tuser[port] = record[336:256];
    ing_tlast[port] = record[337];
    ing_tvalid[port] = 1'b1;
    stream_state[port] = OFFER;
  endfunction

  function automatic void load_next(int port);
    logic [359:0] record;
    forever begin
      record = ing_record(port, stream_index[port]);
      if (record[359:356] == 4'd0) begin
        if (record[355:340] == 16'd0) begin
          offer_beat(port);
        end else begin
          ing_tvalid[port] = 1'b0;
          stream_gap[port] = int'(record[355:340]);
          stream_state[port] = GAP;
        end
        return;
      end
      ing_tvalid[port] = 1'b0;
      if (record[359:356] != 4'd1) begin
        stream_state[port] = ENDED;
        return;
      end
      stream_index[port]++;
      stream_state[port] = WAIT_GO;
      if (go_count <= stream_section[port]) begin
        return;
      end
      stream_section[port]++;
    end
  endfunction

  function automatic void drop_section(int port);
    logic [359:0] record;
    if (stream_state[port] != GAP && stream_state[port] != OFFER) begin
      return;
    end
    ing_tvalid[port] = 1'b0;
    record = ing_record(port, stream_index[port]);
    while (record[359:356] == 4'd0) begin
      stream_index[port]++;
      record = ing_record(port, stream_index[port]);
    end
    if (record[359:356] == 4'd1) begin
      stream_index[port]++;
      stream_state[port] = WAIT_GO;
    end else begin
      stream_state[port] = ENDED;
    end
  endfunction

  function automatic void step_stream(int port);
    case (stream_state[port])
      OFFER: begin
        if (take[port]) begin
          stream_index[port]++;
          load_next(port);
        end
      end
      GAP: begin
        if (stream_gap[port] > 1) begin
          stream_gap[port]--;
        end else begin
          offer_beat(port);
        end
      end
      WAIT_GO: begin
        if (go_count > stream_section[port]) begin
          stream_section[port]++;
          load_next(port);
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Outputs are sampled at the falling edge. Inputs change a quarter period
  // after the rising edge, so that no flop of a zero-delay netlist, behind a
  // clock gate or not, can see the new value at the edge itself.

  function automatic void restart_epoch();
    heads_accepted = 0;
    verdicts_received = 0;
    first_beat = 4'hF;
    for (int port = 0; port < 4; port++) begin
      port_sequence[port] = 0;
    end
    for (int i = 0; i < 4096; i++) begin
      if (accept_valid[i]) begin
        lost_heads++;
        lost_bytes += accept_length[i];
      end
      accept_valid[i] = 0;
    end
  endfunction

  function automatic void clear_tally();
    for (int i = 0; i < 4096; i++) begin
      tally_frames[i] = 0;
      tally_bytes[i] = 0;
    end
    lost_heads = 0;
    lost_bytes = 0;
  endfunction

  function automatic void sample_ingress();
    int slot;
    for (int port = 0; port < 4; port++) begin
      take[port] = ing_tvalid[port] && ing_tready[port];
      if (take[port]) begin
        if (first_beat[port]) begin
          slot = port * 1024 + port_sequence[port];
          heads_accepted++;
          accept_cycle[slot] = core_cycle;
          accept_valid[slot] = 1;
          accept_length[slot] = int'(ing_tuser[port][48:35]);
          if (predict_armed && !predict_seen) begin
            predict_seen = 1;
            predict_slot = slot;
            predict_accept = core_cycle;
          end
          port_sequence[port] = (port_sequence[port] + 1) % 1024;
          if (measure_left > 0) begin
            measure_count++;
          end
        end
        first_beat[port] = ing_tlast[port];
      end
    end
  endfunction

  function automatic void sample_verdicts();
    logic [3:0] nibble;
    logic [31:0] verdict;
    int slot;

    // slot keep and valid
    for (int lane = 0; lane < 4; lane++) begin
      nibble = vrd_tkeep[4*lane +: 4];
      if (nibble != 4'h0 && nibble != 4'hF) begin
        fail($sformatf("vrd_tkeep %04x splits slot %0d", vrd_tkeep, lane));
      end
    end
    if (vrd_tvalid != (vrd_tkeep != 16'h0)) begin
      fail($sformatf("vrd_tvalid %0d with vrd_tkeep %04x", vrd_tvalid, vrd_tkeep));
    end

    // held beat
    if (vrd_waiting && core_rst_n) begin
      if (!vrd_tvalid) begin
        fail("vrd_tvalid fell before vrd_tready");
      end else if (vrd_tdata != vrd_last_data || vrd_tkeep != vrd_last_keep) begin
        fail($sformatf("verdict beat changed while waiting for vrd_tready: %032x/%04x to %032x/%04x",
                       vrd_last_data, vrd_last_keep, vrd_tdata, vrd_tkeep));
      end
    end
    vrd_waiting = vrd_tvalid && !vrd_tready;
    vrd_last_data = vrd_tdata;
    vrd_last_keep = vrd_tkeep;

    // transfer
    if (vrd_tvalid && vrd_tready) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (vrd_tkeep[4*lane]) begin
          verdict = vrd_tdata[32*lane +: 32];
          if (unknown(verdict)) begin
            fail($sformatf("slot %0d of a verdict beat is unknown", lane));
          end
          check_verdict(lane, verdict);
          verdicts_received++;
          slot = int'(verdict[8:7]) * 1024 + int'(verdict[18:9]);
          if (verdict[31]) begin
            tally_frames[lane * 1024 + int'(verdict[30:21])]++;
            tally_bytes[lane * 1024 + int'(verdict[30:21])] += accept_length[slot];
          end
          if (predict_seen && slot == predict_slot && predict_verdict < 0) begin
            predict_verdict = core_cycle;
          end
          if (timed_armed && !timed_seen) begin
            timed_seen = 1;
            timed_cycle = core_cycle;
            timed_lane = lane;
            timed_follow = 0;
          end else if (timed_armed && lane == timed_lane && timed_follow < 2) begin
            timed_follow++;
            if (core_cycle != timed_cycle + 2 * timed_follow) begin
              fail($sformatf("lane %0d sent a verdict at cycle %0d, expected at %0d after the one at %0d that timed a core reset",
                             lane, core_cycle, timed_cycle + 2 * timed_follow, timed_cycle));
            end
          end
          if (verdicts_received > heads_accepted) begin
            fail($sformatf("%0d verdicts for %0d heads accepted since the last core reset",
                           verdicts_received, heads_accepted));
          end
          if (accept_valid[slot]) begin
            accept_valid[slot] = 0;
            latency_last = core_cycle - accept_cycle[slot];
            if (latency_last > latency_max) begin
              latency_max = latency_last;
            end
          end
        end
      end
      if (beat_armed && (!beat_last || (verdicts_received >= heads_accepted && !streams_busy()))) begin
        beat_seen = 1;
      end
    end
  endfunction

  function automatic void sample_core();
    core_cycle++;
    if (core_cycle > run_limit) begin
      fail($sformatf("watchdog: the run passed %0d core cycles", run_limit));
    end
    if (op_active && core_cycle - op_start > op_allow) begin
      if (op_record < 0) begin
        fail($sformatf("watchdog: the power-on reset took over %0d core cycles", op_allow));
      end else begin
        fail($sformatf("watchdog: op %02x of ahb.hex record %0d took over %0d core cycles (%0d heads accepted, %0d verdicts)",
                       op_code, op_record, op_allow, heads_accepted, verdicts_received));
      end
    end

    // reset state
    if (!core_rst_n) begin
      if (core_low == 0) begin
        reset_seen = 1;
      end
      core_low++;
      take = 4'h0;
      if (core_low >= CORE_SETTLE) begin
        core_armed = 1;
        if (ing_tready != 4'h0) begin
          fail($sformatf("ingress tready %04b during a core reset", ing_tready));
        end
        if (vrd_tvalid) begin
          fail("vrd_tvalid high during a core reset");
        end
      end
    end else begin
      if (core_low > 0) begin
        restart_epoch();
      end
      core_low = 0;
      sample_ingress();
    end
    if (measure_left > 0) begin
      measure_left--;
    end

    if (core_armed) begin
      if (unknown({ing_tready, vrd_tvalid, vrd_tkeep})) begin
        fail("unknown value on ingress tready, vrd_tvalid or vrd_tkeep");
      end
      sample_verdicts();
    end
  endfunction

  function automatic void drive_core();
    for (int port = 0; port < 4; port++) begin
      if (reset_seen) begin
        drop_section(port);
      end else begin
        step_stream(port);
      end
    end
    reset_seen = 0;

    case (ready_mode)
      1: begin
        if (ready_low_left > 0) begin
          vrd_tready = 1'b0;
          ready_low_left--;
        end else begin
          vrd_tready = 1'b1;
        end
      end
      2: vrd_tready = $urandom_range(255) < ready_chance;
      default: vrd_tready = 1'b1;
    endcase
  endfunction

  always @(negedge core_clk) begin
    if (!finished) begin
      sample_core();
    end
  end

  always @(posedge core_clk) begin
    #(core_drive);
    if (!finished) begin
      drive_core();
    end
  end

  // hclk domain checks

  always @(negedge hclk) begin
    if (!finished) begin
      if (!hresetn) begin
        hclk_low++;
      end else begin
        hclk_low = 0;
      end
      if (!core_rst_n) begin
        core_low_hclk++;
      end else begin
        core_low_hclk = 0;
      end

      // reset state
      if (hclk_low >= HCLK_SETTLE) begin
        hclk_armed = 1;
        ahb_after_abort = 0;
        if (!ahb_hreadyout || ahb_hresp) begin
          fail($sformatf("hreadyout %0d, hresp %0d during an hclk reset", ahb_hreadyout, ahb_hresp));
        end
        if (irq) begin
          fail("irq high during an hclk reset");
        end
      end
      if (core_low_hclk >= IRQ_SETTLE && irq) begin
        fail("irq high during a core reset");
      end

      // idle bus gets OKAY with no wait state
      if (hclk_armed) begin
        if (unknown({ahb_hreadyout, ahb_hresp, irq})) begin
          fail("unknown value on hreadyout, hresp or irq");
        end
        if (!ahb_data_phase && !ahb_after_abort && (!ahb_hreadyout || ahb_hresp)) begin
          fail($sformatf("hreadyout %0d, hresp %0d with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
        end
      end
    end
  end

  // AHB wait states

  function automatic int access_class(bit write, logic [15:0] address, logic [2:0] size,
                                      logic [31:0] wdata, bit error);
    bit word;
    bit core;
    word = size == 3'd2 && address[1:0] == 2'd0;
    core = word && (address[15:4] == 12'h001 || address == 16'h0020 || address == 16'h0024
                    || address == 16'h0028 || address == 16'h0030 || address[15:5] == 11'h002
                    || address[15:4] == 12'h010);
    if (!core) begin
      return error ? REFUSED : HCLK_REGISTER;
    end
    if (address == 16'h0030 && write) begin
      if (error) begin
        return core_rst_n && (wdata[30:28] == 3'd7 || wdata[31:28] == 4'hE) ? COMMAND_ERROR : REFUSED;
      end
      case (wdata[30:28])
        3'd2, 3'd3: return wdata[31] ? PROFILE_WRITE : PROFILE_READ;
        3'd5: return wdata[31] ? COUNTER_WRITE : COUNTER_READ;
        3'd6: return LOG_READ;
        default: return wdata[31] ? RULE_OR_BUCKET_WRITE : RULE_OR_BUCKET_READ;
      endcase
    end
    if (error) begin
      return REFUSED;
    end
    return address[15:8] == 8'h01 ? STA_REGISTER : TOP_REGISTER;
  endfunction

  function automatic string access_name(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string class_name(int kind);
    case (kind)
      HCLK_REGISTER: return "hclk register";
      REFUSED: return "refused access";
      TOP_REGISTER: return "top register";
      STA_REGISTER: return "STA register";
      LOG_READ: return "log read command";
      COUNTER_READ: return "counter read command";
      COUNTER_WRITE: return "counter write command";
      RULE_OR_BUCKET_READ: return "rule or bucket read command";
      RULE_OR_BUCKET_WRITE: return "rule or bucket write command";
      PROFILE_READ: return "profile read command";
      PROFILE_WRITE: return "profile write command";
      default: return "refused command";
    endcase
  endfunction

  // Bounds of the specification (AHB-Lite slave), apart for an access that
  // starts two or more idle cycles after the last one and for one that
  // follows it with no idle cycle, as the second of a pipelined pair does.
  // The core side answers in 4 core cycles for a register of the top and a
  // refused command, 12 or 13 for STA's registers, 15 for a log read (13
  // when the log is empty), 21 or 22 for a counter read and one more for a
  // write, 33 or 34 for a rule or bucket read and one less for a write, and
  // 37 or 38 for a profile read and one less for a write.
  function automatic void wait_bounds(int kind, bit pipelined, output int low, output int high);
    if (pipelined) begin
      case (kind)
        HCLK_REGISTER: begin low = 0; high = 0; end
        REFUSED: begin low = 1; high = 1; end
        TOP_REGISTER: begin low = 6; high = 7; end
        STA_REGISTER: begin low = 9; high = 10; end
        LOG_READ: begin low = 9; high = 11; end
        COUNTER_READ: begin low = 12; high = 13; end
        COUNTER_WRITE: begin low = 12; high = 14; end
        RULE_OR_BUCKET_READ: begin low = 16; high = 18; end
        RULE_OR_BUCKET_WRITE: begin low = 16; high = 17; end
        PROFILE_READ: begin low = 18; high = 19; end
        PROFILE_WRITE: begin low = 17; high = 19; end
        default: begin low = 7; high = 8; end
      endcase
    end else begin
      case (kind)
        HCLK_REGISTER: begin low = 0; high = 0; end
        REFUSED: begin low = 1; high = 1; end
        TOP_REGISTER: begin low = 5; high = 5; end
        STA_REGISTER: begin low = 8; high = 8; end
        LOG_READ: begin low = 8; high = 9; end
        COUNTER_READ: begin low = 11; high = 12; end
        COUNTER_WRITE: begin low = 11; high = 12; end
        RULE_OR_BUCKET_READ: begin low = 15; high = 16; end
        RULE_OR_BUCKET_WRITE: begin low = 15; high = 15; end
        PROFILE_READ: begin low = 17; high = 17; end
        PROFILE_WRITE: begin low = 16; high = 17; end
        default: begin low = 6; high = 6; end
      endcase
    end
  endfunction

  function automatic void check_waits(bit write, logic [15:0] address, logic [2:0] size,
                                      logic [31:0] wdata, bit error, bit pipelined);
    int kind;
    int low;
    int high;
    kind = access_class(write, address, size, wdata, error);
    if (waits_unchecked) begin
      return;
    end
    if (kind != HCLK_REGISTER && kind != REFUSED && waits_after_abandon) begin
      waits_after_abandon = 0;
      return;
    end
    wait_bounds(kind, pipelined, low, high);
    if (ahb_waits < low || ahb_waits > high) begin
      fail($sformatf("%s of %s at %04x took %0d wait states, outside %0d to %0d%s", access_name(write),
                     class_name(kind), address, ahb_waits, low, high, pipelined ? " without an idle cycle" : ""));
    end
    if (ahb_waits < waits_low[kind][pipelined]) begin
      waits_low[kind][pipelined] = ahb_waits;
    end
    if (ahb_waits > waits_high[kind][pipelined]) begin
      waits_high[kind][pipelined] = ahb_waits;
    end
  endfunction

  function automatic void report_waits();
    for (int kind = 0; kind < WAIT_CLASSES; kind++) begin
      if (waits_high[kind][0] >= 0) begin
        $display("wait states of %s: %0d to %0d", class_name(kind), waits_low[kind][0], waits_high[kind][0]);
      end
      if (waits_high[kind][1] >= 0) begin
        $display("wait states of %s without an idle cycle: %0d to %0d", class_name(kind),
                 waits_low[kind][1], waits_high[kind][1]);
      end
    end
  endfunction

  // The classes in the mask must have come within one of both ends of their
  // bound since the run began, bits 0 to 11 for accesses after idle cycles
  // and bits 12 to 23 for those without one.
  function automatic void check_reach(logic [23:0] mask, int record);
    int low;
    int high;
    for (int bit_index = 0; bit_index < 2 * WAIT_CLASSES; bit_index++) begin
      int kind;
      bit pipelined;
      kind = bit_index % WAIT_CLASSES;
      pipelined = bit_index >= WAIT_CLASSES;
      if (mask[bit_index]) begin
        wait_bounds(kind, pipelined, low, high);
        if (waits_high[kind][pipelined] < 0) begin
          fail($sformatf("no %s%s was timed before ahb.hex record %0d", class_name(kind),
                         pipelined ? " without an idle cycle" : "", record));
        end else if (waits_low[kind][pipelined] > low + 1 || waits_high[kind][pipelined] < high - 1) begin
          fail($sformatf("wait states of %s%s were %0d to %0d up to ahb.hex record %0d, short of %0d to %0d",
                         class_name(kind), pipelined ? " without an idle cycle" : "",
                         waits_low[kind][pipelined], waits_high[kind][pipelined], record, low, high));
        end
      end
    end
  endfunction

  // AHB-Lite master, single transfers

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'h0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  // Waits for the end of a data phase, the bus already driven for what follows
  task automatic data_phase(input bit write, input logic [15:0] address, output bit error,
                            output logic [31:0] rdata, output bit aborted);
    bit first_error;
    first_error = 0;
    ahb_waits = 0;
    forever begin
      @(negedge hclk);
      if (!hresetn) begin
        aborted = 1;
        break;
      end
      if (!ahb_hreadyout) begin
        ahb_waits++;
      end
      if (ahb_hreadyout) begin
        if (ahb_hresp && !first_error) begin
          fail($sformatf("ERROR response at %04x without its first cycle", address));
        end
        if (!ahb_hresp && first_error) begin
          fail($sformatf("ERROR response at %04x ended with OKAY in its second cycle", address));
        end
        error = ahb_hresp;
        rdata = ahb_hrdata;
        if (!write && !error && unknown(rdata)) begin
          fail($sformatf("read of %04x returned unknown bits", address));
        end
        break;
      end
      if (first_error) begin
        fail($sformatf("ERROR response at %04x is not two cycles", address));
      end
      first_error = ahb_hresp;
    end
  endtask

  task automatic address_phase(input bit write, input logic [15:0] address, input logic [2:0] size,
                               output bit aborted);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_address_sent = 1;
    forever begin
      @(negedge hclk);
      if (!hresetn) begin
        aborted = 1;
        break;
      end
      if (ahb_hready) begin
        break;
      end
    end
  endtask

  // Ends one hclk cycle after the edge that completes the data phase.
  // A fall of hresetn abandons the transfer.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output bit error, output logic [31:0] rdata,
                              output bit aborted);
    error = 0;
    rdata = 32'h0;
    aborted = 0;

    @(posedge hclk);
    #(hclk_drive);
    address_phase(write, address, size, aborted);

    @(posedge hclk);
    #(hclk_drive);
    bus_idle();
    ahb_hwdata = write ? wdata : 32'h0;
    if (aborted) begin
      ahb_after_abort = 1;
      return;
    end
    ahb_data_phase = 1;
    data_phase(write, address, error, rdata, aborted);

    @(posedge hclk);
    #(hclk_drive);
    ahb_data_phase = 0;
    if (aborted) begin
      ahb_after_abort = 1;
    end else begin
      check_waits(write, address, size, wdata, error, 1'b0);
    end
  endtask

  // Two transfers, the second address phase held on the bus through the
  // first data phase, as a pipelined master does. The second is held to the
  // bounds without an idle cycle when the first crossed to the core domain.
  task automatic ahb_pair(input bit write [2], input logic [15:0] address [2], input logic [2:0] size [2],
                          input logic [31:0] wdata [2], output bit error [2], output logic [31:0] rdata [2]);
    bit aborted;
    int first_kind;
    aborted = 0;
    first_kind = HCLK_REGISTER;
    @(posedge hclk);
    #(hclk_drive);
    address_phase(write[0], address[0], size[0], aborted);
    for (int transfer = 0; transfer < 2; transfer++) begin
      error[transfer] = 0;
      rdata[transfer] = 32'h0;
      @(posedge hclk);
      #(hclk_drive);
      if (transfer == 0) begin
        ahb_haddr = address[1];
        ahb_hwrite = write[1];
        ahb_hsize = size[1];
      end else begin
        bus_idle();
      end
      ahb_hwdata = write[transfer] ? wdata[transfer] : 32'h0;
      ahb_data_phase = 1;
      if (!aborted) begin
        data_phase(write[transfer], address[transfer], error[transfer], rdata[transfer], aborted);
      end
      if (aborted) begin
        fail($sformatf("pipelined %s of %04x cut short by an hclk reset", access_name(write[transfer]),
                       address[transfer]));
      end else begin
        check_waits(write[transfer], address[transfer], size[transfer], wdata[transfer], error[transfer],
                    transfer == 1 && first_kind != HCLK_REGISTER && first_kind != REFUSED);
      end
      first_kind = access_class(write[0], address[0], size[0], wdata[0], error[0]);
    end
    @(posedge hclk);
    #(hclk_drive);
    ahb_data_phase = 0;
  endtask

  function automatic string response_name(bit error, bit aborted);
    if (aborted) begin
      return "no response";
    end
    if (error) begin
      return "ERROR";
    end
    return "OKAY";
  endfunction

  task automatic wait_core_ready();
    bit error;
    bit aborted;
    logic [31:0] rdata;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      ahb_transfer(0, 16'h0004, 3'd2, 32'h0, error, rdata, aborted);
      if (error || aborted) begin
        fail("BRIDGE_STATUS read did not end with OKAY");
      end
      if (!rdata[0]) begin
        return;
      end
    end
    fail($sformatf("BRIDGE_STATUS.core_reset still 1 after %0d reads", POLL_LIMIT));
  endtask

  // resets

  task automatic pulse_core_reset(int cycles);
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_hclk_reset(int cycles);
    @(posedge hclk);
    #(hclk_drive);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(hclk_drive);
    hresetn = 1'b1;
    repeat (HCLK_RELEASE) @(posedge hclk);
  endtask

  task automatic pulse_both_resets(int cycles);
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (HCLK_RELEASE) @(posedge hclk);
  endtask

  // A write with a reset pulled at a given hclk cycle of the transfer
  task automatic write_with_reset(bit core_domain, logic [15:0] address, logic [2:0] size,
                                  logic [31:0] data, logic [23:0] argument);
    bit error;
    bit aborted;
    logic [31:0] rdata;
    waits_unchecked = 1;
    ahb_address_sent = 0;
    fork
      ahb_transfer(1, address, size, data, error, rdata, aborted);
      begin
        wait (ahb_address_sent);
        repeat (int'(argument[7:0])) begin
          @(posedge hclk);
          #(hclk_drive);
        end
        if (core_domain) begin
          core_rst_n = 1'b0;
          repeat (int'(argument[23:8])) @(posedge core_clk);
          #(core_drive);
          core_rst_n = 1'b1;
        end else begin
          hresetn = 1'b0;
          repeat (int'(argument[23:8])) @(posedge hclk);
          #(hclk_drive);
          hresetn = 1'b1;
          repeat (HCLK_RELEASE) @(posedge hclk);
        end
      end
    join
    waits_unchecked = 0;
    waits_after_abandon = !core_domain;
  endtask

  // A write with the core reset, hresetn or both pulled in a given core
  // cycle of the transfer, for argument[21:8] core cycles
  task automatic write_with_resets(logic [15:0] address, logic [2:0] size, logic [31:0] data,
                                   logic [23:0] argument);
    bit error;
    bit aborted;
    logic [31:0] rdata;
    waits_unchecked = 1;
    ahb_address_sent = 0;
    fork
      ahb_transfer(1, address, size, data, error, rdata, aborted);
      begin
        wait (ahb_address_sent);
        repeat (int'(argument[7:0])) @(posedge core_clk);
        #(core_drive);
        core_rst_n = !argument[22];
        hresetn = !argument[23];
        repeat (int'(argument[21:8])) @(posedge core_clk);
        #(core_drive);
        core_rst_n = 1'b1;
        hresetn = 1'b1;
        repeat (HCLK_RELEASE) @(posedge hclk);
      end
    join
    waits_unchecked = 0;
    waits_after_abandon = argument[23] && !argument[22];
    if (argument[22]) begin
      wait_core_ready();
    end
  endtask

  // A reset of one domain, then a write of a core register argument[7:0]
  // hclk cycles after the release. The write is taken and must meet its
  // wait-state bound, or it is refused (ERROR while the core domain is still
  // seen in reset) or ignored (no wait state while the slave is still in
  // reset) and must have no effect. A read of the register after the reset
  // has ended tells which.
  task automatic write_after_reset(logic [15:0] address, logic [31:0] data, logic [23:0] argument,
                                   int record);
    bit error;
    bit aborted;
    bit taken;
    logic [31:0] rdata;
    if (argument[23]) begin
      @(posedge hclk);
      #(hclk_drive);
      hresetn = 1'b0;
      repeat (int'(argument[21:8])) @(posedge hclk);
      #(hclk_drive);
      hresetn = 1'b1;
    end else begin
      @(posedge core_clk);
      #(core_drive);
      core_rst_n = 1'b0;
      repeat (int'(argument[21:8])) @(posedge core_clk);
      #(core_drive);
      core_rst_n = 1'b1;
    end
    repeat (int'(argument[7:0])) @(posedge hclk);

    waits_unchecked = 1;
    ahb_transfer(1, address, 3'd2, data, error, rdata, aborted);
    waits_unchecked = 0;
    if (argument[23] && error) begin
      fail($sformatf("write of %04x (ahb.hex record %0d) after an hclk reset ended with ERROR", address, record));
    end
    taken = argument[23] ? ahb_waits != 0 : !error;
    if (taken) begin
      check_waits(1, address, 3'd2, data, 1'b0, 1'b0);
      sweep_taken++;
    end else begin
      sweep_refused++;
    end

    wait_core_ready();
    ahb_transfer(0, address, 3'd2, 32'h0, error, rdata, aborted);
    if (aborted || error) begin
      fail($sformatf("read of %04x (ahb.hex record %0d) ended with %s", address, record,
                     response_name(error, aborted)));
    end else if (taken && rdata != data) begin
      fail($sformatf("read of %04x (ahb.hex record %0d) returned %08x after a write of %08x that was taken",
                     address, record, rdata, data));
    end else if (!taken && rdata != 32'h0) begin
      fail($sformatf("read of %04x (ahb.hex record %0d) returned %08x after a write that was not taken",
                     address, record, rdata));
    end
  endtask

  // The pin falls a quarter period after the rising edge offset + 1 cycles
  // after the next verdict beat, so the first edge that samples it low comes
  // offset + 2 cycles after the beat. The verdict's lane must send its next
  // two verdicts two and four cycles after it, which shows that the heads
  // behind it ran at the lane's full rate.
  task automatic timed_core_reset(int offset, int cycles, int record);
    timed_seen = 0;
    timed_armed = 1;
    wait (timed_seen || finished);
    @(posedge core_clk);
    repeat (offset) @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b1;
    timed_armed = 0;
    if (timed_follow < 2) begin
      fail($sformatf("timed core reset of ahb.hex record %0d: lane %0d sent %0d of the two verdicts after the one at cycle %0d",
                     record, timed_lane, timed_follow, timed_cycle));
    end
  endtask

  // Edge F comes delay cycles after the cycle in which a head's verdict
  // leaves, or before it for a negative delay. That cycle is predicted from
  // the head's acceptance and the latency of the head before it, which must
  // have left its verdict before the head is taken, an even number of cycles
  // before it, and the verdict must leave in that cycle.
  task automatic predicted_core_reset(int delay, int cycles, int record);
    int expected;
    beat_seen = 0;
    beat_last = 0;
    beat_armed = 1;
    wait (beat_seen || finished);
    beat_armed = 0;
    if (latency_last + delay < 1) begin
      fail($sformatf("predicted core reset of ahb.hex record %0d: a latency of %0d leaves no time for edge F %0d cycles from the verdict",
                     record, latency_last, delay));
    end
    predict_verdict = -1;
    predict_seen = 0;
    predict_armed = 1;
    wait (predict_seen || finished);
    expected = predict_accept + latency_last;
    repeat (latency_last + delay - 1) @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b1;
    predict_armed = 0;
    if (predict_verdict != expected) begin
      fail($sformatf("predicted core reset of ahb.hex record %0d: the verdict of the head taken at cycle %0d left at cycle %0d, expected at %0d with edge F %0d cycles later",
                     record, predict_accept, predict_verdict, expected, delay));
    end
  endtask

  // The pin falls at the sample of a verdict beat that leaves, so edge F is
  // the next edge (delay 1), or it falls delay - 1 cycles later. With last
  // set, the beat is the one after which every head taken has its verdict.
  task automatic beat_core_reset(bit last, int delay, int cycles);
    beat_seen = 0;
    beat_last = last;
    beat_armed = 1;
    wait (beat_seen || finished);
    beat_armed = 0;
    if (delay > 1) begin
      repeat (delay - 1) @(posedge core_clk);
      #(core_drive);
    end
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b1;
  endtask

  // A counter read through TBL_CMD, held to the verdicts of one rule that
  // left since the last clear. Heads that a core reset cut off may or may not
  // have counted, so they widen the bound.
  task automatic check_tally(int rule, logic [15:0] address, logic [31:0] command, int record);
    bit error;
    bit aborted;
    logic [31:0] low;
    logic [31:0] high;
    longint frames;
    longint bytes;
    ahb_transfer(1, address, 3'd2, command, error, low, aborted);
    if (aborted || error) begin
      fail($sformatf("counter read command %08x (ahb.hex record %0d) ended with %s", command, record,
                     response_name(error, aborted)));
    end
    ahb_transfer(0, STAGING_ADDRESS, 3'd2, 32'h0, error, low, aborted);
    ahb_transfer(0, STAGING_ADDRESS + 16'd4, 3'd2, 32'h0, error, high, aborted);
    frames = longint'(high[31:8]);
    bytes = longint'({high[7:0], low});
    $display("counter %0d: %0d frames, %0d bytes; verdicts that left %0d, %0d bytes; heads without a verdict %0d, %0d bytes",
             command[10:0], frames, bytes, tally_frames[rule], tally_bytes[rule], lost_heads, lost_bytes);
    if (frames < tally_frames[rule] || frames > tally_frames[rule] + lost_heads
        || bytes < tally_bytes[rule] || bytes > tally_bytes[rule] + lost_bytes) begin
      miss($sformatf("counter %0d (ahb.hex record %0d) holds %0d frames and %0d bytes, outside %0d to %0d frames and %0d to %0d bytes",
                     command[10:0], record, frames, bytes, tally_frames[rule], tally_frames[rule] + lost_heads,
                     tally_bytes[rule], tally_bytes[rule] + lost_bytes));
    end
  endtask

  task automatic wait_quiet();
    forever begin
      @(posedge core_clk);
      if (!streams_busy() && verdicts_received >= heads_accepted) begin
        return;
      end
    end
  endtask

  // script interpreter

  task automatic run_script();
    logic [127:0] record;
    logic [7:0] op;
    logic [23:0] argument;
    logic [15:0] address;
    logic [2:0] size;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] rdata;
    logic [31:0] entry_high;
    bit error;
    bit aborted;
    bit pair_write [2];
    logic [15:0] pair_address [2];
    logic [2:0] pair_size [2];
    logic [31:0] pair_wdata [2];
    bit pair_error [2];
    logic [31:0] pair_data [2];
    logic [127:0] pair_record [2];
    logic [7:0] pair_op;

    for (int pc = 0; pc < AHB_DEPTH; pc++) begin
      record = ahb_mem[pc];
      op = record[127:120];
      argument = record[119:96];
      address = record[79:64];
      size = record[83] ? record[82:80] : 3'd2;
      data = record[63:32];
      mask = record[31:0];

      // op watchdog
      op_record = pc;
      op_code = int'(op);
      op_start = core_cycle;
      op_allow = OP_LIMIT + ready_low_left;
      case (op)
        8'h05, 8'h09: op_allow += 3 * int'(argument);
        8'h07, 8'h08, 8'h0B, 8'h10, 8'h11: op_allow += int'(argument);
        8'h0C: op_allow += 1000;
        8'h0D: op_allow += 3 * (int'(argument[7:0]) + int'(argument[23:8]));
        8'h0E: op_allow += 3 * int'(argument[7:0]) + int'(argument[23:8]);
        8'h15: op_allow += int'(argument[7:0]) + int'(argument[21:8]);
        8'h16: op_allow += 3 * (int'(argument[7:0]) + int'(argument[21:8]));
        8'h18: op_allow += int'(argument[7:0]) + int'(argument[21:8]);
        8'h1B, 8'h1C: op_allow += int'(argument[7:0]) + int'(argument[21:8]);
        8'h1E: op_allow += int'(argument[15:0]);
        default: begin
        end
      endcase
      op_active = 1;

      case (op)
        8'h00: begin
          wait_quiet();
          repeat (END_QUIET) @(posedge core_clk);
          op_active = 0;
          check_all_arrived();
          if (misses > 0) begin
            fail($sformatf("%0d checks missed, the first: %s", misses, first_miss));
          end
          if (!finished) begin
            if (test_name == "workload") begin
              $display("FIGURE verdict_latency_cycles %0d", latency_max);
            end
            report_waits();
            $display("FIGURE cycles %0d", core_cycle);
            finished = 1;
            $display("BENCH PASS");
            $finish;
          end
          return;
        end
        8'h01, 8'h03: begin
          ahb_transfer(1, address, size, data, error, rdata, aborted);
          if (aborted || error != (op == 8'h03)) begin
            fail($sformatf("write of %08x to %04x (ahb.hex record %0d) ended with %s", data, address, pc,
                           response_name(error, aborted)));
          end
        end
        8'h02, 8'h04: begin
          ahb_transfer(0, address, size, 32'h0, error, rdata, aborted);
          if (aborted || error != (op == 8'h04)) begin
            fail($sformatf("read of %04x (ahb.hex record %0d) ended with %s", address, pc,
                           response_name(error, aborted)));
          end else if (op == 8'h02 && (rdata & mask) != (data & mask)) begin
            fail($sformatf("read of %04x (ahb.hex record %0d) returned %08x, expected %08x under mask %08x",
                           address, pc, rdata, data, mask));
          end
        end
        8'h05: repeat (int'(argument)) @(posedge hclk);
        8'h06: go_count++;
        8'h07: begin
          wait_quiet();
          repeat (int'(argument)) @(posedge core_clk);
        end
        8'h08: begin
          pulse_core_reset(int'(argument));
          wait_core_ready();
        end
        8'h09: pulse_hclk_reset(int'(argument));
        8'h0A: begin
          if (argument[23:16] > 8'd2) begin
            fail($sformatf("vrd_tready pattern %0d (ahb.hex record %0d) is not defined", argument[23:16], pc));
          end
          ready_mode = int'(argument[23:16]);
          ready_low_left = int'(argument[15:0]);
          ready_chance = int'(argument[7:0]);
        end
        8'h0B: repeat (int'(argument)) @(posedge core_clk);
        8'h0C: begin
          measure_count = 0;
          measure_left = 1000;
          wait (measure_left == 0);
          $display("FIGURE heads_per_kcycle %0d", measure_count);
        end
        8'h0D: write_with_reset(0, address, size, data, argument);
        8'h0E: write_with_reset(1, address, size, data, argument);
        8'h0F: begin
          @(negedge hclk);
          if (irq != argument[0]) begin
            fail($sformatf("irq is %0d, expected %0d (ahb.hex record %0d)", irq, argument[0], pc));
          end
        end
        8'h10: pulse_both_resets(int'(argument));
        8'h11: begin
          @(posedge core_clk);
          #(core_drive);
          core_rst_n = 1'b0;
          repeat (int'(argument)) @(posedge core_clk);
        end
        8'h12: begin
          @(posedge core_clk);
          #(core_drive);
          core_rst_n = 1'b1;
          wait_core_ready();
        end
        8'h13: begin
          ahb_transfer(1, address, size, data, error, rdata, aborted);
          if (aborted || error) begin
            fail($sformatf("log read command %08x (ahb.hex record %0d) ended with %s", data, pc,
                           response_name(error, aborted)));
          end
          ahb_transfer(0, argument[15:0], 3'd2, 32'h0, error, rdata, aborted);
          if (aborted || error) begin
            fail($sformatf("read of %04x (ahb.hex record %0d) ended with %s", argument[15:0], pc,
                           response_name(error, aborted)));
          end
          ahb_transfer(0, argument[15:0] + 16'd4, 3'd2, 32'h0, error, entry_high, aborted);
          if (aborted || error) begin
            fail($sformatf("read of %04x (ahb.hex record %0d) ended with %s", argument[15:0] + 16'd4, pc,
                           response_name(error, aborted)));
          end
          check_log_entry({entry_high, rdata});
        end
        8'h14: begin
          for (int transfer = 0; transfer < 2; transfer++) begin
            pair_write[transfer] = 0;
            pair_address[transfer] = address;
            pair_size[transfer] = 3'd2;
            pair_wdata[transfer] = 32'h0;
          end
          ahb_pair(pair_write, pair_address, pair_size, pair_wdata, pair_error, pair_data);
          for (int transfer = 0; transfer < 2; transfer++) begin
            if (pair_error[transfer]) begin
              fail($sformatf("pipelined read %0d of %04x (ahb.hex record %0d) ended with ERROR", transfer, address, pc));
            end else if ((pair_data[transfer] & mask) != (data & mask)) begin
              fail($sformatf("pipelined read %0d of %04x (ahb.hex record %0d) returned %08x, expected %08x under mask %08x",
                             transfer, address, pc, pair_data[transfer], data, mask));
            end
          end
        end
        8'h15: write_with_resets(address, size, data, argument);
        8'h16: write_after_reset(address, data, argument, pc);
        8'h17: begin
          if (sweep_taken == 0 || sweep_refused == 0) begin
            fail($sformatf("writes after a reset up to ahb.hex record %0d: %0d taken, %0d not taken; both must occur",
                           pc, sweep_taken, sweep_refused));
          end
          sweep_taken = 0;
          sweep_refused = 0;
        end
        8'h18: begin
          timed_core_reset(int'(argument[7:0]), int'(argument[21:8]), pc);
          wait_core_ready();
        end
        8'h19: begin
          for (int transfer = 0; transfer < 2; transfer++) begin
            pair_record[transfer] = ahb_mem[pc + 1 + transfer];
            if (pair_record[transfer][127:120] < 8'h01 || pair_record[transfer][127:120] > 8'h04) begin
              fail($sformatf("ahb.hex record %0d after the pair at record %0d has op %02x, not a single access",
                             pc + 1 + transfer, pc, pair_record[transfer][127:120]));
            end
            pair_write[transfer] = pair_record[transfer][127:120] == 8'h01 || pair_record[transfer][127:120] == 8'h03;
            pair_address[transfer] = pair_record[transfer][79:64];
            pair_size[transfer] = pair_record[transfer][83] ? pair_record[transfer][82:80] : 3'd2;
            pair_wdata[transfer] = pair_write[transfer] ? pair_record[transfer][63:32] : 32'h0;
          end
          if (!finished) begin
            ahb_pair(pair_write, pair_address, pair_size, pair_wdata, pair_error, pair_data);
          end
          for (int transfer = 0; transfer < 2; transfer++) begin
            pair_op = pair_record[transfer][127:120];
            if (pair_error[transfer] != (pair_op == 8'h03 || pair_op == 8'h04)) begin
              fail($sformatf("pipelined %s of %04x (ahb.hex record %0d) ended with %s", access_name(pair_write[transfer]),
                             pair_address[transfer], pc + 1 + transfer, response_name(pair_error[transfer], 0)));
            end else if (pair_op == 8'h02 && (pair_data[transfer] & pair_record[transfer][31:0])
                                        != (pair_record[transfer][63:32] & pair_record[transfer][31:0])) begin
              fail($sformatf("pipelined read of %04x (ahb.hex record %0d) returned %08x, expected %08x under mask %08x",
                             pair_address[transfer], pc + 1 + transfer, pair_data[transfer],
                             pair_record[transfer][63:32], pair_record[transfer][31:0]));
            end
          end
          pc += 2;
        end
        8'h1A: check_reach(argument, pc);
        8'h1B: begin
          predicted_core_reset(int'($signed(argument[7:0])), int'(argument[21:8]), pc);
          wait_core_ready();
        end
        8'h1C: begin
          beat_core_reset(argument[22], int'(argument[7:0]), int'(argument[21:8]));
          wait_core_ready();
        end
        8'h1D: begin
          if (argument[23]) begin
            clear_tally();
          end else begin
            check_tally(int'(argument[11:0]), address, data, pc);
          end
        end
        8'h1E: begin
          measure_count = 0;
          measure_left = int'(argument[15:0]);
          wait (measure_left == 0);
          $display("heads taken over %0d cycles: %0d, at least %0d", argument[15:0], measure_count, data);
          if (measure_count < data) begin
            miss($sformatf("%0d heads taken over %0d cycles (ahb.hex record %0d), at least %0d", measure_count,
                           argument[15:0], pc, data));
          end
        end
        default: begin
          fail($sformatf("ahb.hex record %0d is past the end of the script or has op %02x", pc, op));
        end
      endcase
      op_active = 0;
      if (finished) begin
        return;
      end
    end
  endtask

  // Both resets at their shortest, from whatever state the design starts in
  task automatic power_on();
    $display("test %s, core_clk %0.3f ns", test_name, core_period);
    clocks_on = 1;
    fork
      repeat (CORE_RESET_MIN) @(posedge core_clk);
      repeat (HCLK_RESET_MIN) @(posedge hclk);
    join
    @(posedge hclk);
    #(hclk_drive);
    hresetn = 1'b1;
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b1;
    repeat (HCLK_RELEASE) @(posedge hclk);
    op_active = 1;
    op_start = core_cycle;
    op_allow = OP_LIMIT;
    op_record = -1;
    wait_core_ready();
    op_active = 0;
  endtask

  // clocks

  initial begin
    core_clk = 1'b0;
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    hclk = 1'b0;
    wait (clocks_on);
    #0.917;
    forever begin
      #1.667;
      hclk = 1'b1;
      #1.666;
      hclk = 1'b0;
    end
  end

  // main

  initial begin
    finished = 0;
    clocks_on = 0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int port = 0; port < 4; port++) begin
      ing_tdata[port] = '0;
      ing_tuser[port] = '0;
      stream_state[port] = WAIT_GO;
      stream_index[port] = 0;
      stream_gap[port] = 0;
      stream_section[port] = 0;
    end
    ing_tvalid = 4'h0;
    ing_tlast = 4'h0;
    vrd_tready = 1'b1;
    ahb_hwdata = 32'h0;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    bus_idle();

    core_cycle = 0;
    core_low = 0;
    core_low_hclk = 0;
    hclk_low = 0;
    core_armed = 0;
    hclk_armed = 0;
    reset_seen = 0;
    go_count = 0;
    take = 4'h0;
    latency_max = 0;
    vrd_waiting = 0;
    vrd_last_data = '0;
    vrd_last_keep = '0;
    ready_mode = 0;
    ready_low_left = 0;
    ready_chance = 0;
    measure_left = 0;
    measure_count = 0;
    ahb_data_phase = 0;
    ahb_after_abort = 0;
    ahb_address_sent = 0;
    ahb_waits = 0;
    waits_unchecked = 0;
    waits_after_abandon = 0;
    for (int kind = 0; kind < WAIT_CLASSES; kind++) begin
      for (int pipelined = 0; pipelined < 2; pipelined++) begin
        waits_low[kind][pipelined] = 1000;
        waits_high[kind][pipelined] = -1;
      end
    end
    timed_armed = 0;
    timed_seen = 0;
    timed_cycle = 0;
    timed_lane = 0;
    timed_follow = 0;
    predict_armed = 0;
    predict_seen = 0;
    predict_slot = 0;
    predict_accept = 0;
    predict_verdict = 0;
    beat_armed = 0;
    beat_last = 0;
    beat_seen = 0;
    misses = 0;
    first_miss = "";
    latency_last = 0;
    sweep_taken = 0;
    sweep_refused = 0;
    op_active = 0;
    op_record = 0;
    op_code = 0;
    op_start = 0;
    op_allow = 0;
    restart_epoch();
    clear_tally();

    // settings
    test_name = "";
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    case_dir = "tests/cases";
    void'($value$plusargs("cases=%s", case_dir));
    core_period = 1.176;
    void'($value$plusargs("period_ns=%f", core_period));
    core_drive = core_period / 4.0;
    hclk_drive = 0.833;
    run_limit = RUN_LIMIT;
    void'($value$plusargs("max_cycles=%d", run_limit));
    if (!finished) begin
      load_cases();
    end
    if (!finished) begin
      power_on();
      run_script();
    end
  end

endmodule
