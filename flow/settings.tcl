# Ericeira-TCE layout settings, read by every stage and by check_floorplan.py

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_2048x39}
set lib_dir $platform_dir/lib/NLDM
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t
set threads 4

# floorplan
set utilization 0.53
set utilization_tolerance 0.02
set aspect 1.333333
set core_margin 2.16
set macro_halo 2.16
set channel_min_width 14.0
set channel_row_gap 0.3
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_R

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pins_west {s_pix_*}
set pins_east {m_pt_*}
set pins_north {s_axil_* clk axil_clk rst_n axil_rst_n scan_en test_mode scan_in* scan_out*}

# reserved M7 tracks, in nm from the die origin
set reserved_layer M7
set reserved_offset_nm 16
set reserved_pitch_nm 64
set reserved_every 3
set reserved_width_nm 32

# routing layers, M1 holding only the cells' own pins and rails
# Each of our M7 tracks lies beside a reserved one, where a chip bus can
# switch in any window, so signals and clocks stop at M6 and M7 carries
# only the supply drops.
set signal_layers M2-M6
set clock_layers M4-M6
set supply_strap_layers {M8 M9}
set supply_pin_layer M9

# power grid
set m7_strap_width 0.032
set m7_strap_period 15
set m8_strap_width 0.6
set m8_strap_pitch 5.4
set m9_strap_width 1.6
set m9_strap_pitch 10.8

# scan
set scan_chains 16
set scan_chains_clk 15
set scan_chains_axil_clk 1
set scan_flop_from {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$}
set scan_flop_to {SDFHx\1_ASAP7_75t_\2}
set plain_flops {^DFFASRHQNx1_ASAP7_75t_(R|L|SL)$}

# Synchronizer stages are the one-bit-per-stage registers named stage in
# the synchronizer wrappers. A delay line with registers of that name would
# only be kept off the end of a chain.
set synchronizer_stages {[./]stage(_reg)?\\?\[[0-9]+\\?\]([$]|$)}

# placement
set place_density 0.60

# repair
# Every net over 120 um of estimated wire gets repeaters, so that no
# unbuffered run passes 150 um once routed.
set max_wire_length 120

# The repairs before routing see the kit's wire capacitance, which counts
# each coupling once. The bound for switching neighbours counts it twice,
# and on the long nets of the routed grade coupling is about half of the
# capacitance, so the bank buses lost some 180 ps to the bound. The 1.2 GHz
# grade has no such slack left, so its repairs see signal wires at 1.5
# times the kit's capacitance. Release 1.0 keeps the kit's, and each
# revision its grade's.
set wire_capacitance_scale [dict get {tce 1.0 tce_1200 1.5 tce_rev2 1.0 tce_1200_rev2 1.5 tce_rev3 1.0 tce_1200_rev3 1.5} $::env(TCE_CONFIG)]

# The tree builder prices clock trunks by the layers' RC and not by the
# clock wire setting, so the grade's scaled layers reached its trees: three
# more levels and about 100 ps more insertion at SS than release 1.0. The
# revisions build their trees on the kit's layer RC, and the releases keep
# the trees that they were signed off with.
set kit_rc_trees [dict get {tce 0 tce_1200 0 tce_rev2 1 tce_1200_rev2 1 tce_rev3 1 tce_1200_rev3 1} $::env(TCE_CONFIG)]

# The routed layout's hold repair puts the cells for the SRAM inputs at the
# mouth of their pin channel, which left two of the grade's bank write data
# nets at 170 um. In the revisions the repair after it also bounds wire
# length.
set eco_hold_wire_repair [dict get {tce 0 tce_1200 0 tce_rev2 1 tce_1200_rev2 1 tce_rev3 1 tce_1200_rev3 1} $::env(TCE_CONFIG)]

# The port budgets count from a register that the SDC picks nearest the
# mean clock arrival, and the pick depends on the parasitics loaded when the
# SDC is read. The checks read the SDC before any parasitics; the routed
# layout's repair read it again after each extraction, so it repaired hold
# against another register's budget than the coupling check times, and
# tce_rev2 missed that check by 0.15 ps. In the revisions the repair keeps
# the budgets that it loads at its start, before any parasitics, as the
# checks do.
set eco_start_budgets [dict get {tce 0 tce_1200 0 tce_rev2 1 tce_1200_rev2 1 tce_rev3 1 tce_1200_rev3 1} $::env(TCE_CONFIG)]

# Revision 3 clocks the SRAMs early by design, from a branch of the clock
# tree of its own, so that their inputs need no hold cells, and puts spare
# cells on a grid over the standard-cell rows for metal-only changes. The
# releases and revision 2 keep the trees and cells that they were signed
# off with.
set sram_clock_branch [dict get {tce 0 tce_1200 0 tce_rev2 0 tce_1200_rev2 0 tce_rev3 1 tce_1200_rev3 1} $::env(TCE_CONFIG)]
set spare_cells [dict get {tce 0 tce_1200 0 tce_rev2 0 tce_1200_rev2 0 tce_rev3 1 tce_1200_rev3 1} $::env(TCE_CONFIG)]

# Spare cells for metal-only changes (flow/spares.tcl). The core is cut into
# squares of the pitch from its south-west corner, and a group stands at the
# centre of every square where that centre falls on an ordinary row, each
# of its cells within the reach of the point. Each kind is a label, an RVT
# master and a count. At a pitch of 20 um both grades get 98 groups, 1.6% of
# revision 2's standard-cell area, and no placed cell lies more than 22 um
# from a grid point.
set spare_prefix spare_
set spare_pitch 20.0
set spare_reach 5.0
set spare_gates {inv INVx2_ASAP7_75t_R 2 buf BUFx4_ASAP7_75t_R 1 nand2 NAND2xp33_ASAP7_75t_R 2 nor2 NOR2xp33_ASAP7_75t_R 2 and2 AND2x2_ASAP7_75t_R 1 or2 OR2x2_ASAP7_75t_R 1 ao21 AO21x1_ASAP7_75t_R 1 oa21 OA21x2_ASAP7_75t_R 1 xor2 XOR2xp5_ASAP7_75t_R 1}
set spare_flops {flop SDFHx1_ASAP7_75t_R 2}
set spare_tie TIELOx1_ASAP7_75t_R

# Hold margin at FF that the routed layout's repair leaves at every end,
# with the tracks empty and with the chip's wires, in ps. The releases and
# revision 2 repair to just under zero.
set eco_hold_margin [dict get {tce 0 tce_1200 0 tce_rev2 0 tce_1200_rev2 0 tce_rev3 3.0 tce_1200_rev3 3.0} $::env(TCE_CONFIG)]

# The grade's trees come out 60 to 90 ps earlier at SS once extracted than
# the tree stage estimates, so the routed repair takes several of the
# delay buffers at the root of axil_clk out again. One a round, as the
# releases do, took four rounds of rerouting on tce_1200_rev3, and the
# router left shorts in the fourth. Revision 3 takes out as many as the
# gap asks for in one round.
set eco_crossing_at_once [dict get {tce 0 tce_1200 0 tce_rev2 0 tce_1200_rev2 0 tce_rev3 1 tce_1200_rev3 1} $::env(TCE_CONFIG)]
