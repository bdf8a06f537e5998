library (thermal_sensor_FF) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.77);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;

  lu_table_template (sensor_delay_3x3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 40, 160");
    index_2 ("1, 4, 16");
  }

  type (sensor_code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }

  cell (thermal_sensor) {
    area : 120;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    /* 0.3 mW, all of it static */
    cell_leakage_power : 300000000;

    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : VDD;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    bus (code) {
      bus_type : sensor_code_bus;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay_3x3) {
          values ("220, 226, 247", "223, 229, 250", "231, 237, 258");
        }
        cell_fall (sensor_delay_3x3) {
          values ("220, 226, 247", "223, 229, 250", "231, 237, 258");
        }
        rise_transition (sensor_delay_3x3) {
          values ("13, 20, 46", "13, 20, 46", "13, 20, 46");
        }
        fall_transition (sensor_delay_3x3) {
          values ("13, 20, 46", "13, 20, 46", "13, 20, 46");
        }
      }
    }

    pin (valid) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay_3x3) {
          values ("220, 226, 247", "223, 229, 250", "231, 237, 258");
        }
        cell_fall (sensor_delay_3x3) {
          values ("220, 226, 247", "223, 229, 250", "231, 237, 258");
        }
        rise_transition (sensor_delay_3x3) {
          values ("13, 20, 46", "13, 20, 46", "13, 20, 46");
        }
        fall_transition (sensor_delay_3x3) {
          values ("13, 20, 46", "13, 20, 46", "13, 20, 46");
        }
      }
    }

    /* Comparator output, asynchronous to every clock. The clk arc only gives
       the timer a start point at the pin, so that the wire to the alarm's
       synchronizer can carry a bound. */
    pin (alarm) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay_3x3) {
          values ("220, 226, 247", "223, 229, 250", "231, 237, 258");
        }
        cell_fall (sensor_delay_3x3) {
          values ("220, 226, 247", "223, 229, 250", "231, 237, 258");
        }
        rise_transition (sensor_delay_3x3) {
          values ("13, 20, 46", "13, 20, 46", "13, 20, 46");
        }
        fall_transition (sensor_delay_3x3) {
          values ("13, 20, 46", "13, 20, 46", "13, 20, 46");
        }
      }
    }
  }
}
