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

# placement
set place_density 0.62

# run
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports
set_thread_count 4
