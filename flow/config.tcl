# ============================================================================
# config.tcl: flow settings of berwick_pac by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
set design        berwick_pac
set platform      /opt/orfs/flow/platforms/asap7
set lib_dir       $platform/lib/NLDM
set lef_dir       $platform/lef
set root_dir      [file normalize [file join [file dirname [info script]] ..]]
set build_dir     [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$root_dir/build/flow"}]
set threads       [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set macros {
  fakeram_256x128
  fakeram7_64x256
  fakeregfile_128x64
  fakeregfile_64x64
}

# Threshold flavours: the first gives the flip-flops. The RTL's clock gate is
# the RVT ICG, so R is always loaded.
set vts           {L R}
# Flavours offered to timing repair only, which synthesis does not see, so
# that SLVT (SL) goes only where a path needs it and stays under 28% of cells.
set repair_vts    {SL}
set vt_suffix     {L LVT R RVT SL SLVT}
set corner_files  {slow SS typical TT fast FF}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_period_ps  943
set synth_corner     slow
# DFFHQx4 has no scan twin, so flops must map to DFFHQN. No scan flop has an
# asynchronous reset or a falling edge.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQ*
  DFFASRHQN*
  DHL*
  DLL*
}
set tie_high     {TIEHIx1_ASAP7_75t_L H}
set tie_low      {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Left out of the chains: OCC pulse counters and scan_en synchronizers run on
# the raw fast clocks, and reset synchronizer stages are bypassed by test_mode.
set non_scan {
  u_cclk_occ.*
  u_lclk_occ.*
  u_cclk_rst.*
  u_lclk_rst.*
  u_pclk_rst.*
}
set scan_chains      26
set scan_chain_max   600
set scan_domains     {cclk lclk pclk}
set sync_first_stage *stage1*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_utilization 0.48
set aspect_ratio     1.4
# Outline fixed at RTL freeze from 48% starting utilization of the frozen
# netlist: die 342.36 x 245.97 um
set core_size        {338.040 241.650}
set macro_area_um2   29445
set core_margin      2.16
set site             asap7sc7p5t
set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25
set macro_halo       {2.16 1.08}

# Regions from west to east, in um: west region, data RAM channel, back-to-back
# gap, export channel. The bank field and the east region take the rest.
set west_width       48.6
set ram_channel      14.04
set ram_gap          0.0
set tag_channel      12.96
set export_width     54.0
set export_reach     30.0
set east_rf_offset   21.6

# Pins: west and east on M4, north and south on M5, placed from pins/*.csv
set pin_layer_ew     M4
set pin_layer_ns     M5
set pin_depth        0.240

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
set pdn_pin_layer    M9
# layer width spacing pitch offset
set pdn_straps {
  M5 0.120 0.072  5.40  0.300
  M6 0.288 0.096  5.40  0.513
  M7 0.544 0.128 10.80  2.000
  M8 1.600 0.320 21.60  4.000
  M9 1.600 0.320 21.60  6.000
}
# The deck's V6 and V8 spacing needs wider cut pitches than pdngen's default.
set pdn_cut_pitch    {M6 0.078 M8 0.114}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density    0.62
set signal_layers    M2-M7
set clock_layers     M4-M7
set derate           0.05
set macro_derate     0.10
set setup_margin     0.0
# Signal wire estimate per um (kohm, fF) for timing on placement estimates.
# The platform's 0.17332 fF/um left signal nets of 20 to 200 um 19 to 25%
# short of their extracted wire capacitance on run 9's routed layout; with
# 0.20599 they agree within 6%, and the platform's resistance is kept (the
# run record "Run 9: placement wire estimates against extraction", section
# 4). Every stage that times on estimates sets it after loading.
set signal_wire_rc   {0.03232 0.20599}
# Slew and capacitance margins of electrical repair on estimates, in
# percent: long nets carry about 20% more capacitance once routed (the same
# record, section 2), and run 10 still had 286 pins over the slew limit at
# sign-off after repair without margin.
set repair_slew_margin 20
set repair_cap_margin  20
set buffer_ports     1
# Ports that func holds at 0 by case analysis, freed for electrical repair
set constant_ports   {test_mode tclk}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set groute_adjust    {M2 0.50 M3 0.30 M4 0.25 M5 0.20 M6 0.20 M7 0.20}
# A route that still overflows after ten extra passes will not converge; it
# stops there and leaves its congestion report for diagnosis.
set groute_overflow_iterations 10

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
set macro_clock_pins     {clk wclk rclk}
set macro_clock_buffer   BUFx12f_ASAP7_75t_SL
# How far ahead of the mean arrival of its registers each RAM is clocked, at
# the slow corner, in ps; the first pattern that matches counts.
set macro_clock_early {
  *u_tag.u_macro   0
  *u_data_*        50
  *u_queue.u_macro 50
  *u_rsp_*         50
}
# Tree nets a RAM may hang on, counted up from the registers, the trunk's
# net at most. With four, run 11's first tree put the data RAMs 30 to 118 ps
# after their target, since even the highest net allowed arrived too late
# for a RAM clock buffer and its wire; one more load on an upper net, a
# buffer's input pin, costs the registers little.
set hang_height      6
# Estimates for the RAM clock buffer at the slow corner: its own delay in ps,
# the RAM's clock pin in fF, and the clock wire's kohm and fF per um (M5,
# the platform's layer values). A RAM further than the tolerance, in ps,
# from its target after the first pass is hung again.
set macro_clock_buffer_delay 28.0
set macro_clock_pin_cap      25.0
set macro_clock_wire_rc      {0.0193 0.1716}
set macro_clock_tolerance    12.0
set macro_clock_passes       4
set clock_controllers {
  cclk {u_cclk_occ.u_fast_gate.u_cell ICGx4_ASAP7_75t_SL
        u_cclk_occ.u_root_or       OR2x6_ASAP7_75t_SL
        u_cclk_occ.u_tclk_gate.u_cell ICGx4_ASAP7_75t_SL}
  lclk {u_lclk_occ.u_fast_gate.u_cell ICGx4_ASAP7_75t_SL
        u_lclk_occ.u_root_or       OR2x6_ASAP7_75t_SL
        u_lclk_occ.u_tclk_gate.u_cell ICGx4_ASAP7_75t_SL}
}
# cclk tree: the root cell and pin, the trunk buffer beside it, registers
# per leaf buffer, and the levels from the top down as children and master;
# the last level drives the leaf buffers and the gate copies.
set own_tree_root    {u_cclk_occ.u_root_or Y}
set own_trunk_master BUFx24_ASAP7_75t_SL
set own_leaf_master  BUFx12f_ASAP7_75t_SL
set own_leaf_fanout  32
# Longest side, in um, of the box of the registers under one leaf driver
# (a leaf buffer or a clock gate copy): a longer group is halved again,
# whatever its count. In run 10 copies cut by count alone drove registers up
# to 40 um away, with 152.6 ps of clock slew at TT.
set own_leaf_span    24
# The cclk and lclk ports meet an input buffer at their pin, which drives
# the controller's gates and registers.
set clock_port_buffer BUFx12f_ASAP7_75t_SL
set own_levels {
  4  BUFx24_ASAP7_75t_SL
  4  BUFx16f_ASAP7_75t_SL
  4  BUFx16f_ASAP7_75t_SL
  12 BUFx16f_ASAP7_75t_SL
}
set own_branch_repeater BUFx16f_ASAP7_75t_SL
# Cells whose output nets carry the clocks, with the output pin
set clock_roots {
  u_cclk_occ.u_root_or     Y
  u_lclk_occ.u_root_or     Y
  u_pclk_mux.u_mux_cell    Y
}
set cts_root_buffer      BUFx12f_ASAP7_75t_SL
set cts_leaf_buffer      BUFx12f_ASAP7_75t_SL
set cts_buffers          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# Registers per clock gate copy and the copies' master, first match counts.
# The export bus's first gates take their enable straight from exp_in_valid,
# whose port budget leaves 0.42 ns, so their copies drive 16.
set cts_gate_fanout {
  *u_export.g_slice*.u_first_gate.* 16
  *                                 24
}
set cts_gate_master {
  * ICGx4_ASAP7_75t_SL
}
# Clock gate copies whose register pins read more than cts_gate_slew ps at
# SS on placement estimates once the tree is built take the next larger of
# cts_gate_sizes (flow/cts.tcl, clock gate sizing).
set cts_gate_slew  50.0
set cts_gate_sizes {x4 x5 x5p33DC x6p67DC x8DC}
# Scan enable nets that reach a clock gate's SE pin are split by place at
# the clock-tree stage when they have at least se_split_min_loads loads and
# read more than se_split_slew ps at SS on placement estimates: groups of
# about se_split_group loads, each behind one se_split_buffer.
set se_split_slew      100.0
set se_split_group     12
set se_split_min_loads 8
set se_split_buffer    BUFx6f_ASAP7_75t_R
set cts_cluster_size     20
set cts_cluster_diameter 60
# Hold is repaired with a margin for the change from estimated to extracted
# parasitics.
set cts_hold_margin      10
# Delay cells for hold repair only: HB4xp67 gives about the delay of three
# BUFx2 at the fast corner (Liberty tables), for 1.4 times the area.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Test modes whose hold the tree stage repairs after func, each on its own.
set hold_modes {shift capture}
# In shift, the tree whose registers' mean tclk arrival the other branches
# meet, and each other tree's root with the pin where tclk enters its branch
set tclk_reference {u_cclk_occ.u_root_or Y}
set tclk_branches {
  u_lclk_occ.u_root_or  Y  u_lclk_occ.u_tclk_gate.u_cell CLK
  u_pclk_mux.u_mux_cell Y  u_pclk_mux.u_mux_cell         B1
}
set tclk_delay_cell  HB1xp67_ASAP7_75t_L
# First guess of one delay cell's delay in ps, and the most cells a branch takes
set tclk_delay_step  40.0
set tclk_delay_limit 24

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_end_iteration  64
# Clock nets routed under the double spacing rule: the cclk trunk, the top
# level's repeaters and the top three levels of its tree
set trunk_net_patterns {
  cclk_root_trunk_net
  cclk_root_level4_net_*
  cclk_root_repeat_net_*
  cclk_root_level3_net_*
  cclk_root_level2_net_*
}
# Hold margin of the repair on global-route parasitics. Every hold cell
# reroutes its nets globally before the next is chosen: with 25 ps, 11,640
# endpoints fell under the margin and the repair had not ended its first
# pass after 50 minutes (run 11), so the few misses left after extraction
# are the ECO round's.
set route_hold_margin    5
# cclk level-1 buffers hung again on the global routes (flow/branches.tcl,
# run from flow/guides.tcl): one whose latest register reads more than
# branch_late ps after the median register at SS moves onto a tree net
# whose driver lies within branch_reach um, straight or through a buffer,
# if that gains at least branch_gain ps; branch_pin_cap is the level-1
# buffer's input in fF (BUFx16f at SS, Liberty). Late, gain and reach are
# those of the round on run 17's routed wires, which took cclk skew from
# 203.4 to 170.6 ps at SS (record "Run 18: cclk branches hung on the routed
# wires", section 5). A tree net takes at most branch_net_loads new loads:
# on run 17's guides, eight new loads on one level-3 net made every
# register below it later, and a second pass took the latest register from
# 417.0 to 427.2 ps. Each pass is routed and timed again, and its moves
# that left their registers no earlier are taken back before the next.
set branch_late      12.0
set branch_gain      10.0
set branch_pin_cap   2.3
set branch_reach     70.0
set branch_net_loads 2
set branch_passes    3
# Detailed routes an ECO round may try, each after a pin without access.
set eco_route_attempts   5
set fill_cells {
  DECAPx10_ASAP7_75t_R
  DECAPx6_ASAP7_75t_R
  DECAPx4_ASAP7_75t_R
  DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R
  FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_R
}
