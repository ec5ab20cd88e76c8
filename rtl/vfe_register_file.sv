// =============================================================================
// vfe_register_file.sv
// AHB-Lite register file and interrupt
// =============================================================================

module vfe_register_file (
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  scan_enable,

  // AHB-Lite subordinate
  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic                  hreadyout,
  output logic                  hresp,
  output logic [31:0]           hrdata,
  output logic                  irq,

  // Core state
  output logic                  host_in_reset,
  input  logic                  core_busy,
  input  logic                  core_in_reset,

  // Load pair
  output logic                  load_raise,
  input  logic                  load_request,
  input  logic                  load_idle,

  // Return pair
  input  logic                  return_taken,
  input  logic [31:0]           return_points,
  input  logic [31:0]           return_dropped,
  input  logic [8:0]            return_voxels,
  input  logic [3:0]            return_errors,

  // Configuration
  output logic [15:0][7:0][7:0] feature_weights,
  output logic [7:0][7:0]       logit_weights,
  output logic [15:0][31:0]     feature_biases,
  output logic [31:0]           logit_bias,
  output logic [7:0][3:0]       feature_shifts,
  output logic [15:0][4:0]      matrix_shifts,
  output logic [4:0]            logit_shift
);

  logic reset;

  assign reset = ~hresetn;

  // The reset state is registered once so that the core sees a flop
  always_ff @(posedge hclk) begin
    host_in_reset <= reset;
  end

  // ---------------------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------------------

  localparam logic [9:0] WORD_CTRL          = 10'h000;
  localparam logic [9:0] WORD_STATUS        = 10'h001;
  localparam logic [9:0] WORD_IRQ_ENABLE    = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS    = 10'h003;
  localparam logic [9:0] WORD_ERRORS        = 10'h004;
  localparam logic [9:0] WORD_POINTS        = 10'h005;
  localparam logic [9:0] WORD_DROPPED       = 10'h006;
  localparam logic [9:0] WORD_VOXELS        = 10'h007;
  localparam logic [9:0] WORD_FWEIGHT       = 10'h040;
  localparam logic [9:0] WORD_LWEIGHT       = 10'h060;
  localparam logic [9:0] WORD_FBIAS         = 10'h080;
  localparam logic [9:0] WORD_LBIAS         = 10'h090;
  localparam logic [9:0] WORD_FSHIFT        = 10'h0a0;
  localparam logic [9:0] WORD_MSHIFT        = 10'h0b0;
  localparam logic [9:0] WORD_LSHIFT        = 10'h0c0;

  function automatic logic is_configuration(input logic [9:0] word);
    return (word[9:5] == WORD_FWEIGHT[9:5])
         | (word[9:1] == WORD_LWEIGHT[9:1])
         | (word[9:4] == WORD_FBIAS[9:4])
         | (word == WORD_LBIAS)
         | (word == WORD_FSHIFT)
         | (word[9:4] == WORD_MSHIFT[9:4])
         | (word == WORD_LSHIFT);
  endfunction

  // ---------------------------------------------------------------------------
  // Address and data phases
  // ---------------------------------------------------------------------------

  localparam int READ_STATUS     = 0;
  localparam int READ_IRQ_ENABLE = 1;
  localparam int READ_IRQ_STATUS = 2;
  localparam int READ_ERRORS     = 3;
  localparam int READ_POINTS     = 4;
  localparam int READ_DROPPED    = 5;
  localparam int READ_VOXELS     = 6;
  localparam int READ_FWEIGHT    = 7;
  localparam int READ_LWEIGHT    = 8;
  localparam int READ_FBIAS      = 9;
  localparam int READ_LBIAS      = 10;
  localparam int READ_FSHIFT     = 11;
  localparam int READ_MSHIFT     = 12;
  localparam int READ_LSHIFT     = 13;
  localparam int READS           = 14;

  logic             sample;
  logic             address_error;
  logic [9:0]       address_word;
  logic [READS-1:0] read_select;
  logic [READS-1:0] read_select_q;
  logic             active_q;
  logic             write_q;
  logic [9:0]       word_q;
  logic             error_first_q;
  logic             error_second_q;
  logic             stall;
  logic             write_done;

  assign sample        = hsel & hready & htrans[1];
  assign address_word  = haddr[11:2];
  assign address_error = (hsize != 3'b010)
                       | (haddr[1:0] != 2'b00)
                       | ~((address_word[9:3] == 7'd0) | is_configuration(address_word));

  // Reads are decoded in the address phase, so the data phase only selects
  assign read_select[READ_STATUS]     = address_word == WORD_STATUS;
  assign read_select[READ_IRQ_ENABLE] = address_word == WORD_IRQ_ENABLE;
  assign read_select[READ_IRQ_STATUS] = address_word == WORD_IRQ_STATUS;
  assign read_select[READ_ERRORS]     = address_word == WORD_ERRORS;
  assign read_select[READ_POINTS]     = address_word == WORD_POINTS;
  assign read_select[READ_DROPPED]    = address_word == WORD_DROPPED;
  assign read_select[READ_VOXELS]     = address_word == WORD_VOXELS;
  assign read_select[READ_FWEIGHT]    = address_word[9:5] == WORD_FWEIGHT[9:5];
  assign read_select[READ_LWEIGHT]    = address_word[9:1] == WORD_LWEIGHT[9:1];
  assign read_select[READ_FBIAS]      = address_word[9:4] == WORD_FBIAS[9:4];
  assign read_select[READ_LBIAS]      = address_word == WORD_LBIAS;
  assign read_select[READ_FSHIFT]     = address_word == WORD_FSHIFT;
  assign read_select[READ_MSHIFT]     = address_word[9:4] == WORD_MSHIFT[9:4];
  assign read_select[READ_LSHIFT]     = address_word == WORD_LSHIFT;

  always_ff @(posedge hclk) begin
    if (reset) begin
      active_q       <= 1'b0;
      write_q        <= 1'b0;
      word_q         <= '0;
      read_select_q  <= '0;
      error_first_q  <= 1'b0;
      error_second_q <= 1'b0;
    end else begin
      error_second_q <= error_first_q;
      if (error_first_q) begin
        error_first_q <= 1'b0;
      end else if (hready) begin
        error_first_q <= sample & address_error;
      end
      if (hready) begin
        active_q      <= sample & ~address_error;
        write_q       <= hwrite;
        word_q        <= address_word;
        read_select_q <= (sample & ~address_error & ~hwrite) ? read_select : '0;
      end
    end
  end

  // A write to CTRL or configuration waits while a load is pending, so that
  // the shadow copy in the core never sees it half done.
  assign stall      = active_q & write_q & load_request & ((word_q == WORD_CTRL) | is_configuration(word_q));
  assign write_done = active_q & write_q & ~stall;

  assign hreadyout = ~error_first_q & ~stall;
  assign hresp     = error_first_q | error_second_q;

  // ---------------------------------------------------------------------------
  // Configuration registers, each word on its own clock gate
  // ---------------------------------------------------------------------------

  logic [31:0][31:0] fweight_q;
  logic [1:0][31:0]  lweight_q;
  logic [15:0][31:0] fbias_q;
  logic [31:0]       lbias_q;
  logic [31:0]       fshift_q;
  logic [15:0][4:0]  mshift_q;
  logic [4:0]        lshift_q;

  for (genvar word = 0; word < 32; word++) begin : g_fweight
    logic clock_word;

    vfe_clock_gate u_clock_gate (
      .clock       (hclk),
      .enable      (write_done & (word_q == WORD_FWEIGHT + 10'(word))),
      .test_enable (scan_enable),
      .gated_clock (clock_word)
    );

    logic [31:0] value_q;

    always_ff @(posedge clock_word) begin
      value_q <= hwdata;
    end

    assign fweight_q[word] = value_q;
  end

  for (genvar word = 0; word < 2; word++) begin : g_lweight
    logic clock_word;

    vfe_clock_gate u_clock_gate (
      .clock       (hclk),
      .enable      (write_done & (word_q == WORD_LWEIGHT + 10'(word))),
      .test_enable (scan_enable),
      .gated_clock (clock_word)
    );

    logic [31:0] value_q;

    always_ff @(posedge clock_word) begin
      value_q <= hwdata;
    end

    assign lweight_q[word] = value_q;
  end

  for (genvar word = 0; word < 16; word++) begin : g_fbias
    logic clock_word;

    vfe_clock_gate u_clock_gate (
      .clock       (hclk),
      .enable      (write_done & (word_q == WORD_FBIAS + 10'(word))),
      .test_enable (scan_enable),
      .gated_clock (clock_word)
    );

    logic [31:0] value_q;

    always_ff @(posedge clock_word) begin
      value_q <= hwdata;
    end

    assign fbias_q[word] = value_q;
  end

  for (genvar word = 0; word < 16; word++) begin : g_mshift
    logic clock_word;

    vfe_clock_gate u_clock_gate (
      .clock       (hclk),
      .enable      (write_done & (word_q == WORD_MSHIFT + 10'(word))),
      .test_enable (scan_enable),
      .gated_clock (clock_word)
    );

    logic [4:0] value_q;

    always_ff @(posedge clock_word) begin
      value_q <= hwdata[4:0];
    end

    assign mshift_q[word] = value_q;
  end

  logic clock_lbias;
  logic clock_fshift;
  logic clock_lshift;

  vfe_clock_gate u_clock_gate_lbias (
    .clock       (hclk),
    .enable      (write_done & (word_q == WORD_LBIAS)),
    .test_enable (scan_enable),
    .gated_clock (clock_lbias)
  );

  vfe_clock_gate u_clock_gate_fshift (
    .clock       (hclk),
    .enable      (write_done & (word_q == WORD_FSHIFT)),
    .test_enable (scan_enable),
    .gated_clock (clock_fshift)
  );

  vfe_clock_gate u_clock_gate_lshift (
    .clock       (hclk),
    .enable      (write_done & (word_q == WORD_LSHIFT)),
    .test_enable (scan_enable),
    .gated_clock (clock_lshift)
  );

  always_ff @(posedge clock_lbias) begin
    lbias_q <= hwdata;
  end

  always_ff @(posedge clock_fshift) begin
    fshift_q <= hwdata;
  end

  always_ff @(posedge clock_lshift) begin
    lshift_q <= hwdata[4:0];
  end

  // Word 2c holds weights 0 to 3 of channel c, word 2c + 1 weights 4 to 7
  assign feature_weights = fweight_q;
  assign logit_weights   = lweight_q;
  assign feature_biases  = fbias_q;
  assign logit_bias      = lbias_q;
  assign feature_shifts  = fshift_q;
  assign matrix_shifts   = mshift_q;
  assign logit_shift     = lshift_q;

  // ---------------------------------------------------------------------------
  // Tile start and status
  // ---------------------------------------------------------------------------

  logic       start_write;
  logic       start_accepted;
  logic       start_refused;
  logic       tile_running_q;
  logic       return_capture;
  logic       abort;
  logic [3:0] errors_q;
  logic [31:0] points_q;
  logic [31:0] dropped_q;
  logic [8:0]  voxels_q;

  assign start_write    = write_done & (word_q == WORD_CTRL) & hwdata[0];
  assign start_accepted = start_write & ~tile_running_q & ~core_busy & ~core_in_reset & ~load_request & load_idle;
  assign start_refused  = start_write & ~start_accepted;
  assign load_raise     = start_accepted;

  // A return after an AHB reset alone finds no tile running and is dropped
  assign return_capture = return_taken & tile_running_q;
  assign abort          = core_in_reset & tile_running_q;

  always_ff @(posedge hclk) begin
    if (reset) begin
      tile_running_q <= 1'b0;
    end else if (start_accepted) begin
      tile_running_q <= 1'b1;
    end else if (return_capture | core_in_reset) begin
      tile_running_q <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      errors_q  <= '0;
      points_q  <= '0;
      dropped_q <= '0;
      voxels_q  <= '0;
    end else if (return_capture) begin
      errors_q  <= return_errors;
      points_q  <= return_points;
      dropped_q <= return_dropped;
      voxels_q  <= return_voxels;
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  // Bit 4 (DROP, release 1.2) is set by a captured return whose dropped count
  // is not zero; bits 3:0 are as before. A set wins over a clear in one cycle.
  logic [4:0] irq_enable_q;
  logic [4:0] irq_enable_next;
  logic [4:0] irq_status_q;
  logic [4:0] irq_status_next;
  logic [4:0] irq_set;
  logic [4:0] irq_clear;

  assign irq_set[0] = return_capture;
  assign irq_set[1] = return_capture & (return_errors != 4'd0);
  assign irq_set[2] = start_refused;
  assign irq_set[3] = abort;
  assign irq_set[4] = return_capture & (return_dropped != 32'd0);

  assign irq_clear = (write_done & (word_q == WORD_IRQ_STATUS)) ? hwdata[4:0] : 5'd0;

  assign irq_enable_next = (write_done & (word_q == WORD_IRQ_ENABLE)) ? hwdata[4:0] : irq_enable_q;
  assign irq_status_next = (irq_status_q & ~irq_clear) | irq_set;

  // The output flop takes the next values, so irq always equals the enabled status
  always_ff @(posedge hclk) begin
    if (reset) begin
      irq_enable_q <= '0;
      irq_status_q <= '0;
      irq          <= 1'b0;
    end else begin
      irq_enable_q <= irq_enable_next;
      irq_status_q <= irq_status_next;
      irq          <= |(irq_status_next & irq_enable_next);
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [READS-1:0][31:0] read_values;

  assign read_values[READ_STATUS]     = {28'd0, core_in_reset, tile_running_q, load_request, core_busy};
  assign read_values[READ_IRQ_ENABLE] = {27'd0, irq_enable_q};
  assign read_values[READ_IRQ_STATUS] = {27'd0, irq_status_q};
  assign read_values[READ_ERRORS]     = {28'd0, errors_q};
  assign read_values[READ_POINTS]     = points_q;
  assign read_values[READ_DROPPED]    = dropped_q;
  assign read_values[READ_VOXELS]     = {23'd0, voxels_q};
  assign read_values[READ_FWEIGHT]    = fweight_q[word_q[4:0]];
  assign read_values[READ_LWEIGHT]    = lweight_q[word_q[0]];
  assign read_values[READ_FBIAS]      = fbias_q[word_q[3:0]];
  assign read_values[READ_LBIAS]      = lbias_q;
  assign read_values[READ_FSHIFT]     = fshift_q;
  assign read_values[READ_MSHIFT]     = {27'd0, mshift_q[word_q[3:0]]};
  assign read_values[READ_LSHIFT]     = {27'd0, lshift_q};

  always_comb begin
    hrdata = 32'd0;
    for (int index = 0; index < READS; index++) begin
      hrdata = hrdata | ({32{read_select_q[index]}} & read_values[index]);
    end
  end

endmodule
