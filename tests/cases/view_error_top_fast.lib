/* Excerpt of the aic_top_fast.lib timing view that flow/views.tcl wrote in run closure_2: the clock pin only, as input of make test-view-error */
library (aic_top_fast) {
  cell (aic_top) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 5.4416;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("268.01276");
        }
        cell_fall(scalar) {
          values("273.64261");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("245.01797");
        }
        cell_fall(scalar) {
          values("266.11319");
        }
      }
    }
  }
}
