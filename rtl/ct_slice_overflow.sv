// Overflow and mark bits of the 256 sets, with the firmware mark and clear commands.
module ct_slice_overflow
  import ct_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       oc_valid,
  input  logic       oc_mark,
  input  logic       oc_all,
  input  logic [7:0] oc_set,
  input  logic       exception,        // exception verdict registered at the last edge
  input  logic [7:0] exception_set,
  input  logic [7:0] lookup_set,       // lookup in the compare stage
  output logic       lookup_overflow,  // for the verdict stage, less the verdict one ahead
  output logic       oc_refused
);

  // COMMANDS
  logic command_mark;
  logic command_clear;
  logic command_all;

  assign command_mark = oc_valid && oc_mark && !oc_all;
  assign command_clear = oc_valid && !oc_mark && !oc_all;
  assign command_all = oc_valid && oc_all;

  // BITS
  // An exception reaches its bits one edge after its verdict, because the verdict is too late in
  // its cycle to fan out to 512 flops. Until then the lookup read below and the verdict stage
  // bypass it, and a command of the verdict's own cycle is overridden by it, so the exception
  // still wins over a mark or a clear of that cycle.
  logic [SETS-1:0] overflow;
  logic [SETS-1:0] mark;
  logic [SETS-1:0] excepted;
  logic [SETS-1:0] addressed;
  logic [SETS-1:0] marked;

  always_comb begin
    excepted = '0;
    excepted[exception_set] = exception;
    addressed = '0;
    addressed[oc_set] = 1'b1;
  end

  assign marked = mark & ~excepted;

  always_ff @(posedge clk) begin
    if (!rst_n || command_all) begin
      overflow <= '0;
      mark <= '0;
    end else begin
      overflow <= (overflow | excepted) & ~({SETS{command_clear}} & addressed & marked);
      mark <= (marked & ~({SETS{command_clear}} & addressed)) | ({SETS{command_mark}} & addressed);
    end
  end

  // LOOKUP READ
  // The bits of the lookup's set are read in the compare stage. A command of the same cycle is
  // registered beside them and applied at the verdict, to keep the late command inputs off the
  // read multiplexers.
  logic lookup_excepted;
  logic read_overflow;
  logic read_marked;
  logic read_clear;
  logic read_clear_all;

  assign lookup_excepted = exception && exception_set == lookup_set;

  always_ff @(posedge clk) begin
    read_overflow <= overflow[lookup_set] || lookup_excepted;
    read_marked <= mark[lookup_set] && !lookup_excepted;
    read_clear <= command_clear && oc_set == lookup_set;
    read_clear_all <= command_all;
  end

  assign lookup_overflow = read_overflow && !read_clear_all && !(read_clear && read_marked);

  // REFUSED CLEARS
  // A clear is refused when its mark is clear, or when an exception of its set has its verdict in
  // the same cycle. That verdict is known one edge later, so the pulse comes one cycle after the
  // clear. A clear consumes its mark, so the mark is taken as it stood before the clear's edge.
  logic       clear_seen;
  logic       clear_marked;
  logic [7:0] clear_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
      oc_refused <= 1'b0;
    end else begin
      clear_seen <= command_clear;
      oc_refused <= clear_seen && (!clear_marked || (exception && exception_set == clear_set));
    end
  end

  always_ff @(posedge clk) begin
    clear_set <= oc_set;
    clear_marked <= marked[oc_set];
  end

endmodule
