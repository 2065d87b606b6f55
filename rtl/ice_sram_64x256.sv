// Single-port 64x256 SRAM; the scan guard blocks it during a test session and scrubs it to zeros on entry.
module ice_sram_64x256
  import ice_pkg::*;
(
  input  logic clk,
  input  sram_guard_t sram_guard,
  input  logic enable,
  input  logic write,
  input  logic [5:0] address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic [255:0] macro_read_data;

  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(sram_guard.scrub_enable || (enable && !sram_guard.block)),
    .we_in(sram_guard.scrub_enable ? sram_guard.scrub_write : write),
    .addr_in(sram_guard.scrub_enable ? sram_guard.scrub_address[5:0] : address),
    .wd_in(sram_guard.scrub_enable ? '0 : write_data),
    .rd_out(macro_read_data)
  );

  // Read data is masked before any logic, so a capture cycle sees 0.
  assign read_data = macro_read_data & ~{256{sram_guard.block}};

endmodule
