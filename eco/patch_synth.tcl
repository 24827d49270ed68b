source [file join [file dirname [info script]] .. flow settings.tcl]

# MAPPING OF THE PATCH
# The slow library and the cells barred in 2.0's synthesis. ABC maps for area here: the patch's cones run from
# clk_est registers to clk_est registers through a few gates, and the delay script's upsizing took 47 cells
# where area mapping takes 35.
set patch_dir [file join $project_root build eco patch]
file mkdir $patch_dir
yosys read_liberty -lib -ignore_miss_func $slow_cell_lib
yosys read_slang --top fce_eco_patch [file join $project_root eco patch.sv]
yosys hierarchy -check -top fce_eco_patch
yosys proc
yosys synth -top fce_eco_patch -flatten -noabc
yosys opt -purge
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
yosys abc -liberty $slow_cell_lib {*}$dont_use_args -script "+strash;dch;map -a;topo"
yosys splitnets -ports
yosys opt_clean -purge
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys opt_clean -purge
yosys tee -o [file join $patch_dir stat.rpt] stat -liberty $slow_cell_lib
yosys check -assert -mapped
yosys write_verilog -noattr -noexpr -nohex -nodec [file join $patch_dir patch.v]
yosys write_json [file join $patch_dir patch.json]
