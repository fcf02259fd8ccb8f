library (small_view) {
  comment : "small view";
  cell (small_view) {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("data_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-0.25000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.40000");
        }
        fall_constraint(scalar) {
          values("0.35000");
        }
      }
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("1.20000");
        }
      }
    }
  }
}
