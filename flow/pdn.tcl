# ------------------------------------------------------------------
# pdn.tcl  Taps and power grid
# ------------------------------------------------------------------

source flow/open.tcl

set results $::env(RESULTS)

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

tapcell \
    -tapcell_master $tap_master \
    -distance       $tap_distance \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# The met5 straps run out to the die edge, where the grid builder makes the
# supply pins. The block is therefore fed at its west and east edges alone,
# which is how the static drop is judged.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_strap_width \
    -pitch $met4_strap_pitch -offset [expr {$met4_strap_pitch / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $met5_strap_width \
    -pitch $met5_strap_pitch -offset [expr {$met5_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# The met5 straps cross each SRAM and drop onto the met4 sides of its ring.
define_pdn_grid -name sram_grid -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8} \
    -voltage_domains CORE -grid_over_boundary -halo [list $macro_halo]
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# ------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

write_db  $results/pdn.odb
write_def $results/pdn.def
