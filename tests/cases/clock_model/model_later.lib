/* the clock pins of release 1.1's slow model of the top, whose sys_clk minimum and odu_clk paths are 0.037 ns late, cut down for make check-clock-model-faults; written by tests/cases/clock_model/cut_model.py from the model dmap_top_slow */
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
    pin("odu_clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("2.88306");
        }
        cell_fall(scalar) {
          values("2.88306");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("3.55347");
        }
        cell_fall(scalar) {
          values("3.55347");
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
          values("2.32149");
        }
        cell_fall(scalar) {
          values("2.32149");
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
