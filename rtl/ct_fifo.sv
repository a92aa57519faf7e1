// Synchronous FIFO whose output register drives a valid/ready link.
module ct_fifo #(
  parameter int WIDTH = 48,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             handshake_rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  wire  [DEPTH-1:0][WIDTH-1:0] memory;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [COUNT_BITS-1:0]       count;
  logic                        stored;
  logic                        out_free;
  logic                        load_stored;
  logic                        bypass;
  logic                        write;

  assign stored = (count != '0);
  assign out_free = !out_valid || out_ready;
  assign load_stored = out_free && stored;
  assign bypass = out_free && !stored && push;
  assign write = push && !bypass;

  // STORAGE
  // An entry is written on every push to it, bypassed or not, so that its clock
  // gate's enable does not wait for out_ready, which arrives late from the pin.
  // A bypassed push leaves the write pointer in place, and the next push
  // overwrites the entry.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    ct_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == POINTER_BITS'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign memory[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (load_stored) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(load_stored);
    end
  end

  // OUTPUT REGISTER
  // A hold multiplexer rather than a clock gate, since its enable depends on
  // out_ready and a gate's enable is timed against the gate's early clock.
  always_ff @(posedge clk) begin
    if (load_stored || bypass) begin
      out_data <= stored ? memory[read_pointer] : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load_stored || bypass || !out_free;
    end
  end

  // CHECKS
`ifndef CT_RESET_SEEN
`include "ct_reset_seen.svh"
`endif
  `CT_RESET_SEEN(clk, rst_n)

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(write && count == COUNT_BITS'(DEPTH)));

endmodule
