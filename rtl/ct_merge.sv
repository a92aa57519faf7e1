// Merge of the slice results with the lookup words from the delay line, and install outcomes.
module ct_merge (
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic [ct_pkg::SLICES-1:0]                       res_valid,
  input  logic [ct_pkg::SLICES-1:0][1:0]                  res_kind,
  input  logic [ct_pkg::SLICES-1:0][ct_pkg::BACKEND_BITS-1:0] res_backend,
  input  logic [ct_pkg::SLICES-1:0][1:0]                  res_way,
  input  logic [ct_pkg::SLICES-1:0]                       res_evict,
  input  logic [ct_pkg::SLICES-1:0]                       res_bank,
  input  logic                                            word_valid,   // delay line, same edge as the merge
  input  logic                                            word_install,
  input  logic [127:0]                                    word,
  input  logic [1:0]                                      word_slice,
  input  logic                                            install_valid, // an install is merged at the coming edge
  output logic                                            install_done,
  output logic                                            install_present,
  output logic                                            install_refused,
  output logic                                            result_valid,
  output logic [1:0]                                      result_kind,
  output logic [47:0]                                     result_data,
  output logic                                            exception_valid,
  output logic [127:0]                                    exception_data
);

  localparam logic [ct_pkg::SLICES-1:0] FIRST_SLICE = 1;

  logic [1:0]                      kind_any;
  logic [ct_pkg::BACKEND_BITS-1:0] backend_any;
  logic [1:0]                      way_any;
  logic                            evict_any;
  logic                            bank_any;

  // ONE-HOT OR
  always_comb begin
    kind_any = '0;
    backend_any = '0;
    way_any = '0;
    evict_any = 1'b0;
    bank_any = 1'b0;
    for (int s = 0; s < ct_pkg::SLICES; s++) begin
      kind_any = kind_any | ({2{res_valid[s]}} & res_kind[s]);
      backend_any = backend_any | ({ct_pkg::BACKEND_BITS{res_valid[s]}} & res_backend[s]);
      way_any = way_any | ({2{res_valid[s]}} & res_way[s]);
      evict_any = evict_any | (res_valid[s] & res_evict[s]);
      bank_any = bank_any | (res_valid[s] & res_bank[s]);
    end
  end

  logic [1:0]                      kind;
  logic [ct_pkg::BACKEND_BITS-1:0] backend;
  logic [1:0]                      way;
  logic                            evict;
  logic                            bank;
  logic [ct_pkg::SLICES-1:0]       answered;

  always_ff @(posedge clk) begin
    kind <= kind_any;
    backend <= backend_any;
    way <= way_any;
    evict <= evict_any;
    bank <= bank_any;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answered <= '0;
    end else begin
      answered <= res_valid;
    end
  end

  // INSTALL OUTCOME
  // Counted at the edge at which the merge registers take the install's result, one edge before
  // a lookup's result would leave, so the outcome is decoded from the slices' outputs directly.
  assign install_done = install_valid && kind_any == ct_pkg::KIND_NEW;
  assign install_refused = install_valid && kind_any == ct_pkg::KIND_EXCEPTION;
  assign install_present = install_valid && (kind_any == ct_pkg::KIND_HIT || kind_any == ct_pkg::KIND_FOLLOW);

  // RESULT WORD
  // An install leaves no result and no exception word.
  logic is_exception;
  logic takes_bank;

  assign is_exception = (kind == ct_pkg::KIND_EXCEPTION);
  assign takes_bank = (kind == ct_pkg::KIND_NEW) || (kind == ct_pkg::KIND_FOLLOW);

  assign result_valid = word_valid && !word_install;
  assign result_kind = kind;
  assign result_data = {
    word[15:0],
    is_exception ? {ct_pkg::BACKEND_BITS{1'b0}} : backend,
    word[23:16],
    kind,
    word_slice,
    is_exception ? 2'b00 : way,
    (kind == ct_pkg::KIND_NEW) && evict,
    takes_bank && bank
  };

  assign exception_valid = result_valid && is_exception;
  assign exception_data = word;

  // CHECKS
`ifndef CT_RESET_SEEN
`include "ct_reset_seen.svh"
`endif
  `CT_RESET_SEEN(clk, rst_n)

  res_one_hot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (res_valid & (res_valid - 1'b1)) == '0);
  res_matches_issue: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    answered == (word_valid ? (FIRST_SLICE << word_slice) : '0));
  install_answered: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !install_valid || res_valid != '0);
  install_then_word: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $past(install_valid) == (word_valid && word_install));

endmodule
