// Write buffer: installs and refreshes wait here for a cycle in which the ways are not read.
module ct_slice_write_buffer
  import ct_pkg::*;
#(
  // Six slots, not four: the hold stops reads only two cycles after the first write that a read
  // passed over, and by then installs and refreshes already in the pipeline can queue six writes.
  parameter int DEPTH = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // install, at the response edge
  input  logic                    install,
  input  logic [ENTRY_BITS-1:0]   install_entry,
  input  logic [7:0]              install_age,
  input  logic [7:0]              install_set,
  input  logic [1:0]              install_way,

  // refresh or installed flow, at the verdict edge
  input  logic                    refresh,
  input  logic                    refresh_install, // an installed flow, kept as an install slot
  input  logic [ENTRY_BITS-1:0]   refresh_entry,
  input  logic [KEY_BITS-1:0]     refresh_key,
  input  logic [BACKEND_BITS-1:0] refresh_backend,
  input  logic [7:0]              refresh_age,
  input  logic [7:0]              refresh_set,
  input  logic [1:0]              refresh_way,

  // pending entry of the install at the head
  output logic [ENTRY_BITS-1:0]   head_entry,
  input  logic [KEY_BITS-1:0]     entry_key,
  input  logic [BACKEND_BITS-1:0] entry_backend,

  // way SRAMs
  input  logic                    read,            // a lookup reads the ways at the coming edge
  output logic                    waiting,
  output logic                    write,           // the head is latched at the coming edge
  output logic                    write_install,
  output logic [7:0]              write_set,
  output logic [1:0]              write_way,
  output logic [7:0]              write_age,
  output logic [127:0]            write_word,

  // refreshes still queued after the coming edge, for the lookup in the compare stage
  input  logic [7:0]              lookup_set,
  output logic [WAYS-1:0]         refresh_queued   // registered
);

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer);
    rotate = {pointer[DEPTH-2:0], pointer[DEPTH-1]};
  endfunction

  // POINTERS
  // Head and tail are one-hot. The install takes the tail slot and a write of the verdict at the
  // same edge the slot after it.
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] tail;
  logic [DEPTH-1:0] take_install;
  logic [DEPTH-1:0] take_refresh;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] drain;

  assign take_install = install ? tail : '0;
  assign take_refresh = refresh ? (install ? rotate(tail) : tail) : '0;
  assign load = take_install | take_refresh;
  assign waiting = |valid;
  assign write = waiting && !read;
  assign drain = write ? head : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
    end else begin
      valid <= (valid & ~drain) | load;
      if (write) begin
        head <= rotate(head);
      end
      case ({install, refresh})
        2'b11:   tail <= rotate(rotate(tail));
        2'b10,
        2'b01:   tail <= rotate(tail);
        default: tail <= tail;
      endcase
    end
  end

  // SLOTS
  // An install slot keeps its entry, epoch, set and way; its key and backend are read from the
  // pending entry when the install reaches the head. An installed flow's write takes an install
  // slot, so that it is forwarded and marks its entry written as a new flow's install does.
  logic [DEPTH-1:0][KEY_BITS-1:0]     slot_key;
  logic [DEPTH-1:0][BACKEND_BITS-1:0] slot_backend;
  logic [DEPTH-1:0][7:0]              slot_age;
  logic [DEPTH-1:0][7:0]              slot_set;
  logic [DEPTH-1:0][1:0]              slot_way;
  logic [DEPTH-1:0]                   slot_install;
  logic [DEPTH-1:0][ENTRY_BITS-1:0]   slot_entry;

  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic                    slot_clk;
    logic [KEY_BITS-1:0]     key_q;
    logic [BACKEND_BITS-1:0] backend_q;
    logic [7:0]              age_q;
    logic [7:0]              set_q;
    logic [1:0]              way_q;
    logic                    install_q;
    logic [ENTRY_BITS-1:0]   entry_q;

    ct_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (load[s]),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      key_q <= refresh_key;
      backend_q <= refresh_backend;
      age_q <= take_install[s] ? install_age : refresh_age;
      set_q <= take_install[s] ? install_set : refresh_set;
      way_q <= take_install[s] ? install_way : refresh_way;
      install_q <= take_install[s] || refresh_install;
      entry_q <= take_install[s] ? install_entry : refresh_entry;
    end

    assign slot_key[s] = key_q;
    assign slot_backend[s] = backend_q;
    assign slot_age[s] = age_q;
    assign slot_set[s] = set_q;
    assign slot_way[s] = way_q;
    assign slot_install[s] = install_q;
    assign slot_entry[s] = entry_q;
  end

  // HEAD
  // Copies of the head slot's short fields, loaded with the slot that becomes the head at each
  // edge, so that the SRAM address and the forwarding into the compare stage start at a flop.
  logic [DEPTH-1:0]      head_next;
  logic [7:0]            stay_age;
  logic [7:0]            stay_set;
  logic [1:0]            stay_way;
  logic                  stay_install;
  logic [ENTRY_BITS-1:0] stay_entry;
  logic [7:0]            move_age;
  logic [7:0]            move_set;
  logic [1:0]            move_way;
  logic                  move_install;
  logic [ENTRY_BITS-1:0] move_entry;

  assign head_next = rotate(head);

  always_comb begin
    stay_age = '0;
    stay_set = '0;
    stay_way = '0;
    stay_install = 1'b0;
    stay_entry = '0;
    move_age = '0;
    move_set = '0;
    move_way = '0;
    move_install = 1'b0;
    move_entry = '0;
    for (int s = 0; s < DEPTH; s++) begin
      stay_age = stay_age | (head[s] ? slot_age[s] : '0);
      stay_set = stay_set | (head[s] ? slot_set[s] : '0);
      stay_way = stay_way | (head[s] ? slot_way[s] : '0);
      stay_install = stay_install | (head[s] && slot_install[s]);
      stay_entry = stay_entry | (head[s] ? slot_entry[s] : '0);
      move_age = move_age | (head_next[s] ? slot_age[s] : '0);
      move_set = move_set | (head_next[s] ? slot_set[s] : '0);
      move_way = move_way | (head_next[s] ? slot_way[s] : '0);
      move_install = move_install | (head_next[s] && slot_install[s]);
      move_entry = move_entry | (head_next[s] ? slot_entry[s] : '0);
    end
  end

  // An empty buffer fills its head slot at this edge, and a single write that drains fills the
  // next one; the head copy then takes the incoming write.
  logic                  arrive;
  logic                  arrive_install;
  logic [ENTRY_BITS-1:0] arrive_entry;
  logic [7:0]            arrive_age;
  logic [7:0]            arrive_set;
  logic [1:0]            arrive_way;

  assign arrive = write ? |(load & head_next) : |(load & head);
  assign arrive_install = install || refresh_install;
  assign arrive_entry = install ? install_entry : refresh_entry;
  assign arrive_age = install ? install_age : refresh_age;
  assign arrive_set = install ? install_set : refresh_set;
  assign arrive_way = install ? install_way : refresh_way;

  always_ff @(posedge clk) begin
    if (arrive) begin
      write_age <= arrive_age;
      write_set <= arrive_set;
      write_way <= arrive_way;
      write_install <= arrive_install;
      head_entry <= arrive_entry;
    end else if (write) begin
      write_age <= move_age;
      write_set <= move_set;
      write_way <= move_way;
      write_install <= move_install;
      head_entry <= move_entry;
    end else begin
      write_age <= stay_age;
      write_set <= stay_set;
      write_way <= stay_way;
      write_install <= stay_install;
      head_entry <= stay_entry;
    end
  end

  // Full word of the head; with the buffer empty every field is 0, which gives the sweep its zero
  // word.
  logic [DEPTH-1:0]        current;
  logic [KEY_BITS-1:0]     head_key;
  logic [BACKEND_BITS-1:0] head_backend;
  logic                    current_install;

  assign current = head & valid;
  assign current_install = |(current & slot_install);

  always_comb begin
    head_key = '0;
    head_backend = '0;
    for (int s = 0; s < DEPTH; s++) begin
      if (current[s]) begin
        head_key = head_key | slot_key[s];
        head_backend = head_backend | slot_backend[s];
      end
    end
  end

  assign write_word = current_install ? {entry_key, entry_backend, write_age}
                                      : {head_key, head_backend, waiting ? write_age : 8'd0};

  // QUEUED REFRESHES
  // The head latched at the coming edge is forwarded into the lookup's verdict instead.
  logic [WAYS-1:0] queued_next;

  always_comb begin
    queued_next = '0;
    for (int s = 0; s < DEPTH; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        queued_next[w] = queued_next[w]
          || (valid[s] && !drain[s] && !slot_install[s] && slot_set[s] == lookup_set && slot_way[s] == 2'(w));
      end
    end
  end

  always_ff @(posedge clk) begin
    refresh_queued <= queued_next;
  end

  // CHECKS
`ifndef CT_RESET_SEEN
`include "ct_reset_seen.svh"
`endif
  `CT_RESET_SEEN(clk, rst_n)

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (load & valid & ~drain) == '0);
  head_copy: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !waiting || (write_age == stay_age && write_install == stay_install && write_set == stay_set
                 && write_way == stay_way && (!write_install || head_entry == stay_entry)));

endmodule
