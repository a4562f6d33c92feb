# B0 admission floor on the tally's spares

# Find a threshold under 16 cells from the QN pins of threshold[13:4]. An
# OAI21 with A2 left tied low serves as a NAND2, and an AOI21 or AOI22 with
# its inputs paired as a NOR2, to keep the change in the fewest spare groups.
use_spare NAND2 {A threshold[4]$_SDFF_PN0_/QN B threshold[5]$_SDFF_PN0_/QN Y b0_threshold_set_4_5}
use_spare OAI21 {A1 threshold[6]$_SDFF_PN0_/QN B threshold[7]$_SDFF_PN0_/QN Y b0_threshold_set_6_7}
use_spare NAND2 {A threshold[8]$_SDFF_PN0_/QN B threshold[9]$_SDFF_PN0_/QN Y b0_threshold_set_8_9}
use_spare OAI21 {A1 threshold[10]$_SDFF_PN0_/QN B threshold[11]$_SDFF_PN0_/QN Y b0_threshold_set_10_11}
use_spare NAND2 {A threshold[12]$_SDFF_PN0_/QN B threshold[13]$_SDFF_PN0_/QN Y b0_threshold_set_12_13}
use_spare NOR2 {A b0_threshold_set_4_5 B b0_threshold_set_6_7 Y b0_threshold_clear_4_7}
use_spare AOI21 {A1 b0_threshold_set_8_9 A2 b0_threshold_set_8_9 B b0_threshold_set_10_11 Y b0_threshold_clear_8_11}
use_spare OAI21 {A1 b0_threshold_clear_4_7 B b0_threshold_clear_8_11 Y b0_threshold_set_4_11}
use_spare AOI22 {A1 b0_threshold_set_4_11 A2 b0_threshold_set_4_11 B1 b0_threshold_set_12_13 B2 b0_threshold_set_12_13
  Y b0_threshold_small}

# Raise a small threshold to 16 for both compares: clear bits 3 to 0 from
# their QN pins and set bit 4. Bit 4's A0 inverter keeps its input and feeds
# the XOR2, since a small threshold has bit 4 clear.
foreach bit {0 1 2 3} {
  redrive threshold\[$bit\]
}
use_spare NOR2 {A threshold[0]$_SDFF_PN0_/QN B b0_threshold_small Y threshold[0]}
use_spare AOI21 {A1 threshold[1]$_SDFF_PN0_/QN A2 threshold[1]$_SDFF_PN0_/QN B b0_threshold_small Y threshold[1]}
use_spare NOR2 {A threshold[2]$_SDFF_PN0_/QN B b0_threshold_small Y threshold[2]}
use_spare AOI21 {A1 threshold[3]$_SDFF_PN0_/QN A2 threshold[3]$_SDFF_PN0_/QN B b0_threshold_small Y threshold[3]}
redrive threshold\[4\] b0_threshold_a0_4
use_spare XOR2 {A b0_threshold_a0_4 B b0_threshold_small Y threshold[4]}
