# ==============================================================================
#  settings.tcl                         layout settings of jessheim_dpd by stage
# ==============================================================================

# ------------------------------------------------------------------------------
#  Design and files
# ------------------------------------------------------------------------------
set design          jessheim_dpd
set netlist         [setting LAYOUT_NETLIST build/synth/jessheim_dpd.v]
# The functional constraints are the grade's clock file, then func.sdc
set sdc_file        [setting LAYOUT_SDC     {constraints/grade_177.sdc constraints/func.sdc}]
set shift_sdc_file  [setting LAYOUT_SHIFT_SDC constraints/shift.sdc]
set result_dir      [setting LAYOUT_DIR     build/pnr]
set kit_dir         [setting LAYOUT_KIT     build/kit]
set thread_count    [setting LAYOUT_THREADS 4]

set kit_ref         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef        $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef        $kit_dir/sg13g2_stdcell.lef
set cell_liberty    $kit_dir/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir        $kit_ref/sg13g2_sram
set sram_corner     slow_1p08V_125C
set sram_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------
set core_utilization    0.56
set core_aspect         1.25

# The outline was fixed at RTL freeze from 56 % of the frozen netlist's cell
# area with scan twins and macros, at 1.25:1. It no longer follows the netlist.
set core_width          1988.64
set core_height         1591.38
set site_name           CoreSite
set core_margin_x       10.08
set core_margin_y       11.34
set track_layers        {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x       0.48
set track_pitch_y       0.42

# Every flop is counted at the area of its scan twin (sg13g2_dfrbp_1 becomes
# sg13g2_sdfrbp_1), because the swap comes after the outline is fixed.
set flop_pattern        {^sg13g2_(dfrbpq?_[0-9]+)$}
set scan_twin_format    {sg13g2_s%s}

# ------------------------------------------------------------------------------
#  Pin table
# ------------------------------------------------------------------------------
# Stretches on the west and east edges follow the floorplan's bands: upper is
# chain 0, centre the central channel, lower chain 1. The south pins sit in the
# gap between the chain 1 LUTs.
set pin_table {
  tx0_*         west    upper
  tx1_*         west    lower
  cfg_*         west    centre
  sts_*         west    centre
  tx_strobe     west    centre
  dac0_*        east    upper
  dac1_*        east    lower
  fb_i*         east    centre
  fb_q*         east    centre
  clk           south   gap
  rst_n         south   gap
  fb_clk        south   gap
  fb_rst_n      south   gap
  scan_*        south   gap
}

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
set lut_master          RM_IHPSG13_2P_256x32_c2_bm_bist
set delay_master        RM_IHPSG13_1P_256x32_c2_bm_bist
set capture_master      RM_IHPSG13_1P_256x64_c2_bm_bist
# Each SRAM's pins face the logic that it serves. In R0 the kit's SRAMs carry
# every signal pin on their south edge, so one whose pins face north is
# mirrored about the x axis (MX).
set macro_facing {
  *u_chain0*u_lut_*       south
  *u_chain1*u_lut_*       north
  *u_chain0*u_delay_ram*  north
  *u_chain1*u_delay_ram*  south
  *u_capture*u_buffer0*   south
  *u_capture*u_buffer1*   north
}
set facing_orient       {south R0 north MX}
set channel_min         40.0

# Vertical routes between the chain bands and the central channel cross the
# middle macro rows only west of the buffers, beside the delay lines, or in
# the east strip. A 40 um gap there overflowed global routing by up to 1,455
# tracks, so it is three times the minimum, the widest that still gets a
# soft blockage.
set middle_channel      120.0
set macro_halo          20.0
set band_share          0.3333
set south_pin_pitch     1.92
set south_pin_clearance 10.0
set mouth_depth         30.0

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------
# The positions themselves are those of release 1.0 (flow/pin_positions.tcl).
set pin_layer_hor       Metal3
set pin_layer_ver       Metal2

# ------------------------------------------------------------------------------
#  Scan swap
# ------------------------------------------------------------------------------
set scan_enable_port    scan_en
set clock_gate_pattern  {^sg13g2_slgcp_[0-9]+$}
set plain_gate_pattern  {^sg13g2_lgcp_[0-9]+$}

# ------------------------------------------------------------------------------
#  Power grid
# ------------------------------------------------------------------------------
# Core straps on Metal5 lie midway between two rails, so every rail keeps
# room for its via stack to TopMetal1. A pitch of 13 double rows does the
# same for the VSS strap half a pitch away.
set rail_width          0.44
set core_strap_width    2.0
set core_strap_pitch    98.28
set core_strap_offset   20.79
set top_strap_width     2.2
set top_strap_pitch     75.6
set top_strap_offset    15.0
set sram_strap_width    2.0
set sram_strap_pitch    30.0
set sram_strap_offset   6.0
set sram_grid_halo      2.0

# ------------------------------------------------------------------------------
#  Global placement
# ------------------------------------------------------------------------------
set signal_layers       Metal1-Metal5
set clock_layers        Metal3-Metal5
set place_density       0.55
set place_timing_driven 1
set place_seed          1
set dout_levels         3
set dout_depth          30.0
set dout_segment        200.0
set dout_reach          250.0

# Per-layer wire values for estimates, from the PDK's LibreLane set-up
# (kOhm and pF per um).
set layer_rc {
  Metal2  2.53519e-03  1.69121e-04
  Metal3  1.54329e-03  1.82832e-04
  Metal4  6.31424e-04  1.66454e-04
  Metal5  6.84051e-04  8.57431e-05
}
set signal_rc_layers    {Metal2 Metal3}
set clock_rc_layers     {Metal4 Metal5}

# ------------------------------------------------------------------------------
#  Spare cells
# ------------------------------------------------------------------------------
# Gate groups carry the common gates within spare_gate_reach of every cell,
# full clusters the rarer gates, a clock gate and two flops within
# spare_cluster_reach, each beside a gate group. Columns: role, master, count,
# tie of its inputs.
set spare_prefix        spare_
set spare_gate_set {
  inv        sg13g2_inv_2     2  low
  nand2      sg13g2_nand2_1   2  low
  nor2       sg13g2_nor2_1    2  low
  a21oi      sg13g2_a21oi_1   1  low
  o21ai      sg13g2_o21ai_1   1  low
  buf        sg13g2_buf_2     1  low
}
set spare_cluster_set {
  and2       sg13g2_and2_1    1  low
  or2        sg13g2_or2_1     1  low
  xor2       sg13g2_xor2_1    1  low
  xnor2      sg13g2_xnor2_1   1  low
  mux2       sg13g2_mux2_1    1  low
  nor2b      sg13g2_nor2b_1   1  low
  clock_gate sg13g2_slgcp_1   1  gate
  flop       sg13g2_sdfrbp_1  2  flop
}
set spare_tie_low       sg13g2_tielo
set spare_tie_high      sg13g2_tiehi
# The Liberty fanout limit of 8 holds on tie nets too.
set spare_tie_fanout    8
# The stage places to a reach below the checked one, since legalization and
# repair still move the logic around the fixed spares.
set spare_gate_reach    100.0
set spare_cluster_reach 200.0
set spare_reach_margin  5.0
set spare_overlap       0.95
set spare_row_length    20.0
set spare_sample_step   10.0
set spare_cluster_beside 20.0
set spare_sample_rows   4
# A tile with fewer logic cells than this share of the mean gets no grid
# group, and the cells there are left to the coverage pass.
set spare_tile_share    0.05

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------
set scan_flop_pattern   {^sg13g2_sdfrbpq?_[0-9]+$}
set scan_chains         {clk 15 fb_clk 1}
set scan_buffer         sg13g2_buf_4
set scan_fanout         8

# ------------------------------------------------------------------------------
#  Detailed placement
# ------------------------------------------------------------------------------
set repair_slew_margin  10
set repair_cap_margin   10
set max_displacement    {200 40}
set report_paths        10

# ------------------------------------------------------------------------------
#  Corners after the clock tree
# ------------------------------------------------------------------------------
# Cell and SRAM views of each corner. The SRAM's fast view is characterized at
# -55 C and the cells' at -40 C, and the fast corner pairs them.
set corner_table {
  slow  {slow_1p08V_125C  slow_1p08V_125C}
  fast  {fast_1p32V_m40C  fast_1p32V_m55C}
}

# The stages from the clock tree on pin their thread count, since detailed
# routing with another count gives another result.
set route_thread_count  8

# The kit's nominal extraction rules. Sign-off reads the same rules with the
# capacitance 12 % higher at slow and 12 % lower at fast.
set extraction_rules    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# ------------------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------------------
# The Liberty fanout limit of 8 binds the clock nets too.
set cts_cluster_size    8
set cts_max_skew        0.15

# The SRAM clock pins hang on a branch of their own, taken off the clock port
# ahead of every clock gate. Each SRAM's latency is aimed at sram_lead ahead
# of the register tree's mean arrival at the slow corner, which pays most of
# the SRAM input hold without delay cells.
set sram_clock_pins     {A_CLK B_CLK}
set sram_lead           1.0
set sram_lead_tolerance 0.05
set sram_lead_fast_min  0.4
set branch_root_buffer  sg13g2_buf_16
set branch_buffer       sg13g2_buf_16
set branch_pad_buffer   sg13g2_buf_2
set branch_stage_length 550.0
set branch_clearance    5.0
set branch_rounds       8

# Where the farthest SRAM cannot arrive that early, the register tree is
# delayed as a whole by buffers between the clock port and its root.
set tree_pad_buffer     sg13g2_buf_8

# The chip and the modem are balanced to the insertion delay of release 1.0,
# so the register mean at slow is brought up to that of its tree (2.103 ns
# in this estimate, 2.224 ns at sign-off) where the tree alone is earlier.
set register_latency_aim 2.103

# fb_clk is built by hand around the FIFO entry gates and brought up to the
# latency of release 1.0 (0.84 ns in this estimate, 0.857 ns at sign-off).
set fb_root_buffer      sg13g2_buf_16
set fb_branch_buffer    sg13g2_buf_8
set fb_leaf_buffer      sg13g2_buf_8
set fb_cluster_size     8
set fb_skew_tolerance   0.03
set fb_latency_aim      0.84
# The trunks from the pin to the entry gates and to the free leaves are
# routed at three times the width and twice the spacing on Metal3 to Metal5.
set fb_trunk_width      {Metal3:Metal5 *3}
set fb_trunk_spacing    {Metal3:Metal5 *2}

# ------------------------------------------------------------------------------
#  Repair after the tree
# ------------------------------------------------------------------------------
# Setup reads worse on global routes than on the placement, so the repair
# keeps some slack in hand. Hold into the SRAMs needs a margin of 0.1 ns to
# hold at sign-off.
set setup_margin        0.1
set repair_tns          100
set hold_margin         0.1
set hold_buffer_percent 8
set hold_buffer_pattern {^hold[0-9]+$}

# ------------------------------------------------------------------------------
#  Global routing
# ------------------------------------------------------------------------------
# Capacity cut on each signal layer. Detailed routing crowds Metal2 the most,
# so it keeps the largest share free.
set route_adjustments {
  Metal2  0.65
  Metal3  0.50
  Metal4  0.15
  Metal5  0.15
}
set channel_metal2_adjustment 0.15
set route_seed          1
set route_setup_margin  0.0
set route_hold_margin   0.1
set antenna_diode       sg13g2_antennanp
set antenna_margin      10

# ------------------------------------------------------------------------------
#  Detailed routing
# ------------------------------------------------------------------------------
set filler_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_time_limit    1800
set antenna_rounds      2

# ------------------------------------------------------------------------------
#  Layout check
# ------------------------------------------------------------------------------
set check_utilization_tolerance 0.01
set check_aspect_tolerance      0.01
