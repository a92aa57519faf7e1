// Reset synchronizer that asserts and releases on the local clock.
module ct_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic early_rst_n,    // second stage
  output logic rst_n           // last stage
);

  ct_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .async_in (async_rst_n),
    .sync_out (early_rst_n)
  );

  if (STAGES > 2) begin : g_late
    logic [STAGES-3:0] late;

    always_ff @(posedge clk) begin
      late[0] <= early_rst_n;
      for (int i = 1; i < STAGES - 2; i++) begin
        late[i] <= late[i-1];
      end
    end

    assign rst_n = late[STAGES-3];
  end else begin : g_direct
    assign rst_n = early_rst_n;
  end

endmodule
