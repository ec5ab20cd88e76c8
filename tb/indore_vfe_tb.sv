// ============================================================================
// indore_vfe_tb.sv: self-checking testbench of Indore-VFE
// ============================================================================
`timescale 1ns/1ps

// The COLUMNS = 2 regression swaps in its own wrapper here.
`ifndef VFE_DUT
`define VFE_DUT indore_vfe
`endif

// The project's own simulator runs bind the probes and require them.
`ifdef VFE_PROBES
`define VFE_PROBES_REQUIRED 1'b1
`else
`define VFE_PROBES_REQUIRED 1'b0
`endif

module indore_vfe_tb #(parameter int COLUMNS = 4);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int TILE_WORDS        = 15;
  localparam int CONFIG_WORDS      = 69;
  localparam int MAX_POINTS        = 16384;
  localparam int MAX_BEATS         = 4096;
  localparam int MAX_TILES         = 64;
  localparam int MAX_CONFIGS       = 16;
  localparam int PASS2_INTERVAL    = 16 / COLUMNS;
  localparam int PASS3_INTERVAL    = 4;
  localparam int PASS1_TO_PASS2    = 8;
  localparam int PASS1_TO_PASS2_MIN = 5;
  localparam int LATENCY_LIMIT     = 18;
  localparam int BANKS             = 4;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AHB_RESET_CYCLES  = 4;
  localparam int LOAD_STALL_LIMIT  = 8;
  localparam int WATCHDOG_CYCLES   = 400000;
  localparam int MAX_REPORTS       = 40;
  localparam bit PROBES_REQUIRED   = `VFE_PROBES_REQUIRED;

  // Tile descriptor fields
  localparam int T_CONFIG     = 0;
  localparam int T_P1_FIRST   = 1;
  localparam int T_P1_COUNT   = 2;
  localparam int T_P2_FIRST   = 3;
  localparam int T_P2_COUNT   = 4;
  localparam int T_BEAT_FIRST = 5;
  localparam int T_BEAT_COUNT = 6;
  localparam int T_POINTS     = 7;
  localparam int T_DROPPED    = 8;
  localparam int T_VOXELS     = 9;
  localparam int T_ERRORS     = 10;
  localparam int T_BOUND      = 11;
  localparam int T_LATENCY    = 12;
  localparam int T_PARAMETER  = 13;
  localparam int T_LATENCY_C2 = 14;

  // Register map
  localparam logic [11:0] A_CTRL       = 12'h000;
  localparam logic [11:0] A_STATUS     = 12'h004;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] A_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] A_ERRORS     = 12'h010;
  localparam logic [11:0] A_POINTS     = 12'h014;
  localparam logic [11:0] A_DROPPED    = 12'h018;
  localparam logic [11:0] A_VOXELS     = 12'h01C;
  localparam logic [11:0] A_LBIAS      = 12'h240;
  localparam logic [11:0] A_LSHIFT     = 12'h300;

  // STATUS and IRQ_STATUS bits
  localparam logic [31:0] BUSY          = 32'h1;
  localparam logic [31:0] LOAD_PENDING  = 32'h2;
  localparam logic [31:0] TILE_RUNNING  = 32'h4;
  localparam logic [31:0] CORE_IN_RESET = 32'h8;
  localparam logic [31:0] DONE          = 32'h1;
  localparam logic [31:0] ERROR         = 32'h2;
  localparam logic [31:0] START_ERROR   = 32'h4;
  localparam logic [31:0] ABORT         = 32'h8;
  localparam logic [31:0] DROP          = 32'h10;
  localparam logic [31:0] IRQ_ALL       = 32'h1F;
  localparam int          IRQ_BITS      = 5;

  localparam logic [2:0] WORD = 3'd2;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic         clk_core = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_core_n;
  logic         pt_tvalid;
  logic         pt_tready;
  logic [63:0]  pt_tdata;
  logic         pt_tlast;
  logic         ft_tvalid;
  logic         ft_tready;
  logic [127:0] ft_tdata;
  logic [7:0]   ft_tuser;
  logic         ft_tlast;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // The bus returns hreadyout as hready, except while another subordinate
  // is modelled holding the bus.
  logic         hready_hold;
  assign hready = hready_hold ? 1'b0 : hreadyout;

  `VFE_DUT dut (
    .clk_core   (clk_core),
    .hclk       (hclk),
    .rst_core_n (rst_core_n),
    .pt_tvalid  (pt_tvalid),
    .pt_tready  (pt_tready),
    .pt_tdata   (pt_tdata),
    .pt_tlast   (pt_tlast),
    .ft_tvalid  (ft_tvalid),
    .ft_tready  (ft_tready),
    .ft_tdata   (ft_tdata),
    .ft_tuser   (ft_tuser),
    .ft_tlast   (ft_tlast),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  logic [65:0]  points  [MAX_POINTS];
  logic [136:0] beats   [MAX_BEATS];
  logic [31:0]  tiles   [1 + TILE_WORDS * MAX_TILES];
  logic [31:0]  configs [CONFIG_WORDS * MAX_CONFIGS];
  int           tile_count;

  function automatic int tile_word(int tile, int field);
    return int'(tiles[1 + TILE_WORDS * tile + field]);
  endfunction

  function automatic logic [11:0] config_address(int word);
    if (word < 32) return 12'h100 + 12'(4 * word);
    if (word < 34) return 12'h180 + 12'(4 * (word - 32));
    if (word < 50) return 12'h200 + 12'(4 * (word - 34));
    if (word == 50) return 12'h240;
    if (word == 51) return 12'h280;
    if (word < 68) return 12'h2C0 + 12'(4 * (word - 52));
    return 12'h300;
  endfunction

  function automatic logic [31:0] config_mask(int word);
    return (word >= 52) ? 32'h1F : 32'hFFFF_FFFF;
  endfunction

  task automatic load_cases(input string suite);
    string stem;
    stem = {"tests/cases/", suite};
    $readmemh({stem, "_points.hex"}, points);
    $readmemh({stem, "_beats.hex"}, beats);
    $readmemh({stem, "_tiles.hex"}, tiles);
    $readmemh({stem, "_config.hex"}, configs);
    tile_count = int'(tiles[0]);
    if (tile_count < 1 || tile_count > MAX_TILES) fail($sformatf("case files of %s unreadable", suite));
    $display("cases %s: %0d tiles", suite, tile_count);
  endtask

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  string       test_name;
  int          failures;
  int          loaded_config;
  real         core_period;
  longint      cycle;
  int          core_reset_age;
  logic [31:0] random_state;
  int          source_stall;
  int          sink_stall;

  // Monitor controls
  bit          monitors_on;
  bit          forbid_ready;
  bit          sink_open;
  bit          forbid_irq;
  bit          source_cancel;
  bit          sink_cancel;
  bit          sink_hold;
  bit          held_valid;
  logic [136:0] held_beat;

  // Tile measurements
  longint      first_p1;
  longint      last_p1;
  longint      first_p2;
  longint      last_p2;
  longint      previous_p2;
  longint      first_valid;
  longint      last_beat;
  longint      previous_beat;
  longint      last_ready_p2;
  bit          in_pass2;
  bit          sink_held;
  int          accepted1;
  int          accepted2;
  int          beats_seen;
  int          latency_count;
  int          latency_max;
  int          latency_min;
  int          expected_latency;
  int          tile_point_latency;
  int          point_latency_count;
  int          point_latency_max;
  int          point_latency_min;
  bit          pass1_sent;
  bit          tile_ready_seen;
  longint      column_from;
  longint      last_p2_at;
  longint      last_beat_at;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  function automatic void fail(input string message);
    failures++;
    if (failures <= MAX_REPORTS) $display("FAIL %0t ps cycle %0d: %s", $time, cycle, message);
  endfunction

  task automatic finish_run();
    gate_faults();
    if (banks_bound() && latency_count > 0 && point_latency_count == 0)
      fail("pass 2 traffic without a sum write measured");
    if (point_latency_count > 0) begin
      $display("pass 2 latency of %0d kept points: %0d to %0d cycles", point_latency_count,
               point_latency_min, point_latency_max);
      $display("FIGURE pass2_latency_cycles %0d", point_latency_max);
      $display("FIGURE pass2_latency_min_cycles %0d", point_latency_min);
    end else if (latency_count > 0) begin
      $display("pass 2 latency at the ports alone: %0d to %0d cycles", latency_min, latency_max);
      $display("FIGURE pass2_latency_cycles %0d", latency_max);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in test %s", failures, test_name);
      $error("testbench checks failed");
    end
    $finish;
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return percent > 0 && (next_random() % 100) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin
    core_period = 0.938;
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // hclk starts a third of a cycle late, so the two clocks' edges drift apart.
  initial begin
    #0.83;
    forever #1.25 hclk = ~hclk;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle == WATCHDOG_CYCLES) begin
      fail("watchdog: the test did not finish");
      finish_run();
    end
  end

  // --------------------------------------------------------------------------
  // Stream monitors
  // --------------------------------------------------------------------------
  always @(negedge clk_core) begin
    core_reset_age = rst_core_n ? 0 : core_reset_age + 1;
    if (monitors_on) begin
      if (rst_core_n && $isunknown({pt_tready, ft_tvalid}))
        fail("pt_tready or ft_tvalid unknown");
      if (ft_tvalid === 1'b1 && $isunknown({ft_tlast, ft_tuser, ft_tdata}))
        fail("ft beat unknown while valid");

      // Three edges reach the synchronized reset and clear the flops.
      if (core_reset_age >= 4 && (pt_tready !== 1'b0 || ft_tvalid !== 1'b0))
        fail("pt_tready or ft_tvalid high while the core is in reset");

      if (rst_core_n && forbid_ready && pt_tready === 1'b1)
        fail("pt_tready high outside pass 1 and pass 2");
      if (rst_core_n && !sink_open && ft_tvalid === 1'b1)
        fail($sformatf("ft_tvalid high with no beat expected (voxel %0d)", ft_tuser));
      if (rst_core_n && held_valid
          && (ft_tvalid !== 1'b1 || {ft_tlast, ft_tuser, ft_tdata} !== held_beat))
        fail("ft beat changed or withdrawn before its transfer");

      if (rst_core_n && in_pass2 && pt_tready === 1'b1) begin
        if (last_ready_p2 >= 0 && cycle - last_ready_p2 < PASS2_INTERVAL)
          fail($sformatf("pt_tready in pass 2 %0d cycles after the last", cycle - last_ready_p2));
        last_ready_p2 = cycle;
      end
    end
    held_valid = rst_core_n && ft_tvalid === 1'b1 && ft_tready !== 1'b1;
    held_beat = {ft_tlast, ft_tuser, ft_tdata};
  end

  always @(negedge hclk) begin
    if (monitors_on && hresetn) begin
      if ($isunknown({hreadyout, hresp, irq})) fail("hreadyout, hresp or irq unknown");
      if (forbid_irq && irq === 1'b1) fail("irq raised");
    end
  end

  // --------------------------------------------------------------------------
  // Sum writes at the bank macros
  // --------------------------------------------------------------------------
  // Every kept pass 2 point writes one row of each bank, and each bank takes
  // the points in order, so a write belongs to the oldest point that its bank
  // still owes. A point's latency is that of its last write. Writes after a
  // core reset are not judged until the next start, because the reset takes
  // three edges to stop the pipeline.
  typedef struct {
    realtime    accepted_at;
    logic [7:0] voxel;
    int         writes;
    int         latency;
  } kept_point_t;

  kept_point_t kept_points [int];
  int          bank_owes [BANKS][$];
  int          kept_serial;
  bit          sums_abandoned;

  function automatic void expect_sums(input logic [7:0] voxel);
    kept_point_t point;
    if (!banks_bound()) return;
    point.accepted_at = $realtime + core_period / 2.0;
    point.voxel       = voxel;
    point.writes      = 0;
    point.latency     = 0;
    kept_points[kept_serial] = point;
    for (int bank = 0; bank < BANKS; bank++) bank_owes[bank].push_back(kept_serial);
    kept_serial++;
  endfunction

  function automatic int sums_owed();
    int owed;
    owed = 0;
    for (int bank = 0; bank < BANKS; bank++) owed += bank_owes[bank].size();
    return owed;
  endfunction

  function automatic void forget_sums();
    for (int bank = 0; bank < BANKS; bank++) bank_owes[bank].delete();
    kept_points.delete();
  endfunction

  function automatic void record_point_latency(input int latency, input logic [7:0] voxel);
    if (latency != expected_latency)
      fail($sformatf("pass 2 point of voxel %0d: last sum written %0d cycles after its acceptance, expected %0d",
                     voxel, latency, expected_latency));
    if (latency > tile_point_latency) tile_point_latency = latency;
    if (point_latency_count == 0 || latency > point_latency_max) point_latency_max = latency;
    if (point_latency_count == 0 || latency < point_latency_min) point_latency_min = latency;
    point_latency_count++;
  endfunction

  function automatic void match_write(input sum_bank_log::write_t write);
    int serial;
    int latency;
    if (write.unknown) begin
      fail($sformatf("sum bank %0d: unknown write enable or row", write.bank));
      return;
    end
    if (write.bank >= BANKS || bank_owes[write.bank].size() == 0) begin
      fail($sformatf("sum bank %0d row %0d written with no kept pass 2 point waiting", write.bank, write.row));
      return;
    end
    serial = bank_owes[write.bank].pop_front();
    latency = int'((write.at - kept_points[serial].accepted_at) / core_period);
    if (write.row !== kept_points[serial].voxel)
      fail($sformatf("sum bank %0d row %0d written for a point of voxel %0d", write.bank, write.row,
                     kept_points[serial].voxel));
    kept_points[serial].writes++;
    if (latency > kept_points[serial].latency) kept_points[serial].latency = latency;
    if (kept_points[serial].writes == BANKS) begin
      record_point_latency(kept_points[serial].latency, kept_points[serial].voxel);
      kept_points.delete(serial);
    end
  endfunction

  always @(negedge clk_core) begin
    if (!rst_core_n) sums_abandoned = 1'b1;
    while (sum_bank_log::writes.size() > 0) begin
      sum_bank_log::write_t write;
      write = sum_bank_log::writes.pop_front();
      if (monitors_on && !sums_abandoned) match_write(write);
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  // Each clk_core cycle gets a rule per gate kind for the edge that ends it,
  // from the bench's own view of the tile. The synchronized core reset takes
  // up to three edges to follow rst_core_n either way, and those cycles are
  // not judged.
  localparam int NORMALIZER_LEAD = (COLUMNS == 2) ? 15 : 11;
  localparam int RESET_SETTLE    = 4;

  int          reset_low_cycles;
  int          released_cycles;
  longint      host_cycle;
  bit          host_data_phase;
  logic [11:0] host_address;
  bit          host_write;
  logic [2:0]  host_size;

  function automatic int config_word(input logic [11:0] address);
    for (int word = 0; word < CONFIG_WORDS; word++)
      if (config_address(word) == address) return word;
    return -1;
  endfunction

  function automatic void gate_rules(input longint now);
    int shadow;
    int column;
    int normalizer;
    int return_gate;
    if (!rst_core_n && reset_low_cycles >= RESET_SETTLE) begin
      shadow      = indore_vfe_probe_pkg::PASS;
      column      = indore_vfe_probe_pkg::PASS;
      normalizer  = indore_vfe_probe_pkg::PASS;
      return_gate = indore_vfe_probe_pkg::SHUT;
    end else if (!rst_core_n || released_cycles <= RESET_SETTLE) begin
      shadow      = indore_vfe_probe_pkg::EITHER;
      column      = indore_vfe_probe_pkg::EITHER;
      normalizer  = indore_vfe_probe_pkg::EITHER;
      return_gate = indore_vfe_probe_pkg::EITHER;
    end else begin
      shadow = indore_vfe_probe_pkg::REPORT;
      column = (column_from >= 0 && now >= column_from && (last_p2_at < 0 || now <= last_p2_at + expected_latency))
               ? indore_vfe_probe_pkg::PASS : indore_vfe_probe_pkg::SHUT;
      normalizer = (last_p2_at >= 0 && now >= last_p2_at + NORMALIZER_LEAD && (last_beat_at < 0 || now <= last_beat_at))
                   ? indore_vfe_probe_pkg::PASS : indore_vfe_probe_pkg::SHUT;
      return_gate = (last_beat_at >= 0 && now == last_beat_at + 1)
                    ? indore_vfe_probe_pkg::PASS : indore_vfe_probe_pkg::SHUT;
    end
    indore_vfe_probe_pkg::gate_rule[indore_vfe_probe_pkg::GATE_SHADOW]     = shadow;
    indore_vfe_probe_pkg::gate_rule[indore_vfe_probe_pkg::GATE_COLUMN]     = column;
    indore_vfe_probe_pkg::gate_rule[indore_vfe_probe_pkg::GATE_NORMALIZER] = normalizer;
    indore_vfe_probe_pkg::gate_rule[indore_vfe_probe_pkg::GATE_RETURN]     = return_gate;
  endfunction

  // Shadow gates open together in the load cycle, which is the cycle before
  // the tile's first pt_tready.
  function automatic void shadow_loads(input longint now, input bit first_ready);
    int loaded;
    int stray;
    loaded = 0;
    stray = 0;
    foreach (indore_vfe_probe_pkg::gate_events[index])
      if (indore_vfe_probe_pkg::gate_events[index].cycle == now - 1) loaded++;
      else stray++;
    if (first_ready && loaded != indore_vfe_probe_pkg::gates_bound[indore_vfe_probe_pkg::GATE_SHADOW])
      fail($sformatf("%0d shadow gates passed the load edge before the first pt_tready, expected %0d", loaded,
                     indore_vfe_probe_pkg::gates_bound[indore_vfe_probe_pkg::GATE_SHADOW]));
    if (stray > 0) fail($sformatf("%0d shadow gate edges outside a load", stray));
    if (first_ready || stray > 0) indore_vfe_probe_pkg::gate_events.delete();
    else
      while (indore_vfe_probe_pkg::gate_events.size() > 0 && indore_vfe_probe_pkg::gate_events[0].cycle < now - 1)
        void'(indore_vfe_probe_pkg::gate_events.pop_front());
  endfunction

  function automatic void gate_faults();
    while (indore_vfe_probe_pkg::gate_faults.size() > 0) fail(indore_vfe_probe_pkg::gate_faults.pop_front());
  endfunction

  always @(negedge clk_core) begin
    bit first_ready;
    if (!rst_core_n) begin
      reset_low_cycles++;
      released_cycles = 0;
      column_from = -1;
      last_p2_at = -1;
      last_beat_at = -1;
      pass1_sent = 1'b0;
      tile_ready_seen = 1'b0;
      indore_vfe_probe_pkg::gate_events.delete();
    end else begin
      reset_low_cycles = 0;
      if (released_cycles <= RESET_SETTLE) released_cycles++;
    end
    first_ready = rst_core_n && !tile_ready_seen && pt_tready === 1'b1;
    if (first_ready) tile_ready_seen = 1'b1;
    if (rst_core_n && pass1_sent && column_from < 0 && pt_tready === 1'b1) column_from = cycle;
    if (monitors_on) shadow_loads(cycle, first_ready);
    gate_rules(cycle);
    indore_vfe_probe_pkg::core_cycle = int'(cycle);
    indore_vfe_probe_pkg::gate_checks_on = monitors_on;
    gate_faults();
  end

  // The configuration word whose OKAY write completes in this hclk cycle
  always @(negedge hclk) begin
    bit completes;
    completes = host_data_phase && hresetn && hreadyout === 1'b1 && hresp === 1'b0;
    indore_vfe_probe_pkg::host_write_word = (completes && host_write && host_size == WORD)
                                            ? config_word(host_address) : -1;
    indore_vfe_probe_pkg::host_cycle = int'(host_cycle);
    host_cycle++;
    if (!hresetn) begin
      host_data_phase = 1'b0;
    end else if (hready === 1'b1) begin
      host_data_phase = hsel === 1'b1 && htrans[1] === 1'b1;
      host_address    = haddr;
      host_write      = hwrite;
      host_size       = hsize;
    end
  end

  // --------------------------------------------------------------------------
  // Drive points
  // --------------------------------------------------------------------------
  // Inputs change a quarter cycle after the rising edge and outputs are
  // sampled on the falling edge, so no drive races a clock edge.
  realtime ahb_aligned_at;

  task automatic core_edge();
    @(posedge clk_core);
    #(core_period / 4.0);
  endtask

  task automatic ahb_edge();
    @(posedge hclk);
    #0.625;
    ahb_aligned_at = $realtime;
  endtask

  // --------------------------------------------------------------------------
  // AHB-Lite manager
  // --------------------------------------------------------------------------
  // One process carries out every single transfer; callers post a request
  // and wait for it. This keeps the simulator from copying the transfer into
  // each of several hundred call sites, which made the build take minutes.
  bit          request_pending;
  bit          request_write;
  logic [11:0] request_address;
  logic [2:0]  request_size;
  logic [31:0] request_wdata;
  logic [31:0] request_rdata;
  int          request_waits;
  bit          request_error;
  logic [4:0]  irq_enable;
  logic        sampled_irq;

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata,
                            output int waits, output bit error);
    request_write   = write;
    request_address = address;
    request_size    = size;
    request_wdata   = wdata;
    request_pending = 1'b1;
    wait (!request_pending);
    rdata = request_rdata;
    waits = request_waits;
    error = request_error;
  endtask

  initial begin
    request_pending = 1'b0;
    forever begin
      wait (request_pending);
      ahb_transfer(request_write, request_address, request_size, request_wdata,
                   request_rdata, request_waits, request_error);
      request_pending = 1'b0;
    end
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output int waits, output bit error);
    if ($realtime != ahb_aligned_at) ahb_edge();
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    hsize  = size;
    ahb_edge();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? wdata : 32'h0;
    ahb_data_phase(rdata, waits, error);

    // irq is high in exactly the cycles with an enabled IRQ_STATUS bit.
    if (!error && write && address == A_IRQ_ENABLE && size == WORD && !hready_hold) irq_enable = wdata[4:0];
    if (!error && !write && address == A_IRQ_STATUS && size == WORD && sampled_irq !== |(rdata[4:0] & irq_enable))
      fail($sformatf("irq %b while IRQ_STATUS reads 0x%0h with IRQ_ENABLE 0x%0h", sampled_irq, rdata, irq_enable));
  endtask

  task automatic ahb_data_phase(output logic [31:0] rdata, output int waits, output bit error);
    bit early_error;
    early_error = 1'b0;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (hreadyout === 1'b1) break;
      if (hresp === 1'b1) early_error = 1'b1;
      waits++;
      if (waits > 64) begin
        fail("AHB data phase never completed");
        break;
      end
      ahb_edge();
    end
    rdata = hrdata;
    sampled_irq = irq;
    error = (hresp === 1'b1);
    if (error && !(early_error && waits == 1))
      fail($sformatf("ERROR response not two cycles (%0d wait states)", waits));
    if (!error && early_error) fail("hresp high in a wait state of an OKAY transfer");
    ahb_edge();
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data,
                           input int max_waits = 0);
    logic [31:0] rdata;
    int waits;
    bit error;
    ahb_access(1'b1, address, WORD, data, rdata, waits, error);
    if (error) fail($sformatf("write of 0x%03h answered ERROR", address));
    if (waits > max_waits) fail($sformatf("write of 0x%03h took %0d wait states", address, waits));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    int waits;
    bit error;
    ahb_access(1'b0, address, WORD, 32'h0, data, waits, error);
    if (error) fail($sformatf("read of 0x%03h answered ERROR", address));
    if (waits != 0) fail($sformatf("read of 0x%03h took %0d wait states", address, waits));
    if ($isunknown(data)) fail($sformatf("read of 0x%03h returned unknown bits", address));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] data);
    logic [31:0] rdata;
    int waits;
    bit error;
    ahb_access(write, address, size, data, rdata, waits, error);
    if (!error) fail($sformatf("%s of 0x%03h size %0d not answered ERROR", write ? "write" : "read", address, size));
  endtask

  // Polls a register until (value & mask) == expected; returns the last value.
  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                      input int reads, input string what, output logic [31:0] data);
    int count;
    count = 0;
    forever begin
      ahb_read(address, data);
      if ((data & mask) == expected) break;
      count++;
      if (count >= reads) begin
        fail($sformatf("%s: 0x%03h still 0x%08h after %0d reads", what, address, data, reads));
        break;
      end
    end
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] data;
    poll(A_STATUS, 32'hF, 32'h0, 40, what, data);
  endtask

  task automatic write_config(input int set);
    for (int word = 0; word < CONFIG_WORDS; word++)
      ahb_write(config_address(word), configs[CONFIG_WORDS * set + word]);
    loaded_config = set;
  endtask

  task automatic check_config(input int set, input string what);
    for (int word = 0; word < CONFIG_WORDS; word++)
      read_check(config_address(word), configs[CONFIG_WORDS * set + word] & config_mask(word), what);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // The core reset lasts exactly length cycles, a quarter cycle off the edges.
  task automatic core_reset(input int length = CORE_RESET_CYCLES, input bit next_edge = 1'b1);
    if (next_edge) core_edge();
    rst_core_n = 1'b0;
    held_valid = 1'b0;
    repeat (length) core_edge();
    rst_core_n = 1'b1;
  endtask

  // The caller's next access lands in the first cycle after the release.
  task automatic ahb_reset(input int length = AHB_RESET_CYCLES);
    ahb_edge();
    hresetn = 1'b0;
    irq_enable = 5'h0;
    hsel    = 1'b0;
    htrans  = 2'b00;
    repeat (length) ahb_edge();
    hresetn = 1'b1;
  endtask

  task automatic power_up();
    logic [31:0] data;
    monitors_on = 1'b0;
    rst_core_n  = 1'b0;
    hresetn     = 1'b0;
    repeat (CORE_RESET_CYCLES + 4) core_edge();
    rst_core_n = 1'b1;
    repeat (8) core_edge();
    ahb_edge();
    hresetn = 1'b1;
    irq_enable = 5'h0;
    monitors_on = 1'b1;

    // first access right after the release, then the core's own state
    ahb_read(A_STATUS, data);
    if (data & (LOAD_PENDING | TILE_RUNNING))
      fail($sformatf("STATUS 0x%08h right after reset", data));
    read_check(A_STATUS, 32'h0, "STATUS two edges after hresetn");
    forbid_ready = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------
  task automatic clear_measurements();
    first_p1 = -1;
    last_p1 = -1;
    first_p2 = -1;
    last_p2 = -1;
    previous_p2 = -1;
    first_valid = -1;
    last_beat = -1;
    previous_beat = -1;
    last_ready_p2 = -1;
    in_pass2 = 1'b0;
    sink_held = 1'b0;
    accepted1 = 0;
    accepted2 = 0;
    beats_seen = 0;
    source_cancel = 1'b0;
    sink_cancel = 1'b0;
    if (!sums_abandoned && sums_owed() > 0)
      fail($sformatf("%0d kept pass 2 points never got their sum writes", kept_points.size()));
    forget_sums();
    sums_abandoned = 1'b0;
    tile_point_latency = -1;
    pass1_sent = 1'b0;
    tile_ready_seen = 1'b0;
    column_from = -1;
    last_p2_at = -1;
    last_beat_at = -1;
  endtask

  function automatic void record_point(input int pass_number, input int stall);
    if (pass_number == 1) begin
      if (first_p1 < 0) first_p1 = cycle;
      else if (stall == 0 && cycle != last_p1 + 1)
        fail($sformatf("pass 1 point %0d accepted %0d cycles after the last", accepted1, cycle - last_p1));
      last_p1 = cycle;
      accepted1++;
    end else begin
      if (first_p2 < 0) begin
        first_p2 = cycle;
        in_pass2 = 1'b1;
      end else begin
        if (cycle - previous_p2 < PASS2_INTERVAL)
          fail($sformatf("pass 2 points accepted %0d cycles apart", cycle - previous_p2));
        if (stall == 0 && cycle - previous_p2 != PASS2_INTERVAL)
          fail($sformatf("pass 2 points accepted %0d cycles apart with the source always valid",
                         cycle - previous_p2));
      end
      previous_p2 = cycle;
      last_p2 = cycle;
      accepted2++;
    end
  endfunction

  // Sends points first..first+limit-1; the beat with pt_tlast is the last of
  // the pass list.
  task automatic send_pass(input int first, input int count, input int pass_number,
                           input int stall, input int limit);
    int  sent;
    bit  fired;
    sent = 0;
    while (sent < limit && !source_cancel) begin
      while (chance(stall) && !source_cancel) begin
        pt_tvalid = 1'b0;
        core_edge();
      end
      if (source_cancel) break;
      pt_tvalid = 1'b1;
      pt_tdata  = points[first + sent][63:0];
      pt_tlast  = points[first + sent][64];
      fired = 1'b0;
      while (!fired && !source_cancel) begin
        @(negedge clk_core);
        fired = rst_core_n && pt_tready === 1'b1;
        if (fired) record_point(pass_number, stall);
        if (fired && pass_number == 2 && points[first + sent][65]) expect_sums(points[first + sent][63:56]);
        if (fired && pass_number == 2 && points[first + sent][64]) last_p2_at = cycle;
        core_edge();
      end
      if (fired) sent++;
      pt_tvalid = 1'b0;
      pt_tlast  = 1'b0;
    end
    if (pass_number == 1 && sent == count) pass1_sent = 1'b1;
    if (pass_number == 2 && sent == count) begin
      in_pass2 = 1'b0;
      forbid_ready = 1'b1;
    end
  endtask

  task automatic receive_beats(input int first, input int count, input int stall);
    logic [136:0] actual;
    logic [136:0] expected;
    sink_open = 1'b1;
    while (beats_seen < count && !sink_cancel) begin
      ft_tready = !chance(stall) && !sink_hold;
      sink_held |= sink_hold;
      @(negedge clk_core);
      if (rst_core_n && ft_tvalid === 1'b1) begin
        if (first_valid < 0) first_valid = cycle;
        if (ft_tready === 1'b1) begin
          actual = {ft_tlast, ft_tuser, ft_tdata};
          expected = beats[first + beats_seen];
          if (actual !== expected)
            fail($sformatf("beat %0d: voxel %0d last %0d data %032h, expected voxel %0d last %0d data %032h",
                           beats_seen, actual[135:128], actual[136], actual[127:0],
                           expected[135:128], expected[136], expected[127:0]));
          if (stall == 0 && !sink_held && previous_beat >= 0 && cycle - previous_beat > PASS3_INTERVAL)
            fail($sformatf("beats %0d cycles apart with the sink always ready", cycle - previous_beat));
          previous_beat = cycle;
          last_beat = cycle;
          if (actual[136]) last_beat_at = cycle;
          beats_seen++;
        end
      end
      core_edge();
    end
    ft_tready = 1'b0;
    sink_open = 1'b0;
  endtask

  task automatic tile_stream(input int tile, input int pass2_limit);
    int limit;
    limit = (pass2_limit < 0) ? tile_word(tile, T_P2_COUNT) : pass2_limit;
    expected_latency = tile_word(tile, (COLUMNS == 2) ? T_LATENCY_C2 : T_LATENCY);
    core_edge();
    fork
      begin
        send_pass(tile_word(tile, T_P1_FIRST), tile_word(tile, T_P1_COUNT), 1, source_stall,
                  tile_word(tile, T_P1_COUNT));
        send_pass(tile_word(tile, T_P2_FIRST), tile_word(tile, T_P2_COUNT), 2, source_stall, limit);
      end
      if (pass2_limit < 0)
        receive_beats(tile_word(tile, T_BEAT_FIRST), tile_word(tile, T_BEAT_COUNT), sink_stall);
    join
  endtask

  // Pass 2 latency and tile length, from the ports alone.
  task automatic tile_timing(input int tile, input bit figure);
    int latency;
    int length;
    if (first_valid < 0 || last_p2 < 0 || last_beat < 0) begin
      fail($sformatf("tile %0d: no timing measured", tile));
      return;
    end
    latency = int'(first_valid - last_p2) - 13;
    length = int'(last_beat - first_p1) + 1;
    if (latency != expected_latency)
      fail($sformatf("tile %0d: pass 2 latency %0d at the ports, expected %0d", tile, latency, expected_latency));
    if (sums_owed() > 0)
      fail($sformatf("tile %0d: %0d kept pass 2 points without all their sum writes", tile, kept_points.size()));
    if (tile_point_latency >= 0 && latency != tile_point_latency)
      fail($sformatf("tile %0d: pass 2 latency %0d at the ports, %0d at the sum banks", tile, latency,
                     tile_point_latency));
    if (latency > LATENCY_LIMIT)
      fail($sformatf("tile %0d: pass 2 latency %0d over %0d", tile, latency, LATENCY_LIMIT));
    if (latency_count > 0 && latency != latency_min)
      fail($sformatf("tile %0d: pass 2 latency %0d differs from %0d", tile, latency, latency_min));
    if (latency_count == 0 || latency > latency_max) latency_max = latency;
    if (latency_count == 0 || latency < latency_min) latency_min = latency;
    latency_count++;
    if (COLUMNS == 4 && first_p2 - last_p1 < PASS1_TO_PASS2_MIN)
      fail($sformatf("tile %0d: pass 2 began %0d cycles after pass 1", tile, first_p2 - last_p1));
    if (COLUMNS == 4 && source_stall == 0 && sink_stall == 0 && !sink_held) begin
      if (length > tile_word(tile, T_BOUND))
        fail($sformatf("tile %0d: %0d cycles, bound %0d", tile, length, tile_word(tile, T_BOUND)));
      if (first_p2 - last_p1 > PASS1_TO_PASS2)
        fail($sformatf("tile %0d: %0d cycles from pass 1 to pass 2", tile, first_p2 - last_p1));
    end
    if (figure) $display("FIGURE tile_cycles %0d", length);
  endtask

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------
  // Only the random suite has clean tiles with drops, so tests that need
  // them load it in mid-run. Configuration set numbers change with it.
  localparam string DROP_SUITE = "random";
  localparam int    DROP_TILE  = 1;
  localparam int    CLEAN_TILE = 8;

  task automatic switch_suite(input string suite);
    load_cases(suite);
    loaded_config = -1;
  endtask

  task automatic tile_start(input int tile);
    if (loaded_config != tile_word(tile, T_CONFIG)) write_config(tile_word(tile, T_CONFIG));
    clear_measurements();
    forbid_ready = 1'b0;
    ahb_write(A_CTRL, 32'h1);
  endtask

  // IRQ_STATUS bits that the return of a tile sets
  function automatic logic [31:0] tile_irq(input int tile);
    return DONE | ((tile_word(tile, T_ERRORS) != 0) ? ERROR : 32'h0)
                | ((tile_word(tile, T_DROPPED) != 0) ? DROP : 32'h0);
  endfunction

  task automatic tile_finish(input int tile, input logic [31:0] extra_irq);
    logic [31:0] data;
    logic [31:0] expected_irq;
    logic [31:0] enabled;
    if (beats_seen != tile_word(tile, T_BEAT_COUNT))
      fail($sformatf("tile %0d: %0d beats, expected %0d", tile, beats_seen, tile_word(tile, T_BEAT_COUNT)));
    poll(A_IRQ_STATUS, DONE, DONE, 40, $sformatf("tile %0d done", tile), data);
    read_check(A_ERRORS, tile_word(tile, T_ERRORS), $sformatf("tile %0d ERRORS", tile));
    read_check(A_POINTS, tile_word(tile, T_POINTS), $sformatf("tile %0d POINTS", tile));
    read_check(A_DROPPED, tile_word(tile, T_DROPPED), $sformatf("tile %0d DROPPED", tile));
    read_check(A_VOXELS, tile_word(tile, T_VOXELS), $sformatf("tile %0d VOXELS", tile));
    expected_irq = tile_irq(tile) | extra_irq;
    read_check(A_IRQ_STATUS, expected_irq, $sformatf("tile %0d IRQ_STATUS", tile));
    ahb_read(A_IRQ_ENABLE, enabled);
    if (irq !== |(enabled & expected_irq)) fail($sformatf("tile %0d: irq %b with IRQ_STATUS 0x%0h", tile, irq, expected_irq));
    ahb_read(A_STATUS, data);
    if (data & (TILE_RUNNING | LOAD_PENDING)) fail($sformatf("tile %0d: STATUS 0x%0h after DONE", tile, data));
    wait_idle($sformatf("tile %0d end", tile));
    ahb_write(A_IRQ_STATUS, expected_irq);
    read_check(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    if (irq !== 1'b0) fail("irq still high after clearing IRQ_STATUS");
  endtask

  // Tile steps run in one process, like the AHB transfers and for the same
  // reason.
  localparam int STEP_START  = 0;
  localparam int STEP_STREAM = 1;
  localparam int STEP_TIMING = 2;
  localparam int STEP_FINISH = 3;
  localparam int STEP_RUN    = 4;

  bit          step_pending;
  int          step_kind;
  int          step_tile;
  int          step_argument;
  logic [31:0] step_irq;

  task automatic tile_step(input int kind, input int tile, input int argument, input logic [31:0] irq_bits);
    step_kind     = kind;
    step_tile     = tile;
    step_argument = argument;
    step_irq      = irq_bits;
    step_pending  = 1'b1;
    wait (!step_pending);
  endtask

  initial begin
    step_pending = 1'b0;
    forever begin
      wait (step_pending);
      case (step_kind)
        STEP_START:  tile_start(step_tile);
        STEP_STREAM: tile_stream(step_tile, step_argument);
        STEP_TIMING: tile_timing(step_tile, step_argument != 0);
        STEP_FINISH: tile_finish(step_tile, step_irq);
        STEP_RUN: begin
          tile_start(step_tile);
          tile_stream(step_tile, -1);
          tile_timing(step_tile, step_argument != 0);
          tile_finish(step_tile, step_irq);
        end
        default: fail("unknown tile step");
      endcase
      step_pending = 1'b0;
    end
  end

  task automatic start_tile(input int tile);
    tile_step(STEP_START, tile, 0, 32'h0);
  endtask

  task automatic stream_tile(input int tile, input int pass2_limit = -1);
    tile_step(STEP_STREAM, tile, pass2_limit, 32'h0);
  endtask

  task automatic check_timing(input int tile, input bit figure);
    tile_step(STEP_TIMING, tile, figure, 32'h0);
  endtask

  task automatic finish_tile(input int tile, input logic [31:0] extra_irq = 32'h0);
    tile_step(STEP_FINISH, tile, 0, extra_irq);
  endtask

  task automatic run_tile(input int tile, input logic [31:0] extra_irq = 32'h0, input bit figure = 1'b0);
    tile_step(STEP_RUN, tile, figure, extra_irq);
  endtask

  // Offers a point while the core is idle and checks that it is not taken.
  task automatic offer_point(input int cycles);
    pt_tvalid = 1'b1;
    pt_tdata  = points[0][63:0];
    pt_tlast  = 1'b0;
    repeat (cycles) begin
      @(negedge clk_core);
      if (pt_tready === 1'b1) fail("idle core accepted a point");
      core_edge();
    end
    pt_tvalid = 1'b0;
  endtask

  // Core reset part-way through pass 2 of a tile; the tile is lost.
  task automatic abort_in_pass2(input int tile, input int pass2_points);
    start_tile(tile);
    stream_tile(tile, pass2_points);
    repeat (3) core_edge();
    core_reset(CORE_RESET_CYCLES, 1'b0);
    forbid_ready = 1'b1;
    offer_point(24);
    check_abort($sformatf("tile %0d aborted in pass 2", tile));
  endtask

  // --------------------------------------------------------------------------
  // Test: workload
  // --------------------------------------------------------------------------
  task automatic test_workload();
    write_config(0);
    ahb_write(A_IRQ_ENABLE, DONE | ERROR);
    run_tile(0, 32'h0, 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Test: every tile of the suite in a row, with stalls
  // --------------------------------------------------------------------------
  task automatic test_tiles();
    logic [31:0] data;
    write_config(tile_word(0, T_CONFIG));
    ahb_write(A_IRQ_ENABLE, DONE | ERROR);
    for (int tile = 0; tile < tile_count; tile++) begin
      start_tile(tile);
      fork
        begin
          stream_tile(tile);
          check_timing(tile, 1'b0);
        end
        // Even tiles write the next configuration right behind the start,
        // odd ones once the load has completed.
        if (tile + 1 < tile_count && tile_word(tile + 1, T_CONFIG) != loaded_config) begin
          sink_hold = 1'b1;
          if (tile % 2) poll(A_STATUS, LOAD_PENDING, 32'h0, 20, "load", data);
          for (int word = 0; word < CONFIG_WORDS; word++)
            ahb_write(config_address(word), configs[CONFIG_WORDS * tile_word(tile + 1, T_CONFIG) + word],
                      (word == 0 && tile % 2 == 0) ? LOAD_STALL_LIMIT : 0);
          loaded_config = tile_word(tile + 1, T_CONFIG);
          sink_hold = 1'b0;
        end
      join
      finish_tile(tile);
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: register file
  // --------------------------------------------------------------------------
  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] pattern [CONFIG_WORDS];
    logic [31:0] status;
    logic [11:0] address;
    logic [2:0]  sizes [7];
    logic [11:0] unmapped [12];
    logic [11:0] read_only [5];
    int          waits;
    bit          error;
    int          word;

    // reset values
    read_check(A_CTRL, 32'h0, "CTRL");
    read_check(A_STATUS, 32'h0, "STATUS");
    read_check(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    read_check(A_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    read_check(A_ERRORS, 32'h0, "ERRORS");
    read_check(A_POINTS, 32'h0, "POINTS");
    read_check(A_DROPPED, 32'h0, "DROPPED");
    read_check(A_VOXELS, 32'h0, "VOXELS");

    // configuration read back, two patterns
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < CONFIG_WORDS; index++) begin
        pattern[index] = (round == 0) ? next_random() : ~pattern[index];
        ahb_write(config_address(index), pattern[index]);
      end
      for (int index = 0; index < CONFIG_WORDS; index++)
        read_check(config_address(index), pattern[index] & config_mask(index), "configuration read back");
    end

    // a read right behind a write of the same register, then pipelined
    ahb_write(A_LBIAS, 32'hA5A5_0F0F);
    read_check(A_LBIAS, 32'hA5A5_0F0F, "LBIAS right after its write");
    ahb_pair(A_LBIAS, 32'h0F0F_A5A5, 1'b0, A_LBIAS, 32'h0, data, waits);
    if (data !== 32'h0F0F_A5A5 || waits != 0)
      fail($sformatf("LBIAS read behind its write: 0x%08h, %0d wait states", data, waits));
    ahb_pair(A_IRQ_ENABLE, 32'h15, 1'b0, A_IRQ_ENABLE, 32'h0, data, waits);
    if (data !== 32'h15 || waits != 0)
      fail($sformatf("IRQ_ENABLE read behind its write: 0x%08h, %0d wait states", data, waits));
    ahb_write(A_IRQ_ENABLE, 32'h0);
    pattern[50] = 32'h0F0F_A5A5;

    ahb_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
    read_check(A_IRQ_ENABLE, IRQ_ALL, "IRQ_ENABLE upper bits");
    ahb_write(A_IRQ_ENABLE, 32'h0);
    ahb_write(A_IRQ_STATUS, 32'hFFFF_FFFF);
    read_check(A_IRQ_STATUS, 32'h0, "IRQ_STATUS upper bits");

    // wrong sizes
    sizes = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
    foreach (sizes[index]) begin
      expect_error(1'b1, A_IRQ_ENABLE, sizes[index], IRQ_ALL);
      expect_error(1'b0, A_IRQ_ENABLE, sizes[index], 32'h0);
      expect_error(1'b1, A_LBIAS, sizes[index], 32'h1234_5678);
      expect_error(1'b1, A_CTRL, sizes[index], 32'h1);
    end

    // misaligned addresses
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b1, A_IRQ_ENABLE + 12'(offset), WORD, IRQ_ALL);
      expect_error(1'b0, A_IRQ_ENABLE + 12'(offset), WORD, 32'h0);
      expect_error(1'b1, A_LSHIFT + 12'(offset), WORD, 32'h1F);
      expect_error(1'b1, A_CTRL + 12'(offset), WORD, 32'h1);
    end

    // unmapped addresses
    unmapped = '{12'h020, 12'h024, 12'h0FC, 12'h188, 12'h1FC, 12'h244,
                 12'h27C, 12'h284, 12'h2BC, 12'h304, 12'h400, 12'hFFC};
    foreach (unmapped[index]) begin
      expect_error(1'b1, unmapped[index], WORD, 32'hFFFF_FFFF);
      expect_error(1'b0, unmapped[index], WORD, 32'h0);
    end

    // read-only registers and CTRL
    read_only = '{A_STATUS, A_ERRORS, A_POINTS, A_DROPPED, A_VOXELS};
    foreach (read_only[index]) begin
      ahb_write(read_only[index], 32'hFFFF_FFFF);
      read_check(read_only[index], 32'h0, "read-only register after a write");
    end
    ahb_write(A_CTRL, 32'h0);
    ahb_write(A_CTRL, 32'hFFFF_FFFE);
    read_check(A_CTRL, 32'h0, "CTRL");

    // address phases that must be ignored
    hready_hold = 1'b1;
    ahb_access(1'b1, A_IRQ_ENABLE, WORD, IRQ_ALL, data, waits, error);
    hready_hold = 1'b0;
    hsel = 1'b0;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = A_IRQ_ENABLE;
    hsize = WORD;
    ahb_edge();
    hwdata = IRQ_ALL;
    htrans = 2'b00;
    hsel = 1'b1;
    ahb_edge();
    htrans = 2'b01;
    ahb_edge();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    ahb_edge();
    read_check(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after ignored address phases");
    read_check(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after the error responses");
    read_check(A_STATUS, 32'h0, "STATUS after the error responses");
    for (int index = 0; index < CONFIG_WORDS; index++)
      read_check(config_address(index), pattern[index] & config_mask(index), "configuration after ERROR writes");

    // configuration write stalled behind a start
    write_config(0);
    ahb_write(A_IRQ_ENABLE, IRQ_ALL);
    word = tile_word(0, T_PARAMETER);
    clear_measurements();
    forbid_ready = 1'b0;
    ahb_pair(A_CTRL, 32'h1, 1'b1, config_address(word), configs[CONFIG_WORDS + word], data, waits);
    if (waits < 1 || waits > LOAD_STALL_LIMIT)
      fail($sformatf("configuration write behind the start held %0d cycles", waits));
    stream_tile(0);
    check_timing(0, 1'b0);
    finish_tile(0);
    read_check(config_address(word), configs[CONFIG_WORDS + word], "the stalled write");
    loaded_config = 1;

    // next tile uses the written value; a start and the next configuration
    // are written while it runs
    start_tile(1);
    fork
      begin
        stream_tile(1);
        check_timing(1, 1'b0);
      end
      begin
        sink_hold = 1'b1;
        poll(A_STATUS, LOAD_PENDING | TILE_RUNNING, TILE_RUNNING, 20, "tile 1 load", status);
        write_config(2);
        ahb_write(A_CTRL, 32'h1);
        read_check(A_IRQ_STATUS, START_ERROR, "start during a tile");
        ahb_read(A_STATUS, status);
        if (!(status & TILE_RUNNING)) fail("refused start ended the running tile");
        check_config(2, "configuration written during a tile");
        sink_hold = 1'b0;
      end
    join
    finish_tile(1, START_ERROR);

    // a second start behind an accepted one is held, then refused
    clear_measurements();
    forbid_ready = 1'b0;
    ahb_pair(A_CTRL, 32'h1, 1'b1, A_CTRL, 32'h1, data, waits);
    if (waits < 1 || waits > LOAD_STALL_LIMIT) fail($sformatf("start behind a start held %0d cycles", waits));
    stream_tile(2);
    check_timing(2, 1'b0);
    finish_tile(2, START_ERROR);

    // every interrupt source at once, the start refused while the core is
    // in reset; the reset is held long enough for STATUS to show it
    ahb_write(A_IRQ_ENABLE, 32'h0);
    start_tile(3);
    stream_tile(3);
    check_timing(3, 1'b0);
    poll(A_IRQ_STATUS, DONE, DONE, 40, "tile 3 done", data);
    read_check(A_ERRORS, tile_word(3, T_ERRORS), "tile 3 ERRORS");
    wait_idle("tile 3 end");
    switch_suite(DROP_SUITE);
    start_tile(DROP_TILE);
    stream_tile(DROP_TILE);
    check_timing(DROP_TILE, 1'b0);
    poll(A_IRQ_STATUS, DROP, DROP, 40, "tile with drops done", data);
    read_check(A_DROPPED, tile_word(DROP_TILE, T_DROPPED), "DROPPED of the tile with drops");
    wait_idle("tile with drops end");
    switch_suite("ahb");
    start_tile(4);
    stream_tile(4, tile_word(4, T_PARAMETER));
    fork
      core_reset(4 * CORE_RESET_CYCLES);
      begin
        poll(A_STATUS, CORE_IN_RESET, CORE_IN_RESET, 20, "core reset seen", status);
        ahb_write(A_CTRL, 32'h1);
      end
    join
    forbid_ready = 1'b1;
    wait_idle("after the core reset");
    read_check(A_IRQ_STATUS, IRQ_ALL, "all interrupt sources");
    ahb_write(A_IRQ_STATUS, ~IRQ_ALL);
    read_check(A_IRQ_STATUS, IRQ_ALL, "IRQ_STATUS after writing its upper bits");
    check_irq_logic();

    // an accepted start shows in STATUS from the next data phase on
    clear_measurements();
    forbid_ready = 1'b0;
    ahb_pair(A_CTRL, 32'h1, 1'b0, A_STATUS, 32'h0, data, waits);
    if ((data & (LOAD_PENDING | TILE_RUNNING)) != (LOAD_PENDING | TILE_RUNNING) || waits != 0)
      fail($sformatf("STATUS 0x%0h with %0d wait states right behind a start", data, waits));
    stream_tile(2);
    check_timing(2, 1'b0);
    finish_tile(2);
  endtask

  task automatic check_irq_logic();
    logic [31:0] remaining;
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE zero");
    for (int bit_index = 0; bit_index < IRQ_BITS; bit_index++) begin
      ahb_write(A_IRQ_ENABLE, 32'h1 << bit_index);
      @(negedge hclk);
      if (irq !== 1'b1) fail($sformatf("irq low with IRQ_STATUS bit %0d enabled", bit_index));
    end
    ahb_write(A_IRQ_ENABLE, 32'h0);
    @(negedge hclk);
    if (irq !== 1'b0) fail("irq high after IRQ_ENABLE was cleared");
    ahb_write(A_IRQ_STATUS, 32'h0);
    read_check(A_IRQ_STATUS, IRQ_ALL, "IRQ_STATUS after writing zero");
    ahb_write(A_IRQ_ENABLE, IRQ_ALL);
    remaining = IRQ_ALL;
    for (int bit_index = IRQ_BITS - 1; bit_index >= 0; bit_index--) begin
      ahb_write(A_IRQ_STATUS, 32'h1 << bit_index);
      remaining &= ~(32'h1 << bit_index);
      @(negedge hclk);
      if (irq !== (remaining != 0)) fail($sformatf("irq %b with IRQ_STATUS 0x%0h", irq, remaining));
      read_check(A_IRQ_STATUS, remaining, "IRQ_STATUS clearing one bit");
    end
  endtask

  // A write and a second transfer whose address phase rides on the write's
  // data phase. Returns the second transfer's read data and wait states.
  task automatic ahb_pair(input logic [11:0] first_address, input logic [31:0] first_data,
                          input bit second_write, input logic [11:0] second_address,
                          input logic [31:0] second_data, output logic [31:0] second_rdata,
                          output int second_waits);
    bit error;
    int waits;
    if ($realtime != ahb_aligned_at) ahb_edge();
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr  = first_address;
    hsize  = WORD;
    ahb_edge();
    hwrite = second_write;
    haddr  = second_address;
    hwdata = first_data;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (hreadyout === 1'b1) break;
      waits++;
      if (waits > 64) break;
      ahb_edge();
    end
    if (hresp !== 1'b0 || waits != 0) fail($sformatf("first of two transfers: %0d wait states", waits));
    ahb_edge();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = second_write ? second_data : 32'h0;
    ahb_data_phase(second_rdata, second_waits, error);
    if (error) fail("second of two transfers answered ERROR");
  endtask

  // --------------------------------------------------------------------------
  // Test: error cases
  // --------------------------------------------------------------------------
  task automatic test_errors();
    write_config(0);
    ahb_write(A_IRQ_ENABLE, DONE | ERROR);
    for (int tile = 0; tile < 8; tile++) run_tile(tile);
    abort_in_pass2(8, tile_word(8, T_PARAMETER));
    run_tile(9);
    abort_in_pass2(10, tile_word(10, T_PARAMETER));
    run_tile(11);
    run_tile(12);
  endtask

  // --------------------------------------------------------------------------
  // Test: resets
  // --------------------------------------------------------------------------
  task automatic test_resets();
    logic [31:0] data;
    write_config(0);
    ahb_write(A_IRQ_ENABLE, DONE);

    // core reset alone in pass 1, a point waiting at the release
    start_tile(0);
    fork
      stream_tile(0, 0);
      begin
        wait (accepted1 == 20);
        core_edge();
        reset_in_traffic();
      end
    join
    forbid_ready = 1'b1;
    offer_point(40);
    check_abort("core reset in pass 1");
    run_tile(0);

    // core reset alone in pass 3 while the sink holds a beat
    start_tile(1);
    sink_stall = 100;
    fork
      stream_tile(1);
      begin
        wait (first_valid >= 0);
        repeat (6) core_edge();
        fork
          core_reset(CORE_RESET_CYCLES, 1'b0);
          begin
            wait (rst_core_n == 1'b0);
            sink_cancel = 1'b1;
          end
        join
      end
    join
    sink_stall = 0;
    sink_open = 1'b0;
    forbid_ready = 1'b1;
    offer_point(20);
    check_abort("core reset in pass 3");
    run_tile(1);

    // hresetn alone in pass 2: the tile runs on, unreported
    start_tile(0);
    fork
      stream_tile(0);
      begin
        wait (accepted2 == 10);
        ahb_reset();
        ahb_write(A_CTRL, 32'h1);
        ahb_write(A_IRQ_ENABLE, DONE | ERROR);
        read_check(A_IRQ_STATUS, START_ERROR, "start right after hresetn");
        read_check(A_STATUS, BUSY, "STATUS during a tile after hresetn");
        ahb_write(A_CTRL, 32'h1);
        ahb_write(A_IRQ_STATUS, START_ERROR);
        forbid_irq = 1'b1;
      end
    join
    check_timing(0, 1'b0);
    check_dropped_return(0, "hresetn in pass 2");
    forbid_irq = 1'b0;
    check_config(0, "configuration after hresetn");
    run_tile(0);

    // both resets together in pass 2
    start_tile(0);
    fork
      stream_tile(0, tile_word(0, T_P2_COUNT));
      begin
        wait (accepted2 == 12);
        core_edge();
        fork
          reset_in_traffic();
          begin
            ahb_reset();
            ahb_read(A_STATUS, data);
            if (data & (TILE_RUNNING | LOAD_PENDING))
              fail($sformatf("STATUS 0x%0h right after both resets", data));
          end
        join
      end
    join
    forbid_ready = 1'b1;
    offer_point(20);
    wait_idle("after both resets");
    read_check(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after both resets");
    ahb_write(A_IRQ_ENABLE, DONE);
    run_tile(0);

    // core reset right after the last beat: no DONE and no irq
    start_tile(2);
    forbid_irq = 1'b1;
    stream_tile(2);
    core_reset(CORE_RESET_CYCLES, 1'b0);
    check_timing(2, 1'b0);
    forbid_ready = 1'b1;
    offer_point(20);
    wait_idle("after a core reset at the tile end");
    repeat (40) @(posedge hclk);
    read_check(A_IRQ_STATUS, ABORT, "core reset right after the tile end");
    forbid_irq = 1'b0;
    ahb_write(A_IRQ_STATUS, ABORT);
    run_tile(2);

    // both registers through each reset
    switch_suite(DROP_SUITE);
    ahb_write(A_IRQ_ENABLE, IRQ_ALL);
    start_tile(DROP_TILE);
    stream_tile(DROP_TILE);
    check_timing(DROP_TILE, 1'b0);
    poll(A_IRQ_STATUS, DONE, DONE, 40, "tile with drops done", data);
    wait_idle("tile with drops end");
    check_irq_registers(DONE | DROP, IRQ_ALL, "before the core reset");
    fork
      core_reset(4 * CORE_RESET_CYCLES);
      begin
        poll(A_STATUS, CORE_IN_RESET, CORE_IN_RESET, 20, "core reset seen", data);
        check_irq_registers(DONE | DROP, IRQ_ALL, "in the core reset");
      end
    join
    check_irq_registers(DONE | DROP, IRQ_ALL, "first access after rst_core_n");
    wait_idle("after the idle core reset");
    check_irq_registers(DONE | DROP, IRQ_ALL, "after rst_core_n");
    ahb_reset();
    check_irq_registers(32'h0, 32'h0, "first access after hresetn");
    repeat (8) @(posedge hclk);
    check_irq_registers(32'h0, 32'h0, "after hresetn");

    // hresetn alone in pass 2 of a tile with drops: no DROP either
    start_tile(DROP_TILE);
    fork
      stream_tile(DROP_TILE);
      begin
        wait (accepted2 == 10);
        ahb_reset();
        check_irq_registers(32'h0, 32'h0, "first access after hresetn in a tile");
        ahb_write(A_IRQ_ENABLE, IRQ_ALL);
        forbid_irq = 1'b1;
      end
    join
    check_timing(DROP_TILE, 1'b0);
    check_dropped_return(DROP_TILE, "hresetn in pass 2 of a tile with drops");
    forbid_irq = 1'b0;
    run_tile(DROP_TILE);
  endtask

  // Core reset with the source sending; the source stops and offers its
  // next tile's first point through the release.
  task automatic reset_in_traffic();
    rst_core_n = 1'b0;
    held_valid = 1'b0;
    source_cancel = 1'b1;
    repeat (2) core_edge();
    pt_tvalid = 1'b1;
    pt_tdata  = points[0][63:0];
    pt_tlast  = 1'b0;
    repeat (CORE_RESET_CYCLES - 2) core_edge();
    rst_core_n = 1'b1;
  endtask

  task automatic check_abort(input string what);
    logic [31:0] data;
    wait_idle(what);
    ahb_read(A_IRQ_STATUS, data);
    if (data !== ABORT) fail($sformatf("%s: IRQ_STATUS 0x%0h, expected ABORT alone", what, data));
    if (irq !== 1'b0) fail($sformatf("%s: irq high", what));
    ahb_write(A_IRQ_STATUS, data);
  endtask

  // After hresetn during a tile: no DONE, counters at reset, then idle.
  task automatic check_dropped_return(input int tile, input string what);
    logic [31:0] data;
    if (beats_seen != tile_word(tile, T_BEAT_COUNT)) fail($sformatf("%s: %0d beats", what, beats_seen));
    wait_idle(what);
    repeat (20) @(posedge hclk);
    read_check(A_IRQ_STATUS, 32'h0, $sformatf("%s: IRQ_STATUS", what));
    read_check(A_POINTS, 32'h0, $sformatf("%s: POINTS", what));
    read_check(A_DROPPED, 32'h0, $sformatf("%s: DROPPED", what));
    read_check(A_ERRORS, 32'h0, $sformatf("%s: ERRORS", what));
  endtask

  // Both interrupt registers, and irq, which must follow them
  task automatic check_irq_registers(input logic [31:0] status, input logic [31:0] enable, input string what);
    read_check(A_IRQ_STATUS, status, $sformatf("%s: IRQ_STATUS", what));
    read_check(A_IRQ_ENABLE, enable, $sformatf("%s: IRQ_ENABLE", what));
    if (irq !== |(status & enable)) fail($sformatf("%s: irq %b", what, irq));
  endtask

  // --------------------------------------------------------------------------
  // Test: core reset swept over the load and return transfers
  // --------------------------------------------------------------------------
  localparam int SWEEP_TILE     = 2;
  localparam int RETURN_DONE_BY = 12;

  task automatic test_sweep_core();
    logic [31:0] data;
    int          waits;
    int          offset;
    write_config(0);
    ahb_write(A_IRQ_ENABLE, DONE | ERROR);

    // Odd offsets also hold a configuration write behind the start, which
    // must complete once the load does or the core reset is seen.
    for (offset = 0; offset < 28; offset++) begin
      if (offset % 2) begin
        clear_measurements();
        forbid_ready = 1'b0;
        fork
          ahb_pair(A_CTRL, 32'h1, 1'b1, A_LBIAS, configs[50], data, waits);
          begin
            core_edge();
            repeat (offset) core_edge();
            core_reset(CORE_RESET_CYCLES, 1'b0);
          end
        join
      end else begin
        start_tile(SWEEP_TILE);
        core_edge();
        repeat (offset) core_edge();
        core_reset(CORE_RESET_CYCLES, 1'b0);
      end
      forbid_ready = 1'b1;
      offer_point(20);
      check_abort($sformatf("core reset %0d cycles after the start", offset));
      run_tile(SWEEP_TILE);
    end

    return_sweep(SWEEP_TILE, 1'b1);
    run_tile(SWEEP_TILE);

    // the same over a tile with drops
    switch_suite(DROP_SUITE);
    ahb_write(A_IRQ_ENABLE, DONE | ERROR | DROP);
    return_sweep(DROP_TILE, 1'b0);
    run_tile(DROP_TILE);
  endtask

  // The return sweep ends with eight more resets right after the last
  // beat, each after one more hclk cycle of delay, so that they meet the
  // request at different phases of hclk. A reset that late must leave
  // the return complete.
  //
  // A reset right after the last beat races the return request across the
  // clocks, and the request wins where hclk samples it before the reset
  // state. Only the sweep tile, whose phases lose that race, must abort there.
  task automatic return_sweep(input int tile, input bit abort_at_once);
    logic [31:0] data;
    int          offset;
    int          first_done;
    int          aborts;
    first_done = -1;
    aborts = 0;
    for (int round = 0; round < 36; round++) begin
      offset = (round < 28) ? round : 0;
      repeat ((round < 28) ? 0 : round - 27) @(posedge hclk);
      start_tile(tile);
      forbid_irq = abort_at_once && offset == 0;
      stream_tile(tile);
      repeat (offset) core_edge();
      core_reset(CORE_RESET_CYCLES, 1'b0);
      check_timing(tile, 1'b0);
      forbid_ready = 1'b1;
      offer_point(20);
      wait_idle($sformatf("core reset %0d cycles after the last beat", offset));
      repeat (12) @(posedge hclk);
      ahb_read(A_IRQ_STATUS, data);
      forbid_irq = 1'b0;
      if (data == tile_irq(tile)) begin
        if (first_done < 0) first_done = offset;
        read_check(A_POINTS, tile_word(tile, T_POINTS), "POINTS of a returned tile");
        read_check(A_DROPPED, tile_word(tile, T_DROPPED), "DROPPED of a returned tile");
        read_check(A_VOXELS, tile_word(tile, T_VOXELS), "VOXELS of a returned tile");
        if (abort_at_once && offset == 0)
          fail($sformatf("core reset right after the last beat let DONE through (round %0d)", round));
      end else if (data == ABORT) begin
        aborts++;
        if (offset >= RETURN_DONE_BY)
          fail($sformatf("core reset %0d cycles after the last beat aborted the finished tile", offset));
      end else begin
        fail($sformatf("core reset %0d cycles after the last beat: IRQ_STATUS 0x%0h", offset, data));
      end
      ahb_write(A_IRQ_STATUS, data);
    end
    $display("return sweep of tile %0d: DONE from %0d cycles after the last beat, %0d aborts", tile, first_done,
             aborts);
    if (aborts == 0) fail($sformatf("no core reset of the return sweep aborted tile %0d", tile));
  endtask

  // --------------------------------------------------------------------------
  // Test: hresetn swept over the load and return transfers
  // --------------------------------------------------------------------------
  task automatic test_sweep_ahb();
    logic [31:0] data;
    int          started;
    write_config(0);

    started = 0;
    for (int offset = 0; offset < 10; offset++) begin
      ahb_write(A_IRQ_ENABLE, DONE | ERROR);
      start_tile(SWEEP_TILE);
      fork
        stream_tile(SWEEP_TILE);
        begin
          repeat (offset) @(posedge hclk);
          ahb_reset();
          ahb_read(A_STATUS, data);
          if (data & (TILE_RUNNING | LOAD_PENDING))
            fail($sformatf("STATUS 0x%0h right after hresetn", data));
          ahb_write(A_IRQ_ENABLE, DONE | ERROR);
          forbid_irq = 1'b1;
          repeat (8) @(posedge hclk);
          ahb_read(A_STATUS, data);
          if ((data & BUSY) || accepted1 > 0) begin
            started++;
          end else begin
            repeat (40) @(posedge clk_core);
            if (accepted1 != 0) fail("points accepted with the core idle after hresetn");
            source_cancel = 1'b1;
            sink_cancel = 1'b1;
          end
        end
      join
      sink_open = 1'b0;
      forbid_ready = 1'b1;
      if (!sink_cancel) check_timing(SWEEP_TILE, 1'b0);
      wait_idle($sformatf("hresetn %0d cycles after the start", offset));
      repeat (20) @(posedge hclk);
      read_check(A_IRQ_STATUS, 32'h0, $sformatf("hresetn %0d cycles after the start", offset));
      forbid_irq = 1'b0;
      run_tile(SWEEP_TILE);
    end
    $display("load sweep: %0d of 10 tiles started", started);

    for (int offset = 0; offset < 12; offset++) begin
      ahb_write(A_IRQ_ENABLE, DONE | ERROR);
      start_tile(SWEEP_TILE);
      stream_tile(SWEEP_TILE);
      check_timing(SWEEP_TILE, 1'b0);
      repeat (offset) @(posedge hclk);
      ahb_reset();
      ahb_write(A_IRQ_ENABLE, DONE | ERROR);
      forbid_irq = 1'b1;
      wait_idle($sformatf("hresetn %0d cycles after the last beat", offset));
      repeat (20) @(posedge hclk);
      read_check(A_IRQ_STATUS, 32'h0, $sformatf("hresetn %0d cycles after the last beat", offset));
      read_check(A_POINTS, 32'h0, "POINTS after hresetn");
      forbid_irq = 1'b0;
    end
    ahb_write(A_IRQ_ENABLE, DONE | ERROR);
    run_tile(SWEEP_TILE);
  endtask

  // --------------------------------------------------------------------------
  // Test: hresetn in the data phase of a start
  // --------------------------------------------------------------------------
  // hresetn is a synchronous reset, so a start whose data phase ends on a
  // reset edge must leave no trace. A start held behind a pending load has a
  // data phase of several cycles, and the reset is placed in each of them;
  // the first start's tile may then run, unreported.
  localparam int START_PHASES = 8;
  localparam int HELD_CYCLES  = 10;

  // One start, or a start held behind an accepted one, with hresetn sampled
  // low at the end of data-phase cycle index of the last. A data phase that
  // completes earlier is followed by the reset in its next cycle.
  task automatic start_under_reset(input bit held, input int index, output bit completed);
    completed = 1'b0;
    if ($realtime != ahb_aligned_at) ahb_edge();
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr  = A_CTRL;
    hsize  = WORD;
    ahb_edge();
    hwdata = 32'h1;
    if (held) begin
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("first of two starts not completed at once");
      ahb_edge();
    end
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    for (int position = 0; position < index; position++) begin
      @(negedge hclk);
      completed = (hreadyout === 1'b1);
      ahb_edge();
      if (completed) break;
    end
    hresetn = 1'b0;
    irq_enable = 5'h0;
    repeat (AHB_RESET_CYCLES) ahb_edge();
    hresetn = 1'b1;
  endtask

  task automatic after_start_reset(input string what, input bit may_start, inout int started);
    logic [31:0] data;
    ahb_read(A_STATUS, data);
    if (data & (TILE_RUNNING | LOAD_PENDING)) fail($sformatf("%s: STATUS 0x%0h right after hresetn", what, data));
    ahb_write(A_IRQ_ENABLE, DONE | ERROR | START_ERROR | ABORT);
    forbid_irq = 1'b1;
    if (may_start) begin
      fork
        stream_tile(SWEEP_TILE);
        begin
          repeat (8) @(posedge hclk);
          ahb_read(A_STATUS, data);
          if ((data & BUSY) || accepted1 > 0) begin
            started++;
          end else begin
            repeat (40) @(posedge clk_core);
            if (accepted1 != 0) fail($sformatf("%s: points accepted with the core idle", what));
            source_cancel = 1'b1;
            sink_cancel = 1'b1;
          end
        end
      join
      sink_open = 1'b0;
      forbid_ready = 1'b1;
      if (!sink_cancel) check_timing(SWEEP_TILE, 1'b0);
    end else begin
      offer_point(40);
      ahb_read(A_STATUS, data);
      if (data & BUSY) begin
        fail($sformatf("%s: the start survived the reset", what));
        started++;
        core_reset();
        offer_point(20);
      end
    end
    wait_idle(what);
    repeat (20) @(posedge hclk);
    read_check(A_IRQ_STATUS, 32'h0, what);
    read_check(A_POINTS, 32'h0, what);
    forbid_irq = 1'b0;
    ahb_write(A_IRQ_ENABLE, DONE | ERROR);
    run_tile(SWEEP_TILE);
  endtask

  task automatic test_sweep_start();
    bit completed;
    int started;
    int stalled;
    write_config(0);

    started = 0;
    for (int phase = 0; phase < START_PHASES; phase++) begin
      repeat (phase) @(posedge hclk);
      clear_measurements();
      forbid_ready = 1'b1;
      start_under_reset(1'b0, 0, completed);
      after_start_reset($sformatf("hresetn in the data phase of a start, delay %0d", phase), 1'b0, started);
    end
    $display("start sweep: %0d of %0d starts survived hresetn", started, START_PHASES);

    started = 0;
    stalled = 0;
    for (int index = 0; index < HELD_CYCLES; index++) begin
      clear_measurements();
      forbid_ready = 1'b0;
      start_under_reset(1'b1, index, completed);
      if (!completed) stalled++;
      after_start_reset($sformatf("hresetn in cycle %0d of a held start", index), 1'b1, started);
    end
    $display("held start sweep: %0d resets inside the data phase, %0d first tiles ran", stalled, started);
    if (stalled < 2) fail("the held start was never stalled");
  endtask

  // --------------------------------------------------------------------------
  // Test: IRQ_STATUS set and clear in one cycle
  // --------------------------------------------------------------------------
  // Writes of 1 to every IRQ_STATUS bit fill every hclk cycle around a return
  // transfer or a core reset, so each set meets a clear. The bound checker
  // judges the bits. At the ports, an enabled set that wins raises irq for
  // exactly one cycle, until the next write clears it.
  localparam int CLEAR_BURST  = 32;
  localparam int WATCH_CYCLES = 32;

  task automatic clear_burst(input int count, output int pulses);
    pulses = 0;
    if ($realtime != ahb_aligned_at) ahb_edge();
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr  = A_IRQ_STATUS;
    hsize  = WORD;
    for (int beat = 0; beat < count; beat++) begin
      ahb_edge();
      hwdata = IRQ_ALL;
      if (beat == count - 1) begin
        hsel   = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("IRQ_STATUS write of a burst held or refused");
      if (beat == 0 && irq !== 1'b0) fail("irq already high when a clear burst began");
      if (irq === 1'b1) pulses++;
    end
    ahb_edge();
  endtask

  task automatic check_pulses(input int pulses, input int expected, input string what);
    if (pulses != expected)
      fail($sformatf("%s: irq high in %0d cycles of the clear burst, expected %0d", what, pulses, expected));
  endtask

  task automatic test_irq_race();
    logic [31:0] data;
    int          tile;
    int          pulses;
    string       what;
    write_config(tile_word(2, T_CONFIG));
    ahb_write(A_IRQ_ENABLE, IRQ_ALL);

    // DONE, with ERROR on tile 3
    for (int round = 0; round < 6; round++) begin
      tile = 2 + round % 2;
      what = $sformatf("clears over the return of tile %0d", tile);
      start_tile(tile);
      fork
        begin
          stream_tile(tile);
          check_timing(tile, 1'b0);
        end
        begin
          wait (beats_seen + 1 >= tile_word(tile, T_BEAT_COUNT));
          repeat (round / 2) @(posedge hclk);
          clear_burst(CLEAR_BURST, pulses);
        end
      join
      check_pulses(pulses, 1, what);
      wait_idle(what);
      read_check(A_POINTS, tile_word(tile, T_POINTS), what);
      read_check(A_ERRORS, tile_word(tile, T_ERRORS), what);
      ahb_read(A_IRQ_STATUS, data);
      ahb_write(A_IRQ_STATUS, data);
    end

    // ABORT
    for (int round = 0; round < 3; round++) begin
      what = "clears over a core reset";
      start_tile(4);
      stream_tile(4, tile_word(4, T_PARAMETER));
      repeat (round) core_edge();
      fork
        core_reset(CORE_RESET_CYCLES, 1'b0);
        clear_burst(CLEAR_BURST, pulses);
      join
      check_pulses(pulses, 1, what);
      forbid_ready = 1'b1;
      offer_point(20);
      wait_idle(what);
      ahb_read(A_STATUS, data);
      ahb_read(A_IRQ_STATUS, data);
      ahb_write(A_IRQ_STATUS, data);
    end
    run_tile(2);

    // DROP, enabled alone
    switch_suite(DROP_SUITE);
    ahb_write(A_IRQ_ENABLE, DROP);
    for (int round = 0; round < 4; round++) begin
      tile = (round == 3) ? CLEAN_TILE : DROP_TILE;
      what = $sformatf("clears over the return of tile %0d with DROP enabled", tile);
      start_tile(tile);
      fork
        begin
          stream_tile(tile);
          check_timing(tile, 1'b0);
        end
        begin
          wait (beats_seen + 1 >= tile_word(tile, T_BEAT_COUNT));
          repeat (round) @(posedge hclk);
          clear_burst(CLEAR_BURST, pulses);
        end
      join
      check_pulses(pulses, (tile_word(tile, T_DROPPED) != 0) ? 1 : 0, what);
      wait_idle(what);
      read_check(A_DROPPED, tile_word(tile, T_DROPPED), what);
      ahb_read(A_IRQ_STATUS, data);
      ahb_write(A_IRQ_STATUS, data);
    end
    drop_interrupt();

    $display("IRQ_STATUS set and clear in one cycle: DONE %0d, ERROR %0d, ABORT %0d, DROP %0d times",
             indore_vfe_probe_pkg::irq_races[0], indore_vfe_probe_pkg::irq_races[1],
             indore_vfe_probe_pkg::irq_races[3], indore_vfe_probe_pkg::irq_races[4]);
    if (indore_vfe_probe_pkg::irq_checkers > 0)
      foreach (indore_vfe_probe_pkg::irq_races[index])
        if (index != 2 && indore_vfe_probe_pkg::irq_races[index] == 0)
          fail($sformatf("IRQ_STATUS bit %0d was never set in the cycle of a clear", index));
  endtask

  // --------------------------------------------------------------------------
  // DROP interrupt, watched cycle by cycle
  // --------------------------------------------------------------------------
  // Reads IRQ_STATUS in each of count hclk cycles and checks irq against
  // every value read. The status must change once, from the old value to
  // the new one.
  task automatic watch_status(input int count, input logic [31:0] old_status,
                              input logic [31:0] new_status, input string what);
    logic [31:0] value;
    int          stepped;
    stepped = -1;
    if ($realtime != ahb_aligned_at) ahb_edge();
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr  = A_IRQ_STATUS;
    hsize  = WORD;
    for (int beat = 0; beat < count; beat++) begin
      ahb_edge();
      if (beat == count - 1) begin
        hsel   = 1'b0;
        htrans = 2'b00;
      end
      @(negedge hclk);
      value = hrdata;
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("%s: IRQ_STATUS read of a burst held or refused", what));
      if (irq !== |(value[4:0] & irq_enable))
        fail($sformatf("%s: irq %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", what, irq, value, irq_enable));
      if (stepped < 0 && value === new_status) stepped = beat;
      else if (value !== ((stepped < 0) ? old_status : new_status))
        fail($sformatf("%s: IRQ_STATUS 0x%0h in cycle %0d, expected 0x%0h then 0x%0h", what, value, beat,
                       old_status, new_status));
    end
    ahb_edge();
    if (stepped <= 0)
      fail($sformatf("%s: IRQ_STATUS not seen to step from 0x%0h to 0x%0h", what, old_status, new_status));
  endtask

  task automatic watch_tile(input int tile, input logic [31:0] old_status);
    string what;
    what = $sformatf("return of tile %0d", tile);
    start_tile(tile);
    fork
      begin
        stream_tile(tile);
        check_timing(tile, 1'b0);
      end
      begin
        wait (beats_seen + 1 >= tile_word(tile, T_BEAT_COUNT));
        watch_status(WATCH_CYCLES, old_status, old_status | tile_irq(tile), what);
      end
    join
    read_check(A_DROPPED, tile_word(tile, T_DROPPED), what);
    wait_idle(what);
  endtask

  // A write of enable or clear takes effect at the end of its data phase,
  // so irq changes in the next cycle.
  task automatic write_irq(input logic [11:0] address, input logic [31:0] data, input bit expected,
                           input string what);
    ahb_write(address, data);
    if (sampled_irq === expected) fail($sformatf("%s: irq already %b in the data phase", what, expected));
    @(negedge hclk);
    if (irq !== expected) fail($sformatf("%s: irq %b", what, irq));
  endtask

  task automatic drop_interrupt();
    // DROP disabled: a tile without drops, then one with
    ahb_write(A_IRQ_ENABLE, ERROR | START_ERROR | ABORT);
    forbid_irq = 1'b1;
    watch_tile(CLEAN_TILE, 32'h0);
    ahb_write(A_IRQ_STATUS, DONE);
    watch_tile(DROP_TILE, 32'h0);
    forbid_irq = 1'b0;
    write_irq(A_IRQ_ENABLE, DROP, 1'b1, "DROP enabled");
    write_irq(A_IRQ_STATUS, DROP, 1'b0, "DROP cleared");
    read_check(A_IRQ_STATUS, DONE, "IRQ_STATUS after a write of 1 to DROP");
    ahb_write(A_IRQ_STATUS, DONE);

    // DROP enabled: a tile with drops, then one without, DROP still set
    watch_tile(DROP_TILE, 32'h0);
    ahb_write(A_IRQ_STATUS, DONE);
    watch_tile(CLEAN_TILE, DROP);
    write_irq(A_IRQ_STATUS, DROP, 1'b0, "DROP cleared after a tile without drops");
    read_check(A_IRQ_STATUS, DONE, "IRQ_STATUS after a write of 1 to DROP");
    ahb_write(A_IRQ_STATUS, DONE);
    forbid_irq = 1'b1;
    watch_tile(CLEAN_TILE, 32'h0);
    forbid_irq = 1'b0;
    ahb_write(A_IRQ_STATUS, DONE);
    run_tile(DROP_TILE);
  endtask

  // --------------------------------------------------------------------------
  // Probes
  // --------------------------------------------------------------------------
  function automatic int gates_bound_total();
    int total;
    total = 0;
    foreach (indore_vfe_probe_pkg::gates_bound[kind]) total += indore_vfe_probe_pkg::gates_bound[kind];
    return total;
  endfunction

  function automatic void check_gate_count(input int kind, input int expected, input string what);
    if (indore_vfe_probe_pkg::gates_bound[kind] != expected)
      fail($sformatf("%0d %s clock gates bound, expected %0d", indore_vfe_probe_pkg::gates_bound[kind], what, expected));
  endfunction

  function automatic bit banks_bound();
    return sum_bank_log::names.size() > 0;
  endfunction

  // Without the probes (the sign-off runs and the netlists) the bench judges
  // the ports alone and says so.
  task automatic check_probes();
    if (banks_bound() || PROBES_REQUIRED) begin
      if (sum_bank_log::names.size() != BANKS)
        fail($sformatf("%0d sum-bank probes bound, expected %0d", sum_bank_log::names.size(), BANKS));
    end else begin
      $display("sum-bank probes not bound: pass 2 latency at the ports alone");
    end
    if (gates_bound_total() > 0 || PROBES_REQUIRED) begin
      check_gate_count(indore_vfe_probe_pkg::GATE_WORD, CONFIG_WORDS, "register word");
      check_gate_count(indore_vfe_probe_pkg::GATE_SHADOW, 17, "shadow");
      check_gate_count(indore_vfe_probe_pkg::GATE_COLUMN, COLUMNS, "matrix column");
      check_gate_count(indore_vfe_probe_pkg::GATE_NORMALIZER, 1, "normalizer");
      check_gate_count(indore_vfe_probe_pkg::GATE_RETURN, 1, "return");
      check_gate_count(indore_vfe_probe_pkg::GATE_OTHER, 0, "unlisted");
      foreach (indore_vfe_probe_pkg::word_gates[word])
        if (!indore_vfe_probe_pkg::word_gates[word]) fail($sformatf("no clock gate for configuration word %0d", word));
      $display("clock-gate probes: %0d gates", gates_bound_total());
    end else begin
      $display("clock-gate probes not bound: clock gates unchecked");
    end
    if (PROBES_REQUIRED && indore_vfe_probe_pkg::irq_checkers != 1)
      fail($sformatf("%0d IRQ_STATUS checkers bound, expected 1", indore_vfe_probe_pkg::irq_checkers));
    if (indore_vfe_probe_pkg::irq_checkers > 0) $display("IRQ_STATUS checker bound");
    else $display("IRQ_STATUS checker not bound: set over clear unchecked");
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    string suite;
    int    seed;

    failures = 0;
    cycle = 0;
    core_reset_age = 0;
    loaded_config = -1;
    latency_count = 0;
    latency_max = 0;
    latency_min = 0;
    expected_latency = 0;
    point_latency_count = 0;
    point_latency_max = 0;
    point_latency_min = 0;
    kept_serial = 0;
    sums_abandoned = 1'b1;
    reset_low_cycles = 0;
    released_cycles = 0;
    host_cycle = 0;
    host_data_phase = 1'b0;
    monitors_on = 1'b0;
    forbid_ready = 1'b0;
    forbid_irq = 1'b0;
    sink_open = 1'b0;
    held_valid = 1'b0;
    hready_hold = 1'b0;
    sink_hold = 1'b0;
    irq_enable = 5'h0;
    sampled_irq = 1'b0;
    clear_measurements();

    rst_core_n = 1'b0;
    hresetn = 1'b0;
    pt_tvalid = 1'b0;
    pt_tdata = 64'h0;
    pt_tlast = 1'b0;
    ft_tready = 1'b0;
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = WORD;
    hwdata = 32'h0;
    scan_en = 1'b0;
    scan_in = 8'h0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    source_stall = (test_name == "random") ? 25 : (test_name == "features") ? 10 : 0;
    sink_stall = (test_name == "random") ? 25 : (test_name == "features") ? 10 : 0;
    void'($value$plusargs("source_stall=%d", source_stall));
    void'($value$plusargs("sink_stall=%d", sink_stall));

    case (test_name)
      "workload", "random", "features", "ahb", "errors": suite = test_name;
      "resets", "sweep_core", "sweep_ahb", "sweep_start": suite = "resets";
      "irq_race": suite = "ahb";
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    $display("test %s, COLUMNS %0d, clk_core period %0.3f ns, seed %0d", test_name, COLUMNS, core_period, seed);
    load_cases(suite);
    power_up();
    check_probes();

    case (test_name)
      "workload":   test_workload();
      "random":     test_tiles();
      "features":   test_tiles();
      "ahb":        test_ahb();
      "errors":     test_errors();
      "resets":     test_resets();
      "sweep_core": test_sweep_core();
      "sweep_ahb":  test_sweep_ahb();
      "sweep_start": test_sweep_start();
      "irq_race":   test_irq_race();
      default: ;
    endcase
    repeat (20) @(posedge hclk);
    finish_run();
  end

endmodule
