// Two-entry skid buffer behind a registered ready.
module ct_input_buffer #(
  parameter int WIDTH = 128
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  handshake_rst_n,
  input  logic                  test_mode,
  input  logic                  allow,          // core running, slices swept, CTRL.enable
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [WIDTH-1:0]      in_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic                  head_slot,
  output logic [WIDTH-1:0]      head_data,
  output logic [1:0][WIDTH-1:0] entry
);

  wire  [1:0][WIDTH-1:0] stored;
  logic [1:0]            count;
  logic                  write_slot;
  logic                  read_slot;
  logic                  push;

  assign push = in_valid && in_ready;

  // ENTRIES
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    ct_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_slot == 1'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign stored[i] = value;
  end

  assign entry = stored;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  assign head_valid = (count != 2'd0);
  assign head_slot = read_slot;
  assign head_data = stored[read_slot];

  // READY
  // Ready is high only while a further word fits after this edge. The late pop
  // only enters through the final OR.
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= allow && (pop || ((count + {1'b0, push}) <= 2'd1));
    end
  end

  // CHECKS
`ifndef CT_RESET_SEEN
`include "ct_reset_seen.svh"
`endif
  `CT_RESET_SEEN(clk, rst_n)

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && count == 2'd2));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && count == 2'd0));

endmodule
