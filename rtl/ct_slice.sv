// One slice of the connection table: four ways of 256 sets and the verdict pipeline.
module ct_slice
  import ct_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic         lu_valid,
  input  logic         lu_install,
  input  logic [103:0] lu_key,
  input  logic [7:0]   lu_set,
  input  logic [12:0]  lu_index,
  input  logic [15:0]  lu_backend,
  output logic [1:0]   lu_credit,
  output logic         lu_hold,
  input  logic [7:0]   cfg_epoch,
  input  logic [7:0]   cfg_age_limit,
  input  logic         oc_valid,
  input  logic         oc_mark,
  input  logic         oc_all,
  input  logic [7:0]   oc_set,
  output logic         oc_refused,
  output logic         bq_valid,
  output logic [ct_pkg::ENTRY_BITS-1:0] bq_entry,
  output logic [12:0]  bq_index,
  input  logic         br_valid,
  input  logic [ct_pkg::ENTRY_BITS-1:0] br_entry,
  input  logic [15:0]  br_backend,
  input  logic         br_bank,
  output logic         res_valid,
  output logic [1:0]   res_kind,
  output logic [15:0]  res_backend,
  output logic [1:0]   res_way,
  output logic         res_evict,
  output logic         res_bank
);

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out = '0;

  // CONFIGURATION
  // Registered twice, the second time with the age threshold worked out, so a lookup grades ages
  // with the epoch sampled one edge before its own.
  logic [7:0] config_epoch;
  logic [7:0] config_age_limit;
  logic [8:0] threshold_difference;
  logic [7:0] epoch;
  logic [7:0] age_threshold;
  logic       age_all;
  logic       age_none;

  assign threshold_difference = {1'b0, config_epoch} - {1'b0, config_age_limit};

  always_ff @(posedge clk) begin
    config_epoch <= cfg_epoch;
    config_age_limit <= cfg_age_limit;
    epoch <= config_epoch;
    age_threshold <= (threshold_difference[8] || threshold_difference == 9'd0)
                   ? threshold_difference[7:0] + 8'd255 : threshold_difference[7:0];
    age_all <= config_age_limit == 8'd0;
    age_none <= config_age_limit == 8'd255;
  end

  // SWEEP AND CREDITS
  logic       sweeping;
  logic [7:0] sweep_set;
  logic       running;
  logic [1:0] start_credit;

  ct_slice_sweep u_sweep (
    .clk          (clk),
    .rst_n        (rst_n),
    .sweeping     (sweeping),
    .sweep_set    (sweep_set),
    .running      (running),
    .start_credit (start_credit)
  );

  // COMPARE STAGE
  // An install reads its set and passes the stages as a lookup does.
  logic                    read;
  logic                    compare_valid;
  logic                    compare_install;
  logic [KEY_BITS-1:0]     compare_key;
  logic [7:0]              compare_set;
  logic [INDEX_BITS-1:0]   compare_index;
  logic [BACKEND_BITS-1:0] compare_backend;

  assign read = lu_valid && running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    compare_install <= lu_install;
    compare_key <= lu_key;
    compare_set <= lu_set;
    compare_index <= lu_index;
    compare_backend <= lu_backend;
  end

  // DECISION STAGE
  logic                    decide_valid;
  logic                    decide_install;
  logic [KEY_BITS-1:0]     decide_key;
  logic [7:0]              decide_set;
  logic [INDEX_BITS-1:0]   decide_index;
  logic [BACKEND_BITS-1:0] decide_backend;
  logic [7:0]              decide_epoch;
  logic                    decide_same_key;
  logic                    decide_same_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    decide_install <= compare_install;
    decide_key <= compare_key;
    decide_set <= compare_set;
    decide_index <= compare_index;
    decide_backend <= compare_backend;
    decide_epoch <= epoch;
    decide_same_key <= compare_key == decide_key;
    decide_same_set <= compare_set == decide_set;
  end

  // WAY SRAMS
  // A lookup read takes all four ways; otherwise the sweep or the oldest buffered write.
  logic                   waiting;
  logic                   write;
  logic                   write_install;
  logic [7:0]             write_set;
  logic [1:0]             write_way;
  logic [7:0]             write_age;
  logic [127:0]           write_word;
  logic [7:0]             way_address;
  logic [WAYS-1:0]        way_enable;
  logic [WAYS-1:0]        way_write;
  logic [WAYS-1:0][127:0] way_data;

  assign way_address = read ? lu_set : (sweeping ? sweep_set : write_set);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_write[w] = sweeping || (write && write_way == 2'(w));
      way_enable[w] = read || way_write[w];
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    ct_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (way_enable[w]),
      .we    (way_write[w]),
      .addr  (way_address),
      .wdata (write_word),
      .rdata (way_data[w])
    );
  end

  // WAY COMPARE
  logic [WAYS-1:0]                   hit;
  logic [WAYS-1:0]                   free;
  logic [WAYS-1:0]                   aged;
  logic [WAYS-1:0]                   stale;
  logic [5:0]                        older;
  logic [WAYS-1:0][BACKEND_BITS-1:0] way_backend;

  ct_slice_compare u_compare (
    .clk             (clk),
    .way_data        (way_data),
    .key             (compare_key),
    .epoch           (epoch),
    .age_threshold   (age_threshold),
    .age_all         (age_all),
    .age_none        (age_none),
    .forward_set     (write_set == compare_set),
    .forward         (write),
    .forward_way     (write_way),
    .forward_age     (write_age),
    .forward_install (write_install),
    .hit             (hit),
    .free            (free),
    .aged            (aged),
    .stale           (stale),
    .older           (older),
    .backend         (way_backend)
  );

  // RESULT DELAY
  // Three stages from the verdict to the result cover the backend query and response of a new
  // flow. An install takes its set and way from the stage of its response.
  localparam int DELAY = 3;
  localparam int RESPONSE = 1;          // stage in the cycle of the backend response

  logic [DELAY-1:0]                   delay_valid;
  logic [DELAY-1:0]                   delay_install;
  logic [DELAY-1:0][1:0]              delay_kind;
  logic [RESPONSE:0][7:0]             delay_set;
  logic [DELAY-1:0][1:0]              delay_way;
  logic [DELAY-1:0]                   delay_evict;
  logic [DELAY-1:0][ENTRY_BITS-1:0]   delay_entry;
  logic [DELAY-1:0][BACKEND_BITS-1:0] delay_backend;

  // PENDING TABLE
  localparam int FOLLOWS = 3;

  logic                              match;
  logic [ENTRY_BITS-1:0]             match_entry;
  logic [WAYS-1:0]                   claim;
  logic [ENTRY_BITS-1:0]             candidate_entry;
  logic                              allocate;
  logic [1:0]                        allocate_way;
  logic [ENTRY_BITS-1:0]             head_entry;
  logic [KEY_BITS-1:0]               entry_key;
  logic [BACKEND_BITS-1:0]           entry_backend;
  logic [FOLLOWS-1:0]                follow_valid;
  logic [FOLLOWS-1:0][ENTRY_BITS-1:0] follow_entry;
  logic [ENTRY_BITS-1:0]             result_entry;
  logic [BACKEND_BITS-1:0]           pending_backend;
  logic                              pending_bank;
  logic [1:0]                        pending_way;
  logic                              freed;

  ct_slice_pending #(
    .FOLLOWS (FOLLOWS)
  ) u_pending (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .lookup_key      (compare_key),
    .lookup_set      (compare_set),
    .match           (match),
    .match_entry     (match_entry),
    .claim           (claim),
    .candidate_entry (candidate_entry),
    .allocate        (allocate),
    .allocate_key    (decide_key),
    .allocate_set    (decide_set),
    .allocate_way    (allocate_way),
    .allocate_backend (decide_backend),
    .br_valid        (br_valid),
    .br_entry        (br_entry),
    .br_backend      (br_backend),
    .br_bank         (br_bank),
    .install_entry   (head_entry),
    .installed       (write && write_install),
    .install_key     (entry_key),
    .install_backend (entry_backend),
    .follow_valid    (follow_valid),
    .follow_entry    (follow_entry),
    .result_entry    (result_entry),
    .result_backend  (pending_backend),
    .result_bank     (pending_bank),
    .result_way      (pending_way),
    .freed           (freed)
  );

  // WRITE BUFFER
  // The install is queued by the result delay stage that holds the new flow in the cycle of its
  // response, so that the late response pins reach the pending entry only.
  logic                    respond;
  logic                    refresh;
  logic                    refresh_install;
  logic [1:0]              refresh_way;
  logic [BACKEND_BITS-1:0] refresh_backend;
  logic [WAYS-1:0]         refresh_queued;

  ct_slice_write_buffer u_write_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .install         (respond),
    .install_entry   (delay_entry[RESPONSE]),
    .install_age     (epoch),
    .install_set     (delay_set[RESPONSE]),
    .install_way     (delay_way[RESPONSE]),
    .refresh         (refresh),
    .refresh_install (refresh_install),
    .refresh_entry   (candidate_entry),
    .refresh_key     (decide_key),
    .refresh_backend (refresh_backend),
    .refresh_age     (decide_epoch),
    .refresh_set     (decide_set),
    .refresh_way     (refresh_way),
    .head_entry      (head_entry),
    .entry_key       (entry_key),
    .entry_backend   (entry_backend),
    .read            (read),
    .waiting         (waiting),
    .write           (write),
    .write_install   (write_install),
    .write_set       (write_set),
    .write_way       (write_way),
    .write_age       (write_age),
    .write_word      (write_word),
    .lookup_set      (compare_set),
    .refresh_queued  (refresh_queued)
  );

  // A read that passes over a buffered write holds the top for one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lu_hold <= 1'b0;
    end else begin
      lu_hold <= read && waiting;
    end
  end

  // OVERFLOW BITS
  logic                    overflow;
  logic                    verdict_valid;
  logic                    verdict_install;
  logic [1:0]              verdict_kind;
  logic                    verdict_new;
  logic                    verdict_exception;
  logic [7:0]              verdict_set;
  logic [1:0]              verdict_way;
  logic                    verdict_evict;
  logic [ENTRY_BITS-1:0]   verdict_entry;
  logic [BACKEND_BITS-1:0] verdict_backend;

  ct_slice_overflow u_overflow (
    .clk             (clk),
    .rst_n           (rst_n),
    .oc_valid        (oc_valid),
    .oc_mark         (oc_mark),
    .oc_all          (oc_all),
    .oc_set          (oc_set),
    .exception       (verdict_exception),
    .exception_set   (verdict_set),
    .lookup_set      (compare_set),
    .lookup_overflow (overflow),
    .oc_refused      (oc_refused)
  );

  // VERDICT
  ct_slice_verdict u_verdict (
    .clk               (clk),
    .rst_n             (rst_n),
    .valid             (decide_valid),
    .install           (decide_install),
    .set               (decide_set),
    .index             (decide_index),
    .same_key          (decide_same_key),
    .same_set          (decide_same_set),
    .hit               (hit),
    .free              (free),
    .aged              (aged),
    .stale             (stale),
    .older             (older),
    .way_backend       (way_backend),
    .match             (match),
    .match_entry       (match_entry),
    .claim             (claim),
    .refresh_queued    (refresh_queued),
    .overflow          (overflow),
    .candidate_entry   (candidate_entry),
    .allocate          (allocate),
    .allocate_way      (allocate_way),
    .refresh           (refresh),
    .refresh_install   (refresh_install),
    .refresh_way       (refresh_way),
    .refresh_backend   (refresh_backend),
    .verdict_valid     (verdict_valid),
    .verdict_install   (verdict_install),
    .verdict_kind      (verdict_kind),
    .verdict_new       (verdict_new),
    .verdict_exception (verdict_exception),
    .verdict_set       (verdict_set),
    .verdict_way       (verdict_way),
    .verdict_evict     (verdict_evict),
    .verdict_entry     (verdict_entry),
    .verdict_backend   (verdict_backend),
    .bq_valid          (bq_valid),
    .bq_entry          (bq_entry),
    .bq_index          (bq_index)
  );

  // RESULT DELAY STAGES
  // A done install has its backend already and waits for no response.
  assign respond = delay_valid[RESPONSE] && delay_kind[RESPONSE] == KIND_NEW && !delay_install[RESPONSE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], verdict_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_install <= {delay_install[DELAY-2:0], verdict_install};
    delay_kind <= {delay_kind[DELAY-2:0], verdict_kind};
    delay_set <= {delay_set[RESPONSE-1:0], verdict_set};
    delay_way <= {delay_way[DELAY-2:0], verdict_way};
    delay_evict <= {delay_evict[DELAY-2:0], verdict_evict};
    delay_entry <= {delay_entry[DELAY-2:0], verdict_entry};
    delay_backend <= {delay_backend[DELAY-2:0], verdict_backend};
  end

  // Follows still to take their backend from the entry. A present install takes nothing from it
  // and must not delay its release.
  always_comb begin
    follow_valid[0] = verdict_valid && verdict_kind == KIND_FOLLOW && !verdict_install;
    follow_entry[0] = verdict_entry;
    for (int f = 1; f < FOLLOWS; f++) begin
      follow_valid[f] = delay_valid[f-1] && delay_kind[f-1] == KIND_FOLLOW && !delay_install[f-1];
      follow_entry[f] = delay_entry[f-1];
    end
  end

  // RESULT
  // An install's result carries only its outcome in the kind, for the top's counters.
  logic [1:0] last_kind;
  logic       last_valid;
  logic       from_entry;
  logic       last_hit;

  assign result_entry = delay_entry[DELAY-1];
  assign last_kind = delay_kind[DELAY-1];
  assign last_valid = delay_valid[DELAY-1];
  assign from_entry = last_kind == KIND_NEW || last_kind == KIND_FOLLOW;
  assign last_hit = last_kind == KIND_HIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= last_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_kind <= last_kind;
    res_backend <= from_entry ? pending_backend : (last_hit ? delay_backend[DELAY-1] : '0);
    res_way <= from_entry ? pending_way : (last_hit ? delay_way[DELAY-1] : 2'd0);
    res_evict <= last_kind == KIND_NEW && delay_evict[DELAY-1];
    res_bank <= from_entry && pending_bank;
  end

  // CREDITS
  // One for a verdict that allocates nothing and one for a freed entry; the start-up credits
  // come before any lookup.
  logic verdict_credit;

  assign verdict_credit = verdict_valid && !verdict_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lu_credit <= 2'd0;
    end else begin
      lu_credit <= start_credit + {1'b0, verdict_credit} + {1'b0, freed};
    end
  end

  // CHECKS
`ifndef CT_RESET_SEEN
`include "ct_reset_seen.svh"
`endif
  `CT_RESET_SEEN(clk, rst_n)

  no_lookup_before_credits: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !lu_valid || running);
  no_lookup_after_hold: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !($past(lu_hold) && lu_valid));
  response_in_time: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) br_valid == respond);
  response_entry: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !br_valid || br_entry == delay_entry[RESPONSE]);
  no_credit_overrun: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(start_credit != 2'd0 && (verdict_credit || freed)));

  // INSTALLS
  install_never_queries: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(bq_valid && verdict_install));
  install_queues_write: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(allocate && decide_install) || (refresh && refresh_install));

endmodule
