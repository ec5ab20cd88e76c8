// ============================================================================
// indore_vfe_c2.sv: Indore-VFE built with two feature columns
// ============================================================================
`timescale 1ns/1ps

module indore_vfe_c2 (
  input  logic         clk_core,
  input  logic         hclk,
  input  logic         rst_core_n,
  input  logic         pt_tvalid,
  output logic         pt_tready,
  input  logic [63:0]  pt_tdata,
  input  logic         pt_tlast,
  output logic         ft_tvalid,
  input  logic         ft_tready,
  output logic [127:0] ft_tdata,
  output logic [7:0]   ft_tuser,
  output logic         ft_tlast,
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
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  indore_vfe #(.COLUMNS(2)) core (.*);

endmodule
