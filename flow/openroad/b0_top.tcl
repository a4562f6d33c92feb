# B0 top database: A0's routed top layout, read from its DEF over the B0
# partitions' abstracts. B0 changes no shape of the top, so the database
# differs from A0's only in where the masters of u_bank* and u_tally come from.
# VIEWS_pbm_bank and VIEWS_pbm_tally name the folders of the partitions' LEF,
# A0_DEF the A0 top's DEF and OUT_ODB the database written.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach partition {pbm_bank pbm_tally} {
  read_lef $::env(VIEWS_$partition)/$partition.lef
}
read_def $::env(A0_DEF)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {pbm_bank pbm_tally}} {
    puts "b0_top: [$inst getName] $master at [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
puts "b0_top: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"
write_db $::env(OUT_ODB)
