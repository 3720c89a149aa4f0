# Slew of a routed round judged on its own extracted wires at the slow corner
# Reads $OUT_DIR/$JUDGE_STAGE.odb and .spef, writes reports/$JUDGE_STAGE_slew.rpt and exits 1 while any pin is
# over the library's slew limit or the extraction is missing.

set out_dir $::env(OUT_DIR)
set stage $::env(JUDGE_STAGE)
set report $out_dir/reports/${stage}_slew.rpt

if {![file exists $out_dir/$stage.spef]} {
  puts "slew judge: $out_dir/$stage.spef does not exist"
  exit 1
}
read_db $out_dir/$stage.odb
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_SLOW)] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $out_dir/$stage.spef

report_check_types -max_slew -violators -digits 1 > $report
set stream [open $report]
set over [regexp -all -line {\(VIOLATED\)\s*$} [read $stream]]
close $stream
utl::redirectStringBegin
report_check_types -max_slew -digits 1
set worst [utl::redirectStringEnd]
set stream [open $report a]
puts $stream "\nworst pin\n$worst"
close $stream

if {$over > 0} {
  puts "slew judge: $stage has $over pins over the slew limit at SS on its extracted wires, see $report"
  exit 1
}
puts "slew judge: $stage has no pin over the slew limit at SS on its extracted wires"
