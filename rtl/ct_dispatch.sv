// Lookup dispatch: input buffer, both hashes, install register, credit check and issue register.
module ct_dispatch #(
  parameter int SLOTS = 17
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         handshake_rst_n,
  input  logic                                         test_mode,
  input  logic                                         enable,
  input  logic                                         lk_valid,
  output logic                                         lk_ready,
  input  logic [127:0]                                 lk_data,
  input  logic [ct_pkg::SLICES-1:0][1:0]               lu_credit,
  input  logic [ct_pkg::SLICES-1:0]                    lu_hold,
  input  logic                                         result_pop,         // rs transfer
  input  logic                                         exception_pop,      // ex transfer
  input  logic                                         exception_release,  // merged result that is not an exception
  input  logic                                         install_start,      // INSTALL executed while not busy
  input  logic [ct_pkg::KEY_BITS-1:0]                  staging_key,
  input  logic [ct_pkg::BACKEND_BITS-1:0]              staging_backend,
  output logic [ct_pkg::SLICES-1:0]                    lu_valid,
  output logic                                         issue_install,
  output logic [ct_pkg::KEY_BITS-1:0]                  issue_key,
  output logic [ct_pkg::BACKEND_BITS-1:0]              issue_backend,
  output logic [127:0]                                 issue_word,
  output logic [7:0]                                   issue_set,
  output logic [ct_pkg::INDEX_BITS-1:0]                issue_index,
  output logic [1:0]                                   issue_slice,
  output logic                                         issue_valid,
  output logic                                         install_waiting,
  output logic                                         all_swept
);

  localparam int CREDIT_BITS = $clog2(ct_pkg::PENDING + 1);
  localparam int SLOT_BITS = $clog2(SLOTS + 1);
  localparam logic [CREDIT_BITS-1:0] FULL_CREDIT = CREDIT_BITS'(ct_pkg::PENDING);
  localparam logic [SLOT_BITS-1:0] SLOT_LIMIT = SLOT_BITS'(SLOTS);

  logic                head_valid;
  logic                head_slot;
  logic [127:0]        head_data;
  logic [1:0][127:0]   entry;
  logic                pop;

  // INPUT BUFFER
  ct_input_buffer #(
    .WIDTH (128)
  ) u_input_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .handshake_rst_n (handshake_rst_n),
    .test_mode       (test_mode),
    .allow           (rst_n && enable && all_swept),
    .in_valid        (lk_valid),
    .in_ready        (lk_ready),
    .in_data         (lk_data),
    .pop             (pop),
    .head_valid      (head_valid),
    .head_slot       (head_slot),
    .head_data       (head_data),
    .entry           (entry)
  );

  // HASHES
  logic [31:0] placement_crc;
  logic [31:0] backend_crc;

  ct_crc32 #(
    .POLY     (32'h1EDC6F41),
    .MSG_BITS (104)
  ) u_placement_crc (
    .message (head_data[127:24]),
    .crc     (placement_crc)
  );

  ct_crc32 #(
    .POLY     (32'h04C11DB7),
    .MSG_BITS (112)
  ) u_backend_crc (
    .message (head_data[127:16]),
    .crc     (backend_crc)
  );

  // The slice bits are hashed from both entries and selected afterwards, which
  // keeps the head select off the issue decision.
  logic [1:0][31:0] entry_crc;
  logic [1:0]       head_slice;
  logic             unused_crc;

  for (genvar i = 0; i < 2; i++) begin : g_slice_crc
    ct_crc32 #(
      .POLY     (32'h1EDC6F41),
      .MSG_BITS (104)
    ) u_crc (
      .message (entry[i][127:24]),
      .crc     (entry_crc[i])
    );
  end

  assign head_slice = head_slot ? entry_crc[1][9:8] : entry_crc[0][9:8];

  // INSTALL REGISTER
  // The install's slice and set are hashed from the staging registers, which hold still while
  // INSTALL executes, and copied with the key. The install can then issue at the next edge, and
  // its hash stays off the lookup's.
  logic [31:0]                     staging_crc;
  logic                            install_clk;
  logic                            install_valid;
  logic [ct_pkg::KEY_BITS-1:0]     install_key;
  logic [ct_pkg::BACKEND_BITS-1:0] install_backend;
  logic [7:0]                      install_set;
  logic [1:0]                      install_slice;

  ct_crc32 #(
    .POLY     (32'h1EDC6F41),
    .MSG_BITS (104)
  ) u_install_crc (
    .message (staging_key),
    .crc     (staging_crc)
  );

  ct_clock_gate u_install_gate (
    .clk       (clk),
    .enable    (install_start),
    .test_mode (test_mode),
    .gated_clk (install_clk)
  );

  always_ff @(posedge install_clk) begin
    install_key <= staging_key;
    install_backend <= staging_backend;
    install_set <= staging_crc[7:0];
    install_slice <= staging_crc[9:8];
  end

  assign install_waiting = install_valid;
  assign unused_crc = ^{placement_crc[31:8], backend_crc[31:ct_pkg::INDEX_BITS], entry_crc[0][31:10], entry_crc[0][7:0],
                        entry_crc[1][31:10], entry_crc[1][7:0], staging_crc[31:10]};

  // ISSUE DECISION
  // permit is registered and says that the slice has a credit and both output
  // FIFOs have a slot. Only lu_hold and the hash act on it within the cycle,
  // and the issue decision is the last select of every register it reaches.
  // install_permit says the same for the install's slice, without the FIFO
  // slots. An install that goes takes the cycle's issue slot from the lookup.
  logic [ct_pkg::SLICES-1:0] permit;
  logic [ct_pkg::SLICES-1:0] install_permit;
  logic [ct_pkg::SLICES-1:0] slice_ok;
  logic [ct_pkg::SLICES-1:0] install_to;
  logic                      install_go;
  logic [ct_pkg::SLICES-1:0] issue_to;
  logic                      issue;

  assign slice_ok = permit & ~lu_hold;
  assign install_to = install_permit & ~lu_hold;
  assign install_go = |install_to;

  always_comb begin
    for (int s = 0; s < ct_pkg::SLICES; s++) begin
      issue_to[s] = head_valid && (head_slice == 2'(s)) && slice_ok[s] && !install_go;
    end
  end

  assign issue = head_valid && slice_ok[head_slice] && !install_go;
  assign pop = issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_valid <= 1'b0;
    end else begin
      install_valid <= install_start || (install_valid && !install_go);
    end
  end

  // ISSUE REGISTER
  // The data part loads in every cycle, so that the late issue decision reaches
  // the control flops and the set only. Key and slice of an install are taken
  // from the install register behind the flops, since it holds still until the
  // install has passed the merge.
  logic [1:0] lookup_slice;

  always_ff @(posedge clk) begin
    issue_word <= head_data;
    issue_set <= install_go ? install_set : placement_crc[7:0];
    issue_index <= backend_crc[ct_pkg::INDEX_BITS-1:0];
    lookup_slice <= head_slice;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lu_valid <= '0;
      issue_valid <= 1'b0;
      issue_install <= 1'b0;
    end else begin
      lu_valid <= issue_to | install_to;
      issue_valid <= issue || install_go;
      issue_install <= install_go;
    end
  end

  assign issue_key = issue_install ? install_key : issue_word[127:24];
  assign issue_backend = install_backend;
  assign issue_slice = issue_install ? install_slice : lookup_slice;

  // OUTPUT FIFO SLOTS
  // Every lookup in flight holds a slot in both FIFOs. The exception slot is
  // given back at the merge when the result is not an exception. The check
  // ignores the pops of the current cycle, which arrive late from rs_ready and
  // ex_ready, so a freed slot is used one cycle later.
  logic [SLOT_BITS-1:0] result_slots;
  logic [SLOT_BITS-1:0] exception_slots;
  logic [SLOT_BITS-1:0] result_kept;
  logic [SLOT_BITS-1:0] exception_kept;
  logic                 slot_idle;
  logic                 slot_after_issue;

  assign result_kept = result_slots - SLOT_BITS'(result_pop);
  assign exception_kept = exception_slots - SLOT_BITS'(exception_pop) - SLOT_BITS'(exception_release);
  assign slot_idle = (result_slots < SLOT_LIMIT) && (exception_slots < SLOT_LIMIT);
  assign slot_after_issue = (result_slots < SLOT_LIMIT - 1'b1) && (exception_slots < SLOT_LIMIT - 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_slots <= '0;
      exception_slots <= '0;
    end else begin
      result_slots <= issue ? result_kept + 1'b1 : result_kept;
      exception_slots <= issue ? exception_kept + 1'b1 : exception_kept;
    end
  end

  // CREDITS
  // Returned credits arrive late in the cycle from the slices and are
  // registered before they are added.
  logic [ct_pkg::SLICES-1:0][1:0]             credit_in;
  logic [ct_pkg::SLICES-1:0][CREDIT_BITS-1:0] credit;
  logic [ct_pkg::SLICES-1:0][CREDIT_BITS-1:0] credit_returned;
  logic [ct_pkg::SLICES-1:0][CREDIT_BITS-1:0] credit_spent;
  logic [ct_pkg::SLICES-1:0]                  spend;
  logic [ct_pkg::SLICES-1:0]                  credit_left;
  logic [ct_pkg::SLICES-1:0]                  swept;
  logic                                       install_next;
  logic [1:0]                                 install_slice_next;

  always_comb begin
    for (int s = 0; s < ct_pkg::SLICES; s++) begin
      credit_returned[s] = credit[s] + CREDIT_BITS'(credit_in[s]);
      credit_spent[s] = credit_returned[s] - 1'b1;
      spend[s] = issue_to[s] || install_to[s];
      credit_left[s] = spend[s] ? (credit_returned[s] > CREDIT_BITS'(1)) : (credit_returned[s] != '0);
    end
  end

  assign install_next = install_start || (install_valid && !install_go);
  assign install_slice_next = install_start ? staging_crc[9:8] : install_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
      credit <= '0;
      swept <= '0;
      permit <= '0;
      install_permit <= '0;
      all_swept <= 1'b0;
    end else begin
      credit_in <= lu_credit;
      for (int s = 0; s < ct_pkg::SLICES; s++) begin
        credit[s] <= spend[s] ? credit_spent[s] : credit_returned[s];
        if (credit[s] == FULL_CREDIT) begin
          swept[s] <= 1'b1;
        end
        permit[s] <= credit_left[s] && (issue ? slot_after_issue : slot_idle);
        install_permit[s] <= credit_left[s] && install_next && (install_slice_next == 2'(s));
      end
      all_swept <= &swept;
    end
  end

  // CHECKS
`ifndef CT_RESET_SEEN
`include "ct_reset_seen.svh"
`endif
  `CT_RESET_SEEN(clk, rst_n)

  for (genvar s = 0; s < ct_pkg::SLICES; s++) begin : g_credit_check
    credit_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) credit[s] <= FULL_CREDIT);
  end

  slot_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (result_slots <= SLOT_LIMIT) && (exception_slots <= SLOT_LIMIT));

  // INSTALLS
  for (genvar s = 0; s < ct_pkg::SLICES; s++) begin : g_install_check
    install_has_credit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !install_to[s] || credit[s] != '0);
  end

  install_takes_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(install_go && issue));
  install_to_own_slice: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !install_go || (install_valid && install_to == (ct_pkg::SLICES'(1) << install_slice)));
  install_into_empty: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(install_start && install_valid));

endmodule
