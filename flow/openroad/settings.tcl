# Partition flow settings

# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# outline
set target_utilization 0.54
set spare_share 0.02
set core_margin_rows 4

# macros
set pin_column 10.0
set macro_halo 1.0

# Route signals on M2 and up, so that rewiring a spare changes V1 and above only.
set min_routing_layer M2
set max_routing_layer M6
set routing_adjustment 0.25

# placement
set place_density 0.62

# Spares: one group of a tie cell, a scan flop and one of each gate at least
# every spare pitch, and more where the share asks for it. The share leaves room
# for the buffers that the tree and repair add later.
set spare_target_share 0.025
set spare_pitch 15.0
set spare_tie TIELOx1_ASAP7_75t_L
set spare_flop SDFHx1_ASAP7_75t_L
set spare_gates {INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L
  OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L}
set spare_b0_patterns [dict get {pbm_bank {u_arbiter.*} pbm_tally {u_compare.*} pbm {}} $::env(LEVEL)]

# scan chains run in bands of this height
set scan_band 3.0

# Repair: buffers of the x1p and xp sizes stay out, as on the platform, and so
# do the flop without a scan twin, the clock gate and the scan flops.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDF*}
set hold_margin 8

# fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# clock tree
set macro_clock_pins {rclk wclk}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40

# run
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports
set_thread_count [expr {[info exists ::env(STAGE_THREADS)] ? $::env(STAGE_THREADS) : 4}]
