// Result unit for the torn-word trial

module vtx_result_unit
  import vtx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [NPART-1:0] vtx_valid,
  input  logic [NPART*RES_W-1:0] vtx_data,
  output logic res_valid,
  output logic [RES_W-1:0] res_data
);

  logic core_rst_n;
  logic [RES_W-1:0] part_data [NPART];

  for (genvar p = 0; p < NPART; p++) begin : part
    assign part_data[p] = vtx_data[p*RES_W +: RES_W];
  end

  vtx_reset_sync u_core_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(core_rst_n)
  );

  vtx_collector #(
    .COLUMNS(NPART / 2)
  ) u_collector (
    .clk(clk),
    .rst_n(core_rst_n),
    .vtx_valid(vtx_valid),
    .vtx_data(part_data),
    .res_valid(res_valid),
    .res_data(res_data)
  );

endmodule
