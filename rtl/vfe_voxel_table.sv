// =============================================================================
// vfe_voxel_table.sv
// Voxel table macros, ports and occupancy
// =============================================================================

module vfe_voxel_table (
  input  logic         clock,
  input  logic         reset,

  // Occupancy
  input  logic         occupancy_clear,
  input  logic         occupy,
  input  logic [7:0]   occupy_voxel,
  input  logic         release_enable,
  input  logic [7:0]   release_voxel,
  input  logic         lookup_second,
  input  logic [7:0]   lookup_first_voxel,
  input  logic [7:0]   lookup_second_voxel,
  output logic         occupied,
  output logic [255:0] occupancy,

  // Read requests of pass 1, pass 2 and pass 3
  input  logic         first_read,
  input  logic [7:0]   first_read_voxel,
  input  logic         second_read,
  input  logic [7:0]   second_read_voxel,
  input  logic         third_read,
  input  logic [7:0]   third_read_voxel,
  output logic [63:0]  read_data,

  // Write requests of pass 1 and pass 2
  input  logic         first_write,
  input  logic [7:0]   first_write_voxel,
  input  logic [63:0]  first_write_data,
  input  logic [63:0]  first_write_mask,
  input  logic         second_write,
  input  logic [7:0]   second_write_voxel,
  input  logic [63:0]  second_write_data,
  input  logic [63:0]  second_write_mask
);

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  logic [255:0] occupancy_q;

  always_ff @(posedge clock) begin
    if (reset | occupancy_clear) begin
      occupancy_q <= '0;
    end else begin
      if (occupy) begin
        occupancy_q[occupy_voxel] <= 1'b1;
      end
      if (release_enable) begin
        occupancy_q[release_voxel] <= 1'b0;
      end
    end
  end

  assign occupancy = occupancy_q;
  assign occupied  = occupancy_q[lookup_second ? lookup_second_voxel : lookup_first_voxel];

  // ---------------------------------------------------------------------------
  // Ports, at most one requester of each at a time
  // ---------------------------------------------------------------------------

  logic        read_enable;
  logic [7:0]  read_voxel;
  logic        write_enable;
  logic [7:0]  write_voxel;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign read_enable = first_read | second_read | third_read;
  assign read_voxel  = ({8{first_read}} & first_read_voxel)
                     | ({8{second_read}} & second_read_voxel)
                     | ({8{third_read}} & third_read_voxel);

  assign write_enable = first_write | second_write;
  assign write_voxel  = ({8{first_write}} & first_write_voxel)
                      | ({8{second_write}} & second_write_voxel);
  assign write_data   = ({64{first_write}} & first_write_data)
                      | ({64{second_write}} & second_write_data);
  assign write_mask   = ({64{first_write}} & first_write_mask)
                      | ({64{second_write}} & second_write_mask);

  // ---------------------------------------------------------------------------
  // Macros, voxel v in macro v[0] at row v[7:1]
  // ---------------------------------------------------------------------------

  logic [1:0][63:0] macro_data;
  logic             read_select_q;

  for (genvar half = 0; half < 2; half++) begin : g_macro
    vfe_voxel_ram u_ram (
      .clock         (clock),
      .read_enable   (read_enable & (read_voxel[0] == half[0])),
      .read_address  (read_voxel[7:1]),
      .read_data     (macro_data[half]),
      .write_enable  (write_enable & (write_voxel[0] == half[0])),
      .write_address (write_voxel[7:1]),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  always_ff @(posedge clock) begin
    if (read_enable) begin
      read_select_q <= read_voxel[0];
    end
  end

  assign read_data = macro_data[read_select_q];

endmodule
