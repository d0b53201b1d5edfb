source flow/common.tcl

read_db $::env(ECO_DB)

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# CHECKPOINT
write_db $::env(FINAL_DB)
set def_file [file rootname $::env(FINAL_DB)].def
write_def $def_file
report_design_area

# GDS
# The technology file's LEF paths count from the DEF's folder, so it gets the
# absolute paths of every LEF. Pins go to the platform's pin datatype, and the
# cells stay instances of the kit's layouts. The SRAMs have no layout and are
# left as their abstracts.
set template [open $::env(KLAYOUT_TECH)]
set technology [read $template]
close $template
set lef_files ""
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    append lef_files "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $technology $lef_files technology
set tech_file $::env(STAGE_DIR)/azb.lyt
set output [open $tech_file w]
puts -nonewline $output $technology
close $output

set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
    -rd design_name=$::env(DESIGN_TOP) \
    -rd in_def=$def_file \
    -rd in_files=$::env(CELL_GDS) \
    -rd seal_file= \
    -rd out_file=$::env(FINAL_GDS) \
    -rd tech_file=$tech_file \
    -rd layer_map= \
    -r $::env(DEF_TO_STREAM) >@ stdout 2>@ stderr
