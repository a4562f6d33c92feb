# Synthesis of one level
yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set package $::env(SYNTH_PACKAGE)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Collect the SS libraries, one set for each threshold flavour
set logic_libs {}
foreach flavour $::env(SYNTH_VT) {
  lappend logic_libs \
    $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_$::env(SYNTH_FLOP_VT)_SS_nldm_220123.lib
set liberty_args {}
foreach lib [concat $logic_libs [list $flop_lib]] {
  lappend liberty_args -liberty $lib
}

# Read the cells, the clock gate and the macros as black boxes
foreach lib [lsort -unique [concat $logic_libs [list $flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]]] {
  read_liberty -lib $lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty -lib $lib_dir/$macro.lib
}

# Elaborate the level; partitions below the top stay black boxes
set slang_args [list --keep-hierarchy --threads $::env(THREADS) --top $top -y rtl --libext .sv]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
set parsed [tee -s result.string read_slang --show-parsed-files {*}$slang_args $package rtl/$top.sv]
hierarchy -check -top $top

# List the sources read, so that make can hash them
set here [pwd]/
set sources {}
foreach {line path} [regexp -all -inline {Parsing design file '([^']+)'} $parsed] {
  lappend sources [string map [list $here ""] $path]
}
set listing [open $out/synth.files w]
puts $listing [join [lsort -unique $sources] "\n"]
close $listing

# Map to generic gates module by module
synth -top $top -run :fine
synth -top $top -noabc -extra-map +/choices/kogge-stone.v -run fine:

# Map the B0 stages (the bank's decrement arbiter and the tally's verdict
# compare) for speed before flattening. Against the full period ABC trades
# their depth for area, and a later metal-only change needs 300 ps of margin
# on both.
set abc_libs {}
foreach lib [concat $logic_libs [list $flop_lib]] {
  lappend abc_libs -liberty $lib
}
set fast_dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* ASYNC* DHL* DLL*} {
  lappend fast_dont_use -dont_use $pattern
}
set modules [tee -q -s result.string ls]
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints
foreach module {pbm_bank_arbiter pbm_tally_compare} {
  if {[lsearch -glob $modules "*$module*"] >= 0} {
    abc -D $::env(SYNTH_FAST_PS) -constr $out/abc.constr {*}$abc_libs {*}$fast_dont_use $module*
  }
}

# Name each flop after its register, then flatten the level's own modules
splitnets
yosys rename -wire t:*DFF*
flatten
opt -purge

# Map flops; DFFHQx4 has no scan twin
dfflibmap -liberty $flop_lib -dont_use DFFHQx4* -dont_use ASYNC* -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt -purge
setundef -zero

# Map logic for delay at the core period
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* ASYNC* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}
abc -D $::env(SYNTH_PERIOD_PS) -constr $out/abc.constr {*}$liberty_args {*}$dont_use

# Drop the parameters that elaboration leaves on partition instances, since a
# hardened partition takes none and netlist readers reject them
foreach module $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [regexp -all -inline {parameter \\\S+} $cells]] {
    setparam -unset [string range $name 11 end] t:$module
  }
}

# Tidy the netlist for the physical flow
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# Report and write
select -assert-none t:\$*
tee -q -o $out/synth_check.txt check -mapped
tee -q -o $out/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
