# Top power grid: M7 straps over the partitions, a full grid in the corridors
source [file dirname [info script]]/settings.tcl
read_db $out_dir/1_floorplan.odb

# connect every supply pin, the partitions' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and M5/M6 straps in the corridors, and M7 straps across the die as
# the block's supply pins. The partitions' abstracts block M1 to M6, so the
# lower straps stop at their edges.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Lay M7 straps at the kit's widest M7 width, a pair every 5.4 um, so that no
# point of a partition's M6 pins lies more than 2.7 um from a cut onto M7.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Fill each M6-M7 crossing with cuts on an 80 nm pitch, 21 under a 0.544 um
# strap. The kit's deck asks for 45 nm between V6 cuts, the LEF for 34 nm only.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# join each partition's M6 supply straps to the M7 straps above it
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {pbm_bank pbm_tally}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/2_pdn.odb
