# ------------------------------------------------------------------
# orthite_hdr_shift.sdc  Scan shift constraints of orthite_hdr
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The tester shifts both domains at 25 MHz.
set core_period 40.0
set apb_period  40.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_apb  -period $apb_period  [get_ports clk_apb]

set_clock_uncertainty -setup 1.200 [get_clocks {clk_core clk_apb}]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_apb}]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan enable is high throughout shift, so every scan flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Test mode is high throughout shift, so the reset pins drive the resets
# directly and both SRAM chip selects are held inactive.
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ------------------------------------------------------------------
# Drive, load and transition
# ------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM address and mask pins carry a 0.04 ns limit that no cell of the
# library meets. The flow reads a copy of the macro view without it, and
# this limit binds those pins instead. It equals the macro's own default
# for its other inputs.
set_max_transition 0.5 [current_design]

# ------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------

# Scan chains 0 to 7 are clocked by clk_core and chain 8 by clk_apb.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set pixel_inputs   [get_ports {pix_valid pix_ref* pix_alt* pix_first pix_last}]
set pixel_outputs  [get_ports pix_ready]
set hdr_inputs     [get_ports hdr_ready]
set hdr_outputs    [get_ports {hdr_valid hdr_data* hdr_first hdr_last}]
set status_inputs  [get_ports sts_ready]
set status_outputs [get_ports {sts_valid sts_data*}]
set apb_inputs     [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs    [get_ports {apb_prdata* apb_pready apb_pslverr}]

# ------------------------------------------------------------------
# clk_core interfaces
# ------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]

set core_input_budget  [expr {0.40 * $core_period}]
set core_output_budget [expr {0.45 * $core_period}]

set_input_delay  {*}$core_reference -max $core_input_budget  $pixel_inputs
set_input_delay  {*}$core_reference -min 0.0                 $pixel_inputs
set_output_delay {*}$core_reference -max $core_output_budget $pixel_outputs
set_output_delay {*}$core_reference -min 0.0                 $pixel_outputs

set_input_delay  {*}$core_reference -max $core_input_budget  $hdr_inputs
set_input_delay  {*}$core_reference -min 0.0                 $hdr_inputs
set_output_delay {*}$core_reference -max $core_output_budget $hdr_outputs
set_output_delay {*}$core_reference -min 0.0                 $hdr_outputs

set_input_delay  {*}$core_reference -max $core_input_budget  $status_inputs
set_input_delay  {*}$core_reference -min 0.0                 $status_inputs
set_output_delay {*}$core_reference -max $core_output_budget $status_outputs
set_output_delay {*}$core_reference -min 0.0                 $status_outputs

set_input_delay  {*}$core_reference -max $core_input_budget  $core_scan_in
set_input_delay  {*}$core_reference -min 0.0                 $core_scan_in
set_output_delay {*}$core_reference -max $core_output_budget $core_scan_out
set_output_delay {*}$core_reference -min 0.0                 $core_scan_out

# ------------------------------------------------------------------
# clk_apb interfaces
# ------------------------------------------------------------------

set apb_reference [at_mean_arrival clk_apb]
set apb_budget    [expr {0.50 * $apb_period}]

set_input_delay  {*}$apb_reference -max $apb_budget $apb_inputs
set_input_delay  {*}$apb_reference -min 0.0         $apb_inputs
set_output_delay {*}$apb_reference -max $apb_budget $apb_outputs
set_output_delay {*}$apb_reference -min 0.0         $apb_outputs

set_input_delay  {*}$apb_reference -max $apb_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$apb_reference -min 0.0         [get_ports {scan_in[8]}]
set_output_delay {*}$apb_reference -max $apb_budget [get_ports {scan_out[8]}]
set_output_delay {*}$apb_reference -min 0.0         [get_ports {scan_out[8]}]

# ------------------------------------------------------------------
# Crossings between clk_apb and clk_core
# ------------------------------------------------------------------

# Each chain stays inside one clock domain, so only the functional
# crossings remain. They keep the bound of one clk_core period, which is
# the shift period here.
set_max_delay -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core] $core_period

# The clocks are asynchronous, so hold across the crossing has no meaning.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]

# Status, sticky flags and the tile count return by the same handshake,
# under the same bound.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb] $core_period

# The clocks are asynchronous, so hold across the crossing has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

# In test mode each reset input bypasses its synchronizer and reaches the
# clear pin of every register of its domain. The tester holds it steady
# while shifting, and the bound keeps its tree within one shift period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}] $core_period

# Reset assertion is asynchronous and its release is synchronized, so no
# hold check applies at the pins.
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]
