// The read data and pslverr registers' inputs of release 1.1, changed to those of the ID register.
// For a read of ID in the setup phase release 1.1 refuses the access, so its read data input is 0
// and its pslverr input is 1 there. Setting the ID's ones and clearing pslverr is then enough.
module rld_id_patch #(
  parameter logic [31:0] DESIGN_ID = `RLD_DESIGN_ID
) (
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic        rst_n,
  input  logic [31:0] prdata_next,
  input  logic        pslverr_next,
  output logic [31:0] prdata_patched,
  output logic        pslverr_patched
);

  logic id_read;

  assign id_read = psel && !penable && !pwrite && paddr == 12'h00C;
  assign prdata_patched = prdata_next | (id_read ? DESIGN_ID : 32'd0);
  assign pslverr_patched = pslverr_next && !(id_read && rst_n);

endmodule
