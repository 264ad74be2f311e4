library (slice) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1A";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1v";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;

  type ("opnd_data") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }

  cell ("slice") {
    area : 1200.000;
    interface_timing : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.2000;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.6000;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("42.0");
        }
        fall_constraint(scalar) {
          values("40.5");
        }
      }
    }
    bus("opnd_data") {
      bus_type : opnd_data;
      direction : output;
      capacitance : 0.0000;
      pin("opnd_data[3]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) {
            values("88.0");
          }
        }
      }
    }
  }

}
