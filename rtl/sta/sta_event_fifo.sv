// Event queue of one lane; an event that finds it full is dropped
module sta_event_fifo (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [61:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [61:0] head_data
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

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic write;
  logic [DEPTH-1:0][61:0] entry_data;

  assign write = push && count != 3'(DEPTH);

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;
    logic [61:0] data_q;

    ifw_icg u_icg (
      .clk(clk),
      .enable(write && write_pointer == 2'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data_q <= push_data;
    end

    assign entry_data[i] = data_q;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(write);
      read_pointer <= read_pointer + 2'(pop);
      count <= count + 3'(write) - 3'(pop);
    end
  end

  assign head_valid = count != 3'd0;
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({62{read_pointer == 2'(i)}} & entry_data[i]);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !assert_armed) !(pop && !head_valid));

endmodule
