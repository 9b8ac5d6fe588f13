// Filter lane. Each head is looked up in the 4-way rule table, its selected
// payload bytes are compared with the rule's profile, and the rule's token
// bucket and period window are checked, giving one verdict record, one stats
// update and maybe one event from the S6 register. The pipeline never stalls.
// Heads come at least two cycles apart with beat 1 at an even edge, so each
// stage register holds its slot for two cycles, bucket reads fall on even edges
// and write-backs on odd ones, and bypasses cover the two slots ahead.
module flt_lane
  import ifw_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out,
  input  logic [1:0] lane_id,
  input  logic in_valid,
  input  logic in_refresh,
  input  logic [255:0] in_data,
  input  logic [5:0] in_bus,
  input  logic [28:0] in_id,
  input  logic [13:0] in_len,
  input  logic [31:0] in_ts,
  input  logic [1:0] in_port,
  input  logic [9:0] in_seq,
  input  logic in_malformed,
  input  logic [31:0] now,
  input  logic [1:0] default_verdict,
  input  logic cfg_valid,
  input  logic cfg_cmd,
  input  logic [31:0] cfg_data,
  output logic vrd_valid,
  output logic [31:0] vrd_data,
  output logic upd_valid,
  output logic [10:0] upd_counter,
  output logic [13:0] upd_len,
  output logic evt_valid,
  output logic [61:0] evt_data,
  output logic rdb_valid,
  output logic [31:0] rdb_data
);

  localparam int IndexBits = 6 * SEL_BYTES;
  localparam int ByteBits = 8 * SEL_BYTES;

  // reset, phase and stage valids
  logic reset_q;
  logic phase;
  logic s0_valid;
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  logic s5_valid;
  logic s6_valid;
  logic drained;
  logic [8:0] refresh_ptr;
  logic [31:0] now_q;
  logic [1:0] default_q;
  logic [1:0] lane_q;

  // S0, input register
  logic s0_clk;
  logic s0_refresh;
  logic s0_malformed;
  logic [5:0] s0_bus;
  logic [28:0] s0_id;
  logic [13:0] s0_len;
  logic [31:0] s0_ts;
  logic [1:0] s0_port;
  logic [9:0] s0_seq;
  logic [255:0] s0_beat1;
  logic s0_lookup;

  // S1, hash and beat 2
  logic s1_clk;
  logic [255:0] s1_beat2;
  logic [34:0] key;
  logic [7:0] set_index;

  // S2, rule select
  logic rule_hit;
  logic [1:0] rule_way;
  logic [35:0] rule_fields;
  logic lookup;
  logic head_hit;
  logic refresh_slot;
  logic [8:0] next_bucket;
  logic bucket_read;
  logic s2_clk;
  logic s2_payload_clk;
  logic s2_refresh;
  logic s2_malformed;
  logic s2_hit;
  logic [1:0] s2_way;
  logic [7:0] s2_set;
  logic s2_bucket_valid;
  logic [8:0] s2_bucket;
  logic [10:0] s2_counter;
  logic [7:0] s2_actions;
  logic s2_log;
  logic s2_safety;
  logic [13:0] s2_len;
  logic [31:0] s2_stamp;
  logic [5:0] s2_bus;
  logic [22:0] s2_id;
  logic [1:0] s2_port;
  logic [9:0] s2_seq;
  logic [511:0] s2_payload;

  // S3, profile and bucket words
  logic near_match;
  logic far_match;
  logic [511:0] profile;
  logic [SEL_BYTES-1:0] keep;
  logic [27:0] stored_tokens;
  logic [17:0] capacity;
  logic [15:0] rate;
  logic [15:0] window_min;
  logic [15:0] window_max;
  logic enable;
  logic [31:0] last_before;
  logic seen_before;
  logic [31:0] diff;
  logic change;
  logic s3_clk;
  logic s3_bucket_clk;
  logic s3_profile_clk;
  logic s3_bucket_valid;
  logic [8:0] s3_bucket;
  logic s3_near_match;
  logic s3_change;
  logic [27:0] s3_tokens;
  logic [17:0] s3_capacity;
  logic [15:0] s3_rate;
  logic [15:0] s3_window_min;
  logic [15:0] s3_window_max;
  logic s3_enable;
  logic [31:0] s3_last_before;
  logic s3_seen_before;
  logic [31:0] s3_diff;
  logic [IndexBits-1:0] s3_index;
  logic [ByteBits-1:0] s3_mask;
  logic [ByteBits-1:0] s3_value;
  logic [SEL_BYTES-1:0] s3_keep;

  // S4, crossbar and refill product
  logic [ByteBits-1:0] selected;
  logic [35:0] product;
  logic short_elapsed;
  logic period_bad;
  logic limit_ok;
  logic [27:0] limit_less_length;
  logic [31:0] last_next;
  logic seen_next;
  logic stale;
  logic write;
  logic s4_clk;
  logic s4_bytes_clk;
  logic [ByteBits-1:0] s4_bytes;
  logic [35:0] s4_product;
  logic s4_short_elapsed;
  logic s4_period_bad;
  logic s4_limit_ok;
  logic [27:0] s4_limit_less_length;
  logic [31:0] s4_last;
  logic s4_seen;
  logic s4_stale;
  logic s4_write;
  logic s4_refresh;
  logic s4_malformed;
  logic s4_hit;
  logic [1:0] s4_way;
  logic [7:0] s4_set;
  logic [10:0] s4_counter;
  logic [7:0] s4_actions;
  logic s4_log;
  logic s4_safety;
  logic [13:0] s4_len;
  logic [17:0] s4_stamp;
  logic [5:0] s4_bus;
  logic [22:0] s4_id;
  logic [1:0] s4_port;
  logic [9:0] s4_seq;

  // S5, compare and token update
  logic payload_match;
  logic [27:0] tokens_next;
  logic rate_ok;
  logic s5_clk;
  logic [127:0] s5_entry;
  logic s5_bucket_valid;
  logic [8:0] s5_bucket;
  logic s5_write;
  logic s5_payload_match;
  logic s5_rate_ok;

  // S6, verdict
  logic [31:0] record;
  logic [10:0] update_counter;
  logic event_wanted;
  logic [61:0] event_data;
  logic head_out;
  logic s6_clk;
  logic write_back;

  // table path
  logic table_busy;
  logic table_access;
  logic table_write;
  logic [2:0] table_id;
  logic [8:0] table_index;
  logic [255:0] table_word;
  logic table_store;

  // SRAM pins
  logic rule_low_enable;
  logic rule_high_enable;
  logic [7:0] rule_address;
  logic [127:0] rule_low_data;
  logic [127:0] rule_high_data;
  logic select_enable;
  logic mask_enable;
  logic [5:0] profile_address;
  logic [255:0] select_data;
  logic [255:0] mask_data;
  logic bucket_even_enable;
  logic bucket_odd_enable;
  logic bucket_write;
  logic [7:0] bucket_address;
  logic [7:0] bucket_other_address;
  logic [127:0] bucket_write_data;
  logic [127:0] bucket_even_data;
  logic [127:0] bucket_odd_data;

  logic unused_inputs;

  // scan chains are stitched after placement
  assign scan_out = '0;
  assign unused_inputs = ^{test_mode, scan_in};

  // pin registers without enable
  always_ff @(posedge core_clk) begin
    reset_q <= rst_n;
    now_q <= now;
    default_q <= default_verdict;
    lane_q <= lane_id;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_q) begin
      phase <= 1'b0;
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      phase <= !phase;
      s0_valid <= in_valid;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  assign drained = !(s0_valid || s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid);

  // refresh visits walk the entries in turn
  always_ff @(posedge core_clk) begin
    if (!reset_q) begin
      refresh_ptr <= 9'd0;
    end else if (refresh_slot) begin
      refresh_ptr <= refresh_ptr + 9'd1;
    end
  end

  // S0: beat 1 and sideband, loaded at an even edge
  ifw_icg u_gate_s0 (
    .clk(core_clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_refresh <= in_refresh;
    s0_malformed <= in_malformed;
    s0_bus <= in_bus;
    s0_id <= in_id;
    s0_len <= in_len;
    s0_ts <= in_ts;
    s0_port <= in_port;
    s0_seq <= in_seq;
    s0_beat1 <= in_data;
  end

  assign s0_lookup = s0_valid && !s0_refresh && !s0_malformed;

  // S1: beat 2, set hash to the rule ways
  ifw_icg u_gate_s1 (
    .clk(core_clk),
    .enable(s0_lookup),
    .scan_en(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_beat2 <= in_data;
  end

  assign key = {s0_bus, s0_id};
  assign set_index = key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24] ^ {5'd0, key[34:32]};

  // S2: tag compare, profile and bucket index to their SRAMs
  flt_rule_match u_rule_match (
    .rule_low(rule_low_data),
    .rule_high(rule_high_data),
    .tag(key[34:8]),
    .hit(rule_hit),
    .way(rule_way),
    .fields(rule_fields)
  );

  assign lookup = s1_valid && !s0_refresh && !s0_malformed;
  assign head_hit = lookup && rule_hit;
  assign refresh_slot = s1_valid && s0_refresh;
  assign next_bucket = s0_refresh ? refresh_ptr : rule_fields[29:21];
  assign bucket_read = head_hit || refresh_slot;

  ifw_icg u_gate_s2 (
    .clk(core_clk),
    .enable(s1_valid),
    .scan_en(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_refresh <= s0_refresh;
    s2_malformed <= s0_malformed;
    s2_hit <= head_hit;
    s2_way <= rule_way;
    s2_set <= set_index;
    s2_bucket_valid <= bucket_read;
    s2_bucket <= next_bucket;
    s2_counter <= rule_fields[20:10];
    s2_actions <= rule_fields[9:2];
    s2_log <= rule_fields[1];
    s2_safety <= rule_fields[0];
    s2_len <= s0_len;
    s2_stamp <= s0_refresh ? now_q : s0_ts;
    s2_bus <= s0_bus;
    s2_id <= s0_id[22:0];
    s2_port <= s0_port;
    s2_seq <= s0_seq;
  end

  ifw_icg u_gate_s2_payload (
    .clk(core_clk),
    .enable(lookup),
    .scan_en(scan_en),
    .gated_clk(s2_payload_clk)
  );

  always_ff @(posedge s2_payload_clk) begin
    s2_payload <= {s1_beat2, s0_beat1};
  end

  // S3: same-bucket compare with the two slots ahead, which are in S5 and in
  // their write-back cycle now
  assign near_match = s4_valid && s3_bucket_valid && s2_bucket_valid && (s3_bucket == s2_bucket);
  assign far_match = s6_valid && s5_bucket_valid && s2_bucket_valid && (s5_bucket == s2_bucket);

  flt_bucket_resolve u_bucket_resolve (
    .even_word(bucket_even_data),
    .odd_word(bucket_odd_data),
    .odd_bank(s2_bucket[0]),
    .far_match(far_match),
    .far_entry(s5_entry),
    .near_match(near_match),
    .near_last(s4_last),
    .near_seen(s4_seen),
    .stamp(s2_stamp),
    .hit(s2_hit),
    .tokens(stored_tokens),
    .capacity(capacity),
    .rate(rate),
    .window_min(window_min),
    .window_max(window_max),
    .enable(enable),
    .last_before(last_before),
    .seen_before(seen_before),
    .diff(diff),
    .change(change)
  );

  // profile record and length clear per compare byte
  assign profile = {mask_data, select_data};

  always_comb begin
    for (int j = 0; j < SEL_BYTES; j++) begin
      keep[j] = (s2_len[13:6] != 8'd0) || (profile[6*j +: 6] < s2_len[5:0]);
    end
  end

  ifw_icg u_gate_s3 (
    .clk(core_clk),
    .enable(s2_valid),
    .scan_en(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_bucket_valid <= s2_bucket_valid;
    s3_bucket <= s2_bucket;
    s3_near_match <= near_match;
    s3_change <= change;
  end

  ifw_icg u_gate_s3_bucket (
    .clk(core_clk),
    .enable(s2_valid && s2_bucket_valid),
    .scan_en(scan_en),
    .gated_clk(s3_bucket_clk)
  );

  always_ff @(posedge s3_bucket_clk) begin
    s3_tokens <= stored_tokens;
    s3_capacity <= capacity;
    s3_rate <= rate;
    s3_window_min <= window_min;
    s3_window_max <= window_max;
    s3_enable <= enable;
    s3_last_before <= last_before;
    s3_seen_before <= seen_before;
    s3_diff <= diff;
  end

  ifw_icg u_gate_s3_profile (
    .clk(core_clk),
    .enable(s2_valid && s2_hit),
    .scan_en(scan_en),
    .gated_clk(s3_profile_clk)
  );

  always_ff @(posedge s3_profile_clk) begin
    s3_index <= profile[IndexBits-1:0];
    s3_mask <= profile[IndexBits +: ByteBits];
    s3_value <= profile[IndexBits+ByteBits +: ByteBits];
    s3_keep <= keep;
  end

  // S4: byte-select crossbar, refill product, period window, and the last
  // arrival and seen bit for the slot behind
  flt_byte_select u_byte_select (
    .payload(s2_payload),
    .index(s3_index),
    .keep(s3_keep),
    .bytes(selected)
  );

  flt_refill u_refill (
    .diff(s3_diff),
    .rate(s3_rate),
    .capacity(s3_capacity),
    .window_min(s3_window_min),
    .window_max(s3_window_max),
    .seen_before(s3_seen_before),
    .length(s2_len),
    .product(product),
    .short_elapsed(short_elapsed),
    .period_bad(period_bad),
    .limit_ok(limit_ok),
    .limit_less_length(limit_less_length)
  );

  flt_arrival_update u_arrival_update (
    .diff(s3_diff),
    .stamp(s2_stamp),
    .last_before(s3_last_before),
    .seen_before(s3_seen_before),
    .change(s3_change),
    .refresh(s2_refresh),
    .last_next(last_next),
    .seen_next(seen_next),
    .stale(stale),
    .write(write)
  );

  ifw_icg u_gate_s4 (
    .clk(core_clk),
    .enable(s3_valid),
    .scan_en(scan_en),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_product <= product;
    s4_short_elapsed <= short_elapsed;
    s4_period_bad <= period_bad;
    s4_limit_ok <= limit_ok;
    s4_limit_less_length <= limit_less_length;
    s4_last <= last_next;
    s4_seen <= seen_next;
    s4_stale <= stale;
    s4_write <= write;
    s4_refresh <= s2_refresh;
    s4_malformed <= s2_malformed;
    s4_hit <= s2_hit;
    s4_way <= s2_way;
    s4_set <= s2_set;
    s4_counter <= s2_counter;
    s4_actions <= s2_actions;
    s4_log <= s2_log;
    s4_safety <= s2_safety;
    s4_len <= s2_len;
    s4_stamp <= s2_stamp[17:0];
    s4_bus <= s2_bus;
    s4_id <= s2_id;
    s4_port <= s2_port;
    s4_seq <= s2_seq;
  end

  ifw_icg u_gate_s4_bytes (
    .clk(core_clk),
    .enable(s3_valid && s2_hit),
    .scan_en(scan_en),
    .gated_clk(s4_bytes_clk)
  );

  always_ff @(posedge s4_bytes_clk) begin
    s4_bytes <= selected;
  end

  // S5: masked compare and the token loop
  flt_payload_compare u_payload_compare (
    .bytes(s4_bytes),
    .mask(s3_mask),
    .value(s3_value),
    .match(payload_match)
  );

  flt_token_update u_token_update (
    .near_match(s3_near_match),
    .near_tokens(s5_entry[27:0]),
    .stored_tokens(s3_tokens),
    .product(s4_product),
    .short_elapsed(s4_short_elapsed),
    .capacity(s3_capacity),
    .length(s4_len),
    .limit_ok(s4_limit_ok),
    .limit_less_length(s4_limit_less_length),
    .change(s3_change),
    .stale(s4_stale),
    .payload_match(payload_match),
    .tokens_next(tokens_next),
    .rate_ok(rate_ok)
  );

  ifw_icg u_gate_s5 (
    .clk(core_clk),
    .enable(s4_valid),
    .scan_en(scan_en),
    .gated_clk(s5_clk)
  );

  // the S5 register is also the write-back word
  always_ff @(posedge s5_clk) begin
    s5_entry <= {s3_enable, s4_seen, s3_window_max, s3_window_min, s4_last, s3_rate, s3_capacity, tokens_next};
    s5_bucket_valid <= s3_bucket_valid;
    s5_bucket <= s3_bucket;
    s5_write <= s4_write;
    s5_payload_match <= payload_match;
    s5_rate_ok <= rate_ok;
  end

  // S6: verdict, stats update and event
  flt_verdict u_verdict (
    .lane(lane_q),
    .default_verdict(default_q),
    .malformed(s4_malformed),
    .hit(s4_hit),
    .set(s4_set),
    .way(s4_way),
    .actions(s4_actions),
    .log(s4_log),
    .safety(s4_safety),
    .counter(s4_counter),
    .enable(s5_entry[127]),
    .payload_match(s5_payload_match),
    .rate_ok(s5_rate_ok),
    .period_bad(s4_period_bad),
    .port(s4_port),
    .seq(s4_seq),
    .bus(s4_bus),
    .id(s4_id),
    .stamp(s4_stamp),
    .record(record),
    .update_counter(update_counter),
    .event_wanted(event_wanted),
    .event_data(event_data)
  );

  assign head_out = s5_valid && !s4_refresh;

  always_ff @(posedge core_clk) begin
    if (!reset_q) begin
      vrd_valid <= 1'b0;
      upd_valid <= 1'b0;
      evt_valid <= 1'b0;
    end else begin
      vrd_valid <= head_out;
      upd_valid <= head_out;
      evt_valid <= head_out && event_wanted;
    end
  end

  ifw_icg u_gate_s6 (
    .clk(core_clk),
    .enable(head_out),
    .scan_en(scan_en),
    .gated_clk(s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    vrd_data <= record;
    upd_counter <= update_counter;
    upd_len <= s4_len;
    evt_data <= event_data;
  end

  // table path
  flt_table_path u_table_path (
    .clk(core_clk),
    .reset_n(reset_q),
    .scan_en(scan_en),
    .phase(phase),
    .drained(drained),
    .cfg_valid(cfg_valid),
    .cfg_cmd(cfg_cmd),
    .cfg_data(cfg_data),
    .rule_low_data(rule_low_data),
    .rule_high_data(rule_high_data),
    .select_data(select_data),
    .mask_data(mask_data),
    .bucket_even_data(bucket_even_data),
    .bucket_odd_data(bucket_odd_data),
    .busy(table_busy),
    .access(table_access),
    .access_write(table_write),
    .access_table(table_id),
    .access_index(table_index),
    .word(table_word),
    .rdb_valid(rdb_valid),
    .rdb_data(rdb_data)
  );

  // write strobe only in the access cycle of a table write
  assign table_store = table_access && table_write;

  // rule ways, read at E1
  assign rule_low_enable = s0_lookup || (table_access && (table_id == TABLE_RULE_LOW));
  assign rule_high_enable = s0_lookup || (table_access && (table_id == TABLE_RULE_HIGH));
  assign rule_address = table_busy ? table_index[7:0] : set_index;

  ifw_sram_256x128 u_rule0 (
    .clk(core_clk),
    .enable(rule_low_enable),
    .write(table_store),
    .address(rule_address),
    .write_data(table_word[127:0]),
    .read_data(rule_low_data)
  );

  ifw_sram_256x128 u_rule1 (
    .clk(core_clk),
    .enable(rule_high_enable),
    .write(table_store),
    .address(rule_address),
    .write_data(table_word[127:0]),
    .read_data(rule_high_data)
  );

  // profile words, read at E2
  assign select_enable = head_hit || (table_access && (table_id == TABLE_SELECT));
  assign mask_enable = head_hit || (table_access && (table_id == TABLE_MASK));
  assign profile_address = s1_valid ? rule_fields[35:30] : table_index[5:0];

  ifw_sram_64x256 u_select (
    .clk(core_clk),
    .enable(select_enable),
    .write(table_store),
    .address(profile_address),
    .write_data(table_word),
    .read_data(select_data)
  );

  ifw_sram_64x256 u_mask (
    .clk(core_clk),
    .enable(mask_enable),
    .write(table_store),
    .address(profile_address),
    .write_data(table_word),
    .read_data(mask_data)
  );

  // bucket banks, read at E2 and written back at E7
  assign write_back = s6_valid && s5_write;
  assign bucket_other_address = table_busy ? table_index[8:1] : s5_bucket[8:1];
  assign bucket_address = s1_valid ? next_bucket[8:1] : bucket_other_address;
  assign bucket_even_enable = (bucket_read && !next_bucket[0]) || (write_back && !s5_bucket[0]) || (table_access && (table_id == TABLE_BUCKET) && !table_index[0]);
  assign bucket_odd_enable = (bucket_read && next_bucket[0]) || (write_back && s5_bucket[0]) || (table_access && (table_id == TABLE_BUCKET) && table_index[0]);
  assign bucket_write = table_store || write_back;
  assign bucket_write_data = table_busy ? table_word[127:0] : s5_entry;

  ifw_sram_256x128 u_bucket0 (
    .clk(core_clk),
    .enable(bucket_even_enable),
    .write(bucket_write),
    .address(bucket_address),
    .write_data(bucket_write_data),
    .read_data(bucket_even_data)
  );

  ifw_sram_256x128 u_bucket1 (
    .clk(core_clk),
    .enable(bucket_odd_enable),
    .write(bucket_write),
    .address(bucket_address),
    .write_data(bucket_write_data),
    .read_data(bucket_odd_data)
  );

  // The assertions start once the reset has been low at four edges in a
  // row. A gate-level run of the top starts its flops at random values, so
  // the reset that comes through the top's synchronizer and registers can
  // read low and then high again for up to three edges before the bench's
  // reset arrives, while the top's logic that drives this level is not yet
  // reset. Only the assertions read these flags, so synthesis removes them.
  logic assert_armed = 1'b0;
  logic [1:0] reset_run = 2'd0;
  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      reset_run <= 2'd0;
    end else if (reset_run != 2'd3) begin
      reset_run <= reset_run + 2'd1;
    end
    if (!reset_q && reset_run == 2'd3) begin
      assert_armed <= 1'b1;
    end
  end

  // beat 1 of a head or a refresh slot is loaded at an even edge only
  head_on_even_edge: assert property (@(posedge core_clk) disable iff (!reset_q || !assert_armed) !in_valid || phase);

  // the top holds the lane's grants while a table command is in progress
  no_head_during_table: assert property (@(posedge core_clk) disable iff (!reset_q || !assert_armed) !(table_busy && in_valid));

endmodule
