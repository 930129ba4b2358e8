library (pbch_func_ss) {
  time_unit : "1ps";
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("pbch_top") {
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
    pin("scan_in[1]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("275.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-240.0");
        }
      }
    }
    pin("scan_in[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("270.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-235.0");
        }
      }
    }
    }
  }
}
