library (ffbr_port_slow) {
  time_unit : "1ps";
  cell (ffbr_port) {
    pin (core_clk) {
      direction : input;
      clock : true;
    }
    pin (band_in_valid) {
      direction : input;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
      }
    }
  }
}
