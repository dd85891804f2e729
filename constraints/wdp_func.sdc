# ============================================================
#  wdp_func.sdc   Functional mode constraints (ps, fF)
# ============================================================

# ------------------------------------------------------------
#  Clock
# ------------------------------------------------------------

create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ------------------------------------------------------------
#  Mode
# ------------------------------------------------------------

if {[info exists ::env(SCAN_EN)]} {
    # Sign-off and the layout flow hold scan_en at the mode's value (0).
    # The flow repairs shift-path hold in the shift mode's constraints.
    set_case_analysis $::env(SCAN_EN) [get_ports scan_en]
}

# ------------------------------------------------------------
#  Derates
# ------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have only a typical view, so they get 10% instead.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ------------------------------------------------------------
#  Port groups
# ------------------------------------------------------------

set north_inputs [get_ports {
    ch*_wr_valid ch*_wr_slot* ch*_wr_data* ch*_wr_ecc* ch*_wr_mask*
    ch*_issue_valid ch*_issue_slot*
    ch*_rdcmd_valid ch*_rdcmd_merge ch*_rdcmd_slot*
}]
set north_outputs [get_ports {
    ch*_wr_ready ch*_issue_ready ch*_rdcmd_ready
    ch*_rd_valid ch*_rd_data* ch*_rd_ecc* ch*_rd_err*
    ch*_merge_valid ch*_merge_slot* ch*_merge_err
}]
set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set scan_inputs      [get_ports {scan_en scan_in*}]
set scan_outputs     [get_ports {scan_out*}]
set reset_input      [get_ports rst_n]

# ------------------------------------------------------------
#  Drive and load
# ------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
    [concat $north_inputs $register_inputs $scan_inputs $reset_input]
set_load 4 [concat $north_outputs $register_outputs $scan_outputs]

# ------------------------------------------------------------
#  Port budgets
# ------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the
# tree is built, and from the ideal clock before.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# North, scheduler
set_input_delay  {*}$outside -max 375 $north_inputs
set_input_delay  {*}$outside -min 0   $north_inputs
set_output_delay {*}$outside -max 375 $north_outputs
set_output_delay {*}$outside -min 0   $north_outputs

# West, register port
set_input_delay  {*}$outside -max 470 $register_inputs
set_input_delay  {*}$outside -min 0   $register_inputs
set_output_delay {*}$outside -max 470 $register_outputs
set_output_delay {*}$outside -min 0   $register_outputs

# West, scan
set_input_delay  {*}$outside -max 470 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 470 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs

# West, reset
set_input_delay  {*}$outside -max 470 $reset_input
set_input_delay  {*}$outside -min 0   $reset_input

# South, PHY side
# The phy0_* and phy1_* ports connect straight to the PHY macros' analog
# pins, which have no timing arcs, so they get no budget.
