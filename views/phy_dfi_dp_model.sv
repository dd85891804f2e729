// ============================================================================
// phy_dfi_dp_model.sv : behavioural model of the PHY DFI data-path macro
// ============================================================================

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

  // Write side
  always_ff @(posedge clk) begin
    phy_tx_data <= {dfi_wrdata_dmi, dfi_wrdata};
    phy_tx_en   <= dfi_wrdata_en;
  end

  // Read side
  always_ff @(posedge clk) begin
    {dfi_rddata_dmi, dfi_rddata} <= phy_rx_data;
    dfi_rddata_valid             <= phy_rx_valid;
  end

endmodule
