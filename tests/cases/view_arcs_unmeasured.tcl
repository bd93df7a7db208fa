# fails: FLW-0907
# The fall hold arc of req was never measured, so the view would keep its
# nominal value.
set lib [open $case_dir/view.lib w]
puts $lib {library (case) {
  cell (block) {
    pin("req") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("20.00000");
        }
        fall_constraint(scalar) {
          values("21.00000");
        }
      }
    }
  }
}}
close $lib
set checks [open $case_dir/checks.tcl w]
puts $checks {req clk hold_rising rise 26.5}
close $checks
view_check_arcs::patch $case_dir/view.lib $case_dir/checks.tcl
