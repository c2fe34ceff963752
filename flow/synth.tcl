# Synthesis

yosys -import
source build/tech/tech.tcl
set out $::env(OUT)
set reports $::env(REPORTS)

# Read cells and macros as black boxes
foreach lib [concat $libs(slow) $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Keep every SRAM, even one whose outputs are unread, so that the macros match the floorplan
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_128x64} {
  setattr -mod -set keep 1 $macro
}

# Read the RTL
puts "synth: reading [llength $::env(RTL_FILES)] RTL files"
read_slang -D SYNTHESIS --top txe --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top txe

# Keep each SRAM instance as well. opt_clean drops an instance whose outputs are all unread despite the keep
# on its module, as it did to u_vlq.u_desc_mem1.
setattr -set keep 1 t:fakeram_256x128 t:fakeregfile_128x64 t:fakeram7_128x64

# Map register arrays to flops word by word. A widened array packs several
# words into one row, and the row's flops then carry the names of other words.
yosys proc
memory -nowiden

# Elaborate and flatten, with the steps of synth less its FSM recoding. A
# register without reset, such as u_sched.head_target, would start in a code
# that no RTL value has.
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc

# Drop flops whose input is constant, such as the skid entry of an always-ready slice
opt_dff
opt_clean

# Optimize arithmetic and memories. With -keepdc, twin flops without reset stay
# apart, because each starts from its own unknown value.
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean

# Map to generic gates
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
if {!$::env(SYNTH_NOABC)} {
  abc
  opt -fast -keepdc
}
hierarchy -check
check
opt_dff
opt -purge -keepdc

# Name each register after the signal that it drives
splitnets
yosys rename -wire {t:$_*DFF*}

# Keep flops that have no scan twin, and cells that only the RTL or the scan step place, out of mapping
set dont_use_args {}
foreach pattern [concat $dont_use {SDF* ICG* DHL* DLL*}] {
  lappend dont_use_args -dont_use $pattern
}

# Map flops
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

# Check and write the netlist
tee -o $reports/synth_check.txt check
foreach lib $macro_libs {
  lappend lib_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
puts "synth: wrote $out/1_synth.v"
