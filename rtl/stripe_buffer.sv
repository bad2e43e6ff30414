// Ring writes, expiry reads and the occupancy map of one stripe.
module stripe_buffer (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [63:0] hit,
  input  logic [1:0]  column,           // column completing at the hit outputs
  input  logic        write_column,
  input  logic [6:0]  write_period,
  input  logic [15:0] write_timestamp,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  input  logic        map_enable,       // recording, the map is cleared otherwise
  input  logic        expiry_armed,
  output logic [63:0] occupied,         // bit 16*column + row
  output logic [31:0] read_data
);

  logic                  write_active;
  logic [8:0]            write_address;
  logic [31:0]           write_data;
  logic                  read_active;
  logic [8:0]            ram_read_address;
  logic [31:0]           ram_read_data;
  logic [1:0]            map_column;
  logic                  update;
  logic [15:0]           add_bits;
  logic [15:0]           sub_bits;
  logic [3:0][15:0][6:0] count;           // [column][row]
  logic [15:0][6:0]      selected_count;
  logic [15:0][6:0]      load_count;
  logic [15:0]           load_occupied;

  // RING WRITE
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_active <= 1'b0;
    end else begin
      write_active <= write_column;
    end
  end

  // The mask register is the only station on the hit bus. It loads every
  // cycle, and only odd-slot contents are written or counted.
  always_ff @(posedge core_clk) begin
    write_address <= {write_period, column};
    write_data <= {write_timestamp, hit[16*column +: 16]};
  end

  // RING READ
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_active <= 1'b0;
    end else begin
      read_active <= read_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    ram_read_address <= read_address;
  end

  ring_sram u_ram (
    .clk           (core_clk),
    .write_enable  (write_active),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_active),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data)
  );

  // Capture register for expiry and readout. It loads every cycle, and its
  // users know from their own pipelines which cycles follow a read.
  always_ff @(posedge core_clk) begin
    read_data <= ram_read_data;
  end

  // OCCUPANCY MAP
  assign map_column = write_address[1:0];
  assign update = write_active & map_enable;
  assign add_bits = write_data[15:0];
  assign sub_bits = read_data[15:0] & {16{expiry_armed}};

  assign selected_count = count[map_column];

  for (genvar row = 0; row < 16; row++) begin : g_row
    logic increment;
    logic decrement;
    logic [6:0] next_count;

    assign increment = add_bits[row] & ~sub_bits[row];
    assign decrement = sub_bits[row] & ~add_bits[row];
    assign next_count = selected_count[row] + {{6{decrement}}, increment | decrement};
    assign load_count[row] = map_enable ? next_count : 7'd0;
    assign load_occupied[row] = map_enable & (next_count != 7'd0);

    // no decrement below zero
    always @(posedge core_clk) begin
      if (update && decrement) begin
        assert (selected_count[row] != 7'd0);
      end
    end
  end

  // Each column has its own gate. Only the updated column loads while
  // recording, and every column loads zero otherwise.
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic             column_enable;
    logic             column_clk;
    logic [15:0][6:0] column_count;
    logic [15:0]      column_occupied;

    assign column_enable = ~map_enable | (update & (map_column == 2'(c)));

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (column_enable),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_count <= load_count;
      column_occupied <= load_occupied;
    end

    assign count[c] = column_count;
    assign occupied[16*c +: 16] = column_occupied;
  end

endmodule
