# fails: FLW-0906
# A setup arc given as a table has no single value to replace.
set lib [open $case_dir/view.lib w]
puts $lib {library (case) {
  cell (block) {
    pin("req") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_template) {
          index_1("5, 50");
          values("30.00000, 32.00000");
        }
      }
    }
  }
}}
close $lib
set checks [open $case_dir/checks.tcl w]
puts $checks {req clk setup_rising rise 35.0}
close $checks
view_check_arcs::patch $case_dir/view.lib $case_dir/checks.tcl
