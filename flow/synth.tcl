yosys -import
source flow/settings.tcl

set out $::env(SYNTH_DIR)
set lanes $::env(LANES)
file mkdir $out

# LIBRARIES
set map_libs [std_libs slow $synth_vts]
foreach lib [concat [std_libs slow $repair_vts] $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# READ
read_slang --top $design -G LANES=$lanes --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Synchronizer stages would be merged where two of them sample one signal,
# and a FIFO's Gray pointer would lose its top bit to the binary count that
# equals it. Both crossings would then start at a register of another name.
foreach module {bit_sync reset_sync close_sync async_fifo} {
  setattr -set keep 1 $module*/t:*dff*
}

# COARSE
synth -top $design -noabc -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# FINE
synth -top $design -noabc -run fine:check
chformal -remove

# FLOP NAMES
# Registers are named after the wire that they drive in their own module,
# before flattening joins that wire to the ports it feeds. The scan swap and
# the equivalence check then see the RTL's names.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
flatten
opt -purge

# FLOPS
set flop_lib [lsearch -inline [std_libs slow $flop_vt] *SEQ*]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# LOGIC
# ABC gets the period less the flop overhead, uncertainty and 5% derate. The
# flow's area script maps for that delay, and on a correlator lane it left
# 220 ps of slack where the speed script left 8 ps, in slightly less area.
set abc_target_ps 700
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $port_buffer 0]"
puts $file "set_load 3.9"
close $file
set lib_args {}
foreach lib $map_libs {
  lappend lib_args -liberty $lib
}
setundef -zero
abc -D $abc_target_ps -constr $constraints -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge

# TIES AND PORT BUFFERS
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer
opt_clean -purge

# CHECK AND WRITE
tee -o $out/check.txt check -mapped
check -assert -mapped
set stat_args {}
foreach lib [concat $map_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $out/stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/$design.v

# CELL COUNTS
proc count {args} {
  return [llength [tee -q -s result.string select -list {*}$args]]
}
set cells [count t:*]
set macros_used [count t:fake*]
set buffers [count t:BUF* t:HB*]
set ties [count t:TIE*]
set flops [count t:DFF* t:SDF*]
set slvt [count t:*_ASAP7_75t_SL]
set file [open $out/cells.txt w]
puts $file "lanes $lanes"
puts $file "cells [expr {$cells - $macros_used}]"
puts $file "logic_cells [expr {$cells - $macros_used - $buffers - $ties}]"
puts $file "buffers $buffers"
puts $file "ties $ties"
puts $file "flops $flops"
puts $file "macros $macros_used"
puts $file "slvt_cells $slvt"
close $file
