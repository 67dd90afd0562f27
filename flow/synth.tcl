yosys -import

set build $::env(BUILD_DIR)
set reports $build/reports
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(SYNTH_CORNER)
set first_vt [lindex $::env(SYNTH_VT) 0]
set first_tag [string map {VT ""} $first_vt]

# LIBRARIES
set cell_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_${first_vt}_${corner}_nldm_220123.lib
set macro_libs {}
foreach macro $::env(MACRO_MASTERS) {
  lappend macro_libs $lib_dir/$macro.lib
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

# ELABORATION
set slang_args [list -D SYNTHESIS --keep-hierarchy --top $::env(TOP) --ignore-assertions]
if {$::env(LANES) ne ""} {
  lappend slang_args -G LANES=$::env(LANES)
}
foreach macro $::env(MACRO_MASTERS) {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $::env(TOP)

# MEMORIES AS WORDS
# Each array is mapped to one register per word before synthesis can merge words into wider ones,
# so that every flop keeps the name of its array element (fill_data[7][126], not fill_data[1][382]).
# The sign-off comparison of the final netlist with the RTL pairs registers by those names; with
# merged words it paired wrong elements and failed (run release_1_3).
# ('proc' is also a Tcl command, hence the yosys prefix.)
yosys proc
opt_clean
memory_collect
memory_map
opt_clean

# Kit cells instantiated by the wrappers (clock gates, clock muxes) must come through untouched.
setattr -set keep 1 t:*_ASAP7_75t_*

# The units under the top keep their hierarchy through mapping, so that every cell is named after
# its unit once the netlist is flattened at the end.
set units [tee -q -s result.string select -list-mod $::env(TOP)/c:* %M]
foreach unit [split [string trim $units] "\n"] {
  if {[string match *_ASAP7_75t_* $unit] || $unit in $::env(MACRO_MASTERS)} {
    continue
  }
  setattr -mod -set keep_hierarchy 1 $unit
}

# GENERIC SYNTHESIS
set extra_map {}
if {$::env(SYNTH_ADDER_MAP) ne ""} {
  set extra_map [list -extra-map +/choices/$::env(SYNTH_ADDER_MAP).v]
}
synth -top $::env(TOP) -flatten {*}$extra_map -run :fine
opt -purge
synth -top $::env(TOP) {*}$extra_map -noabc -run fine:check
renames -wire

# FLOPS
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

# LOGIC
abc -D $::env(SYNTH_PERIOD_PS) {*}$liberty_args {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_tag H -locell TIELOx1_ASAP7_75t_$first_tag L
insbuf -buf BUFx2_ASAP7_75t_$first_tag A Y

# REPORTS BY UNIT
tee -o $reports/1_synth_units.rpt stat -top $::env(TOP) {*}$liberty_args -liberty $lib_dir/fakeram_256x128.lib -liberty $lib_dir/fakeram7_64x28.lib

# FLAT NETLIST
# Mapped cells get public names inside their unit first, because flatten prefixes only public names.
autoname
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped
tee -o $reports/1_synth_cells.rpt stat {*}$liberty_args -liberty $lib_dir/fakeram_256x128.lib -liberty $lib_dir/fakeram7_64x28.lib

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
