// ============================================================================
// phy_dfi_dp.sv : PHY DFI data-path macro, ports only
// ============================================================================

// Ports only, so synthesis keeps the macro as a black box. Simulation uses
// the behavioural model of the macro instead.
/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
module phy_dfi_dp (
  input  logic         clk,
  input  logic [127:0] dfi_wrdata,
  input  logic [15:0]  dfi_wrdata_dmi,
  input  logic         dfi_wrdata_en,
  output logic [127:0] dfi_rddata,
  output logic [15:0]  dfi_rddata_dmi,
  output logic         dfi_rddata_valid,
  output logic [143:0] phy_tx_data,
  output logic         phy_tx_en,
  input  logic [143:0] phy_rx_data,
  input  logic         phy_rx_valid
);
endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNDRIVEN */
