# B0 admission floor on the tally's spares

# The floor sits ahead of the threshold register, between it and
# adm_a_threshold, whose QN pins feed the change. Each bit's D comes from a
# NOR2 of a reset copy (A) and that QN (B). The flops go by patterns, since
# synthesis named their resets apart, and each NOR2 is found from the flop
# that it feeds, since synthesis numbers the gates.
proc threshold_gate {bit} {
  foreach iterm [[find_net "threshold\[$bit\]\$_SDFF_*/D"] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "nothing drives the D of threshold bit $bit"
}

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
set bit_4 [threshold_gate 4]
use_spare NOR2 [list A $bit_4/A B b0_floor_small Y b0_floor_keep]
use_spare INV {A b0_floor_keep Y b0_floor_clear}
foreach bit {3 2 1 0} {
  move_load [threshold_gate $bit]/A b0_floor_clear
}

# Set bit 4 of a small threshold. A small threshold has bit 4 clear, so the
# XOR2 of its QN and the small flag gives the new QN.
use_spare XOR2 {A adm_a_threshold[4]$_SDFF_*/QN B b0_floor_small Y b0_floor_bit_4_n}
move_load $bit_4/B b0_floor_bit_4_n
