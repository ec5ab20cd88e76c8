// =============================================================================
// vfe_matrix_column.sv
// One matrix column: products, bias sum, requantization
// =============================================================================

module vfe_matrix_column #(
  parameter bit LOGIT = 1'b0,
  parameter int WIDTH = LOGIT ? 16 : 7
) (
  input  logic            clock,
  input  logic [7:0][7:0] features,
  input  logic [7:0][7:0] weights,
  input  logic [31:0]     bias,
  input  logic [4:0]      shift,
  output logic [WIDTH-1:0] result
);

  // The 64 partial-product rows of the eight products pass LEVELS carry-save
  // levels before the product register, which holds the remaining rows, and
  // the rest of the tree and the carry-propagate add follow it.
  localparam int TERMS     = 64;
  localparam int LEVELS    = 6;
  localparam int ROW_WIDTH = 19;

  // Baugh-Wooley rows are unsigned, and each product owes 2^8 - 2^15, which
  // the sum adds once for all eight. The rows add up to less than 2^19, so
  // no row ever carries out of its 19 bits.
  localparam logic [31:0] ROW_OFFSET = 32'hFFFC_0800;

  function automatic int rows_after(input int levels);
    int rows;
    rows = TERMS;
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  localparam int ROWS = rows_after(LEVELS);

  // Row of one product: terms with exactly one sign bit are inverted
  function automatic logic [ROW_WIDTH-1:0] partial_row(input logic [7:0] feature,
                                                        input logic [7:0] weight,
                                                        input int         row);
    logic [7:0] terms;
    terms = feature & {8{weight[row]}};
    if (row == 7) begin
      terms[6:0] = ~terms[6:0];
    end else begin
      terms[7] = ~terms[7];
    end
    return ROW_WIDTH'(terms) << row;
  endfunction

  // One carry-save level: each triple of the first inputs rows gives a sum
  // row and a carry row, and the rows left over pass unchanged. With reach
  // set it maps the bits that each row can hold instead of the values.
  function automatic logic [TERMS-1:0][ROW_WIDTH-1:0] compress(input logic [TERMS-1:0][ROW_WIDTH-1:0] rows,
                                                               input int                              inputs,
                                                               input bit                              reach);
    logic [TERMS-1:0][ROW_WIDTH-1:0] outputs;
    logic [ROW_WIDTH-1:0]            first;
    logic [ROW_WIDTH-1:0]            second;
    logic [ROW_WIDTH-1:0]            third;
    outputs = '0;
    for (int triple = 0; triple < TERMS / 3; triple++) begin
      if (triple < inputs / 3) begin
        first  = rows[3 * triple];
        second = rows[3 * triple + 1];
        third  = rows[3 * triple + 2];
        outputs[2 * triple]     = reach ? (first | second | third) : (first ^ second ^ third);
        outputs[2 * triple + 1] = ((first & second) | (first & third) | (second & third)) << 1;
      end
    end
    for (int row = 0; row < TERMS; row++) begin
      if ((row >= 3 * (inputs / 3)) && (row < inputs)) begin
        outputs[row - inputs / 3] = rows[row];
      end
    end
    return outputs;
  endfunction

  // Row r of every product comes before row r + 1, so that most triples
  // line up and few half adders are built.
  function automatic logic [TERMS-1:0][ROW_WIDTH-1:0] reached_bits();
    logic [TERMS-1:0][ROW_WIDTH-1:0] masks;
    for (int row = 0; row < 8; row++) begin
      for (int index = 0; index < 8; index++) begin
        masks[8 * row + index] = ROW_WIDTH'(8'hff) << row;
      end
    end
    for (int level = 0; level < LEVELS; level++) begin
      masks = compress(masks, rows_after(level), 1'b1);
    end
    return masks;
  endfunction

  function automatic int lowest(input logic [ROW_WIDTH-1:0] mask);
    for (int position = ROW_WIDTH - 1; position >= 0; position--) begin
      if (mask[position]) begin
        lowest = position;
      end
    end
  endfunction

  function automatic int highest(input logic [ROW_WIDTH-1:0] mask);
    for (int position = 0; position < ROW_WIDTH; position++) begin
      if (mask[position]) begin
        highest = position;
      end
    end
  endfunction

  localparam logic [TERMS-1:0][ROW_WIDTH-1:0] REACHED = reached_bits();

  // ---------------------------------------------------------------------------
  // Partial products and carry-save levels
  // ---------------------------------------------------------------------------

  logic [TERMS-1:0][ROW_WIDTH-1:0] tree;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      for (int index = 0; index < 8; index++) begin
        tree[8 * row + index] = partial_row(features[index], weights[index], row);
      end
    end
    for (int level = 0; level < LEVELS; level++) begin
      tree = compress(tree, rows_after(level), 1'b0);
    end
  end

  // Product register, the bits that each remaining row can hold
  logic [ROWS-1:0][ROW_WIDTH-1:0] products;

  for (genvar row = 0; row < ROWS; row++) begin : g_product
    localparam int LOW  = lowest(REACHED[row]);
    localparam int HIGH = highest(REACHED[row]);

    logic [HIGH:LOW] products_q;

    always_ff @(posedge clock) begin
      products_q <= tree[row][HIGH:LOW];
    end

    assign products[row] = ROW_WIDTH'(products_q) << LOW;
  end

  // ---------------------------------------------------------------------------
  // Sum with bias, wrapping in 32 bits
  // ---------------------------------------------------------------------------

  logic [31:0] sum_q;
  logic [31:0] sum;
  logic [WIDTH-1:0] requantized;

  always_comb begin
    sum = bias + ROW_OFFSET;
    for (int row = 0; row < ROWS; row++) begin
      sum = sum + 32'(products[row]);
    end
  end

  always_ff @(posedge clock) begin
    sum_q <= sum;
  end

  // ---------------------------------------------------------------------------
  // Requantization
  // ---------------------------------------------------------------------------

  vfe_requantize #(
    .LOGIT (LOGIT),
    .WIDTH (WIDTH)
  ) u_requantize (
    .accumulator (sum_q),
    .shift       (shift),
    .result      (requantized)
  );

  always_ff @(posedge clock) begin
    result <= requantized;
  end

endmodule
