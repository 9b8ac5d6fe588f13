// Verdict FIFO of one lane in the merge, with one-hot pointers
module ifw_verdict_fifo
  import ifw_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [31:0] push_data,
  input  logic pop,
  output logic not_empty,
  output logic [31:0] head
);

  // The assertions start at the first reset. Before it a gate-level run
  // starts its flops at random values, and the synchronized reset may
  // itself start high, so they would judge state that no reset has set.
  // Only the assertions read this flag, so synthesis removes it.
  logic assert_armed = 1'b0;
  always_ff @(posedge clk) if (!rst_n) assert_armed <= 1'b1;

  localparam int DEPTH = VERDICT_CREDITS;

  // count holds 0 to 8
  logic [DEPTH-1:0][31:0] entry;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [3:0] count;

  // one gated clock per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic [31:0] word;

    ifw_icg u_gate (
      .clk(clk),
      .enable(push & write_select[index]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign entry[index] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= 4'd0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  always_comb begin
    head = 32'd0;
    for (int index = 0; index < DEPTH; index++) begin
      head = head | ({32{read_select[index]}} & entry[index]);
    end
  end

  assign not_empty = count != 4'd0;

  overflow_check: assert property (@(posedge clk) disable iff (!rst_n || !assert_armed) !push || pop || count != 4'(DEPTH));

endmodule
