# Yosys synthesis of one level: yosys -c flow/synth.tcl, with LEVEL set
yosys -import

source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl

set out_dir build/$::env(LEVEL)
if {[info exists ::env(BUILD_DIR)]} {
    set out_dir $::env(BUILD_DIR)
}
set report_dir $out_dir/reports
file mkdir $report_dir
set ss_libs [concat [liberty_files SS] $macro_libs]

proc count_cells {selection} {
    regexp {\d+} [tee -q -s result.string select -count $selection] count
    return $count
}

# kit cells and the SRAM as black boxes
foreach lib $ss_libs {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# RTL
set slang_args [list --top $design --ignore-assertions]
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
# Trial runs may override parameters (SYNTH_PARAMS="REF_CELLS=10") and write elsewhere (BUILD_DIR).
if {[info exists ::env(SYNTH_PARAMS)]} {
    foreach setting $::env(SYNTH_PARAMS) {
        lappend slang_args -G $setting
    }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# generic synthesis
# ABC maps at the end, against all three Vt flavours, so the internal pass and the kit's
# full-adder map are left out. Carry chains become Kogge-Stone lookahead and multipliers Booth
# arrays, which a ripple carry at SS could not match.
synth -top $design -flatten -noabc -booth -extra-map $lookahead_map
opt_clean -purge

# Flops are named after the register bit they hold, so that equivalence can pair them.
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}

# flops
set dont_use_args {}
foreach pattern $synth_dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lsearch -inline [liberty_files SS L] *_SEQ_*] {*}$dont_use_args
opt

# logic
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell [lindex $buffer_cell 0]"
puts $channel "set_load 3.9"
close $channel
set liberty_args {}
foreach lib [liberty_files SS] {
    lappend liberty_args -liberty $lib
}
set abc_args [list -script flow/lib/abc.script -D $clock_period_ps -constr $constraint_file \
    {*}$liberty_args {*}$dont_use_args]

# The logic in front of the SRAM inputs is mapped first, on its own. In one pass over the whole
# lane ABC relaxes every path shorter than its deepest one, and it left the accumulator's
# write-back add as a ripple chain, which the macros' setup and wires then pushed 300 ps past
# the period.
select -set macro_inputs t:fakeram_256x64 {%ci*:-DFFHQNx1_ASAP7_75t_L[QN]}
if {[count_cells @macro_inputs] > 0} {
    abc {*}$abc_args @macro_inputs
}
abc {*}$abc_args

# clean-up
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
check -assert

# port registers
# A register that drives a port through an assign takes the port's name, and the extracted net of
# that port then loses its parasitics, because the register's pin nodes carry the same name (78
# lane nets on run lane-13, 62 top nets on top-5). Such registers get a _reg suffix ahead of the
# bit index, at both levels.
set ports [lmap port [tee -q -s result.string select -list x:*] {lindex [split $port /] end}]
yosys cd $design
foreach cell [tee -q -s result.string select -list t:*] {
    set name [lindex [split $cell /] end]
    foreach port $ports {
        if {$name eq $port} {
            yosys rename $name ${port}_reg
        } elseif {[regexp "^$port\\\[(\\d+)\\\]\$" $name -> bit]} {
            yosys rename $name ${port}_reg\[$bit\]
        }
    }
}
yosys cd


# reports
tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0]
set total [count_cells t:*_ASAP7_75t_*]
set channel [open $report_dir/synth_cells.txt w]
puts $channel [format "%-22s %7d" "cells" $total]
puts $channel [format "%-22s %7d" "flops" [count_cells t:DFF*]]
puts $channel [format "%-22s %7d" "clock gates" [count_cells t:ICG*]]
puts $channel [format "%-22s %7d" "macros" [count_cells t:fakeram*]]
foreach tag $vt_tags {
    set count [count_cells t:*_ASAP7_75t_$tag]
    puts $channel [format "%-22s %7d  %5.1f %%" "${tag}VT cells" $count [expr {100.0 * $count / $total}]]
}
close $channel

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# A black box keeps the parameter values that the RTL gives it, and OpenROAD's Verilog reader
# takes no parameters on an instance, so we drop them from the netlist.
if {[llength $synth_blackboxes]} {
    set channel [open $out_dir/1_synth.v]
    set netlist [read $channel]
    close $channel
    foreach module $synth_blackboxes {
        regsub -all "\n(  $module) #\\(\n(?:    \[^\n\]*\n)+  \\)" $netlist "\n\\1" netlist
    }
    set channel [open $out_dir/1_synth.v w]
    puts -nonewline $channel $netlist
    close $channel
}

exec python3 scripts/port_names.py $out_dir/1_synth.v >@ stdout
