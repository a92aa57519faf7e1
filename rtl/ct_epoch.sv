// Epoch counter that runs from 1 to 255 and advances every 2^k core cycles.
module ct_epoch (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [4:0] shift,
  output logic [7:0] epoch
);

  logic [30:0] prescale;
  logic [30:0] mask;
  logic        tick;

  always_comb begin
    for (int i = 0; i < 31; i++) begin
      mask[i] = (5'(i) < shift);
    end
  end

  // The epoch advances in the cycle in which the low k prescale bits are all ones.
  assign tick = &(prescale | ~mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
      epoch <= 8'd1;
    end else begin
      prescale <= prescale + 1'b1;
      if (tick) begin
        epoch <= (epoch == 8'd255) ? 8'd1 : epoch + 1'b1;
      end
    end
  end

endmodule
