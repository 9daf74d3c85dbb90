/* Excerpt of the aic_top_slow.lib timing view that flow/views.tcl wrote in run closure_2: the clock pin only, as input of make test-view-error */
library (aic_top_slow) {
  cell (aic_top) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 4.9457;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("285.12091");
        }
        cell_fall(scalar) {
          values("311.86636");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("474.44794");
        }
        cell_fall(scalar) {
          values("520.70752");
        }
      }
    }
  }
}
