# ------------------------------------------------------------------
# synth.tcl  Synthesis of orthite_hdr at the slow corner
# ------------------------------------------------------------------

# Settings from make, as name and value
foreach {name value} $argv {
    set $name $value
}

set_thread_count $threads

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# The standard cells come first and set the units; the SRAM view comes last.
foreach lib $libs {
    read_liberty $lib
}
read_lef $lefs
set_dont_use $dont_use

# ------------------------------------------------------------------
# Sources and register policy
# ------------------------------------------------------------------

set include_options {}
foreach folder $inc {
    lappend include_options -include $folder
}
read_rtl -top $top -parameter FFT_WIDTH=$fft_width {*}$include_options {*}$rtl
set_reset_inputs $resets

# Registers keep their names, polarity and count, including constant and
# duplicate ones, so that the layout's scan swap and the register-by-register
# checks find each flop of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules so that the netlist can be counted by unit, while
# logic is still optimised across their borders.
set_keep_hierarchy -all -across

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

read_sdc -read_dir $sdc_dir $sdc

# An enable that is always on would otherwise dissolve its clock gate.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
set_dont_touch $clock_gates

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synthesize -effort high -stages $out/stages

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
report_check_types -violators > $out/design_rules.txt
report_self_check > $out/self_check.txt

write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/synth.v
