/* the top's slow model with the flat layout's paths but without the odu_clk pin, cut down for make check-clock-model-faults; written by tests/cases/clock_model/cut_model.py from the model dmap_top_slow */
library(dmap_top_slow) {
  time_unit : "1ns";
  cell("dmap_top") {
    pin("ahb_clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("2.55818");
        }
        cell_fall(scalar) {
          values("2.55818");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("2.72018");
        }
        cell_fall(scalar) {
          values("2.72018");
        }
      }
    }
    pin("sys_clk") {
      direction : input;
      clock : true;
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
