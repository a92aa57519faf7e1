// Pending table: new flows waiting for their backend, for their install and for their follows.
module ct_slice_pending
  import ct_pkg::*;
#(
  parameter int ENTRIES = PENDING,
  parameter int FOLLOWS = 3               // stages from a verdict to its result edge
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,

  // lookup in the compare stage
  input  logic [KEY_BITS-1:0]            lookup_key,
  input  logic [7:0]                     lookup_set,
  output logic                           match,           // registered from here on
  output logic [ENTRY_BITS-1:0]          match_entry,
  output logic [WAYS-1:0]                claim,

  // allocation by a new verdict or a done install
  output logic [ENTRY_BITS-1:0]          candidate_entry,
  input  logic                           allocate,
  input  logic [KEY_BITS-1:0]            allocate_key,
  input  logic [7:0]                     allocate_set,
  input  logic [1:0]                     allocate_way,
  input  logic [BACKEND_BITS-1:0]        allocate_backend, // taken by an install only

  // backend response
  input  logic                           br_valid,
  input  logic [ENTRY_BITS-1:0]          br_entry,
  input  logic [BACKEND_BITS-1:0]        br_backend,
  input  logic                           br_bank,

  // install at the head of the write buffer
  input  logic [ENTRY_BITS-1:0]          install_entry,
  input  logic                           installed,       // latched into its way at this edge
  output logic [KEY_BITS-1:0]            install_key,
  output logic [BACKEND_BITS-1:0]        install_backend,

  // follows between their verdict and their result
  input  logic [FOLLOWS-1:0]             follow_valid,
  input  logic [FOLLOWS-1:0][ENTRY_BITS-1:0] follow_entry,

  // result stage
  input  logic [ENTRY_BITS-1:0]          result_entry,
  output logic [BACKEND_BITS-1:0]        result_backend,
  output logic                           result_bank,
  output logic [1:0]                     result_way,

  output logic                           freed            // one entry freed at this edge
);

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      lowest[e] = bits[e] && !seen;
      seen = seen || bits[e];
    end
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [ENTRIES-1:0] onehot);
    encode = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      encode = encode | (onehot[e] ? ENTRY_BITS'(e) : '0);
    end
  endfunction

  function automatic logic [ENTRIES-1:0] decode(input logic [ENTRY_BITS-1:0] entry);
    for (int e = 0; e < ENTRIES; e++) begin
      decode[e] = entry == ENTRY_BITS'(e);
    end
  endfunction

  // ENTRY STATE
  logic [ENTRIES-1:0] occupied;
  logic [ENTRIES-1:0] live;            // matches lookups of its key
  logic [ENTRIES-1:0] written;         // install latched into its way
  logic [ENTRIES-1:0] candidate;
  logic               candidate_valid;
  logic [ENTRIES-1:0] allocated;
  logic [ENTRIES-1:0] responded;
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] release_entry;

  assign candidate = lowest(~occupied);
  assign candidate_valid = |candidate;
  assign candidate_entry = encode(candidate);
  assign allocated = allocate ? candidate : '0;
  assign responded = br_valid ? decode(br_entry) : '0;

  // A follow reads the entry in the cycle before its result edge, so an entry is freed no earlier
  // than that edge. The verdict stage itself cannot match an entry that is no longer live.
  always_comb begin
    busy = '0;
    for (int f = 0; f < FOLLOWS; f++) begin
      busy = busy | (follow_valid[f] ? decode(follow_entry[f]) : '0);
    end
  end

  assign release_entry = lowest(occupied & ~live & ~busy);
  assign freed = |release_entry;

  // An entry stays live for the verdict one edge after its install is latched, which is the last
  // one whose lookup read the set before the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      live <= '0;
      written <= '0;
    end else begin
      occupied <= (occupied | allocated) & ~release_entry;
      live <= (live & ~written) | allocated;
      written <= (written | (installed ? decode(install_entry) : '0)) & ~release_entry;
    end
  end

  // ENTRY DATA
  // Key, set and way are written by the allocation. Backend and bank take the installed backend
  // and bank 0 at the allocation, and the response at its edge. The occupied flop picks the
  // source, because an entry is free when it is allocated and occupied when it is answered.
  logic [ENTRIES-1:0][KEY_BITS-1:0]     key;
  logic [ENTRIES-1:0][7:0]              set;
  logic [ENTRIES-1:0][1:0]              way;
  logic [ENTRIES-1:0][BACKEND_BITS-1:0] backend;
  logic [ENTRIES-1:0]                   bank;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                    allocate_clk;
    logic                    response_clk;
    logic [KEY_BITS-1:0]     key_q;
    logic [7:0]              set_q;
    logic [1:0]              way_q;
    logic [BACKEND_BITS-1:0] backend_q;
    logic                    bank_q;

    ct_clock_gate u_allocate_gate (
      .clk       (clk),
      .enable    (allocated[e]),
      .test_mode (test_mode),
      .gated_clk (allocate_clk)
    );

    ct_clock_gate u_response_gate (
      .clk       (clk),
      .enable    (allocated[e] || responded[e]),
      .test_mode (test_mode),
      .gated_clk (response_clk)
    );

    always_ff @(posedge allocate_clk) begin
      key_q <= allocate_key;
      set_q <= allocate_set;
      way_q <= allocate_way;
    end

    always_ff @(posedge response_clk) begin
      backend_q <= occupied[e] ? br_backend : allocate_backend;
      bank_q <= occupied[e] && br_bank;
    end

    assign key[e] = key_q;
    assign set[e] = set_q;
    assign way[e] = way_q;
    assign backend[e] = backend_q;
    assign bank[e] = bank_q;
  end

  // LOOKUP COMPARE
  // Compared one cycle ahead of the verdict. A live bit clears one edge after its install is
  // latched, and in that cycle the compare stage is empty because the install's edge carried no
  // read, so the live bits serve as they are. The entry allocated at the coming edge is not among
  // them; the verdict stage compares the lookup one ahead instead.
  logic [ENTRIES-1:0]      key_match;
  logic [ENTRIES-1:0]      set_match;
  logic [WAYS-1:0]         claim_next;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      key_match[e] = live[e] && key[e] == lookup_key;
      set_match[e] = live[e] && set[e] == lookup_set;
    end
    claim_next = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int w = 0; w < WAYS; w++) begin
        claim_next[w] = claim_next[w] || (set_match[e] && way[e] == 2'(w));
      end
    end
  end

  always_ff @(posedge clk) begin
    match <= |key_match;
    match_entry <= encode(key_match);
    claim <= claim_next;
  end

  // READ PORTS
  always_comb begin
    install_key = '0;
    install_backend = '0;
    result_backend = '0;
    result_bank = 1'b0;
    result_way = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (install_entry == ENTRY_BITS'(e)) begin
        install_key = install_key | key[e];
        install_backend = install_backend | backend[e];
      end
      if (result_entry == ENTRY_BITS'(e)) begin
        result_backend = result_backend | backend[e];
        result_bank = result_bank | bank[e];
        result_way = result_way | way[e];
      end
    end
  end

  // CHECKS
`ifndef CT_RESET_SEEN
`include "ct_reset_seen.svh"
`endif
  `CT_RESET_SEEN(clk, rst_n)

  allocate_has_entry: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !allocate || candidate_valid);
  response_to_live: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (responded & ~(live & ~written)) == '0);
  install_of_live: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !installed || (live & ~written & decode(install_entry)) != '0);
  one_match: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (key_match & (key_match - 1'b1)) == '0);

endmodule
