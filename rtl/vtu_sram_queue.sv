// Pending-quad queue storage, 64 rows
module vtu_sram_queue (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [253:0] wdata,
  output logic [253:0] rdata
);

  logic [255:0] macro_rdata;

  fakeram7_64x256 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   ({2'b00, wdata}),
    .clk     (clk),
    .ce_in   (ce)
  );

  assign rdata = macro_rdata[253:0];

endmodule
