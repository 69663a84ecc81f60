// Shared read port of the byte-fix table for the eight egress engines. A requester can have two
// requests waiting, each a one-cycle pulse, and the round robin takes one a cycle. Its answer comes
// back as a pulse with the entry's value four cycles after the grant, in request order. The
// requesters, the table and this block lie far apart, so each step gets a cycle of its own: request,
// grant, the index sent to each ingress port's pair of entries, the pick of one entry there, and the
// merge of the eight picks.
module gw_fix_lookup (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              checks_enable,

  input  logic [7:0]        request,
  input  logic [7:0][3:0]   request_entry,

  input  logic [15:0][44:0] fix_table,

  output logic [7:0]        answer,
  output logic [44:0]       answer_value
);

  logic [7:0][1:0]  pending_q;
  logic [7:0][1:0][3:0] entry_q;
  logic [7:0]       write_slot_q;
  logic [7:0]       read_slot_q;
  logic [7:0]       waiting;
  logic [7:0]       grant;
  logic [7:0]       grant_q;
  logic [7:0]       indexed_q;
  logic [7:0]       picked_q;
  logic [3:0]       index;
  logic [7:0][44:0] pick_q;
  logic [44:0]      merged;

  // Held requests, two slots per requester. A slot is given up when its grant is registered, the
  // cycle in which its entry is read for the index.
  for (genvar e = 0; e < 8; e++) begin : g_entry
    assign waiting[e] = pending_q[e] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_q[e] <= '0;
        write_slot_q[e] <= 1'b0;
        read_slot_q[e] <= 1'b0;
      end else begin
        pending_q[e] <= pending_q[e] - 2'(grant[e]) + 2'(request[e]);
        if (request[e]) begin
          write_slot_q[e] <= !write_slot_q[e];
        end
        if (grant_q[e]) begin
          read_slot_q[e] <= !read_slot_q[e];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (request[e]) begin
        entry_q[e][write_slot_q[e]] <= request_entry[e];
      end
    end
  end

  gw_engine_arbiter #(
    .N (8)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (waiting),
    .take    (1'b1),
    .grant   (grant)
  );

  // the index of the registered grant
  always_comb begin
    index = '0;
    for (int e = 0; e < 8; e++) begin
      index = index | ({4{grant_q[e]}} & entry_q[e][read_slot_q[e]]);
    end
  end

  // grant, index, pick, merge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      indexed_q <= '0;
      picked_q <= '0;
      answer <= '0;
    end else begin
      grant_q <= grant;
      indexed_q <= grant_q;
      picked_q <= indexed_q;
      answer <= picked_q;
    end
  end

  // Entries 2p and 2p+1 belong to ingress port p. Each pick takes the index from a copy of its
  // own, and every pick but the one named is zero, so the merge is an OR.
  for (genvar p = 0; p < 8; p++) begin : g_pick
    (* keep *) logic [3:0] index_q;

    (* keep *) always_ff @(posedge clk) begin
      index_q <= index;
    end

    always_ff @(posedge clk) begin
      pick_q[p] <= {45{index_q[3:1] == 3'(p)}} & (index_q[0] ? fix_table[2*p+1] : fix_table[2*p]);
    end
  end

  always_comb begin
    merged = '0;
    for (int p = 0; p < 8; p++) begin
      merged = merged | pick_q[p];
    end
  end

  always_ff @(posedge clk) begin
    answer_value <= merged;
  end

  // a requester never asks with two requests waiting for their grant
  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      for (int e = 0; e < 8; e++) begin
        assert (!(request[e] && pending_q[e] == 2'd2));
      end
    end
  end

endmodule
