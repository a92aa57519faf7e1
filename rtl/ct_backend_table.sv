// Backend table: two banks of two 256x256 SRAMs and the lookup query path.
module ct_backend_table (
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              active_bank,
  input  logic [ct_pkg::SLICES-1:0]                         bq_valid,
  input  logic [ct_pkg::SLICES-1:0][ct_pkg::ENTRY_BITS-1:0] bq_entry,
  input  logic [ct_pkg::SLICES-1:0][ct_pkg::INDEX_BITS-1:0] bq_index,
  output logic [ct_pkg::SLICES-1:0]                         br_valid,
  output logic [ct_pkg::ENTRY_BITS-1:0]                     br_entry,
  output logic [ct_pkg::BACKEND_BITS-1:0]                   br_backend,
  output logic                                              br_bank,
  input  logic                                              writer_ce,
  input  logic                                              writer_we,
  input  logic                                              writer_half,
  input  logic [7:0]                                        writer_address,
  input  logic [255:0]                                      writer_wdata,
  output logic [255:0]                                      writer_rdata
);

  // QUERY SELECT
  // At most one slice queries in a cycle, so the query fields are ORed.
  logic                          query_valid;
  logic [ct_pkg::ENTRY_BITS-1:0] query_entry;
  logic [ct_pkg::INDEX_BITS-1:0] query_index;

  always_comb begin
    query_entry = '0;
    query_index = '0;
    for (int s = 0; s < ct_pkg::SLICES; s++) begin
      query_entry = query_entry | ({ct_pkg::ENTRY_BITS{bq_valid[s]}} & bq_entry[s]);
      query_index = query_index | ({ct_pkg::INDEX_BITS{bq_valid[s]}} & bq_index[s]);
    end
  end

  assign query_valid = |bq_valid;

  // SRAMS
  // SRAM 2b+h holds half h of bank b. The active bank serves queries, the other
  // one belongs to the table writer. A flip at the query's edge still maps the
  // old bank to the query.
  wire [3:0][255:0] rdata;

  for (genvar i = 0; i < 4; i++) begin : g_sram
    localparam logic BANK = 1'(i / 2);
    localparam logic HALF = 1'(i % 2);

    logic       serves_query;
    logic       ce;
    logic       we;
    logic [7:0] address;

    assign serves_query = (active_bank == BANK);
    assign ce = serves_query ? (query_valid && (query_index[12] == HALF)) : (writer_ce && (writer_half == HALF));
    assign we = !serves_query && writer_we;
    assign address = serves_query ? query_index[11:4] : writer_address;

    ct_sram_256x256 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (address),
      .wdata (writer_wdata),
      .rdata (rdata[i])
    );
  end

  assign writer_rdata = rdata[{!active_bank, writer_half}];

  // QUERY ADDRESS STAGE
  logic [ct_pkg::SLICES-1:0]     read_slice;
  logic [1:0]                    read_sram;
  logic [3:0]                    read_word;
  logic [ct_pkg::ENTRY_BITS-1:0] read_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slice <= '0;
    end else begin
      read_slice <= bq_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (query_valid) begin
      read_sram <= {active_bank, query_index[12]};
      read_word <= query_index[3:0];
      read_entry <= query_entry;
    end
  end

  // Each SRAM's entry is selected beside it, and only the four entries cross the
  // strip to the response register. A select of the 256-bit row first put a
  // 1,024-load select net and the whole row on that path (-391 ps at SS).
  logic [ct_pkg::BACKEND_BITS-1:0] sram_backend [4];
  logic [ct_pkg::BACKEND_BITS-1:0] read_backend;

  for (genvar i = 0; i < 4; i++) begin : g_entry_select
    always_comb begin
      sram_backend[i] = '0;
      for (int e = 0; e < 16; e++) begin
        sram_backend[i] = sram_backend[i] | ({16{read_word == 4'(e)}} & rdata[i][e*16 +: 16]);
      end
    end
  end

  assign read_backend = sram_backend[read_sram];

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      br_valid <= '0;
      br_entry <= '0;
      br_backend <= '0;
      br_bank <= 1'b0;
    end else begin
      br_valid <= read_slice;
      if (read_slice != '0) begin
        br_entry <= read_entry;
        br_backend <= read_backend;
        br_bank <= read_sram[1];
      end
    end
  end

  // CHECKS
`ifndef CT_RESET_SEEN
`include "ct_reset_seen.svh"
`endif
  `CT_RESET_SEEN(clk, rst_n)

  one_query: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (bq_valid & (bq_valid - 1'b1)) == '0);

endmodule
