/* Broken copy of the slow PHY view for the view check's own test: LANE_D
   setup 2.75 ns in place of 2.9, no TX_LOCK pin, and TMDS_D's held arc in
   the mode value valid, like its valid arc, so that OpenSTA times both with
   the valid arc's 4.2 ns. The check must reject it. */

library (edpb_phy_slow_1p08V_125C) {
  delay_model : table_lookup;
  capacitive_load_unit (1, pf);
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1;
  nom_process : 1;
  nom_temperature : 125;
  nom_voltage : 1.08;
  operating_conditions (slow_1p08V_125C) {
    process : 1;
    temperature : 125;
    voltage : 1.08;
  }
  default_operating_conditions : slow_1p08V_125C;
  default_max_transition : 1.0;
  lu_table_template (load) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.005, 0.02, 0.05, 0.1, 0.2, 0.5, 1.0");
  }
  type (bus_60) {
    base_type : array;
    data_type : bit;
    bit_width : 60;
    bit_from : 59;
    bit_to : 0;
    downto : true;
  }
  type (bus_80) {
    base_type : array;
    data_type : bit;
    bit_width : 80;
    bit_from : 79;
    bit_to : 0;
    downto : true;
  }
  type (bus_4) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }

  cell (edpb_phy) {
    area : 1648861.4;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    mode_definition (tmds_data) {
      mode_value (valid) { }
      mode_value (held) { }
    }

    pin (REFCLK) {
      direction : input;
      clock : true;
      capacitance : 1.5;
    }
    pin (HDMI_CLK_P) {
      direction : input;
      clock : true;
      capacitance : 1.5;
    }
    pin (HDMI_CLK_N) {
      direction : inout;
      capacitance : 1.5;
    }
    pin (HDMI_D0_P) {
      direction : inout;
      capacitance : 1.5;
    }
    pin (HDMI_D0_N) {
      direction : inout;
      capacitance : 1.5;
    }
    pin (HDMI_D1_P) {
      direction : inout;
      capacitance : 1.5;
    }
    pin (HDMI_D1_N) {
      direction : inout;
      capacitance : 1.5;
    }
    pin (HDMI_D2_P) {
      direction : inout;
      capacitance : 1.5;
    }
    pin (HDMI_D2_N) {
      direction : inout;
      capacitance : 1.5;
    }
    pin (EDP_L0_P) {
      direction : inout;
      capacitance : 1.5;
    }
    pin (EDP_L0_N) {
      direction : inout;
      capacitance : 1.5;
    }
    pin (EDP_L1_P) {
      direction : inout;
      capacitance : 1.5;
    }
    pin (EDP_L1_N) {
      direction : inout;
      capacitance : 1.5;
    }
    pin (EDP_L2_P) {
      direction : inout;
      capacitance : 1.5;
    }
    pin (EDP_L2_N) {
      direction : inout;
      capacitance : 1.5;
    }
    pin (EDP_L3_P) {
      direction : inout;
      capacitance : 1.5;
    }
    pin (EDP_L3_N) {
      direction : inout;
      capacitance : 1.5;
    }
    pin (REXT) {
      direction : inout;
      capacitance : 1.5;
    }

    pin (TMDS_CLK) {
      direction : output;
      max_capacitance : 0.5;
    timing () {
      related_pin : "HDMI_CLK_P";
      timing_type : rising_edge;
      cell_rise (scalar) { values ("0.60"); }
      cell_fall (scalar) { values ("0.60"); }
      rise_transition (load) {
        index_1 ("0.005, 0.02, 0.05, 0.1, 0.2, 0.5, 1.0");
        values ("0.0545, 0.0680, 0.0950, 0.1400, 0.2300, 0.5000, 0.9500");
      }
      fall_transition (load) {
        index_1 ("0.005, 0.02, 0.05, 0.1, 0.2, 0.5, 1.0");
        values ("0.0545, 0.0680, 0.0950, 0.1400, 0.2300, 0.5000, 0.9500");
      }
    }
    }
    bus (TMDS_D) {
      bus_type : bus_60;
      direction : output;
      max_capacitance : 0.3;
    timing () {
      related_pin : "TMDS_CLK";
      timing_type : rising_edge;
      mode (tmds_data, valid);
      cell_rise (scalar) { values ("4.2"); }
      cell_fall (scalar) { values ("4.2"); }
      rise_transition (load) {
        index_1 ("0.005, 0.02, 0.05, 0.1, 0.2, 0.5, 1.0");
        values ("0.0545, 0.0680, 0.0950, 0.1400, 0.2300, 0.5000, 0.9500");
      }
      fall_transition (load) {
        index_1 ("0.005, 0.02, 0.05, 0.1, 0.2, 0.5, 1.0");
        values ("0.0545, 0.0680, 0.0950, 0.1400, 0.2300, 0.5000, 0.9500");
      }
    }
    timing () {
      related_pin : "TMDS_CLK";
      timing_type : rising_edge;
      mode (tmds_data, valid);
      cell_rise (scalar) { values ("0.0"); }
      cell_fall (scalar) { values ("0.0"); }
      rise_transition (load) {
        index_1 ("0.005, 0.02, 0.05, 0.1, 0.2, 0.5, 1.0");
        values ("0.0545, 0.0680, 0.0950, 0.1400, 0.2300, 0.5000, 0.9500");
      }
      fall_transition (load) {
        index_1 ("0.005, 0.02, 0.05, 0.1, 0.2, 0.5, 1.0");
        values ("0.0545, 0.0680, 0.0950, 0.1400, 0.2300, 0.5000, 0.9500");
      }
    }
    }
    pin (RX_LOCK) {
      direction : output;
      max_capacitance : 0.3;
    timing () {
      related_pin : "TMDS_CLK";
      timing_type : rising_edge;
      mode (tmds_data, valid);
      cell_rise (scalar) { values ("4.2"); }
      cell_fall (scalar) { values ("4.2"); }
      rise_transition (load) {
        index_1 ("0.005, 0.02, 0.05, 0.1, 0.2, 0.5, 1.0");
        values ("0.0545, 0.0680, 0.0950, 0.1400, 0.2300, 0.5000, 0.9500");
      }
      fall_transition (load) {
        index_1 ("0.005, 0.02, 0.05, 0.1, 0.2, 0.5, 1.0");
        values ("0.0545, 0.0680, 0.0950, 0.1400, 0.2300, 0.5000, 0.9500");
      }
    }
    timing () {
      related_pin : "TMDS_CLK";
      timing_type : rising_edge;
      mode (tmds_data, held);
      cell_rise (scalar) { values ("0.0"); }
      cell_fall (scalar) { values ("0.0"); }
      rise_transition (load) {
        index_1 ("0.005, 0.02, 0.05, 0.1, 0.2, 0.5, 1.0");
        values ("0.0545, 0.0680, 0.0950, 0.1400, 0.2300, 0.5000, 0.9500");
      }
      fall_transition (load) {
        index_1 ("0.005, 0.02, 0.05, 0.1, 0.2, 0.5, 1.0");
        values ("0.0545, 0.0680, 0.0950, 0.1400, 0.2300, 0.5000, 0.9500");
      }
    }
    }

    pin (LINK_CLK) {
      direction : output;
      max_capacitance : 0.5;
    timing () {
      related_pin : "REFCLK";
      timing_type : combinational;
      timing_sense : positive_unate;
      cell_rise (scalar) { values ("0.45"); }
      cell_fall (scalar) { values ("0.45"); }
      rise_transition (load) {
        index_1 ("0.005, 0.02, 0.05, 0.1, 0.2, 0.5, 1.0");
        values ("0.0545, 0.0680, 0.0950, 0.1400, 0.2300, 0.5000, 0.9500");
      }
      fall_transition (load) {
        index_1 ("0.005, 0.02, 0.05, 0.1, 0.2, 0.5, 1.0");
        values ("0.0545, 0.0680, 0.0950, 0.1400, 0.2300, 0.5000, 0.9500");
      }
    }
    }
    bus (LANE_D) {
      bus_type : bus_80;
      direction : input;
      capacitance : 0.004;
    timing () {
      related_pin : "LINK_CLK";
      timing_type : setup_rising;
      rise_constraint (scalar) { values ("2.75"); }
      fall_constraint (scalar) { values ("2.75"); }
    }
    timing () {
      related_pin : "LINK_CLK";
      timing_type : hold_rising;
      rise_constraint (scalar) { values ("0.0"); }
      fall_constraint (scalar) { values ("0.0"); }
    }
    }
    bus (LANE_EIDLE) {
      bus_type : bus_4;
      direction : input;
      capacitance : 0.004;
    timing () {
      related_pin : "LINK_CLK";
      timing_type : setup_rising;
      rise_constraint (scalar) { values ("2.9"); }
      fall_constraint (scalar) { values ("2.9"); }
    }
    timing () {
      related_pin : "LINK_CLK";
      timing_type : hold_rising;
      rise_constraint (scalar) { values ("0.0"); }
      fall_constraint (scalar) { values ("0.0"); }
    }
    }
  }
}
