// Verdict of a lookup or an install, with the victim way and the pending entry.
module ct_slice_verdict
  import ct_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // lookup in the verdict stage
  input  logic                              valid,
  input  logic                              install,
  input  logic [7:0]                        set,
  input  logic [INDEX_BITS-1:0]             index,
  input  logic                              same_key,        // as the lookup one ahead
  input  logic                              same_set,
  input  logic [WAYS-1:0]                   hit,
  input  logic [WAYS-1:0]                   free,
  input  logic [WAYS-1:0]                   aged,
  input  logic [WAYS-1:0]                   stale,
  input  logic [5:0]                        older,
  input  logic [WAYS-1:0][BACKEND_BITS-1:0] way_backend,

  // set state, all without the verdict one ahead
  input  logic                              match,
  input  logic [ENTRY_BITS-1:0]             match_entry,
  input  logic [WAYS-1:0]                   claim,
  input  logic [WAYS-1:0]                   refresh_queued,
  input  logic                              overflow,
  input  logic [ENTRY_BITS-1:0]             candidate_entry,

  // actions at the coming edge
  output logic                              allocate,
  output logic [1:0]                        allocate_way,
  output logic                              refresh,         // a refresh or an installed flow's write
  output logic                              refresh_install, // an installed flow's write
  output logic [1:0]                        refresh_way,
  output logic [BACKEND_BITS-1:0]           refresh_backend,

  // registered verdict
  output logic                              verdict_valid,
  output logic                              verdict_install,
  output logic [1:0]                        verdict_kind,
  output logic                              verdict_new,
  output logic                              verdict_exception,
  output logic [7:0]                        verdict_set,
  output logic [1:0]                        verdict_way,
  output logic                              verdict_evict,
  output logic [ENTRY_BITS-1:0]             verdict_entry,
  output logic [BACKEND_BITS-1:0]           verdict_backend,
  output logic                              bq_valid,
  output logic [ENTRY_BITS-1:0]             bq_entry,
  output logic [INDEX_BITS-1:0]             bq_index
);

  function automatic logic [1:0] encode(input logic [WAYS-1:0] onehot);
    encode = '0;
    for (int w = 1; w < WAYS; w++) begin
      encode = encode | (onehot[w] ? 2'(w) : 2'd0);
    end
  endfunction

  // THE VERDICT ONE AHEAD
  // Its allocation, refresh and exception are not yet in the state above.
  logic            verdict_refresh;       // a refresh of a hit, not an installed flow's write
  logic            ahead_key;
  logic            ahead_set;
  logic [WAYS-1:0] ahead_way;

  assign ahead_key = same_key && verdict_valid && verdict_new;
  assign ahead_set = same_set && verdict_valid;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      ahead_way[w] = ahead_set && verdict_way == 2'(w);
    end
  end

  // HELD AND CLAIMED WAYS
  // Every queued install belongs to a live pending entry, so the pending claims cover installs.
  logic [WAYS-1:0] claimed;
  logic [WAYS-1:0] queued;
  logic [WAYS-1:0] held;

  assign claimed = claim | (verdict_new ? ahead_way : '0);
  assign queued = refresh_queued | (verdict_refresh ? ahead_way : '0);
  assign held = claimed | queued;

  // RULES
  // An install skips the overflow rule, so its set's bit reaches only lookups.
  logic            follow;
  logic [WAYS-1:0] hit_open;
  logic            any_hit;
  logic            full;
  logic            ovf;

  assign follow = match || ahead_key;
  assign hit_open = hit & ~claimed;
  assign any_hit = |hit_open;
  assign ovf = !install && (overflow || (ahead_set && verdict_exception));

  // VICTIM
  // Lowest free way, else the oldest aged way, ties to the lower way.
  logic [WAYS-1:0]            open_free;
  logic [WAYS-1:0]            open_aged;
  logic [WAYS-1:0]            first_free;
  logic [WAYS-1:0]            oldest;
  logic [WAYS-1:0]            precede [WAYS];   // way i goes before way j
  logic                       any_free;

  assign open_free = free & ~held;
  assign open_aged = aged & ~held;
  assign any_free = |open_free;
  assign full = !any_free && !(|open_aged);

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      precede[i] = '0;
    end
    precede[0][1] = older[0];
    precede[0][2] = older[1];
    precede[0][3] = older[2];
    precede[1][2] = older[3];
    precede[1][3] = older[4];
    precede[2][3] = older[5];
    for (int i = 0; i < WAYS; i++) begin
      for (int j = 0; j < i; j++) begin
        precede[i][j] = !precede[j][i];
      end
    end
    for (int i = 0; i < WAYS; i++) begin
      first_free[i] = open_free[i];
      oldest[i] = open_aged[i];
      for (int j = 0; j < WAYS; j++) begin
        if (j < i) begin
          first_free[i] = first_free[i] && !open_free[j];
        end
        if (j != i) begin
          oldest[i] = oldest[i] && (!open_aged[j] || precede[i][j]);
        end
      end
    end
  end

  // OUTCOME
  // An install takes the lookup kinds: follow or hit is present, new is done and exception is
  // refused.
  logic       lookup;
  logic       is_hit;
  logic       is_new;
  logic       is_exception;
  logic       query;
  logic       place;
  logic [1:0] kind;
  logic [1:0] hit_way;
  logic [1:0] victim_way;

  assign lookup = valid && !install;
  assign is_hit = lookup && !follow && any_hit;
  assign is_new = valid && !follow && !any_hit && !ovf && !full;
  assign is_exception = valid && !follow && !any_hit && (ovf || full);
  assign query = lookup && !follow && !any_hit && !ovf && !full;
  assign place = valid && install && !follow && !any_hit && !full;

  always_comb begin
    kind = KIND_HIT;
    if (follow) begin
      kind = KIND_FOLLOW;
    end else if (any_hit) begin
      kind = KIND_HIT;
    end else if (ovf || full) begin
      kind = KIND_EXCEPTION;
    end else begin
      kind = KIND_NEW;
    end
  end

  assign hit_way = encode(hit_open);
  assign victim_way = any_free ? encode(first_free) : encode(oldest);

  // Refresh once: not while a refresh of the way is queued. A done install queues its own write
  // at the verdict edge through the same port.
  logic hit_refresh;

  assign hit_refresh = is_hit && |(hit_open & stale & ~queued);
  assign refresh = hit_refresh || place;
  assign refresh_install = install;
  assign refresh_way = install ? victim_way : hit_way;

  always_comb begin
    refresh_backend = '0;
    for (int w = 0; w < WAYS; w++) begin
      refresh_backend = refresh_backend | (hit_open[w] ? way_backend[w] : '0);
    end
  end

  assign allocate = is_new;
  assign allocate_way = victim_way;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict_new <= 1'b0;
      verdict_refresh <= 1'b0;
      verdict_exception <= 1'b0;
      bq_valid <= 1'b0;
    end else begin
      verdict_valid <= valid;
      verdict_new <= is_new;
      verdict_refresh <= hit_refresh;
      verdict_exception <= is_exception;
      bq_valid <= query;
    end
  end

  always_ff @(posedge clk) begin
    verdict_kind <= kind;
    verdict_install <= install;
    verdict_set <= set;
    verdict_way <= is_new ? victim_way : hit_way;
    verdict_evict <= !any_free;
    verdict_entry <= follow ? (ahead_key ? verdict_entry : match_entry) : candidate_entry;
    verdict_backend <= refresh_backend;
    bq_entry <= candidate_entry;
    bq_index <= index;
  end

  // CHECKS
`ifndef CT_RESET_SEEN
`include "ct_reset_seen.svh"
`endif
  `CT_RESET_SEEN(clk, rst_n)

  one_hit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !valid || follow || (hit_open & (hit_open - 1'b1)) == '0);

endmodule
