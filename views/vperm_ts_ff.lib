library (vperm_ts_ff) {
  delay_model : table_lookup;
  revision : "1.0";
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDA_TS, 0.77);
  voltage_map (VDD, 0.77);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;

  lu_table_template (vperm_ts_delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("0.72, 46.08");
  }
  lu_table_template (vperm_ts_constraint_template) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }
  power_lut_template (vperm_ts_power_template) {
    variable_1 : input_transition_time;
    index_1 ("5, 320");
  }
  type (vperm_ts_byte) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  cell (vperm_ts) {
    area : 320;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    cell_leakage_power : 380000000;
    pg_pin (VDDA_TS) {
      pg_type : primary_power;
      voltage_name : "VDDA_TS";
    }
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    leakage_power () {
      value : 380000000;
      related_pg_pin : VDDA_TS;
    }

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      internal_power () {
        related_pg_pin : VDDA_TS;
        rise_power (vperm_ts_power_template) {
          index_1 ("5, 320");
          values ("40, 40");
        }
        fall_power (vperm_ts_power_template) {
          index_1 ("5, 320");
          values ("40, 40");
        }
      }
    }

    pin (en) {
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (vperm_ts_constraint_template) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("58, 58", "58, 58");
        }
        fall_constraint (vperm_ts_constraint_template) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("58, 58", "58, 58");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (vperm_ts_constraint_template) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("20, 20", "20, 20");
        }
        fall_constraint (vperm_ts_constraint_template) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("20, 20", "20, 20");
        }
      }
    }

    bus (thr) {
      bus_type : vperm_ts_byte;
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (vperm_ts_constraint_template) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("58, 58", "58, 58");
        }
        fall_constraint (vperm_ts_constraint_template) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("58, 58", "58, 58");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (vperm_ts_constraint_template) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("20, 20", "20, 20");
        }
        fall_constraint (vperm_ts_constraint_template) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("20, 20", "20, 20");
        }
      }
    }

    bus (code) {
      bus_type : vperm_ts_byte;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (vperm_ts_delay_template) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("146, 175", "150, 179");
        }
        cell_fall (vperm_ts_delay_template) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("146, 175", "150, 179");
        }
        rise_transition (vperm_ts_delay_template) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("10, 78", "10, 78");
        }
        fall_transition (vperm_ts_delay_template) {
          index_1 ("5, 320");
          index_2 ("0.72, 46.08");
          values ("10, 78", "10, 78");
        }
      }
    }

    /* Asynchronous droop alarm, so no arc. The path to the block pin is bounded by a max delay from this pin. */
    pin (alarm) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
  }
}
