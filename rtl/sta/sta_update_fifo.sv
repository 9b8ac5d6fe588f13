// Counter update queue of one lane.
// The oldest update sits in the head register, so the bank steering starts
// from flops, and the others wait in a small circular store. A pop only opens
// the head's clock gate: the head's next value is chosen from the store or
// the incoming update before the pop is known.
module sta_update_fifo
  import ifw_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear_n,
  input  logic scan_en,
  input  logic push,
  input  logic [10:0] push_counter,
  input  logic [13:0] push_length,
  input  logic pop,
  output logic head_valid,
  output logic [10:0] head_counter,
  output logic [13:0] head_length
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

  localparam int STORE_DEPTH = UPDATE_CREDITS - 1;

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] count;
  logic store_empty;
  logic load_head;
  logic to_store;
  logic from_store;
  logic [STORE_DEPTH-1:0][24:0] store_data;

  assign store_empty = count == '0;
  assign load_head = pop || !head_valid;
  assign to_store = push && !(load_head && store_empty);
  assign from_store = load_head && !store_empty;

  // store, one clock gate per entry
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic entry_clock;
    logic [24:0] data_q;

    ifw_icg u_icg (
      .clk(clk),
      .enable(to_store && write_pointer == 4'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data_q <= {push_counter, push_length};
    end

    assign store_data[i] = data_q;
  end

  logic [24:0] store_head;

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      store_head = store_head | ({25{read_pointer == 4'(i)}} & store_data[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (to_store) begin
        write_pointer <= (write_pointer == 4'(STORE_DEPTH - 1)) ? '0 : write_pointer + 4'd1;
      end
      if (from_store) begin
        read_pointer <= (read_pointer == 4'(STORE_DEPTH - 1)) ? '0 : read_pointer + 4'd1;
      end
      count <= count + 4'(to_store) - 4'(from_store);
      head_valid <= !load_head || push || !store_empty;
    end
  end

  // head register
  logic head_clock;

  ifw_icg u_head_icg (
    .clk(clk),
    .enable(load_head && (push || !store_empty)),
    .scan_en(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    {head_counter, head_length} <= store_empty ? {push_counter, push_length} : store_head;
  end

  // the top holds one credit for every place
  assert property (@(posedge clk) disable iff (!rst_n || !clear_n || !assert_armed) !(push && head_valid && count == 4'(STORE_DEPTH)));

  assert property (@(posedge clk) disable iff (!rst_n || !clear_n || !assert_armed) !(pop && !head_valid));

endmodule
