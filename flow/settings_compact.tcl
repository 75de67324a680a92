# ------------------------------------------------------------------
# settings_compact.tcl  Layout settings of the compact derivative
# ------------------------------------------------------------------

# The derivative takes every setting of the block and changes only those
# of its outline, rows and spares.
source flow/settings.tcl

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set level               orthite_hdr_compact

# Outline of 6,651 sites by 703 rows: a core of 3059.460 x 1912.160 um
# and a die of 3120.180 x 1950.240 um, 6,085,100 um2 against the
# derivative's 6,100,000 um2. 704 rows would give 6,101,700 um2.
set utilization_pct     55
set utilization_tolerance 0.5
set die_area_max        6100000
set frozen_core_sites   6651
set frozen_core_rows    703

# Bands from the cell area that each held in the block (specification,
# section 12): the south band keeps room for the 105 west pins at two
# met3 tracks, the channels take the engine, peak, row reader and cross
# power, and the north band holds little but the spectra's read
# registers. Rows 1 and 2 put the width they have beside the outer gaps
# into the central gap, where most buses cross.
set macro_rows {
    {160 N {gaps 60 rest 60} {u_pix_short_even_a u_pix_short_odd_a u_pix_short_even_b u_pix_short_odd_b}}
    {200 N {gaps 60 rest 60} {u_pix_long_a u_transpose_0 u_transpose_1 u_pix_long_b}}
    {200 N centre {u_spectra_0 u_spectra_1}}
}

# Corner keep-outs on the spectra row alone. Beside the 60 um gaps and
# their mouths, keep-outs of 120 x 50 um at every row pushed the logic
# into the gap mouths, and global route overflowed by over 3,000 tracks;
# 120 x 50 um on the spectra row left one track of overflow above row 2
# (run R27).
set corner_keepout      {60 30}
set corner_keepout_rows {3}

# The FFT pipeline is not held to a channel. Every extent tried gave a
# tree of 4.2 to 5.5 ns, a revision that the 90 MHz round could not
# close, or a slew over the limit at sign-off; without it the placement
# stage's crossing check counts 59 FFT inputs driven across row 2 (run
# R27).
set pipeline_channel    {}

# Early-leaf limits as in release 1.4: the block's 0.130 and 0.100 ns
# left the compact's spread at 0.302 ns (run R27).
set regional_leaf_early_limit  0.080
set regional_route_early_limit 0.050

# No metal fix is planned on the compact base.
set patch_port_buffers  {}
set patch_registers     {}
set patch_sources       {}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# A sixth of the macro-row pitch of 614.1 um, as in the block
set spare_pitch_y       102.35

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------

# The compact base meets 11.111 ns by +0.273 ns on the flow's extraction,
# so at the block's 0.150 ns the 90 MHz round finds nothing to repair and
# the revision would be the base itself, which sign-off's frozen check
# cannot judge. At 0.350 ns the round sizes the 14 cells of the paths
# under that slack (run R24).
set eco_setup_margin    0.350
