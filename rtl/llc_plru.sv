// ============================================================================
// llc_plru.sv : tree pseudo-LRU state and victim choice
// ============================================================================

module llc_plru
  import llc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             compare,

  input  logic [SET_W-1:0] early_set,
  input  logic [WAYS-1:0]  eligible,
  input  logic [WAYS-1:0]  locked,

  input  logic [WAYS-1:0]  invalid_ways,
  output logic             victim_found,
  output logic             victim_invalid,
  output logic [2:0]       victim_way,
  output logic [WAYS-1:0]  victim_mask,
  output logic [2:0]       tree_way,

  input  logic             touch,
  input  logic [SET_W-1:0] touch_set,
  input  logic [WAYS-1:0]  touch_hit_ways,
  input  logic             touch_take_hit,
  input  logic [WAYS-1:0]  touch_ways
);

  // Node 0 is the root, nodes 1 and 2 split ways 0-3 and 4-7, nodes 3 to 6
  // split the way pairs. A node bit of 1 points the victim at its upper half.
  logic [SETS-1:0][6:0] tree_q;

  // ------------------------------------------------------------------------
  // Masked tree walk
  // ------------------------------------------------------------------------

  // Each node decides on its own half of the mask, and the three levels are
  // chained afterwards: {lower pairs 3..0, upper middle, lower middle, root}.
  function automatic logic [6:0] decide(input logic [6:0] bits, input logic [WAYS-1:0] mask);
    logic [6:0] choice;
    choice[0] = (|mask[7:4]) && (bits[0] || !(|mask[3:0]));
    choice[1] = (|mask[3:2]) && (bits[1] || !(|mask[1:0]));
    choice[2] = (|mask[7:6]) && (bits[2] || !(|mask[5:4]));
    for (int pair = 0; pair < 4; pair++) begin
      choice[3 + pair] = mask[2*pair + 1] && (bits[3 + pair] || !mask[2*pair]);
    end
    return choice;
  endfunction

  function automatic logic [2:0] walk(input logic [6:0] choice);
    logic upper;
    logic middle;
    upper  = choice[0];
    middle = upper ? choice[2] : choice[1];
    return {upper, middle, choice[3 + {upper, middle}]};
  endfunction

  // Path update for a touched way
  function automatic logic [6:0] update(input logic [6:0] bits, input logic [2:0] way);
    logic [6:0] result;
    result                     = bits;
    result[0]                  = !way[2];
    result[1 + way[2]]         = !way[1];
    result[3 + {way[2:1]}]     = !way[0];
    return result;
  endfunction

  // ------------------------------------------------------------------------
  // Touch pipeline
  // ------------------------------------------------------------------------

  // A touch is registered at its compare edge, turned into node values in
  // the next cycle and written to the tree at the edge after. The compare
  // of the next slot therefore merges the touch from the write registers.
  logic             touch_q;
  logic [SET_W-1:0] touch_set_q;
  logic [WAYS-1:0]  touch_hit_q;
  logic             touch_take_hit_q;
  logic [WAYS-1:0]  touch_other_q;
  logic [WAYS-1:0]  touch_mask;
  logic [2:0]       touch_way;
  logic [6:0]       touch_nodes;
  logic             write_q;
  logic [SET_W-1:0] write_set_q;
  logic [6:0]       write_nodes_q;
  logic [6:0]       write_value_q;

  // Touched ways arrive one-hot, with the hit way apart, and are chosen and
  // encoded after their registers.
  assign touch_mask = touch_take_hit_q ? touch_hit_q : touch_other_q;

  always_comb begin
    touch_way = 3'd0;
    for (int way = 0; way < WAYS; way++) begin
      if (touch_mask[way]) begin
        touch_way = touch_way | 3'(way);
      end
    end
  end

  always_comb begin
    touch_nodes                        = 7'h00;
    touch_nodes[0]                     = 1'b1;
    touch_nodes[1 + touch_way[2]]      = 1'b1;
    touch_nodes[3 + {touch_way[2:1]}]  = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      touch_q <= touch;
      write_q <= touch_q;
    end
  end

  always_ff @(posedge clk) begin
    touch_set_q      <= touch_set;
    touch_hit_q      <= touch_hit_ways;
    touch_take_hit_q <= touch_take_hit;
    touch_other_q    <= touch_ways;
    write_set_q      <= touch_set_q;
    write_nodes_q    <= touch_nodes;
    write_value_q    <= update(7'h00, touch_way);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_q <= '0;
    end else if (write_q) begin
      for (int node = 0; node < 7; node++) begin
        if (write_nodes_q[node]) begin
          tree_q[write_set_q][node] <= write_value_q[node];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Port cycle: first half of the set mux
  // ------------------------------------------------------------------------

  // The low set bits pick one row of each group of eight at the bank input
  // edge, from the set on its way to the tag macro. The high bits are
  // registered one-hot, so the compare cycle is left with an AND-OR of
  // eight rows.
  logic [7:0][6:0] group_row_q;
  logic [7:0]      group_select_q;
  logic [6:0]      stored_row;
  logic            same_set_q;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      group_row_q[group]    <= tree_q[{3'(group), early_set[2:0]}];
      group_select_q[group] <= early_set[5:3] == 3'(group);
    end
  end

  // The touch that will sit in the write registers during the compare is
  // in the touch registers at this edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      same_set_q <= 1'b0;
    end else begin
      same_set_q <= touch_q && touch_set_q == early_set;
    end
  end

  always_comb begin
    stored_row = '0;
    for (int group = 0; group < 8; group++) begin
      stored_row = stored_row | (group_row_q[group] & {7{group_select_q[group]}});
    end
  end

  // ------------------------------------------------------------------------
  // Compare cycle: node decisions and walk
  // ------------------------------------------------------------------------

  // Nodes on the path of a touch of the same set still in the write
  // registers take their decision from it. No touch is written to the tree
  // at the edge that loads the group rows, because slots alternate.
  logic [6:0] stored_choice;
  logic [6:0] touch_choice;
  logic [6:0] merged_choice;

  assign stored_choice = decide(stored_row, eligible);
  assign touch_choice  = decide(write_value_q, eligible);

  always_comb begin
    for (int node = 0; node < 7; node++) begin
      merged_choice[node] = (same_set_q && write_nodes_q[node]) ? touch_choice[node] : stored_choice[node];
    end
  end

  assign tree_way = walk(merged_choice);

  // ------------------------------------------------------------------------
  // An eligible invalid way wins over the tree
  // ------------------------------------------------------------------------

  logic [WAYS-1:0] free_ways;
  logic [2:0]      first_free;
  logic [WAYS-1:0] tree_mask;

  assign free_ways = eligible & invalid_ways;
  assign tree_mask = WAYS'(1) << tree_way;

  always_comb begin
    first_free = 3'd0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (free_ways[way]) begin
        first_free = 3'(way);
      end
    end
  end

  assign victim_found   = |eligible;
  assign victim_invalid = |free_ways;
  assign victim_way     = victim_invalid ? first_free : tree_way;
  assign victim_mask    = victim_invalid ? (free_ways & ~(free_ways - 1'b1)) : tree_mask;

`ifndef SYNTHESIS
  // Registers start at random values in two-state simulation, so the
  // checks wait for the first reset edge
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // A locked way is never a victim
  a_locked_never_victim: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    victim_found |-> !locked[victim_way]);

  // The tree is written only at compare edges, never at an edge that loads
  // the group rows of a lookup
  a_group_stable: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    write_q |-> compare);
`endif

endmodule
