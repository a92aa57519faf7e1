// Connection table top: dispatch, backend table, merge, register ring and four slices.
module ct_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lk_valid,
  output logic         lk_ready,
  input  logic [127:0] lk_data,
  output logic         rs_valid,
  input  logic         rs_ready,
  output logic [47:0]  rs_data,
  output logic         ex_valid,
  input  logic         ex_ready,
  output logic [127:0] ex_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [35:0]  ring_in,
  output logic [35:0]  ring_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  import ct_pkg::*;

  localparam int RESULT_DEPTH = 16;
  localparam int EXCEPTION_DEPTH = 16;
  localparam int CROSSING_DEPTH = 4;

  // RESETS
  logic core_handshake_rst_n;   // clears lk_ready, rs_valid and ex_valid
  logic core_rst_n;             // rest of the core and the slices
  logic ring_logic_rst_n;
  logic unused_ring_early_rst_n;

  ct_reset_sync #(
    .STAGES (3)
  ) u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .early_rst_n (core_handshake_rst_n),
    .rst_n       (core_rst_n)
  );

  ct_reset_sync #(
    .STAGES (2)
  ) u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .early_rst_n (unused_ring_early_rst_n),
    .rst_n       (ring_logic_rst_n)
  );

  // SLICE INTERFACE
  logic [SLICES-1:0]                   lu_valid;
  logic                                issue_install;
  logic [KEY_BITS-1:0]                 issue_key;
  logic [BACKEND_BITS-1:0]             issue_backend;
  logic [127:0]                        issue_word;
  logic [7:0]                          issue_set;
  logic [INDEX_BITS-1:0]               issue_index;
  logic [1:0]                          issue_slice;
  logic                                issue_valid;
  logic [SLICES-1:0][1:0]              lu_credit;
  logic [SLICES-1:0]                   lu_hold;
  logic [SLICES-1:0]                   oc_valid;
  logic                                oc_mark;
  logic                                oc_all;
  logic [7:0]                          oc_set;
  logic [SLICES-1:0]                   oc_refused;
  logic [SLICES-1:0]                   bq_valid;
  logic [SLICES-1:0][ENTRY_BITS-1:0]   bq_entry;
  logic [SLICES-1:0][INDEX_BITS-1:0]   bq_index;
  logic [SLICES-1:0]                   br_valid;
  logic [ENTRY_BITS-1:0]               br_entry;
  logic [BACKEND_BITS-1:0]             br_backend;
  logic                                br_bank;
  logic [SLICES-1:0]                   res_valid;
  logic [SLICES-1:0][1:0]              res_kind;
  logic [SLICES-1:0][BACKEND_BITS-1:0] res_backend;
  logic [SLICES-1:0][1:0]              res_way;
  logic [SLICES-1:0]                   res_evict;
  logic [SLICES-1:0]                   res_bank;
  logic [7:0]                          epoch;
  logic [7:0]                          age_limit;

  // DISPATCH
  logic                    enable;
  logic                    all_swept;
  logic                    result_valid;
  logic [1:0]              result_kind;
  logic                    exception_valid;
  logic                    install_start;
  logic [KEY_BITS-1:0]     staging_key;
  logic [BACKEND_BITS-1:0] staging_backend;
  logic                    install_waiting;

  ct_dispatch #(
    .SLOTS (RESULT_DEPTH + 1)
  ) u_dispatch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .handshake_rst_n   (core_handshake_rst_n),
    .test_mode         (test_mode),
    .enable            (enable),
    .lk_valid          (lk_valid),
    .lk_ready          (lk_ready),
    .lk_data           (lk_data),
    .lu_credit         (lu_credit),
    .lu_hold           (lu_hold),
    .result_pop        (rs_valid && rs_ready),
    .exception_pop     (ex_valid && ex_ready),
    .exception_release (result_valid && !exception_valid),
    .install_start     (install_start),
    .staging_key       (staging_key),
    .staging_backend   (staging_backend),
    .lu_valid          (lu_valid),
    .issue_install     (issue_install),
    .issue_key         (issue_key),
    .issue_backend     (issue_backend),
    .issue_word        (issue_word),
    .issue_set         (issue_set),
    .issue_index       (issue_index),
    .issue_slice       (issue_slice),
    .issue_valid       (issue_valid),
    .install_waiting   (install_waiting),
    .all_swept         (all_swept)
  );

  // DELAY LINE
  // An install rides with its flag on top; the word beside it is not used.
  logic         word_valid;
  logic         word_install;
  logic [127:0] word;
  logic [1:0]   word_slice;
  logic         early_valid;
  logic         early_install;

  ct_delay_line #(
    .WIDTH  (131),
    .STAGES (8)
  ) u_delay_line (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .in_valid    (issue_valid),
    .in_data     ({issue_install, issue_slice, issue_word}),
    .out_valid   (word_valid),
    .out_data    ({word_install, word_slice, word}),
    .early_valid (early_valid),
    .early_top   (early_install)
  );

  // SLICES
  ct_slice u_slice0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .lu_valid      (lu_valid[0]),
    .lu_install    (issue_install),
    .lu_key        (issue_key),
    .lu_set        (issue_set),
    .lu_index      (issue_index),
    .lu_backend    (issue_backend),
    .lu_credit     (lu_credit[0]),
    .lu_hold       (lu_hold[0]),
    .cfg_epoch     (epoch),
    .cfg_age_limit (age_limit),
    .oc_valid      (oc_valid[0]),
    .oc_mark       (oc_mark),
    .oc_all        (oc_all),
    .oc_set        (oc_set),
    .oc_refused    (oc_refused[0]),
    .bq_valid      (bq_valid[0]),
    .bq_entry      (bq_entry[0]),
    .bq_index      (bq_index[0]),
    .br_valid      (br_valid[0]),
    .br_entry      (br_entry),
    .br_backend    (br_backend),
    .br_bank       (br_bank),
    .res_valid     (res_valid[0]),
    .res_kind      (res_kind[0]),
    .res_backend   (res_backend[0]),
    .res_way       (res_way[0]),
    .res_evict     (res_evict[0]),
    .res_bank      (res_bank[0])
  );

  ct_slice u_slice1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .lu_valid      (lu_valid[1]),
    .lu_install    (issue_install),
    .lu_key        (issue_key),
    .lu_set        (issue_set),
    .lu_index      (issue_index),
    .lu_backend    (issue_backend),
    .lu_credit     (lu_credit[1]),
    .lu_hold       (lu_hold[1]),
    .cfg_epoch     (epoch),
    .cfg_age_limit (age_limit),
    .oc_valid      (oc_valid[1]),
    .oc_mark       (oc_mark),
    .oc_all        (oc_all),
    .oc_set        (oc_set),
    .oc_refused    (oc_refused[1]),
    .bq_valid      (bq_valid[1]),
    .bq_entry      (bq_entry[1]),
    .bq_index      (bq_index[1]),
    .br_valid      (br_valid[1]),
    .br_entry      (br_entry),
    .br_backend    (br_backend),
    .br_bank       (br_bank),
    .res_valid     (res_valid[1]),
    .res_kind      (res_kind[1]),
    .res_backend   (res_backend[1]),
    .res_way       (res_way[1]),
    .res_evict     (res_evict[1]),
    .res_bank      (res_bank[1])
  );

  ct_slice u_slice2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .lu_valid      (lu_valid[2]),
    .lu_install    (issue_install),
    .lu_key        (issue_key),
    .lu_set        (issue_set),
    .lu_index      (issue_index),
    .lu_backend    (issue_backend),
    .lu_credit     (lu_credit[2]),
    .lu_hold       (lu_hold[2]),
    .cfg_epoch     (epoch),
    .cfg_age_limit (age_limit),
    .oc_valid      (oc_valid[2]),
    .oc_mark       (oc_mark),
    .oc_all        (oc_all),
    .oc_set        (oc_set),
    .oc_refused    (oc_refused[2]),
    .bq_valid      (bq_valid[2]),
    .bq_entry      (bq_entry[2]),
    .bq_index      (bq_index[2]),
    .br_valid      (br_valid[2]),
    .br_entry      (br_entry),
    .br_backend    (br_backend),
    .br_bank       (br_bank),
    .res_valid     (res_valid[2]),
    .res_kind      (res_kind[2]),
    .res_backend   (res_backend[2]),
    .res_way       (res_way[2]),
    .res_evict     (res_evict[2]),
    .res_bank      (res_bank[2])
  );

  ct_slice u_slice3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .lu_valid      (lu_valid[3]),
    .lu_install    (issue_install),
    .lu_key        (issue_key),
    .lu_set        (issue_set),
    .lu_index      (issue_index),
    .lu_backend    (issue_backend),
    .lu_credit     (lu_credit[3]),
    .lu_hold       (lu_hold[3]),
    .cfg_epoch     (epoch),
    .cfg_age_limit (age_limit),
    .oc_valid      (oc_valid[3]),
    .oc_mark       (oc_mark),
    .oc_all        (oc_all),
    .oc_set        (oc_set),
    .oc_refused    (oc_refused[3]),
    .bq_valid      (bq_valid[3]),
    .bq_entry      (bq_entry[3]),
    .bq_index      (bq_index[3]),
    .br_valid      (br_valid[3]),
    .br_entry      (br_entry),
    .br_backend    (br_backend),
    .br_bank       (br_bank),
    .res_valid     (res_valid[3]),
    .res_kind      (res_kind[3]),
    .res_backend   (res_backend[3]),
    .res_way       (res_way[3]),
    .res_evict     (res_evict[3]),
    .res_bank      (res_bank[3])
  );

  // Chains 16 to 19 are the top's own and are stitched in the flow.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[19:16];
  assign scan_out[19:16] = 4'd0;

  // BACKEND TABLE
  logic         active_bank;
  logic         writer_ce;
  logic         writer_we;
  logic         writer_half;
  logic [7:0]   writer_address;
  logic [255:0] writer_wdata;
  logic [255:0] writer_rdata;

  ct_backend_table u_backend_table (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .active_bank    (active_bank),
    .bq_valid       (bq_valid),
    .bq_entry       (bq_entry),
    .bq_index       (bq_index),
    .br_valid       (br_valid),
    .br_entry       (br_entry),
    .br_backend     (br_backend),
    .br_bank        (br_bank),
    .writer_ce      (writer_ce),
    .writer_we      (writer_we),
    .writer_half    (writer_half),
    .writer_address (writer_address),
    .writer_wdata   (writer_wdata),
    .writer_rdata   (writer_rdata)
  );

  logic                  table_start;
  logic                  table_write;
  logic [INDEX_BITS-1:0] table_index;
  logic [15:0]           table_data;
  logic                  table_flip;
  logic                  table_done;
  logic [15:0]           table_read_data;

  ct_table_writer u_table_writer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (table_start),
    .write        (table_write),
    .index        (table_index),
    .data         (table_data),
    .flip         (table_flip),
    .done         (table_done),
    .read_data    (table_read_data),
    .active_bank  (active_bank),
    .sram_ce      (writer_ce),
    .sram_we      (writer_we),
    .sram_half    (writer_half),
    .sram_address (writer_address),
    .sram_wdata   (writer_wdata),
    .sram_rdata   (writer_rdata)
  );

  // MERGE AND OUTPUT LINKS
  logic [47:0]  result_data;
  logic [127:0] exception_data;
  logic         install_end;
  logic         install_done;
  logic         install_present;
  logic         install_refused;

  assign install_end = early_valid && early_install;

  ct_merge u_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .res_valid       (res_valid),
    .res_kind        (res_kind),
    .res_backend     (res_backend),
    .res_way         (res_way),
    .res_evict       (res_evict),
    .res_bank        (res_bank),
    .word_valid      (word_valid),
    .word_install    (word_install),
    .word            (word),
    .word_slice      (word_slice),
    .install_valid   (install_end),
    .install_done    (install_done),
    .install_present (install_present),
    .install_refused (install_refused),
    .result_valid    (result_valid),
    .result_kind     (result_kind),
    .result_data     (result_data),
    .exception_valid (exception_valid),
    .exception_data  (exception_data)
  );

  ct_fifo #(
    .WIDTH (48),
    .DEPTH (RESULT_DEPTH)
  ) u_result_fifo (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .handshake_rst_n (core_handshake_rst_n),
    .test_mode       (test_mode),
    .push            (result_valid),
    .push_data       (result_data),
    .out_valid       (rs_valid),
    .out_ready       (rs_ready),
    .out_data        (rs_data)
  );

  ct_fifo #(
    .WIDTH (128),
    .DEPTH (EXCEPTION_DEPTH)
  ) u_exception_fifo (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .handshake_rst_n (core_handshake_rst_n),
    .test_mode       (test_mode),
    .push            (exception_valid),
    .push_data       (exception_data),
    .out_valid       (ex_valid),
    .out_ready       (ex_ready),
    .out_data        (ex_data)
  );

  // COUNTERS AND EPOCH
  logic [9:0][15:0] counters;
  logic [4:0]       epoch_shift;
  logic             install_dropped;
  logic             install_busy;

  ct_counters u_counters (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .result_valid    (result_valid),
    .result_kind     (result_kind),
    .oc_refused      (oc_refused),
    .install_done    (install_done),
    .install_refused (install_refused),
    .install_dropped (install_dropped),
    .install_present (install_present),
    .counters        (counters)
  );

  ct_epoch u_epoch (
    .clk   (clk),
    .rst_n (core_rst_n),
    .shift (epoch_shift),
    .epoch (epoch)
  );

  // REGISTER RING
  logic        command_ready;
  logic        command_push;
  logic [30:0] command_push_data;
  logic        command_valid;
  logic        command_pop;
  logic [30:0] command_data;
  logic        response_ready;
  logic        response_push;
  logic [29:0] response_push_data;
  logic        response_valid;
  logic        response_pop;
  logic [29:0] response_data;
  logic        core_in_reset;
  logic        unused_command_peer_reset;
  logic        unused_response_peer_reset;
  logic        unused_ring_peer_reset;

  ct_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_logic_rst_n),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .core_in_reset  (core_in_reset),
    .command_ready  (command_ready),
    .command_push   (command_push),
    .command_data   (command_push_data),
    .response_valid (response_valid),
    .response_pop   (response_pop),
    .response_data  (response_data)
  );

  ct_async_fifo #(
    .WIDTH (31),
    .DEPTH (CROSSING_DEPTH)
  ) u_command_fifo (
    .test_mode        (test_mode),
    .write_clk        (ring_clk),
    .write_rst_n      (ring_logic_rst_n),
    .push             (command_push),
    .push_data        (command_push_data),
    .write_ready      (command_ready),
    .write_peer_reset (core_in_reset),
    .read_clk         (clk),
    .read_rst_n       (core_rst_n),
    .pop              (command_pop),
    .read_valid       (command_valid),
    .read_data        (command_data),
    .read_peer_reset  (unused_command_peer_reset)
  );

  ct_async_fifo #(
    .WIDTH (30),
    .DEPTH (CROSSING_DEPTH)
  ) u_response_fifo (
    .test_mode        (test_mode),
    .write_clk        (clk),
    .write_rst_n      (core_rst_n),
    .push             (response_push),
    .push_data        (response_push_data),
    .write_ready      (response_ready),
    .write_peer_reset (unused_ring_peer_reset),
    .read_clk         (ring_clk),
    .read_rst_n       (ring_logic_rst_n),
    .pop              (response_pop),
    .read_valid       (response_valid),
    .read_data        (response_data),
    .read_peer_reset  (unused_response_peer_reset)
  );

  ct_registers u_registers (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .command_valid   (command_valid),
    .command_pop     (command_pop),
    .command_data    (command_data),
    .response_ready  (response_ready),
    .response_push   (response_push),
    .response_data   (response_push_data),
    .table_start     (table_start),
    .table_write     (table_write),
    .table_index     (table_index),
    .table_data      (table_data),
    .table_flip      (table_flip),
    .table_done      (table_done),
    .table_read_data (table_read_data),
    .active_bank     (active_bank),
    .all_swept       (all_swept),
    .epoch           (epoch),
    .counters        (counters),
    .enable          (enable),
    .age_limit       (age_limit),
    .epoch_shift     (epoch_shift),
    .oc_valid        (oc_valid),
    .oc_mark         (oc_mark),
    .oc_all          (oc_all),
    .oc_set          (oc_set),
    .install_start   (install_start),
    .install_dropped (install_dropped),
    .staging_key     (staging_key),
    .staging_backend (staging_backend),
    .install_end     (install_end),
    .install_busy    (install_busy)
  );

  // CHECKS
`ifndef CT_RESET_SEEN
`include "ct_reset_seen.svh"
`endif
  `CT_RESET_SEEN(clk, core_rst_n)

  // Installs between issue and merge, which the delay line carries without a count.
  logic [1:0] installs_issued;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      installs_issued <= '0;
    end else begin
      installs_issued <= installs_issued + 2'(issue_valid && issue_install) - 2'(install_end);
    end
  end

  install_busy_exact: assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen)
    install_busy == (install_waiting || installs_issued != '0 || (issue_valid && issue_install)));
  one_install: assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen)
    32'(install_waiting) + 32'(installs_issued) + 32'(issue_valid && issue_install) <= 1);
  one_outcome: assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen)
    32'(install_done) + 32'(install_present) + 32'(install_refused) == 32'(install_end));

endmodule
