// Start-up sequencer of a slice: clears every set, then hands out the pending credits.
module ct_slice_sweep #(
  parameter int CREDITS = ct_pkg::PENDING
) (
  input  logic       clk,
  input  logic       rst_n,
  output logic       sweeping,       // zero word written into all four ways this cycle
  output logic [7:0] sweep_set,
  output logic       running,        // sweep done and every credit handed out
  output logic [1:0] start_credit    // credits to hand out this cycle
);

  localparam logic [7:0] CREDIT_COUNT = 8'(CREDITS);

  logic [7:0] count;
  logic [7:0] remaining;

  assign remaining = CREDIT_COUNT - count;
  assign sweep_set = count;

  always_comb begin
    start_credit = 2'd0;
    if (!sweeping && !running) begin
      start_credit = (remaining >= 8'd2) ? 2'd2 : 2'd1;
    end
  end

  // SWEEP, CREDITS, RUN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      running <= 1'b0;
      count <= 8'd0;
    end else if (sweeping) begin
      count <= count + 8'd1;
      if (count == 8'd255) begin
        sweeping <= 1'b0;
      end
    end else if (!running) begin
      count <= count + {6'd0, start_credit};
      if (remaining <= 8'd2) begin
        running <= 1'b1;
      end
    end
  end

endmodule
