yosys -import
source flow/lib/common.tcl

set slow_lib [dict get $cell_libs slow]
set macro_libs [lmap macro $macros {macro_lib $macro slow}]
set liberty_args [concat -liberty $slow_lib [concat {*}[lmap lib $macro_libs {list -liberty $lib}]]]
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
file mkdir $out/reports

# cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $slow_lib {*}$macro_libs

# elaborate
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $design {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# coarse, one netlist module per RTL module
synth -top $design -run :fine
keep_hierarchy
synth -top $design -flatten -run coarse:fine
synth -top $design -run fine:check
opt -purge

# latches
techmap -map $platform_dir/cells_latch.v

# clock gates ahead of flop mapping, scan enable tied off here and joined to test_mode in the floorplan
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE
tee -o $out/reports/synth_clockgate.txt select -count t:sg13g2_slgcp_1

# flops
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
setundef -zero

# logic, by the area script against the clock period
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 10.0"
close $file
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D [expr {round($clock_period * 1000)}]

# clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat -top $design {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
