# Synthesis with the lanes and the interpolator kept as modules, written flat

source $::env(SCRIPTS_DIR)/synth.tcl

# Module paths on every cell
# ABC's cells have private names, which flatten does not prefix with the
# instance path. Naming them first lets placement find each lane's cells.
yosys rename -enumerate -pattern cell_% {A:keep_hierarchy}
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
