// ============================================================================
// indore_vfe_probes.sv: probes bound into the cells and RTL
// ============================================================================
`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// IRQ_STATUS checker
// ----------------------------------------------------------------------------
// The clear is rebuilt from the bus, the set taken from the register file,
// which exists only in the RTL.
module indore_vfe_irq_checker (
  input logic        hclk,
  input logic        hresetn,
  input logic        hsel,
  input logic        hready,
  input logic        hreadyout,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic [11:0] haddr,
  input logic [31:0] hwdata,
  input logic [4:0]  irq_set,
  input logic [4:0]  irq_status_q
);
  import indore_vfe_probe_pkg::*;

  logic       clear_phase;
  logic [4:0] clear;

  initial irq_checkers++;

  always @(posedge hclk)
    if (!hresetn) clear_phase <= 1'b0;
    else if (hready) clear_phase <= hsel && htrans[1] && hwrite && haddr == 12'h00C && hsize == 3'd2;

  assign clear = (clear_phase && hreadyout) ? hwdata[4:0] : 5'd0;

  always @(posedge hclk)
    if (hresetn)
      for (int index = 0; index < 5; index++)
        if (irq_set[index] && clear[index]) irq_races[index]++;

  for (genvar index = 0; index < 5; index++) begin : g_bit
    assert property (@(posedge hclk) disable iff (!hresetn)
                     irq_set[index] && clear[index] |=> irq_status_q[index])
      else $error("IRQ_STATUS bit %0d lost to a clear in the cycle of its set", index);
  end

  assert property (@(posedge hclk) disable iff (!hresetn)
                   1'b1 |=> irq_status_q == (($past(irq_status_q) & ~$past(clear)) | $past(irq_set)))
    else $error("IRQ_STATUS 0x%0h does not follow its set and clear", irq_status_q);

endmodule

bind vfe_register_file indore_vfe_irq_checker u_irq_checker (
  .hclk         (hclk),
  .hresetn      (hresetn),
  .hsel         (hsel),
  .hready       (hready),
  .hreadyout    (hreadyout),
  .htrans       (htrans),
  .hwrite       (hwrite),
  .hsize        (hsize),
  .haddr        (haddr),
  .hwdata       (hwdata),
  .irq_set      (irq_set),
  .irq_status_q (irq_status_q)
);

// ----------------------------------------------------------------------------
// Clock-gate probe
// ----------------------------------------------------------------------------
module indore_vfe_gate_probe (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);
  import indore_vfe_probe_pkg::*;

  string name;
  int    kind;
  int    word;

  initial begin
    name = $sformatf("%m");
    gate_kind(name, kind, word);
    gates_bound[kind]++;
  end

  // 10 ps after the edge GCLK shows whether the gate passed it.
  always @(posedge CLK) begin
    #0.010;
    if (gate_checks_on) judge_gate(kind, word, GCLK === 1'b1, name);
  end

endmodule

bind ICGx1_ASAP7_75t_L indore_vfe_gate_probe u_gate_probe (
  .CLK  (CLK),
  .ENA  (ENA),
  .SE   (SE),
  .GCLK (GCLK)
);
