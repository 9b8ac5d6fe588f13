// Merge buffer of one counter bank.
// We compare up to two inbox updates a cycle with the waiting entries and add
// them one cycle later, into the entry of their counter or into a free one.
// Every even cycle we pick the waiting table access, or else the next entry in
// round-robin order. The picked entry takes no new update and leaves for the
// read-modify-write at the end of the next even cycle, so a ninth entry lets
// eight distinct counters keep merging while one of them is in service.
module sta_merge_buffer (
  input  logic clk,
  input  logic rst_n,
  input  logic clear_n,
  input  logic scan_en,
  input  logic even,
  input  logic [1:0] head_valid,
  input  logic [1:0][7:0] head_address,
  input  logic [1:0][13:0] head_length,
  output logic [1:0] accept_count,
  input  logic table_pending,
  output logic pick_valid,
  output logic pick_table,
  output logic [7:0] pick_address,
  output logic [5:0] pick_frames,
  output logic [19:0] pick_bytes
);

  // The assertions start once the reset has been low at four edges in a
  // row. A gate-level run of the top starts its flops at random values, so
  // the reset that comes through the top's synchronizer and registers can
  // read low and then high again for up to three edges before the bench's
  // reset arrives, while the top's logic that drives this level is not yet
  // reset. Only the assertions read these flags, so synthesis removes them.
  logic assert_armed = 1'b0;
  logic [1:0] reset_run = 2'd0;
  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_run <= 2'd0;
    end else if (reset_run != 2'd3) begin
      reset_run <= reset_run + 2'd1;
    end
    if (!rst_n && reset_run == 2'd3) begin
      assert_armed <= 1'b1;
    end
  end

  localparam int ENTRIES = 9;

  // An entry is picked at the latest in the tenth even cycle after it is
  // allocated (eight other entries and one table access can go first), and
  // until then it takes at most two updates a cycle, about 40 in all. Six
  // frame bits and 20 byte bits hold 63 updates of up to 16,383 bytes.
  localparam int FRAME_BITS = 6;
  localparam int BYTE_BITS = 20;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0][7:0] entry_address;
  logic [ENTRIES-1:0][FRAME_BITS-1:0] entry_frames;
  logic [ENTRIES-1:0][BYTE_BITS-1:0] entry_bytes;
  logic [ENTRIES-1:0] entry_allocated;

  logic [1:0] merge_valid;
  logic [1:0][ENTRIES-1:0] merge_target;
  logic [1:0] merge_allocate;
  logic [1:0][7:0] merge_address;
  logic merge_joined;
  logic [14:0] merge_first_length;
  logic [13:0] merge_second_length;

  logic pick_table_q;
  logic [ENTRIES-1:0] pick_entry;
  logic [3:0] pick_pointer;

  // compare with waiting entries and with allocations one cycle ahead
  logic [1:0][ENTRIES-1:0] entry_match;
  logic [1:0][1:0] pending_match;
  logic [1:0][ENTRIES-1:0] hit_target;
  logic [1:0] hit;

  for (genvar h = 0; h < 2; h++) begin : g_head
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign entry_match[h][e] = entry_valid[e] && !pick_entry[e] && entry_address[e] == head_address[h];
    end

    for (genvar s = 0; s < 2; s++) begin : g_slot
      assign pending_match[h][s] = merge_valid[s] && merge_allocate[s] && merge_address[s] == head_address[h];
    end

    assign hit_target[h] = entry_match[h] | ({ENTRIES{pending_match[h][0]}} & merge_target[0]) | ({ENTRIES{pending_match[h][1]}} & merge_target[1]);
    assign hit[h] = entry_match[h] != '0 || pending_match[h] != '0;
  end

  // free entries
  logic [ENTRIES-1:0] pending_allocation;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] other_free;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] second_free;

  assign pending_allocation = ({ENTRIES{merge_valid[0] && merge_allocate[0]}} & merge_target[0]) | ({ENTRIES{merge_valid[1] && merge_allocate[1]}} & merge_target[1]);
  assign free = ~entry_valid & ~pending_allocation;
  assign first_free = free & (~free + ENTRIES'(1));
  assign other_free = free & ~first_free;
  assign second_free = other_free & (~other_free + ENTRIES'(1));

  // accept in inbox order
  logic same_counter;
  logic joined;
  logic [1:0] accept;
  logic [1:0] allocate;
  logic [1:0][ENTRIES-1:0] target;
  logic [14:0] length_sum;

  assign same_counter = head_address[0] == head_address[1];

  assign accept[0] = head_valid[0] && (hit[0] || free != '0);
  assign allocate[0] = !hit[0];
  assign target[0] = hit[0] ? hit_target[0] : first_free;

  assign accept[1] = accept[0] && head_valid[1] && (hit[1] || same_counter || (allocate[0] ? other_free != '0 : free != '0));
  assign allocate[1] = !hit[1];
  assign target[1] = hit[1] ? hit_target[1] : (allocate[0] ? second_free : first_free);

  assign accept_count = 2'(accept[0]) + 2'(accept[1]);

  // two updates of one counter go together in the first slot
  assign joined = accept[1] && same_counter;
  assign length_sum = 15'(head_length[0]) + 15'(head_length[1]);

  // merge slots
  logic first_clock;
  logic second_clock;
  logic [ENTRIES-1:0] first_target;
  logic [ENTRIES-1:0] second_target;
  logic first_allocate;
  logic second_allocate;
  logic [7:0] first_address;
  logic [7:0] second_address;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      merge_valid <= '0;
    end else begin
      merge_valid <= {accept[1] && !same_counter, accept[0]};
    end
  end

  ifw_icg u_first_icg (
    .clk(clk),
    .enable(head_valid[0]),
    .scan_en(scan_en),
    .gated_clk(first_clock)
  );

  ifw_icg u_second_icg (
    .clk(clk),
    .enable(head_valid[1]),
    .scan_en(scan_en),
    .gated_clk(second_clock)
  );

  always_ff @(posedge first_clock) begin
    first_target <= target[0];
    first_allocate <= allocate[0];
    first_address <= head_address[0];
    merge_joined <= joined;
    merge_first_length <= joined ? length_sum : 15'(head_length[0]);
  end

  always_ff @(posedge second_clock) begin
    second_target <= target[1];
    second_allocate <= allocate[1];
    second_address <= head_address[1];
    merge_second_length <= head_length[1];
  end

  assign merge_target = {second_target, first_target};
  assign merge_allocate = {second_allocate, first_allocate};
  assign merge_address = {second_address, first_address};

  // one adder per slot, on the target's deltas or on zero for a new entry
  logic [1:0][FRAME_BITS-1:0] base_frames;
  logic [1:0][BYTE_BITS-1:0] base_bytes;
  logic [1:0][1:0] frame_increment;
  logic [1:0][FRAME_BITS:0] sum_frames;
  logic [1:0][BYTE_BITS-1:0] sum_bytes;

  assign frame_increment[0] = merge_joined ? 2'd2 : 2'd1;
  assign frame_increment[1] = 2'd1;
  assign sum_bytes[0] = base_bytes[0] + BYTE_BITS'(merge_first_length);
  assign sum_bytes[1] = base_bytes[1] + BYTE_BITS'(merge_second_length);

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [ENTRIES-1:0] source;
    logic [FRAME_BITS-1:0] frames;
    logic [BYTE_BITS-1:0] bytes;

    assign source = merge_target[s] & {ENTRIES{!merge_allocate[s]}};

    always_comb begin
      frames = '0;
      bytes = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        frames = frames | ({FRAME_BITS{source[e]}} & entry_frames[e]);
        bytes = bytes | ({BYTE_BITS{source[e]}} & entry_bytes[e]);
      end
    end

    assign base_frames[s] = frames;
    assign base_bytes[s] = bytes;
    assign sum_frames[s] = (FRAME_BITS + 1)'(base_frames[s]) + (FRAME_BITS + 1)'(frame_increment[s]);

    assert property (@(posedge clk) disable iff (!rst_n || !clear_n || !assert_armed) !(merge_valid[s] && sum_frames[s][FRAME_BITS]));
  end

  // entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic select_first;
    logic select_second;
    logic entry_clock;
    logic address_clock;
    logic [7:0] address_q;
    logic [FRAME_BITS-1:0] frames_q;
    logic [BYTE_BITS-1:0] bytes_q;

    assign select_first = merge_valid[0] && merge_target[0][e];
    assign select_second = merge_valid[1] && merge_target[1][e];
    assign entry_allocated[e] = (select_first && merge_allocate[0]) || (select_second && merge_allocate[1]);

    ifw_icg u_icg (
      .clk(clk),
      .enable(select_first || select_second),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    ifw_icg u_address_icg (
      .clk(clk),
      .enable(entry_allocated[e]),
      .scan_en(scan_en),
      .gated_clk(address_clock)
    );

    // the two slots never name one entry
    always_ff @(posedge entry_clock) begin
      frames_q <= ({FRAME_BITS{select_first}} & sum_frames[0][FRAME_BITS-1:0]) | ({FRAME_BITS{select_second}} & sum_frames[1][FRAME_BITS-1:0]);
      bytes_q <= ({BYTE_BITS{select_first}} & sum_bytes[0]) | ({BYTE_BITS{select_second}} & sum_bytes[1]);
    end

    always_ff @(posedge address_clock) begin
      address_q <= ({8{select_first}} & merge_address[0]) | ({8{select_second}} & merge_address[1]);
    end

    assign entry_address[e] = address_q;
    assign entry_frames[e] = frames_q;
    assign entry_bytes[e] = bytes_q;

    assert property (@(posedge clk) disable iff (!rst_n || !clear_n || !assert_armed) !(select_first && select_second));
  end

  // an entry is freed when it leaves
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~({ENTRIES{even}} & pick_entry)) | entry_allocated;
    end
  end

  // round-robin pick
  logic [ENTRIES-1:0] candidates;
  logic chosen_found;
  logic [3:0] chosen_index;

  assign candidates = entry_valid & ~pick_entry;

  // the pointer counts modulo ENTRIES
  always_comb begin
    logic [4:0] index;
    chosen_found = 1'b0;
    chosen_index = '0;
    for (int step = 0; step < ENTRIES; step++) begin
      index = 5'(pick_pointer) + 5'(step);
      if (index >= 5'(ENTRIES)) begin
        index = index - 5'(ENTRIES);
      end
      if (!chosen_found && candidates[index[3:0]]) begin
        chosen_found = 1'b1;
        chosen_index = index[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      pick_table_q <= 1'b0;
      pick_entry <= '0;
      pick_pointer <= '0;
    end else if (even) begin
      pick_table_q <= table_pending;
      if (table_pending || !chosen_found) begin
        pick_entry <= '0;
      end else begin
        pick_entry <= ENTRIES'(1) << chosen_index;
        pick_pointer <= (chosen_index == 4'(ENTRIES - 1)) ? 4'd0 : chosen_index + 4'd1;
      end
    end
  end

  // picked entry
  always_comb begin
    pick_address = '0;
    pick_frames = '0;
    pick_bytes = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_address = pick_address | ({8{pick_entry[e]}} & entry_address[e]);
      pick_frames = pick_frames | ({FRAME_BITS{pick_entry[e]}} & entry_frames[e]);
      pick_bytes = pick_bytes | ({BYTE_BITS{pick_entry[e]}} & entry_bytes[e]);
    end
  end

  assign pick_valid = pick_table_q || pick_entry != '0;
  assign pick_table = pick_table_q;

endmodule
