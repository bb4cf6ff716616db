/* ============================================================================ */
/* block_tt_025C_1v80.lib : test block model named without its mode */
/* ============================================================================ */

library (block_tt_025C_1v80) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1v";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.80;

  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0020;
    }
    pin("d") {
      direction : input;
      capacitance : 0.0020;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.10"); }
        fall_constraint(scalar) { values("0.10"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("0.05"); }
        fall_constraint(scalar) { values("0.05"); }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 0.0010;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("0.40"); }
        cell_fall(scalar) { values("0.40"); }
        rise_transition(scalar) { values("0.05"); }
        fall_transition(scalar) { values("0.05"); }
      }
    }
    pin("VGND") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("VPWR") {
      direction : input;
      capacitance : 0.0000;
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
    pin("scan_in[1]") {
      direction : input;
      capacitance : 0.0020;
    }
    pin("scan_in[0]") {
      direction : input;
      capacitance : 0.0020;
    }
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
    pin("scan_out[1]") {
      direction : output;
      capacitance : 0.0010;
    }
    pin("scan_out[0]") {
      direction : output;
      capacitance : 0.0010;
    }
    }
  }
}
