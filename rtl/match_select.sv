// Lowest matching position across the stripes for each class, then the lowest class.
module match_select (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic [3:0][7:0]      stripe_valid,      // [stripe][class]
  input  logic [3:0][7:0][7:0] stripe_position,   // [stripe][class], {row, column}
  input  logic                 keep,
  output logic                 match,
  output logic [2:0]           match_class,
  output logic [7:0]           match_position
);

  logic [7:0]      class_valid;
  logic [7:0][7:0] class_position;

  // EDGE 8, LOWEST POSITION ACROSS STRIPES
  // A stripe holds lower columns than every stripe to its right, so a pair is
  // decided by the rows alone and a tie goes to the left stripe.
  for (genvar k = 0; k < 8; k++) begin : g_class
    logic       left_first;
    logic       right_first;
    logic       lower_first;
    logic [1:0] pair_valid;
    logic [7:0] pair_position [2];
    logic [7:0] lowest_position;

    assign left_first = stripe_valid[0][k] & (~stripe_valid[1][k] | (stripe_position[0][k][7:4] <= stripe_position[1][k][7:4]));
    assign right_first = stripe_valid[2][k] & (~stripe_valid[3][k] | (stripe_position[2][k][7:4] <= stripe_position[3][k][7:4]));
    assign pair_valid[0] = stripe_valid[0][k] | stripe_valid[1][k];
    assign pair_valid[1] = stripe_valid[2][k] | stripe_valid[3][k];
    assign pair_position[0] = left_first ? stripe_position[0][k] : stripe_position[1][k];
    assign pair_position[1] = right_first ? stripe_position[2][k] : stripe_position[3][k];
    assign lower_first = pair_valid[0] & (~pair_valid[1] | (pair_position[0][7:4] <= pair_position[1][7:4]));
    assign lowest_position = lower_first ? pair_position[0] : pair_position[1];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        class_valid[k] <= 1'b0;
      end else begin
        class_valid[k] <= (|pair_valid) & keep;
      end
    end

    always_ff @(posedge core_clk) begin
      class_position[k] <= lowest_position;
    end
  end

  // LOWEST CLASS
  logic [1:0] quad_valid;
  logic [1:0] quad_class [2];
  logic [3:0] pair_valid;
  logic [3:0] pair_low;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign pair_valid[pair] = class_valid[2*pair] | class_valid[2*pair+1];
    assign pair_low[pair] = ~class_valid[2*pair];
  end

  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    assign quad_valid[quad] = pair_valid[2*quad] | pair_valid[2*quad+1];
    assign quad_class[quad] = pair_valid[2*quad] ? {1'b0, pair_low[2*quad]} : {1'b1, pair_low[2*quad+1]};
  end

  assign match = |quad_valid;
  assign match_class = quad_valid[0] ? {1'b0, quad_class[0]} : {1'b1, quad_class[1]};
  assign match_position = class_position[match_class];

endmodule
