# Synthesis by unit

yosys -import
source build/tech/tech.tcl
set out $::env(SIZE_OUT)

# Read cells and macros as black boxes
foreach lib [concat $libs(slow) $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_128x64} {
  setattr -mod -set keep 1 $macro
}

# Read the RTL, every module instance as its own module
set slang_args {}
if {$::env(SIZE_SLOTS) ne ""} {
  lappend slang_args -G SLOTS=$::env(SIZE_SLOTS)
}
puts "size: reading [llength $::env(RTL_FILES)] RTL files $slang_args"
read_slang -D SYNTHESIS --top txe --ignore-assertions --keep-hierarchy {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top txe

# Flatten the named instances into their parents, to measure what a flat synthesis saves there
if {$::env(SIZE_FLATTEN) ne ""} {
  setattr -mod -set keep_hierarchy 1 *
  foreach instance $::env(SIZE_FLATTEN) {
    puts "size: flattening $instance"
    setattr -mod -unset keep_hierarchy "*\$txe.$instance"
  }
  flatten
}

# Elaborate with the hierarchy kept, so that every module instance is counted on its own.
# Nothing is optimized across a module boundary, so this netlist is only for counting.
synth -top txe -run :fine
set fine_args {}
if {$::env(SYNTH_NOABC)} {
  lappend fine_args -noabc
}
synth -top txe -run fine:check {*}$fine_args
opt -purge

# Name each register after the signal that it drives
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops with the cell set of the flow
set dont_use_args {}
foreach pattern [concat $dont_use {SDF* ICG* DHL* DLL*}] {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the slow corner
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints
set lib_args {}
foreach lib $libs(slow) {
  lappend lib_args -liberty $lib
}
abc -script $::env(SYNTH_ABC_SCRIPT) {*}$lib_args {*}$dont_use_args -constr $out/abc.constr -D $::env(CLOCK_PERIOD)

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high H -locell $tie_low L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# Write the counts by module and the netlist
check -assert -mapped
foreach lib $macro_libs {
  lappend lib_args -liberty $lib
}
tee -q -o $out/stat.json stat -json -top txe {*}$lib_args
tee -o $out/stat.txt stat -top txe {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/units.v
puts "size: wrote $out/stat.json"
