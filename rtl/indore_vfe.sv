// =============================================================================
// indore_vfe.sv
// Indore-VFE attention-pooled voxel feature encoder
// =============================================================================

module indore_vfe #(
  parameter int COLUMNS = 4
) (
  input  logic         clk_core,
  input  logic         hclk,
  input  logic         rst_core_n,

  // Point stream
  input  logic         pt_tvalid,
  output logic         pt_tready,
  input  logic [63:0]  pt_tdata,
  input  logic         pt_tlast,

  // Feature stream
  output logic         ft_tvalid,
  input  logic         ft_tready,
  output logic [127:0] ft_tdata,
  output logic [7:0]   ft_tuser,
  output logic         ft_tlast,

  // AHB-Lite subordinate
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  // Scan, stitched after synthesis
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int GROUPS       = 16 / COLUMNS;
  localparam int LATENCY      = 10 + GROUPS;
  localparam int SELECT_WIDTH = $clog2(GROUPS);

  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Resets and crossings
  // ---------------------------------------------------------------------------

  logic core_reset;
  logic core_reset_n;
  logic host_reset;
  logic host_in_reset;
  logic host_in_reset_core;
  logic core_running_host;
  logic core_in_reset_host;
  logic core_busy;
  logic core_busy_host;

  assign host_reset = ~hresetn;

  vfe_reset_sync u_reset_sync (
    .clock       (clk_core),
    .reset_raw_n (rst_core_n),
    .reset_n     (core_reset_n),
    .reset       (core_reset)
  );

  vfe_sync #(
    .RESET_VALUE (1'b1)
  ) u_host_reset_sync (
    .clock        (clk_core),
    .reset        (core_reset),
    .data         (host_in_reset),
    .synchronized (host_in_reset_core)
  );

  vfe_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clock        (hclk),
    .reset        (host_reset),
    .data         (core_reset_n),
    .synchronized (core_running_host)
  );

  assign core_in_reset_host = ~core_running_host;

  vfe_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clock        (hclk),
    .reset        (host_reset),
    .data         (core_busy),
    .synchronized (core_busy_host)
  );

  // ---------------------------------------------------------------------------
  // Register file and the two pairs
  // ---------------------------------------------------------------------------

  logic                  load_raise;
  logic                  load_request;
  logic                  load_idle;
  logic                  load_taken;
  logic                  return_raise;
  logic                  return_request;
  logic                  return_idle;
  logic                  return_taken;
  logic                  sequencer_idle;
  logic [31:0]           return_points;
  logic [31:0]           return_dropped;
  logic [8:0]            return_voxels;
  logic [3:0]            return_errors;
  logic [15:0][7:0][7:0] host_feature_weights;
  logic [7:0][7:0]       host_logit_weights;
  logic [15:0][31:0]     host_feature_biases;
  logic [31:0]           host_logit_bias;
  logic [7:0][3:0]       host_feature_shifts;
  logic [15:0][4:0]      host_matrix_shifts;
  logic [4:0]            host_logit_shift;

  vfe_register_file u_register_file (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_enable     (scan_en),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .irq             (irq),
    .host_in_reset   (host_in_reset),
    .core_busy       (core_busy_host),
    .core_in_reset   (core_in_reset_host),
    .load_raise      (load_raise),
    .load_request    (load_request),
    .load_idle       (load_idle),
    .return_taken    (return_taken),
    .return_points   (return_points),
    .return_dropped  (return_dropped),
    .return_voxels   (return_voxels),
    .return_errors   (return_errors),
    .feature_weights (host_feature_weights),
    .logit_weights   (host_logit_weights),
    .feature_biases  (host_feature_biases),
    .logit_bias      (host_logit_bias),
    .feature_shifts  (host_feature_shifts),
    .matrix_shifts   (host_matrix_shifts),
    .logit_shift     (host_logit_shift)
  );

  vfe_handshake u_load_pair (
    .source_clock (hclk),
    .source_reset (host_reset),
    .source_abort (core_in_reset_host),
    .raise        (load_raise),
    .request      (load_request),
    .idle         (load_idle),
    .target_clock (clk_core),
    .target_reset (core_reset),
    .target_abort (host_in_reset_core),
    .accept       (sequencer_idle),
    .taken        (load_taken)
  );

  vfe_handshake u_return_pair (
    .source_clock (clk_core),
    .source_reset (core_reset),
    .source_abort (host_in_reset_core),
    .raise        (return_raise),
    .request      (return_request),
    .idle         (return_idle),
    .target_clock (hclk),
    .target_reset (host_reset),
    .target_abort (core_in_reset_host),
    .accept       (1'b1),
    .taken        (return_taken)
  );

  // ---------------------------------------------------------------------------
  // Shadow configuration
  // ---------------------------------------------------------------------------

  logic [15:0][7:0][7:0] feature_weights;
  logic [7:0][7:0]       logit_weights;
  logic [15:0][31:0]     feature_biases;
  logic [31:0]           logit_bias;
  logic [7:0][3:0]       feature_shifts;
  logic [15:0][4:0]      matrix_shifts;
  logic [4:0]            logit_shift;

  vfe_shadow u_shadow (
    .clock              (clk_core),
    .reset              (core_reset),
    .scan_enable        (scan_en),
    .load               (load_taken),
    .feature_weights_in (host_feature_weights),
    .logit_weights_in   (host_logit_weights),
    .feature_biases_in  (host_feature_biases),
    .logit_bias_in      (host_logit_bias),
    .feature_shifts_in  (host_feature_shifts),
    .matrix_shifts_in   (host_matrix_shifts),
    .logit_shift_in     (host_logit_shift),
    .feature_weights    (feature_weights),
    .logit_weights      (logit_weights),
    .feature_biases     (feature_biases),
    .logit_bias         (logit_bias),
    .feature_shifts     (feature_shifts),
    .matrix_shifts      (matrix_shifts),
    .logit_shift        (logit_shift)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic                    tile_start;
  logic                    lookup_second;
  logic                    columns_enable;
  logic                    first_read_stage;
  logic                    first_update_stage;
  logic [LATENCY:1]        second_stage;
  logic [SELECT_WIDTH-1:0] slot_next;
  logic                    normalizer_start;
  logic                    first_dropped;
  logic                    first_kept;
  logic                    second_kept;
  logic                    second_unseen;
  logic                    logit_error;
  logic                    voxel_empty;
  logic                    voxel_sent;
  logic                    last_sent;

  vfe_sequencer #(
    .COLUMNS (COLUMNS)
  ) u_sequencer (
    .clock            (clk_core),
    .reset            (core_reset),
    .scan_enable      (scan_en),
    .pt_tvalid        (pt_tvalid),
    .pt_tlast         (pt_tlast),
    .pt_tready        (pt_tready),
    .idle             (sequencer_idle),
    .load_taken       (load_taken),
    .return_raise     (return_raise),
    .return_request   (return_request),
    .return_idle      (return_idle),
    .tile_start       (tile_start),
    .lookup_second    (lookup_second),
    .columns_enable   (columns_enable),
    .first_read_stage   (first_read_stage),
    .first_update_stage (first_update_stage),
    .second_stage     (second_stage),
    .slot_next        (slot_next),
    .normalizer_start (normalizer_start),
    .busy             (core_busy),
    .first_dropped    (first_dropped),
    .first_kept       (first_kept),
    .second_kept      (second_kept),
    .second_unseen    (second_unseen),
    .logit_error      (logit_error),
    .voxel_empty      (voxel_empty),
    .voxel_sent       (voxel_sent),
    .last_sent        (last_sent),
    .return_points    (return_points),
    .return_dropped   (return_dropped),
    .return_voxels    (return_voxels),
    .return_errors    (return_errors)
  );

  // ---------------------------------------------------------------------------
  // Ingress, matrix and exponent
  // ---------------------------------------------------------------------------

  logic [7:0]               point_voxel;
  logic [7:0][7:0]          features_logit;
  logic [7:0][7:0]          features_column;
  logic [15:0]              logit;
  logic [COLUMNS-1:0][6:0]  column_features;
  logic [15:0]              maximum;
  logic                     positive;
  logic [COLUMNS-1:0][15:0] weight_column;
  logic [15:0]              weight_denominator;

  vfe_ingress u_ingress (
    .clock           (clk_core),
    .load            (pt_tready),
    .point_data      (pt_tdata),
    .feature_shifts  (feature_shifts),
    .point_voxel     (point_voxel),
    .features_logit  (features_logit),
    .features_column (features_column)
  );

  vfe_matrix #(
    .COLUMNS (COLUMNS)
  ) u_matrix (
    .clock           (clk_core),
    .reset           (core_reset),
    .scan_enable     (scan_en),
    .columns_enable  (columns_enable),
    .column_load     (second_stage[4]),
    .slot_next       (slot_next),
    .features_logit  (features_logit),
    .features_column (features_column),
    .feature_weights (feature_weights),
    .feature_biases  (feature_biases),
    .matrix_shifts   (matrix_shifts),
    .logit_weights   (logit_weights),
    .logit_bias      (logit_bias),
    .logit_shift     (logit_shift),
    .logit           (logit),
    .column_features (column_features)
  );

  vfe_exponent #(
    .COLUMNS (COLUMNS)
  ) u_exponent (
    .clock              (clk_core),
    .logit              (logit),
    .maximum            (maximum),
    .weight_load        (second_stage[7]),
    .positive           (positive),
    .weight_column      (weight_column),
    .weight_denominator (weight_denominator)
  );

  // ---------------------------------------------------------------------------
  // Voxel table, scatter-max and accumulate
  // ---------------------------------------------------------------------------

  logic [7:0]   first_lookup_voxel;
  logic [7:0]   second_lookup_voxel;
  logic         occupied;
  logic [255:0] occupancy;
  logic [63:0]  entry;
  logic         first_read;
  logic [7:0]   first_read_voxel;
  logic         first_write;
  logic [7:0]   first_write_voxel;
  logic [63:0]  first_write_data;
  logic [63:0]  first_write_mask;
  logic         occupy;
  logic         second_read;
  logic [7:0]   second_read_voxel;
  logic         second_write;
  logic [7:0]   second_write_voxel;
  logic [63:0]  second_write_data;
  logic [63:0]  second_write_mask;
  logic         third_read;
  logic [7:0]   third_read_voxel;
  logic         release_enable;
  logic [7:0]   release_voxel;

  vfe_scatter_max u_scatter_max (
    .clock        (clk_core),
    .reset        (core_reset),
    .read_stage   (first_read_stage),
    .update_stage (first_update_stage),
    .point_voxel  (point_voxel),
    .logit        (logit),
    .occupied     (occupied),
    .entry        (entry),
    .lookup_voxel (first_lookup_voxel),
    .read_enable  (first_read),
    .read_voxel   (first_read_voxel),
    .write_enable (first_write),
    .write_voxel  (first_write_voxel),
    .write_data   (first_write_data),
    .write_mask   (first_write_mask),
    .occupy       (occupy),
    .dropped      (first_dropped),
    .kept         (first_kept)
  );

  vfe_voxel_table u_voxel_table (
    .clock               (clk_core),
    .reset               (core_reset),
    .occupancy_clear     (tile_start),
    .occupy              (occupy),
    .occupy_voxel        (first_write_voxel),
    .release_enable      (release_enable),
    .release_voxel       (release_voxel),
    .lookup_second       (lookup_second),
    .lookup_first_voxel  (first_lookup_voxel),
    .lookup_second_voxel (second_lookup_voxel),
    .occupied            (occupied),
    .occupancy           (occupancy),
    .first_read          (first_read),
    .first_read_voxel    (first_read_voxel),
    .second_read         (second_read),
    .second_read_voxel   (second_read_voxel),
    .third_read          (third_read),
    .third_read_voxel    (third_read_voxel),
    .read_data           (entry),
    .first_write         (first_write),
    .first_write_voxel   (first_write_voxel),
    .first_write_data    (first_write_data),
    .first_write_mask    (first_write_mask),
    .second_write        (second_write),
    .second_write_voxel  (second_write_voxel),
    .second_write_data   (second_write_data),
    .second_write_mask   (second_write_mask)
  );

  logic [1:0][127:0] bank_data;
  logic [3:0]        accumulate_bank_enable;
  logic [3:0]        accumulate_bank_write;
  logic [3:0][7:0]   accumulate_bank_address;
  logic [127:0]      accumulate_bank_write_data;

  vfe_accumulate #(
    .COLUMNS (COLUMNS)
  ) u_accumulate (
    .clock              (clk_core),
    .reset              (core_reset),
    .stage              (second_stage),
    .point_voxel        (point_voxel),
    .occupied           (occupied),
    .entry              (entry),
    .positive           (positive),
    .weight_column      (weight_column),
    .weight_denominator (weight_denominator),
    .column_features    (column_features),
    .bank_data          (bank_data),
    .lookup_voxel       (second_lookup_voxel),
    .read_enable        (second_read),
    .read_voxel         (second_read_voxel),
    .write_enable       (second_write),
    .write_voxel        (second_write_voxel),
    .write_data         (second_write_data),
    .write_mask         (second_write_mask),
    .maximum            (maximum),
    .bank_enable        (accumulate_bank_enable),
    .bank_write         (accumulate_bank_write),
    .bank_address       (accumulate_bank_address),
    .bank_write_data    (accumulate_bank_write_data),
    .kept               (second_kept),
    .unseen             (second_unseen),
    .logit_error        (logit_error)
  );

  // ---------------------------------------------------------------------------
  // Sum banks, shared by pass 2 and pass 3
  // ---------------------------------------------------------------------------

  logic [3:0] normalizer_bank_enable;
  logic [7:0] normalizer_bank_address;

  vfe_sum_memory u_sum_memory (
    .clock                 (clk_core),
    .reset                 (core_reset),
    .accumulate_enable     (accumulate_bank_enable),
    .accumulate_write      (accumulate_bank_write),
    .accumulate_address    (accumulate_bank_address),
    .accumulate_write_data (accumulate_bank_write_data),
    .normalizer_enable     (normalizer_bank_enable),
    .normalizer_address    (normalizer_bank_address),
    .read_data             (bank_data)
  );

  // ---------------------------------------------------------------------------
  // Normalizer
  // ---------------------------------------------------------------------------

  vfe_normalizer u_normalizer (
    .clock          (clk_core),
    .reset          (core_reset),
    .scan_enable    (scan_en),
    .start          (normalizer_start),
    .occupancy      (occupancy),
    .entry          (entry),
    .bank_data      (bank_data),
    .release_enable (release_enable),
    .release_voxel  (release_voxel),
    .read_enable    (third_read),
    .read_voxel     (third_read_voxel),
    .bank_enable    (normalizer_bank_enable),
    .bank_address   (normalizer_bank_address),
    .empty          (voxel_empty),
    .sent           (voxel_sent),
    .last_sent      (last_sent),
    .ft_tvalid      (ft_tvalid),
    .ft_tready      (ft_tready),
    .ft_tdata       (ft_tdata),
    .ft_tuser       (ft_tuser),
    .ft_tlast       (ft_tlast)
  );

endmodule
