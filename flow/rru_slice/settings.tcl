# ============================================================================
# settings.tcl  slice floorplan and flow settings
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# 3040 sites of 0.054 um by 461 rows of 0.270 um, 20,433 um2, for 56% of
# the routed cells, taps and macros with clock gating. The ingress edge faces
# the strip and is the south edge of the master, the return edge is the north.
set die_width          164.160
set die_height         124.470
set site_name          asap7sc7p5t
set target_utilization 56.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set bank_master        fakeram7_64x256
set tag_master         fakeregfile_128x64
set ingress_band       25.0
set macro_halo         2.0
set flush_tolerance    0.5

# The lowest read data pin of an upper bank lies 0.048 um above its edge,
# closer than the wide-metal spacing to the obstruction of a bank that
# abuts it, so the lower bank is placed one row lower (0.240 um apart once
# snapped to the M4 tracks).
set bank_stack_gap     0.270

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# 16 groups: four along the ingress band and a grid of three by four over
# the centre column, whose top row lies in the output buffer band along the
# return edge.
set spare_ingress_groups 4
set spare_column_columns 3
set spare_column_rows    4
set output_band          20.0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.018
set m5_width           0.120
set m5_spacing         0.072
set m5_pitch           5.400
set m5_offset          0.300
set m6_width           0.288
set m6_spacing         0.096
set m6_pitch           5.400
set m6_offset          0.513
set supply_pin_layer   M6

# ----------------------------------------------------------------------------
# Pins and routing
# ----------------------------------------------------------------------------

set pin_layer          M5
set return_ports       {ret_*}
set strip_ports        {in_* alloc_* cfg_* err_* scan_* core_clk core_rst_n}
set signal_layers      M2-M6
set clock_layers       M4-M6
set top_signal_layer   M6

# The register file's supply rails on M4 end 0.024 um inside its pin column,
# so a via dropped onto a pin breaks the M4 end-of-line rules. M5 is kept off
# the pin column, and each pin is left on M4 and turned up outside the macro.
set pin_via_keepout    {M5 0.06 0.10}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains        4
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_flop_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_stage   {*stage1*}
set scan_band          2.70

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.60
set port_buffer        BUFx2_ASAP7_75t_R

# The scan outputs' buffers are kept from repair, and in mode func their
# budget leaves 200 ps from the chain's last flop to a 10 fF load at SS,
# which a BUFx2 took 65 ps of.
set scan_out_buffer    BUFx4_ASAP7_75t_R
set dont_use_cells     {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

# Points either side of the target that a placement before the clock tree and
# hold repair may take.
set utilization_slack  3.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers keep the insertion delay, and with it the clock's share of the
# OCV derate, small. The root takes the largest.
set cts_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer    BUFx12f_ASAP7_75t_L
set clock_wire_layer   M5

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin       10.0

# Hold repair on estimates aims 13 ps over zero, the largest fall from
# estimated to extracted slack at a register of the release 1.2 slice (13.3
# ps at FF; over 3 ps at only 5% of the endpoints near the margin). SRAM
# inputs fell up to 18.1 ps and are mended on the extracted routes. An aim
# of 5 ps left 694 hold cells to that repair, which took 9 ps of setup.
set hold_margin        13.0

# Flat timing at the top reads the slice's own paths as the slice alone
# does, and the paths from ret_ready up to 9.7 ps worse, all of which keep
# over 12 ps there.
set routed_hold_margin 6.0

# Power recovery after routing resizes cells on paths with more setup slack
# than this, outside the bank map ECO's cone, which starts at these registers.
set recover_setup_margin 15.0
set eco_cone_registers   {u_ingress.sector_line* u_ingress.take_line* u_pick.pick_line*}

# Slews estimated on global routes came out up to 1 ps over the Liberty
# limit once extracted, so repair aims 10% under it.
set slew_margin        10
set hold_corners       {ss ff}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them.
set filler_cells       {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
