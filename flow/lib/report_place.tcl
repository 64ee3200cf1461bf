# Placement report and picture, after detailed placement
source $::env(FLOW_LIB)/report.tcl

set report $::env(REPORTS_DIR)/3_place.rpt
tee -file $report report_cell_mix
tee -file $report -append {report_timing_summary placement}

set die [[ord::get_db_block] getDieArea]
set height [expr {round(800.0 * [$die dy] / [$die dx])}]
write_layout_boxes $::env(OBJECTS_DIR)/3_place_boxes.txt
exec klayout -zz -rd boxes=$::env(OBJECTS_DIR)/3_place_boxes.txt -rd image=$::env(REPORTS_DIR)/3_place.png \
  -rd width=800 -rd height=$height -r $::env(FLOW_LIB)/layout_image.py
