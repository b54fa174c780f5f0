library (yice_pll_ff) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  voltage_map (VDDPLL, 0.77);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;
  type (div_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 5;
    bit_from : 4;
    bit_to : 0;
    downto : true;
  }
  cell (yice_pll) {
    area : 1080.0;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    pg_pin (VDDPLL) {
      voltage_name : VDDPLL;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }
    pin (rst) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("200.0");
        }
        fall_constraint (scalar) {
          values ("200.0");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("80.0");
        }
        fall_constraint (scalar) {
          values ("80.0");
        }
      }
    }
    bus (div) {
      bus_type : div_bus;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("200.0");
        }
        fall_constraint (scalar) {
          values ("200.0");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("80.0");
        }
        fall_constraint (scalar) {
          values ("80.0");
        }
      }
    }
    pin (clk_out) {
      direction : output;
      clock : true;
      max_capacitance : 60;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }
    pin (lock) {
      direction : output;
      max_capacitance : 60;
      related_power_pin : VDDPLL;
      related_ground_pin : VSS;
    }
  }
}
