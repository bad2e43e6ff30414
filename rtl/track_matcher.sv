// Track positions anchored in one stripe and the stripe's lowest match.
module track_matcher #(
  parameter int STRIPE = 0
) (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Each matcher reads only the columns that its own tracks reach.
  input  logic [255:0]    occupied,         // bit 16*column + row
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            map_valid,
  input  logic            keep,
  output logic            match_valid,
  output logic [2:0]      match_class,
  output logic [7:0]      match_position    // {row, column}
);

  // TRACK CLASSES
  function automatic int column_offset(input int track_class, input int pixel);
    case (track_class)
      1: return 0;
      6: return pixel / 2;
      7: return -(pixel / 2);
      default: return pixel;
    endcase
  endfunction

  function automatic int row_offset(input int track_class, input int pixel);
    case (track_class)
      0: return 0;
      3: return -pixel;
      4: return pixel / 2;
      5: return -(pixel / 2);
      default: return pixel;
    endcase
  endfunction

  function automatic bit position_exists(input int track_class, input int column, input int row);
    bit inside_camera;
    inside_camera = 1'b1;
    for (int pixel = 0; pixel < 5; pixel++) begin
      if (column + column_offset(track_class, pixel) < 0 || column + column_offset(track_class, pixel) > 15) begin
        inside_camera = 1'b0;
      end
      if (row + row_offset(track_class, pixel) < 0 || row + row_offset(track_class, pixel) > 15) begin
        inside_camera = 1'b0;
      end
    end
    return inside_camera;
  endfunction

  function automatic int pixel_bit(input int track_class, input int column, input int row, input int pixel);
    return 16 * (column + column_offset(track_class, pixel)) + row + row_offset(track_class, pixel);
  endfunction

  // Priority tree over the index 4*row + local column, lowest index first.
  function automatic logic [6:0] lowest_match(input logic [63:0] candidates);
    logic [63:0] found;
    logic [63:0][5:0] index;
    found = candidates;
    index = '0;
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        index[node] = found[2*node] ? index[2*node] : (index[2*node+1] | 6'(1 << level));
        found[node] = found[2*node] | found[2*node+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  logic             state_valid;
  logic             match_clk;
  logic [7:0][63:0] match;
  logic [7:0]       class_valid;
  logic [7:0][5:0]  lowest_index;
  logic [2:0]       lowest_class;
  logic [5:0]       match_index;

  // EDGE 6, ONE AND5 PER POSITION
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state_valid <= 1'b0;
    end else begin
      state_valid <= map_valid & keep;
    end
  end

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (map_valid),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  for (genvar k = 0; k < 8; k++) begin : g_class
    for (genvar row = 0; row < 16; row++) begin : g_row
      for (genvar local_column = 0; local_column < 4; local_column++) begin : g_column
        localparam int COLUMN = 4 * STRIPE + local_column;
        if (position_exists(k, COLUMN, row)) begin : g_position
          logic all_occupied;

          always_ff @(posedge match_clk) begin
            all_occupied <= occupied[pixel_bit(k, COLUMN, row, 0)]
                          & occupied[pixel_bit(k, COLUMN, row, 1)]
                          & occupied[pixel_bit(k, COLUMN, row, 2)]
                          & occupied[pixel_bit(k, COLUMN, row, 3)]
                          & occupied[pixel_bit(k, COLUMN, row, 4)];
          end

          assign match[k][4*row+local_column] = all_occupied;
        end else begin : g_absent
          assign match[k][4*row+local_column] = 1'b0;
        end
      end
    end

    // EDGE 7, LOWEST POSITION OF THE CLASS
    logic [6:0] lowest;

    assign lowest = lowest_match(match[k]);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        class_valid[k] <= 1'b0;
      end else begin
        class_valid[k] <= state_valid & keep & lowest[6];
      end
    end

    always_ff @(posedge core_clk) begin
      lowest_index[k] <= lowest[5:0];
    end
  end

  // EDGE 8, LOWEST CLASS OF THE STRIPE
  always_comb begin
    lowest_class = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (class_valid[k]) begin
        lowest_class = 3'(k);
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= (|class_valid) & keep;
    end
  end

  always_ff @(posedge core_clk) begin
    match_class <= lowest_class;
    match_index <= lowest_index[lowest_class];
  end

  assign match_position = {match_index[5:2], 2'(STRIPE), match_index[1:0]};

endmodule
