# B0 decrement arbitration on the bank's spares

# The spare flop holds reclaim_turn, so its QN is the turn's inverse.
use_spare flop {D b0_reclaim_turn_next QN b0_reclaim_turn_n}

# Take the slot from both transmit ports while reclaim has the turn and waits.
# _13678_/Y is the traffic slot, and _13688_/Y is low when reclaim waits in it.
use_spare OAI21 {A1 b0_reclaim_turn_n A2 _13688_/Y B _13678_/Y Y b0_transmit_slot_n}
use_spare INV {A b0_transmit_slot_n Y b0_transmit_slot}
move_load _13679_/C b0_transmit_slot
move_load _13686_/B b0_transmit_slot
move_load _13690_/A b0_transmit_slot

# Let reclaim past a waiting transmit on its turn. _13682_/Y is high when a
# transmit waits, which _13689_ uses to hold reclaim back. An AOI22 with one
# pair left tied low serves as the inverter, to keep the change in the spare
# group beside the arbiter.
use_spare NAND2 {A _13682_/Y B b0_reclaim_turn_n Y b0_transmit_first_n}
use_spare AOI22 {A1 b0_transmit_first_n A2 b0_transmit_first_n Y b0_transmit_first}
move_load _13689_/A b0_transmit_first

# Invert the turn at each contest, when transmit and reclaim wait in the slot.
# The XOR2 of the turn's inverse and the contest gives the next turn's inverse.
use_spare INV {A _13682_/Y Y b0_transmit_idle}
use_spare AOI21 {A1 b0_transmit_idle A2 b0_transmit_idle B _13688_/Y Y b0_contest}
use_spare XOR2 {A b0_reclaim_turn_n B b0_contest Y b0_reclaim_turn_next_n}

# Clear the turn in reset, from the nearest buffer of bank_rst_n's QN.
use_spare NOR2 {A b0_reclaim_turn_next_n B bank_rst_n$_DFF_P_/QN+ Y b0_reclaim_turn_next}
