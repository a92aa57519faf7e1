// Gray-pointer FIFO between two clocks, cleared by a two-way reset handshake.
module ct_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             test_mode,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             write_ready,
  output logic             write_peer_reset,   // read-side reset seen in the write domain

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             read_peer_reset     // write-side reset seen in the read domain
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  function automatic logic [ADDRESS_BITS:0] to_gray(logic [ADDRESS_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  wire  [DEPTH-1:0][WIDTH-1:0] memory;
  logic [ADDRESS_BITS:0]       write_binary;
  logic [ADDRESS_BITS:0]       write_binary_next;
  logic [ADDRESS_BITS:0]       write_gray;
  logic [ADDRESS_BITS:0]       write_gray_seen;
  logic [ADDRESS_BITS:0]       read_binary;
  logic [ADDRESS_BITS:0]       read_binary_next;
  logic [ADDRESS_BITS:0]       read_gray;
  logic [ADDRESS_BITS:0]       read_gray_seen;
  logic                        full;
  logic                        empty;
  logic                        write_enable;

  // RESET HANDSHAKE
  // Each side blocks while its own reset or the other side's reset is seen, and
  // clears its pointers only while the other side is seen blocked too. The
  // pointers therefore never move while the other side acts on them.
  logic write_peer_rst_n;
  logic read_peer_rst_n;
  logic write_blocked;
  logic read_blocked;
  logic write_blocked_q;
  logic read_blocked_q;
  logic write_sees_read_blocked;
  logic read_sees_write_blocked;
  logic write_clear;
  logic read_clear;

  ct_sync #(
    .WIDTH (1)
  ) u_write_peer_reset (
    .clk      (write_clk),
    .async_in (read_rst_n),
    .sync_out (write_peer_rst_n)
  );

  ct_sync #(
    .WIDTH (1)
  ) u_read_peer_reset (
    .clk      (read_clk),
    .async_in (write_rst_n),
    .sync_out (read_peer_rst_n)
  );

  assign write_blocked = !write_rst_n || !write_peer_rst_n;
  assign read_blocked = !read_rst_n || !read_peer_rst_n;

  always_ff @(posedge write_clk) begin
    write_blocked_q <= write_blocked;
  end

  always_ff @(posedge read_clk) begin
    read_blocked_q <= read_blocked;
  end

  ct_sync #(
    .WIDTH (1)
  ) u_write_peer_blocked (
    .clk      (write_clk),
    .async_in (read_blocked_q),
    .sync_out (write_sees_read_blocked)
  );

  ct_sync #(
    .WIDTH (1)
  ) u_read_peer_blocked (
    .clk      (read_clk),
    .async_in (write_blocked_q),
    .sync_out (read_sees_write_blocked)
  );

  assign write_clear = write_blocked && write_sees_read_blocked;
  assign read_clear = read_blocked && read_sees_write_blocked;

  assign write_peer_reset = !write_peer_rst_n;
  assign read_peer_reset = !read_peer_rst_n;

  // WRITE SIDE
  assign full = (write_gray == {~read_gray_seen[ADDRESS_BITS:ADDRESS_BITS-1], read_gray_seen[ADDRESS_BITS-2:0]});
  assign write_ready = !full && !write_blocked;
  assign write_enable = push && write_ready;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= to_gray(write_binary_next);
    end
  end

  ct_sync #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    ct_clock_gate u_gate (
      .clk       (write_clk),
      .enable    (write_enable && (write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign memory[i] = value;
  end

  // READ SIDE
  assign empty = (read_gray == write_gray_seen);
  assign read_valid = !empty && !read_blocked;
  assign read_binary_next = read_binary + 1'b1;
  assign read_data = memory[read_binary[ADDRESS_BITS-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop && read_valid) begin
      read_binary <= read_binary_next;
      read_gray <= to_gray(read_binary_next);
    end
  end

  ct_sync #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_seen)
  );

  // CHECKS
`ifndef CT_RESET_SEEN
`include "ct_reset_seen.svh"
`endif
  `CT_RESET_SEEN(write_clk, write_rst_n)

  no_overflow: assert property (@(posedge write_clk) disable iff (!write_rst_n || !reset_seen)
    !(push && !write_blocked && full));

endmodule
