// Steering arbiter: one round-robin arbiter per lane over the four ports.
// Grants are decided in even cycles and registered, so a granted head sends
// beat 1 in the odd cycle that follows and reaches the lane's input register
// at an even edge. A lane is granted only with a verdict credit and an update
// credit in hand, and never while a table access or a refresh slot waits.
module ifw_steer_arbiter
  import ifw_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic update_rst_n,

  input  logic [3:0] head_request,
  input  logic [7:0] head_lane,
  input  logic [3:0] head_short,

  input  logic [3:0] hold,
  input  logic [3:0] verdict_credit,
  input  logic [3:0] update_credit,

  output logic [3:0] port_grant,
  output logic [3:0] port_grant_next,
  output logic [15:0] first_select,
  output logic [15:0] second_select,
  output logic [3:0] lane_first,
  output logic [3:0] lane_second,
  output logic [3:0] lane_refresh
);

  // The assertions start at the first reset. Before it a gate-level run
  // starts its flops at random values, and the synchronized reset may
  // itself start high, so they would judge state that no reset has set.
  // Only the assertions read this flag, so synthesis removes it.
  logic assert_armed = 1'b0;
  always_ff @(posedge clk) if (!rst_n) assert_armed <= 1'b1;

  // credit counters hold 0 to 15
  localparam logic [3:0] VERDICT_START = 4'(VERDICT_CREDITS);
  localparam logic [3:0] UPDATE_START = 4'(UPDATE_CREDITS);
  localparam int REFRESH_BITS = 20;

  // The first refresh visit comes 2^14 cycles after reset, the later ones
  // every 2^20 cycles.
  localparam logic [REFRESH_BITS-1:0] REFRESH_START = 20'hFC000;

  logic phase;
  logic [REFRESH_BITS-1:0] refresh_timer;
  logic [3:0] refresh_pending;
  logic [3:0] refresh_next;
  logic [3:0][3:0] verdict_count;
  logic [3:0][3:0] update_count;
  logic [3:0][1:0] last_port;
  logic [3:0] lane_open;
  logic [15:0] candidate;
  logic [15:0] grant_next;
  logic [3:0][1:0] grant_port;
  logic [3:0] head_granted;
  logic [1:0] lane_code;
  logic [1:0] port_code;

  // phase, 0 in the first cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // refresh interval, shared by the four lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_timer <= REFRESH_START;
      refresh_pending <= 4'd0;
    end else begin
      refresh_timer <= refresh_timer + 1'b1;
      refresh_pending <= (refresh_pending & ~refresh_next) | {4{&refresh_timer}};
    end
  end

  // arbitration in even cycles, lane l and port p at bit 4l + p
  always_comb begin
    grant_next = 16'd0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_code = lane[1:0];
      lane_open[lane] = ~phase & ~hold[lane] & ~refresh_pending[lane] & (verdict_count[lane] != 4'd0) & (update_count[lane] != 4'd0);
      refresh_next[lane] = ~phase & ~hold[lane] & refresh_pending[lane];
      for (int port = 0; port < 4; port++) begin
        candidate[4 * lane + port] = head_request[port] & (head_lane[2 * port +: 2] == lane_code);
      end
      grant_port[lane] = last_port[lane];
      for (int step = 1; step <= 4; step++) begin
        port_code = last_port[lane] + step[1:0];
        if (grant_next[4 * lane +: 4] == 4'd0 && candidate[4 * lane + int'(port_code)]) begin
          grant_next[4 * lane + int'(port_code)] = lane_open[lane];
          grant_port[lane] = port_code;
        end
      end
      head_granted[lane] = |grant_next[4 * lane +: 4];
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      port_grant_next[port] = grant_next[port] | grant_next[4 + port] | grant_next[8 + port] | grant_next[12 + port];
    end
  end

  // Grants and credits. The update path drains through a reset while the
  // counts stand at their start, and the credits that it returns until its
  // clear in the first cycle after the reset are dropped, so the counts
  // match the empty queues.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_grant <= 4'd0;
      first_select <= 16'd0;
      second_select <= 16'd0;
      lane_first <= 4'd0;
      lane_second <= 4'd0;
      lane_refresh <= 4'd0;
      last_port <= '0;
      verdict_count <= {4{VERDICT_START}};
      update_count <= {4{UPDATE_START}};
    end else begin
      port_grant <= port_grant_next;
      first_select <= grant_next;
      lane_first <= head_granted;
      lane_second <= lane_first;
      lane_refresh <= refresh_next;
      for (int lane = 0; lane < 4; lane++) begin
        second_select[4 * lane +: 4] <= first_select[4 * lane +: 4] & ~head_short;
        if (head_granted[lane]) begin
          last_port[lane] <= grant_port[lane];
        end
        verdict_count[lane] <= verdict_count[lane] - 4'(head_granted[lane]) + 4'(verdict_credit[lane]);
        update_count[lane] <= update_count[lane] - 4'(head_granted[lane]) + 4'(update_credit[lane] && update_rst_n);
      end
    end
  end

  credit_check: assert property (@(posedge clk) disable iff (!rst_n || !assert_armed) verdict_count[0] <= VERDICT_START && update_count[0] <= UPDATE_START);

endmodule
