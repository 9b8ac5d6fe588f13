// Inbox of one counter bank: four places, two updates in and two out per cycle.
// The places shift towards place 0, so the two oldest updates always come from
// places 0 and 1 and the merge buffer compares them straight from flops. The
// number taken, which is known late in the cycle, only steers the shift.
module sta_bank_inbox (
  input  logic clk,
  input  logic rst_n,
  input  logic clear_n,
  input  logic scan_en,
  input  logic write_first,
  input  logic write_second,
  input  logic [1:0][7:0] write_address,
  input  logic [1:0][13:0] write_length,
  input  logic [1:0] read_count,
  output logic [1:0] head_valid,
  output logic [1:0][7:0] head_address,
  output logic [1:0][13:0] head_length,
  output logic [1:0] released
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

  localparam int DEPTH = 4;

  logic [2:0] count;
  logic [2:0] kept;
  logic [DEPTH-1:0][21:0] place_data;

  // new updates go in behind the places still held after this cycle's reads
  assign kept = count - 3'(read_count);

  for (genvar i = 0; i < DEPTH; i++) begin : g_place
    logic shift_one;
    logic shift_two;
    logic take_first;
    logic take_second;
    logic hold;
    logic place_clock;
    logic [21:0] data_q;
    logic [21:0] next_one;
    logic [21:0] next_two;

    assign shift_one = read_count == 2'd1 && 3'(i) < kept;
    assign shift_two = read_count == 2'd2 && 3'(i) < kept;
    assign take_first = write_first && 3'(i) == kept;
    assign take_second = write_second && 3'(i) == kept + 3'd1;

    if (i + 1 < DEPTH) begin : g_one
      assign next_one = place_data[i + 1];
    end else begin : g_no_one
      assign next_one = '0;
    end

    if (i + 2 < DEPTH) begin : g_two
      assign next_two = place_data[i + 2];
    end else begin : g_no_two
      assign next_two = '0;
    end

    assign hold = !(shift_one || shift_two || take_first || take_second);

    // The gate opens for any move in the inbox and the data path holds the
    // places that keep their update, so the late read count stays off the
    // gate's enable.
    ifw_icg u_icg (
      .clk(clk),
      .enable(read_count != 2'd0 || write_first),
      .scan_en(scan_en),
      .gated_clk(place_clock)
    );

    always_ff @(posedge place_clock) begin
      data_q <= ({22{hold}} & data_q) | ({22{shift_one}} & next_one) | ({22{shift_two}} & next_two) | ({22{take_first}} & {write_address[0], write_length[0]}) | ({22{take_second}} & {write_address[1], write_length[1]});
    end

    assign place_data[i] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      count <= '0;
      released <= '0;
    end else begin
      count <= kept + 3'(write_first) + 3'(write_second);
      released <= read_count;
    end
  end

  assign head_valid[0] = count != 3'd0;
  assign head_valid[1] = count >= 3'd2;
  assign {head_address[0], head_length[0]} = place_data[0];
  assign {head_address[1], head_length[1]} = place_data[1];

  // the arbiter counts the free places
  assert property (@(posedge clk) disable iff (!rst_n || !clear_n || !assert_armed) 4'(kept) + 4'(write_first) + 4'(write_second) <= 4'(DEPTH));

  assert property (@(posedge clk) disable iff (!rst_n || !clear_n || !assert_armed) 3'(read_count) <= count);

  assert property (@(posedge clk) disable iff (!rst_n || !clear_n || !assert_armed) !(write_second && !write_first));

endmodule
