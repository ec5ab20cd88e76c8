// ============================================================================
// indore_vfe_reset_x_tb.sv: control outputs known after both resets
// ============================================================================
`timescale 1ns/1ps

module indore_vfe_reset_x_tb;

  localparam real CORE_PERIOD       = 0.938;
  localparam real AHB_PERIOD        = 2.5;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  AHB_RESET_CYCLES  = 4;
  localparam int  SETTLE_CYCLES     = 8;
  localparam int  CHECK_CYCLES      = 200;

  logic         clk_core = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         pt_tready;
  logic         ft_tvalid;
  logic [127:0] ft_tdata;
  logic [7:0]   ft_tuser;
  logic         ft_tlast;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic [7:0]   scan_out;
  int           unknown = 0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #0.83;
    forever #(AHB_PERIOD / 2.0) hclk = ~hclk;
  end

  // Every input is held at its idle value, so only the design's own start
  // state can leave an output unknown.
  indore_vfe dut (
    .clk_core   (clk_core),
    .hclk       (hclk),
    .rst_core_n (rst_core_n),
    .pt_tvalid  (1'b0),
    .pt_tready  (pt_tready),
    .pt_tdata   (64'h0),
    .pt_tlast   (1'b0),
    .ft_tvalid  (ft_tvalid),
    .ft_tready  (1'b1),
    .ft_tdata   (ft_tdata),
    .ft_tuser   (ft_tuser),
    .ft_tlast   (ft_tlast),
    .hresetn    (hresetn),
    .hsel       (1'b0),
    .haddr      (12'h0),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'h0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .scan_en    (1'b0),
    .scan_in    (8'h0),
    .scan_out   (scan_out)
  );

  task automatic check(input string where);
    logic [5:0] outputs;
    outputs = {pt_tready, ft_tvalid, ft_tlast, hreadyout, hresp, irq};
    if ($isunknown(outputs)) begin
      unknown++;
      if (unknown <= 10)
        $display("unknown %s at %0t ps: pt_tready %b ft_tvalid %b ft_tlast %b hreadyout %b hresp %b irq %b",
                 where, $time, pt_tready, ft_tvalid, ft_tlast, hreadyout, hresp, irq);
    end
  endtask

  initial begin
    // both resets from time zero, each at its minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(CORE_PERIOD / 4.0);
        rst_core_n = 1'b1;
      end
      begin
        repeat (AHB_RESET_CYCLES) @(posedge hclk);
        #(AHB_PERIOD / 4.0);
        hresetn = 1'b1;
      end
    join

    // synchronizers release, then every edge of both clocks is checked
    repeat (SETTLE_CYCLES) @(posedge hclk);
    fork
      repeat (CHECK_CYCLES) begin
        @(negedge clk_core);
        check("on clk_core");
      end
      repeat (CHECK_CYCLES / 2) begin
        @(negedge hclk);
        check("on hclk");
      end
    join

    if (unknown == 0) begin
      $display("RESET X CHECK PASS");
    end else begin
      $display("RESET X CHECK FAIL: %0d samples with an unknown control output", unknown);
      $error("control outputs unknown after both resets");
    end
    $finish;
  end

endmodule
