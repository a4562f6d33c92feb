# B0 admission floor on the tally's spares

# The floor sits ahead of the threshold register, between it and
# adm_a_threshold, whose QN pins feed the change. Each bit's D comes from a
# NOR2 of the reset and that QN (_112446_ for bit 4 to _112450_ for bit 0).
# The flops go by patterns, since synthesis named their resets apart.

# Find a threshold under 16 cells from bits 13 to 4. An OAI21 with A2 left
# tied low serves as a NAND2, and an AOI21 or AOI22 with its inputs paired as
# a NOR2, to keep the change in the fewest spare groups.
use_spare NAND2 {A adm_a_threshold[4]$_SDFF_*/QN B adm_a_threshold[5]$_SDFF_*/QN Y b0_floor_set_4_5}
use_spare OAI21 {A1 adm_a_threshold[6]$_SDFF_*/QN B adm_a_threshold[7]$_SDFF_*/QN Y b0_floor_set_6_7}
use_spare NAND2 {A adm_a_threshold[8]$_SDFF_*/QN B adm_a_threshold[9]$_SDFF_*/QN Y b0_floor_set_8_9}
use_spare OAI21 {A1 adm_a_threshold[10]$_SDFF_*/QN B adm_a_threshold[11]$_SDFF_*/QN Y b0_floor_set_10_11}
use_spare NAND2 {A adm_a_threshold[12]$_SDFF_*/QN B adm_a_threshold[13]$_SDFF_*/QN Y b0_floor_set_12_13}
use_spare NOR2 {A b0_floor_set_4_5 B b0_floor_set_6_7 Y b0_floor_clear_4_7}
use_spare AOI21 {A1 b0_floor_set_8_9 A2 b0_floor_set_8_9 B b0_floor_set_10_11 Y b0_floor_clear_8_11}
use_spare OAI21 {A1 b0_floor_clear_4_7 B b0_floor_clear_8_11 Y b0_floor_set_4_11}
use_spare AOI22 {A1 b0_floor_set_4_11 A2 b0_floor_set_4_11 B1 b0_floor_set_12_13 B2 b0_floor_set_12_13
  Y b0_floor_small}

# Clear bits 3 to 0 of a small threshold along with the reset.
use_spare NOR2 {A _112446_/A B b0_floor_small Y b0_floor_keep}
use_spare INV {A b0_floor_keep Y b0_floor_clear}
foreach gate {_112447_ _112448_ _112449_ _112450_} {
  move_load $gate/A b0_floor_clear
}

# Set bit 4 of a small threshold. A small threshold has bit 4 clear, so the
# XOR2 of its QN and the small flag gives the new QN.
use_spare XOR2 {A adm_a_threshold[4]$_SDFF_*/QN B b0_floor_small Y b0_floor_bit_4_n}
move_load _112446_/B b0_floor_bit_4_n
