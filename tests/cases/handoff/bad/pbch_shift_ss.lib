library (pbch_shift_ss) {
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
    }
    pin("scan_in[0]") {
      direction : input;
    }
    }
  }
}
