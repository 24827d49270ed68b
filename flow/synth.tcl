source [file join [file dirname [info script]] settings.tcl]
file mkdir $synth_dir

# LIBRARIES
yosys read_liberty -lib -ignore_miss_func $slow_cell_lib
foreach lib $slow_macro_libs {
  yosys read_liberty -lib $lib
}

# RTL
set sources [lsort [glob -directory $rtl_dir *.sv]]
set parameters {}
if {$window_taps ne ""} {
  lappend parameters -G WINDOW_TAPS=$window_taps
}
yosys read_slang --top $design_name {*}$parameters {*}$sources
yosys hierarchy -check -top $design_name

# Assertions serve simulation only.
yosys chformal -remove
yosys delete t:\$print

# GENERIC SYNTHESIS
# Each flop is named after the register that it holds, so that constraints and checks can find it. The
# attribute makes the register's own wire win over port and parent names when aliases are merged.
yosys proc
yosys setattr -set register_output 1 t:\$*dff* %x:+\[Q\] t:\$*dff* %d
yosys synth -top $design_name -flatten -noabc
yosys opt -purge
yosys splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# MAPPING
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
yosys dfflibmap -liberty $slow_cell_lib {*}$dont_use_args
yosys opt
yosys setundef -zero

# ABC buffers nothing here, because placement repairs every net with real wire loads.
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
yosys abc -liberty $slow_cell_lib {*}$dont_use_args -D $synth_clock_ps -script $abc_script
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys opt_clean -purge

# REPORTS
file mkdir $synth_dir
yosys tee -o $synth_dir/check.rpt check -mapped
yosys tee -o $synth_dir/stat.rpt stat -liberty $slow_cell_lib {*}[concat {*}[lmap lib $slow_macro_libs {list -liberty $lib}]]
yosys check -assert -mapped

yosys write_verilog -noattr -noexpr -nohex -nodec $synth_netlist
