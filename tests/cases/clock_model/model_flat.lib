/* the sys_clk pin of the top's slow model, cut down for make check-clock-model-faults: the paths from the flat layout (model-insertion-1) */
library(dmap_top_slow) {
  time_unit : "1ns";
  cell(dmap_top) {
    pin("sys_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0196;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("2.28462");
        }
        cell_fall(scalar) {
          values("2.28462");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("2.84072");
        }
        cell_fall(scalar) {
          values("2.84072");
        }
      }
    }
  }
}
