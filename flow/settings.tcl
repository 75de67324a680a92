# ------------------------------------------------------------------
# settings.tcl  Layout settings of orthite_hdr by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set level               orthite_hdr
set site_name           unithd

# Standard cells with scan flops plus macros, over the core area, and the
# floorplan check's tolerance on it in percentage points
set utilization_pct     46
set utilization_tolerance 0.5
set core_aspect         1.6
set die_area_max        7275700

# Outline frozen with the RTL at commit bf84edc: 7,285 sites by 770 rows,
# a core of 3351.100 x 2094.400 um and a die of 3411.820 x 2132.480 um.
set frozen_core_sites   7285
set frozen_core_rows    770

# West and east die margins are 1.6 times the south and north ones, so
# the die keeps the core's aspect. Both are whole sites and rows.
set margin_rows         7
set margin_sites        66

# Macro rows from south to north: band below the row in um, orientation,
# layout and instances west to east. A row is spread from edge to edge,
# centred with centre_gap, or given as gaps from west to east, one of
# them rest. gap_mouth extends the gaps' soft blockages into the bands.
set macro_rows {
    {230 N spread {u_pix_short_even_a u_pix_short_odd_a u_pix_short_even_b u_pix_short_odd_b}}
    {230 N spread {u_pix_long_a u_transpose_0 u_transpose_1 u_pix_long_b}}
    {230 N centre {u_spectra_0 u_spectra_1}}
}

# Macro tops sit 0.8 um above a multiple of 6.9 um, which lets the
# router reach the pins on the top edge without overflow.
set macro_top_step      6.9
set macro_top_offset    0.8

# Spacing and keep-out around macros
set min_gap             60.0
set centre_gap          100.0
set macro_halo          10.0

# The soft blockages reach 20 um into the bands, so the buses that fan
# out of the gaps find the macro corners free. Without them the block's
# band below u_transpose_1's west corner reached 117% of the routable
# tracks and global route kept one track of overflow there (run R27).
set gap_mouth           20.0

# Soft blockages below each macro's lower corners in the rows listed:
# width and height in um, empty for none. They cover the address pins of
# both ports and the band where the logic that drives them gathers. The
# block takes them on row 2, where its global route overflowed. On every
# row the base met 11.111 ns by itself, so the 90 MHz round found nothing
# to repair and the revision would equal its base (run R27).
set corner_keepout      {120 50}
set corner_keepout_rows {2}

# Pins
set pin_order_file      flow/pin_order.csv
set south_pin_layer     met2
set west_pin_layer      met3
set south_pin_tracks    10
set west_pin_tracks_max 4

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

# Taps stand 28 um apart in each row and are offset by half in the next,
# so no cell is more than 14 um from one.
set tap_master          sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance        14

# Rails, straps and supply voltage

set rail_width          0.48
set met4_strap_width    1.6
set met4_strap_pitch    55.2
set met5_strap_width    3.2
set met5_strap_pitch    61.2
set supply_volts        1.60

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# and2_0 breaks npc.2 beside several neighbours, so repair never picks it.
# The probe cells (probe_p, probec_p) carry supply pins up to met5, which
# the rails do not reach.
set dont_use_cells      {*__probe* *__lpflow_* *__macro_sparecell *__dlx* *__dlr* *__dlclkp* *__and2_0}

set signal_layers       met1-met4
set clock_layers        met3-met4
set place_density       0.55
set global_place_options {}

# A cell of the FFT pipeline that stands beyond a macro row from the
# centre of its loads is moved there after global placement: in particular
# the input registers, which the placer leaves beside their sources, move
# to their loads in the first butterfly stage. The pipeline's one crossing
# of the middle macro row then falls on the engine's input select and
# shift, ahead of the registers, and not between registers and adders
# (specification, floorplan).
set load_guides         {u_fft.u_stage* u_fft.u_twiddle* u_fft.input_* u_fft.out_*}

# Cells held to a logic channel during global placement: pattern, channel
# counted from the south, west and east ends in um, and the clearance in
# um kept below the macro row above. With the netlist of release 1.5 the
# placer split the FFT's first four stages between channels 1 and 2 on
# every floorplan tried, and the placement stage's crossing check stopped
# on 53 to 121 inputs. Held to the whole channel, or to its upper part,
# the pipeline crowded the port 0 pins of row 2 and global routing
# overflowed by 38 to 2,737 tracks (run R27).
set pipeline_channel    {u_fft.* 1 0 2000 90}

# Spare groups stand on a grid of 140 um by a third of the macro-row
# pitch, so three lines of groups fall in each period of logic band and
# macro row, and the lines in the macro rows reach into the gaps between
# the macros. Points inside a macro and its keep-out get no group. Every
# register must lie within spare_reach of a full group (specification,
# section 11).
set spare_mix {
    conb_1   1
    inv_2    4
    nand2_2  2
    nor2_2   2
    and3_2   1
    and4_2   1
    or3_2    1
    or4_2    1
    mux2_2   1
    sdfxtp_1 1
    diode_2  2
}
set spare_pitch_x      100.0
set spare_pitch_y      108.1
set spare_keepout      15.0
set spare_reach        200.0

