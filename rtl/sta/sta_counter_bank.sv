// Counter bank of 256 counters, with bytes in [39:0] and frames in [63:40].
// Every two cycles the read stage takes the merge buffer's pick and reads its
// word at an even edge. One slot later the write stage adds the deltas in the
// word register during the odd cycle and writes the word at the next odd edge,
// so the SRAM's read and write data both meet a register. The update path
// runs on clear_n, which ends a core reset one cycle after rst_n, and the
// table access on rst_n.
module sta_counter_bank (
  input  logic clk,
  input  logic rst_n,
  input  logic clear_n,
  input  logic scan_en,
  input  logic [3:0] grant_first,
  input  logic [3:0] grant_second,
  input  logic [3:0][7:0] lane_address,
  input  logic [3:0][13:0] lane_length,
  output logic [1:0] inbox_released,
  input  logic table_start,
  input  logic table_write,
  input  logic [7:0] table_address,
  input  logic [63:0] table_word,
  output logic table_read_valid,
  output logic table_write_done,
  output logic [63:0] read_data
);

  // Each bank keeps its own copy of the phase register to spread the load.
  // All copies are cleared together, so they stay equal. Even cycles have
  // phase 0. The clear comes in the first cycle after a reset and sets 1, so
  // the even cycles fall as they did when the phase left the reset at 0.
  logic phase;
  logic even;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      phase <= 1'b1;
    end else begin
      phase <= !phase;
    end
  end

  assign even = !phase;

  // inbox
  logic [1:0][7:0] inbox_address;
  logic [1:0][13:0] inbox_length;
  logic [1:0] head_valid;
  logic [1:0][7:0] head_address;
  logic [1:0][13:0] head_length;
  logic [1:0] accept_count;

  always_comb begin
    inbox_address = '0;
    inbox_length = '0;
    for (int k = 0; k < 4; k++) begin
      inbox_address[0] = inbox_address[0] | ({8{grant_first[k]}} & lane_address[k]);
      inbox_address[1] = inbox_address[1] | ({8{grant_second[k]}} & lane_address[k]);
      inbox_length[0] = inbox_length[0] | ({14{grant_first[k]}} & lane_length[k]);
      inbox_length[1] = inbox_length[1] | ({14{grant_second[k]}} & lane_length[k]);
    end
  end

  sta_bank_inbox u_inbox (
    .clk(clk),
    .rst_n(rst_n),
    .clear_n(clear_n),
    .scan_en(scan_en),
    .write_first(grant_first != '0),
    .write_second(grant_second != '0),
    .write_address(inbox_address),
    .write_length(inbox_length),
    .read_count(accept_count),
    .head_valid(head_valid),
    .head_address(head_address),
    .head_length(head_length),
    .released(inbox_released)
  );

  // table access waits for the next pick
  logic table_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
    end else if (table_start) begin
      table_pending <= 1'b1;
    end else if (even) begin
      table_pending <= 1'b0;
    end
  end

  // merge buffer
  logic pick_valid;
  logic pick_table;
  logic [7:0] pick_address;
  logic [5:0] pick_frames;
  logic [19:0] pick_bytes;

  sta_merge_buffer u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .clear_n(clear_n),
    .scan_en(scan_en),
    .even(even),
    .head_valid(head_valid),
    .head_address(head_address),
    .head_length(head_length),
    .accept_count(accept_count),
    .table_pending(table_pending),
    .pick_valid(pick_valid),
    .pick_table(pick_table),
    .pick_address(pick_address),
    .pick_frames(pick_frames),
    .pick_bytes(pick_bytes)
  );

  // read stage, loaded at odd edges
  logic read_valid;
  logic read_clock;
  logic read_table;
  logic read_replace;
  logic [7:0] read_address;
  logic [5:0] read_frames;
  logic [19:0] read_bytes;

  ifw_icg u_read_icg (
    .clk(clk),
    .enable(even && pick_valid),
    .scan_en(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_table <= pick_table;
    read_replace <= pick_table && table_write;
    read_address <= pick_table ? table_address : pick_address;
    read_frames <= pick_frames;
    read_bytes <= pick_bytes;
  end

  // write stage, one slot behind
  logic write_valid;
  logic write_clock;
  logic write_table;
  logic write_replace;
  logic [7:0] write_address;
  logic [5:0] write_frames;
  logic [19:0] write_bytes;

  ifw_icg u_write_icg (
    .clk(clk),
    .enable(even && read_valid),
    .scan_en(scan_en),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_table <= read_table;
    write_replace <= read_replace;
    write_address <= read_address;
    write_frames <= read_frames;
    write_bytes <= read_bytes;
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
    end else if (even) begin
      read_valid <= pick_valid;
      write_valid <= read_valid;
    end
  end

  // The write stage's word is written at the odd edge after the next slot's
  // read, so when both name one counter the next slot takes the word from
  // the register instead of the SRAM, and skips the read.
  logic write_stores;
  logic forward;

  assign write_stores = write_valid && (write_replace || !write_table);
  assign forward = write_stores && write_address == read_address;

  // word register, with the read word from odd edges and the new word from even edges
  logic [63:0] counter_word;
  logic [63:0] sum;
  logic word_clock;
  logic [63:0] memory_data;

  assign sum[39:0] = counter_word[39:0] + 40'(write_bytes);
  assign sum[63:40] = counter_word[63:40] + 24'(write_frames);

  ifw_icg u_word_icg (
    .clk(clk),
    .enable(even ? read_valid && !read_replace && !forward : write_stores),
    .scan_en(scan_en),
    .gated_clk(word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (even) begin
      counter_word <= memory_data;
    end else if (write_replace) begin
      counter_word <= table_word;
    end else begin
      counter_word <= sum;
    end
  end

  // reads in odd cycles, writes in even ones
  logic memory_enable;

  assign memory_enable = even ? write_stores : read_valid && !read_replace && !forward;

  ifw_sram_256x64 u_sram (
    .clk(clk),
    .enable(memory_enable),
    .write(even),
    .address(even ? write_address : read_address),
    .write_data(counter_word),
    .read_data(memory_data)
  );

  // table answers, from the write stage
  assign table_read_valid = even && write_valid && write_table && !write_replace;
  assign table_write_done = even && write_valid && write_replace;
  assign read_data = counter_word;

endmodule
