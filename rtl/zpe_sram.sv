// Single-port 256 x 128 SRAM on the platform macro, clocked only when enabled.
module zpe_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The macro takes its clock energy on every edge, whether enabled or not, so its clock is gated by the enable.
  // Its read data is used only in the cycle after an enabled edge, so holding it over idle cycles changes nothing.
  logic macro_clk;

  zpe_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
