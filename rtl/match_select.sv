// Lowest class over the four stripe matches, then the lowest position.
module match_select (
  input  logic [3:0]      stripe_valid,
  input  logic [3:0][2:0] stripe_class,
  input  logic [3:0][7:0] stripe_position,   // {row, column}
  output logic            match,
  output logic [2:0]      match_class,
  output logic [7:0]      match_position
);

  logic [1:0]      pair_valid;
  logic [1:0][2:0] pair_class;
  logic [1:0][7:0] pair_position;
  logic            lower_first;

  // STRIPE PAIRS
  // Each stripe holds lower columns than every stripe to its right, so two
  // matches are ordered by class and row alone, and a tie goes to the left.
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic left_first;

    assign left_first = stripe_valid[2*pair]
                      & (~stripe_valid[2*pair+1]
                         | ({stripe_class[2*pair], stripe_position[2*pair][7:4]}
                            <= {stripe_class[2*pair+1], stripe_position[2*pair+1][7:4]}));
    assign pair_valid[pair] = stripe_valid[2*pair] | stripe_valid[2*pair+1];
    assign pair_class[pair] = left_first ? stripe_class[2*pair] : stripe_class[2*pair+1];
    assign pair_position[pair] = left_first ? stripe_position[2*pair] : stripe_position[2*pair+1];
  end

  // LOWEST OF THE TWO PAIRS
  assign lower_first = pair_valid[0]
                     & (~pair_valid[1]
                        | ({pair_class[0], pair_position[0][7:4]} <= {pair_class[1], pair_position[1][7:4]}));

  assign match = |pair_valid;
  assign match_class = lower_first ? pair_class[0] : pair_class[1];
  assign match_position = lower_first ? pair_position[0] : pair_position[1];

endmodule
