// Ingress port: port register and two-beat head buffer of one stream.
// Every accepted beat is taken into the port register and moves on into the
// head buffer, beat 1 with its sideband into the first slot and beat 2 into
// the second. The lane buses read both slots directly. The arbiter decides
// each grant one cycle ahead, so we compute tready from the next state and
// still drive it from a register.
module ifw_ingress_port (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [255:0] tdata,
  input  logic [80:0] tuser,
  input  logic tvalid,
  input  logic tlast,
  output logic tready,

  input  logic [127:0] lane_map,

  output logic head_request,
  output logic [1:0] head_lane,
  input  logic grant,
  input  logic grant_next,

  output logic [255:0] first_data,
  output logic [255:0] second_data,
  output logic [80:0] head_user,
  output logic [9:0] head_seq,
  output logic head_malformed,
  output logic head_short
);

  // The assertions start at the first reset. Before it a gate-level run
  // starts its flops at random values, and the synchronized reset may
  // itself start high, so they would judge state that no reset has set.
  // Only the assertions read this flag, so synthesis removes it.
  logic assert_armed = 1'b0;
  always_ff @(posedge clk) if (!rst_n) assert_armed <= 1'b1;

  localparam logic [1:0] RECEIVE_FIRST = 2'd0;
  localparam logic [1:0] RECEIVE_SECOND = 2'd1;
  localparam logic [1:0] RECEIVE_DROP = 2'd2;

  logic [1:0] receive_state;
  logic accept;
  logic store;
  logic store_second;

  logic port_valid;
  logic port_second;
  logic port_last;
  logic [255:0] port_data;
  logic [80:0] port_user;
  logic port_data_clk;
  logic port_user_clk;

  logic move_first;
  logic move_second;
  logic port_valid_next;
  logic port_second_next;

  logic first_valid;
  logic first_valid_next;
  logic first_short;
  logic first_long;
  logic head_complete;
  logic [1:0] first_lane;
  logic [9:0] first_seq;
  logic [9:0] seq_count;
  logic [80:0] first_user;
  logic first_clk;
  logic second_clk;

  // packet framing
  assign accept = tvalid & tready;
  assign store = accept & (receive_state != RECEIVE_DROP);
  assign store_second = receive_state == RECEIVE_SECOND;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_state <= RECEIVE_FIRST;
    end else if (accept) begin
      if (tlast) begin
        receive_state <= RECEIVE_FIRST;
      end else if (receive_state == RECEIVE_FIRST) begin
        receive_state <= RECEIVE_SECOND;
      end else begin
        receive_state <= RECEIVE_DROP;
      end
    end
  end

  // port register
  ifw_icg u_port_data_gate (
    .clk(clk),
    .enable(store),
    .scan_en(scan_en),
    .gated_clk(port_data_clk)
  );

  ifw_icg u_port_user_gate (
    .clk(clk),
    .enable(store & ~store_second),
    .scan_en(scan_en),
    .gated_clk(port_user_clk)
  );

  always_ff @(posedge port_data_clk) begin
    port_data <= tdata;
  end

  always_ff @(posedge port_user_clk) begin
    port_user <= tuser;
  end

  // A beat 2 always finds the second slot free, because the beat 2 before it
  // leaves in the same cycle. Only a beat 1 can wait in the port register.
  assign move_first = port_valid & ~port_second & (~first_valid | grant);
  assign move_second = port_valid & port_second;
  assign port_valid_next = store | (port_valid & ~move_first & ~move_second);
  assign port_second_next = store ? store_second : port_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_second <= 1'b0;
      port_last <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      port_second <= port_second_next;
      if (store) begin
        port_last <= tlast;
      end
    end
  end

  // first slot, beat 1 and sideband
  ifw_icg u_first_gate (
    .clk(clk),
    .enable(move_first),
    .scan_en(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= port_data;
    first_user <= port_user;
  end

  assign first_valid_next = move_first | (first_valid & ~grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      head_complete <= 1'b0;
      first_short <= 1'b0;
      first_long <= 1'b0;
      first_lane <= 2'd0;
      first_seq <= 10'd0;
      seq_count <= 10'd0;
    end else begin
      first_valid <= first_valid_next;
      if (move_first) begin
        head_complete <= port_last;
        first_short <= port_last;
        first_long <= 1'b0;
        first_lane <= lane_map[2 * port_user[5:0] +: 2];
        first_seq <= seq_count;
        seq_count <= seq_count + 10'd1;
      end else if (move_second) begin
        head_complete <= 1'b1;
        first_long <= ~port_last;
      end else if (grant) begin
        head_complete <= 1'b0;
      end
    end
  end

  // second slot, beat 2
  ifw_icg u_second_gate (
    .clk(clk),
    .enable(move_second),
    .scan_en(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= port_data;
  end

  // tready stays high unless the port register will hold a beat 1 next cycle
  // while the first slot stays taken, since that beat cannot move on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready <= 1'b0;
    end else begin
      tready <= ~(port_valid_next & ~port_second_next & first_valid_next & ~grant_next);
    end
  end

  // to the arbiter and the lane buses
  assign head_request = first_valid & (head_complete | move_second);
  assign head_lane = first_lane;
  assign head_user = first_user;
  assign head_seq = first_seq;
  assign head_malformed = first_short | first_long;
  assign head_short = first_short;

  overwrite_check: assert property (@(posedge clk) disable iff (!rst_n || !assert_armed) !store || !port_valid || move_first || move_second);

  grant_check: assert property (@(posedge clk) disable iff (!rst_n || !assert_armed) !grant || (first_valid && head_complete));

endmodule
