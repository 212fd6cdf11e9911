// ============================================================================
// llc_plru.sv : tree pseudo-LRU state and victim choice
// ============================================================================

module llc_plru
  import llc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             read,
  input  logic [SET_W-1:0] read_set,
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
  input  logic [WAYS-1:0]  touch_ways
);

  // Node 0 is the root, nodes 1 and 2 split ways 0-3 and 4-7, nodes 3 to 6
  // split the way pairs. A node bit of 1 points the victim at its upper half.
  logic [SETS-1:0][6:0] tree_q;

  // ------------------------------------------------------------------------
  // Masked tree walk
  // ------------------------------------------------------------------------

  function automatic logic [2:0] walk(input logic [6:0] bits, input logic [WAYS-1:0] mask);
    logic       upper;
    logic       middle_low;
    logic       middle_high;
    logic [3:0] lower_pair;
    logic       middle;
    upper       = (|mask[7:4]) && (bits[0] || !(|mask[3:0]));
    middle_low  = (|mask[3:2]) && (bits[1] || !(|mask[1:0]));
    middle_high = (|mask[7:6]) && (bits[2] || !(|mask[5:4]));
    for (int pair = 0; pair < 4; pair++) begin
      lower_pair[pair] = mask[2*pair + 1] && (bits[3 + pair] || !mask[2*pair]);
    end
    middle = upper ? middle_high : middle_low;
    return {upper, middle, lower_pair[{upper, middle}]};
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
  // Slot cycle: walk from registers
  // ------------------------------------------------------------------------

  // The tree takes a touch two cycles after the compare edge, so the walk of
  // the next lookup merges a touch of its own set.
  logic             touch_q;
  logic [SET_W-1:0] touch_set_q;
  logic [WAYS-1:0]  touch_mask_q;
  logic [2:0]       touch_way;
  logic [6:0]       read_bits;
  logic [WAYS-1:0]  eligible_q;
  logic [WAYS-1:0]  locked_q;
  logic [2:0]       tree_way_q;

  // Touched ways arrive one-hot and are encoded after their registers.
  always_comb begin
    touch_way = 3'd0;
    for (int way = 0; way < WAYS; way++) begin
      if (touch_mask_q[way]) begin
        touch_way = touch_way | 3'(way);
      end
    end
  end

  always_comb begin
    read_bits = tree_q[read_set];
    if (touch_q && touch_set_q == read_set) begin
      read_bits = update(read_bits, touch_way);
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      eligible_q <= eligible;
      locked_q   <= locked;
      tree_way_q <= walk(read_bits, eligible);
    end
  end

  // ------------------------------------------------------------------------
  // Compare cycle: an eligible invalid way wins over the tree
  // ------------------------------------------------------------------------

  logic [WAYS-1:0] free_ways;
  logic [2:0]      first_free;
  logic [WAYS-1:0] tree_mask;

  assign free_ways = eligible_q & invalid_ways;
  assign tree_mask = WAYS'(1) << tree_way_q;

  always_comb begin
    first_free = 3'd0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (free_ways[way]) begin
        first_free = 3'(way);
      end
    end
  end

  assign victim_found   = |eligible_q;
  assign victim_invalid = |free_ways;
  assign victim_way     = victim_invalid ? first_free : tree_way_q;
  assign victim_mask    = victim_invalid ? (free_ways & ~(free_ways - 1'b1)) : tree_mask;
  assign tree_way       = tree_way_q;

  // ------------------------------------------------------------------------
  // Update: point every node on the path away from the touched way
  // ------------------------------------------------------------------------

  // The node values of a touch are registered once more before they reach
  // the 448 tree flops.
  logic             write_q;
  logic [SET_W-1:0] write_set_q;
  logic [6:0]       write_nodes_q;
  logic [6:0]       write_value_q;
  logic [6:0]       touch_nodes;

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
    touch_set_q   <= touch_set;
    touch_mask_q  <= touch_ways;
    write_set_q   <= touch_set_q;
    write_nodes_q <= touch_nodes;
    write_value_q <= update(7'h00, touch_way);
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

`ifndef SYNTHESIS
  // A locked way is never a victim
  a_locked_never_victim: assert property (@(posedge clk) disable iff (!rst_n)
    victim_found |-> !locked_q[victim_way]);
`endif

endmodule