# Scan chains per clock, ordered over bands of this height
set scan_chains         {clk_core {0 1 2 3 4 5 6 7} clk_apb {8}}
set scan_band           40.0

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------

# Tie cell of constant outputs
set tie_cell            sky130_fd_sc_hd__conb_1

set cts_root_buffer     sky130_fd_sc_hd__clkbuf_16
set cts_buffers         {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_max_skew        0.300
# The fanout-1 buffers of the trunk are taken out where the first buffer
# that branches lies within this Manhattan distance of the root, in um.
set trunk_span          1500

# Size of every clock gate, taken before the tree is built
set clock_gate_cell     sky130_fd_sc_hd__sdlclkp_4

# SRAM clock pins are judged against the register mean with estimates
# from the slow extraction rules, because the plain estimates read long
# clock wires up to 0.15 ns slow. A pin outside the limit loses its own
# leaf buffer (late) or gets a delay buffer of the best size (early).
set cts_rc_rules        [expr {[info exists ::env(RC_RULES_MAX)] ? $::env(RC_RULES_MAX) : ""}]
set sram_clock_limit    0.080
# A register leaf whose earliest register lies further than this before
# the register mean gets a delay buffer ahead of it.
set leaf_early_limit    0.080
# The same for the regional tree's leaves, after the tree on placement
# estimates, and again on global routes with no leaf made later than the
# latest. On the block's tree of release 1.5, limits of 0.080 and 0.050 ns
# left a sink spread of 0.303 ns at ss on the flow's extraction, and 0.130
# and 0.100 ns left 0.250 ns with the mean 0.057 ns earlier (run R27).
set regional_leaf_early_limit  0.130
set regional_route_early_limit 0.100
# After detailed routing, a leaf whose earliest register, or an SRAM
# clock pin that, arrives more than this before the register mean on the
# slow extraction gets a delay buffer (flow/clock_balance.tcl).
set sink_routed_limit   0.080
set sram_delay_cells    {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
                         sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}

# Setup repair keeps 0.100 ns beyond the SDC's uncertainty and derates,
# the most that the base may keep, because global-route parasitics read
# this die's long nets short against extraction: in R06 the worst setup
# slack was +0.250 ns at global route and +0.115 ns extracted, both at
# 10.555 ns, and sign-off read another 0.098 ns less.
# Hold is repaired with margin at the fast corner, because placement
# parasitics read short against the extracted ones.
set setup_margin        0.100
# The last design repair before routing keeps 20% of slew in hand: a
# 1,390 um net that global routing read under the 0.5 ns limit came out
# at 0.59 ns once routed (run R14).
set route_slew_margin   20
# Design repair on the routed wires' slow extraction keeps 15% of slew in
# hand: sign-off read 0.518 ns on a scan-enable load that this extraction
# read at 0.475 ns, 9% less (run R18).
set routed_slew_margin  15
set port_buffer_cell    sky130_fd_sc_hd__buf_1

# Input ports whose buffered nets stepping B's patch loads, and their
# buffer
set patch_port_buffers     {apb_paddr* apb_psel apb_pwrite}
set patch_port_buffer_cell sky130_fd_sc_hd__buf_4

# Registers whose next-state nets the patch takes over, and registers
# whose outputs it reads
set patch_registers        {u_regs.read_data?0? u_regs.read_data?1? u_warp_blend.horizontal_sat*}
set patch_sources          {u_warp_blend.diff_long*}
set hold_margin         0.150

# Setup margin of the 90 MHz ECO round over the extracted slack of the
# base. Sign-off has read up to 0.1 ns less than the flow's extraction
# (runs R06, R07). The base reads +0.146 ns at 11.111 ns there, and at the
# 0.150 ns margin of release 1.3 the repair kept no change, which would
# leave the revision equal to the base; sign-off's frozen check cannot
# judge such a revision. At 0.250 ns the round resizes 17 cells (run R27).
set eco_setup_margin    0.250

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# Capacity cut by layer. The signal layers run at about 11% use, but
# larger cuts left overflow at the macro corners where channel logic meets
# the gaps, so the layers keep nearly all their tracks.
set grt_layer_adjustments {
    met1 0.10
    met2 0.20
    met3 0.00
    met4 0.05
}

# A reroute from scratch after repair gets more rounds than the default 50.
set grt_reroute_iterations 200

# Antenna repair keeps 30% below each ratio limit.
set antenna_diode         sky130_fd_sc_hd__diode_2
set antenna_iterations    5
set antenna_ratio_margin  30

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

set droute_end_iter       64

# ------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------

set fill_cells          {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Cells without logic, left out of the hand-off netlist
set physical_only_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_*}
