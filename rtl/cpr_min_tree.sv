// Minimum search over the test phases

module cpr_min_tree #(
  parameter int PHASES = 16,
  localparam int INDEX_BITS = (PHASES > 16) ? 5 : 4
) (
  input  logic                    clk,
  input  logic [PHASES*15-1:0]    sums,
  output logic [INDEX_BITS-1:0]   index
);

  localparam int LEAVES = 1 << INDEX_BITS;

  // Hold each winner as its index within the subtree, whose top bits are the node number
  for (genvar level = 0; level <= INDEX_BITS; level++) begin : tree

    localparam int NODES = LEAVES >> level;
    localparam int WIDTH = (level > 0) ? level : 1;

    // The root keeps only its index, and the leaves need none
    /* verilator lint_off UNUSEDSIGNAL */
    logic [14:0] value [NODES];
    logic [WIDTH-1:0] winner [NODES];
    /* verilator lint_on UNUSEDSIGNAL */

    if (level == 0) begin : leaves
      for (genvar node = 0; node < NODES; node++) begin : leaf
        if (node < PHASES) begin : used
          assign value[node] = sums[15*node +: 15];
        end
        else begin : padded
          // Pad above every reachable sum so that a padded leaf never wins
          assign value[node] = 15'h7fff;
        end
        assign winner[node] = 1'b0;
      end
    end
    else begin : compare
      for (genvar node = 0; node < NODES; node++) begin : pair

        logic [14:0] left_value;
        logic [14:0] right_value;
        logic take_right;
        logic [14:0] chosen_value;
        logic [WIDTH-1:0] chosen_index;

        assign left_value = tree[level-1].value[2*node];
        assign right_value = tree[level-1].value[2*node+1];

        // Keep the lower lane on a tie
        assign take_right = right_value < left_value;
        assign chosen_value = take_right ? right_value : left_value;

        if (level == 1) begin : first
          assign chosen_index = take_right;
        end
        else begin : later
          assign chosen_index = {take_right, take_right ? tree[level-1].winner[2*node+1] : tree[level-1].winner[2*node]};
        end

        // Register after every second level and after the last
        if (level == INDEX_BITS) begin : root
          assign value[node] = chosen_value;
          always_ff @(posedge clk) begin
            winner[node] <= chosen_index;
          end
        end
        else if (level % 2 == 0) begin : staged
          always_ff @(posedge clk) begin
            value[node] <= chosen_value;
            winner[node] <= chosen_index;
          end
        end
        else begin : direct
          assign value[node] = chosen_value;
          assign winner[node] = chosen_index;
        end

      end
    end

  end

  assign index = tree[INDEX_BITS].winner[0];

endmodule
