library (corners_fast) {
  comment : "three-corner case for scripts/view_corners.py, written by hand";
  cell (corners) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("0.00000");
        }
      }
    }
    pin("data_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.10");
        }
      }
    }
    bus("data_out") {
      bus_type : out_bus;
      direction : output;
      pin("data_out[0]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {
            index_1("0.01, 0.1");
            values("0.30, 0.32");
          }
          cell_fall(scalar) {
            values("0.30");
          }
        }
      }
    }
  }
}
