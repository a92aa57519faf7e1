// Assertion enable reset_seen, raised once the reset has been asserted for four cycles.

// Icarus finds includes only in its working folder, so the file lists name this
// header ahead of the modules, and a module includes it only while the macro is
// undefined. The synthesis front end reads each file on its own and includes it
// every time.
`ifndef CT_RESET_SEEN
`define CT_RESET_SEEN(clock, reset) \
  logic [3:0] reset_low = '0; \
  logic       reset_seen = 1'b0; \
 \
  always_ff @(posedge clock) begin \
    reset_low <= {reset_low[2:0], !reset}; \
    if (&reset_low) begin \
      reset_seen <= 1'b1; \
    end \
  end
`endif
