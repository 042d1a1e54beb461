/* Bad case for the views check: a timing model written without the
   clock tree's insertion, so every input's hold arc is its register's
   hold less its input path. Written for this test. */
library (gatun_sar_SS) {
  nom_voltage : 0.63;
  nom_temperature : 100;
  cell (gatun_sar) {
    pin (core_clk) {
      direction : input;
    }
    pin (pd_ready) {
      direction : input;
      timing () {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("-42.0");
        }
      }
    }
    pin (rx_valid) {
      direction : input;
      timing () {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("-18.5");
        }
      }
    }
    pin (sd_valid) {
      direction : input;
      timing () {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("6.0");
        }
      }
    }
  }
}
