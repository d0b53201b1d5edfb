yosys -import

set top $::env(DESIGN_TOP)
set out_dir $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)

# LIBRARIES
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -lib -overwrite $lib
}

set cell_libs {}
foreach lib $::env(SLOW_LIBS) {
    lappend cell_libs -liberty $lib
}
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $pattern
}

# READ
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top
yosys proc

# Registers that the RTL marks keep are per-lane clones of one value, and
# opt_merge would fold them back into one register.
setattr -set keep 1 w:* a:keep %i %ci1:+\$dff,\$sdff,\$dffe,\$sdffe,\$sdffce,\$adff,\$adffe\[Q\] c:* %i

# Modules listed here are merged into their parent, so that adder chains that
# cross their ports are built as one tree. Every other module keeps its own
# netlist and its own ABC run.
setattr -mod -set keep_hierarchy 1 *
foreach module $::env(SYNTH_MERGE_MODULES) {
    setattr -mod -unset keep_hierarchy $module*
}
flatten

# GENERIC SYNTHESIS
synth -top $top -run :fine {*}$::env(SYNTH_ARGS)
synth -top $top -run fine:check {*}$::env(SYNTH_ARGS)

# Name every flop after its register bit, so that the netlist compares
# register by register with the RTL.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt_clean

# MAPPING
dfflibmap {*}$cell_libs {*}$dont_use
opt

abc -D $::env(CLOCK_PERIOD) {*}$cell_libs {*}$dont_use -dont_use $::env(ABC_DONT_USE)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(MIN_BUFFER)
check -mapped -assert

# REPORTS
tee -q -o $report_dir/synth_check.txt check
tee -q -o $report_dir/synth_stat_by_module.txt stat {*}$cell_libs -top $top

flatten
opt_clean -purge
tee -q -o $report_dir/synth_stat.txt stat {*}$cell_libs

write_verilog -noattr -noexpr -nohex -nodec $out_dir/azb_synth.v
