# B0 short-queue admission on the tally's spares

# Spare group 258 stays unused. Taking any of its gates routes its tie net
# again, to pin B of its NAND2 from the west, and the route's line end there
# lies 8 nm from the VIA12 of that NAND2's output stub, a corner spacing on M2
# that neither the stub's reach nor a block in the route cleared in E20's four
# rounds; in A0 the tie net passes under the stub from the east.
set b0_groups_left {258}

# A queue of fewer than 16 cells is admitted whatever the threshold and the
# port limit. The compare operands pick_base and pick_alt_base are nets of
# their own in A0, so each short-queue flag is a zero detect of bits 13 to 4.
# An operand bit that nothing loads in A0 has no route, so its driver's
# output has no VIA12, and a new one would change M1; such a bit is taken
# from its driver's input, through a spare INV where that driver inverts.
proc operand {name} {
  set net [find_net $name 0]
  if {[$net getWire] ne "NULL"} {
    return $name
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "$name has no driver"
  }
  set master [[$driver getMaster] getName]
  set input "[string map {\\ ""} [$driver getName]]/A"
  if {[string match BUF* $master]} {
    return $input
  }
  if {![string match INV* $master]} {
    error "$name is driven by $master, neither a buffer nor an inverter"
  }
  set copy b0_[string map {u_compare. "" [ _ ] ""} $name]
  use_spare INV [list A $input Y $copy]
  return $copy
}

# An AOI21 with its A pins paired serves as a NOR2 and an OAI21 with A2 left
# tied low as a NAND2, to spread the change over fewer spare groups.
foreach {version count} {base u_compare.pick_base alt u_compare.pick_alt_base} {
  set bit {}
  for {set b 4} {$b <= 13} {incr b} {
    dict set bit $b [operand $count\[$b\]]
  }
  use_spare NOR2 [list A [dict get $bit 4] B [dict get $bit 5] Y b0_${version}_clear_4_5]
  use_spare AOI21 [list A1 [dict get $bit 6] A2 [dict get $bit 6] B [dict get $bit 7] Y b0_${version}_clear_6_7]
  use_spare NOR2 [list A [dict get $bit 8] B [dict get $bit 9] Y b0_${version}_clear_8_9]
  use_spare AOI21 [list A1 [dict get $bit 10] A2 [dict get $bit 10] B [dict get $bit 11] Y b0_${version}_clear_10_11]
  use_spare AOI22 [list A1 [dict get $bit 12] A2 [dict get $bit 12] B1 [dict get $bit 13] B2 [dict get $bit 13] \
    Y b0_${version}_clear_12_13]
  use_spare NAND2 [list A b0_${version}_clear_4_5 B b0_${version}_clear_6_7 Y b0_${version}_set_4_7]
  use_spare OAI21 [list A1 b0_${version}_clear_8_9 B b0_${version}_clear_10_11 Y b0_${version}_set_8_11]
  use_spare NOR2 [list A b0_${version}_set_4_7 B b0_${version}_set_8_11 Y b0_${version}_clear_4_11]
  use_spare NAND2 [list A b0_${version}_clear_4_11 B b0_${version}_clear_12_13 Y b0_${version}_long]
}

# Take the admitted version's flag when the verdict just given was admit. The
# verdict flop's QN is the inverse of verdict_admit.
use_spare INV {A u_compare.verdict_admit$_SDFF_*/QN Y b0_verdict_admit}
use_spare AOI22 {A1 b0_verdict_admit A2 b0_alt_long B1 u_compare.verdict_admit$_SDFF_*/QN B2 b0_base_long
  Y b0_short}

# Admit a short queue's request. adm_c_valid is the request in the compare
# stage.
use_spare NAND2 {A adm_c_valid B b0_short Y b0_short_request_n}
use_spare INV {A b0_short_request_n Y b0_short_request}

# Add the short request to the verdict. The A0 logic keeps its output on a net
# of its own, and the spares drive u_compare.admit, which the verdict flop
# reads.
redrive u_compare.admit b0_threshold_admit
use_spare NOR2 {A b0_threshold_admit B b0_short_request Y b0_admit_n}
use_spare INV {A b0_admit_n Y u_compare.admit}

# Add it to each lane's copy of the verdict, which synthesis computes apart
# from u_compare.admit with that lane's macro bit. The copy reaches the lane's
# admitted flop through a reset gate, whose input from the copy is the one
# that leads back, through buffers only, to a gate on adm_c_macro.
proc lane_verdict_pin {macro} {
  set flop [find_inst [format {g_macro[%d].u_lane.admitted$_SDFF_*} $macro]]
  set macro_net [find_net adm_c_macro\[$macro\]]
  set gate ""
  foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  foreach input [$gate getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    set net [$input getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$driver eq ""} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $macro_net} {
        return [string map {\\ ""} "[$gate getName]/[[$input getMTerm] getName]"]
      }
    }
  }
  error "no input of [$gate getName] leads back to adm_c_macro\[$macro\]"
}

for {set macro 0} {$macro < 8} {incr macro} {
  set pin [lane_verdict_pin $macro]
  use_spare AOI21 [list A1 b0_short_request A2 adm_c_macro\[$macro\] B $pin Y b0_admit_n_$macro]
  use_spare INV [list A b0_admit_n_$macro Y b0_admit_$macro]
  move_load $pin b0_admit_$macro
}
