// Event log of 256 entries, kept as a circular buffer in one SRAM.
// Each cycle we move the oldest event of the next lane in round-robin order
// into the write stage, which is written in the following cycle unless a log
// read takes the SRAM. An event whose turn comes while the log and the stage
// hold 256 entries is dropped.
module sta_event_log (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] event_valid,
  input  logic [3:0][61:0] event_data,
  input  logic read,
  output logic [8:0] count,
  output logic read_valid,
  output logic [63:0] read_data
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

  localparam int LANES = 4;
  localparam int LOG_DEPTH = 256;

  // lane queues
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0][61:0] head_data;
  logic [LANES-1:0] pop;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    sta_event_fifo u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(event_valid[k]),
      .push_data(event_data[k]),
      .pop(pop[k]),
      .head_valid(head_valid[k]),
      .head_data(head_data[k])
    );
  end

  // write stage
  logic stage_valid;
  logic [63:0] stage_data;
  logic stage_write;
  logic stage_open;
  logic full;

  assign stage_write = stage_valid && !read;
  assign stage_open = !stage_valid || stage_write;
  assign full = count == 9'(LOG_DEPTH) || (count == 9'(LOG_DEPTH - 1) && stage_valid);

  // round-robin over the lanes
  logic [1:0] pointer;
  logic [LANES-1:0] chosen;
  logic [1:0] chosen_lane;
  logic take;
  logic load;

  always_comb begin
    chosen = '0;
    chosen_lane = '0;
    for (int step = 0; step < LANES; step++) begin
      if (chosen == '0 && head_valid[pointer + 2'(step)]) begin
        chosen[pointer + 2'(step)] = 1'b1;
        chosen_lane = pointer + 2'(step);
      end
    end
  end

  assign take = stage_open && chosen != '0;
  assign load = take && !full;
  assign pop = {LANES{take}} & chosen;

  logic [61:0] chosen_data;

  always_comb begin
    chosen_data = '0;
    for (int k = 0; k < LANES; k++) begin
      chosen_data = chosen_data | ({62{chosen[k]}} & head_data[k]);
    end
  end

  logic stage_clock;

  ifw_icg u_stage_icg (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(stage_clock)
  );

  // the lane goes into bits 45:44
  always_ff @(posedge stage_clock) begin
    stage_data <= {chosen_data[61:44], chosen_lane, chosen_data[43:0]};
  end

  // pointers and count
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      stage_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      read_valid <= 1'b0;
    end else begin
      if (take) begin
        pointer <= chosen_lane + 2'd1;
      end
      stage_valid <= load || (stage_valid && !stage_write);
      write_pointer <= write_pointer + 8'(stage_write);
      read_pointer <= read_pointer + 8'(read);
      count <= count + 9'(stage_write) - 9'(read);
      read_valid <= read;
    end
  end

  ifw_sram_256x64 u_sram (
    .clk(clk),
    .enable(stage_valid || read),
    .write(!read),
    .address(read ? read_pointer : write_pointer),
    .write_data(stage_data),
    .read_data(read_data)
  );

  // the table path reads only a log that holds an entry
  assert property (@(posedge clk) disable iff (!rst_n || !assert_armed) !(read && count == 9'd0));

endmodule
