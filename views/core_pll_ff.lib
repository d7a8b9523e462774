/* Timing view of the core PLL at FF, 0.77 V, 0 C, written from its requirements */
library (core_pll_ff) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, ff);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  voltage_map (VDDA, 0.77);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  default_max_transition : 320;

  type (fb_div_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  type (ref_div_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }

  cell (core_pll) {
    area : 2025;
    is_macro_cell : true;
    dont_use : true;
    dont_touch : true;
    interface_timing : true;
    /* The 4 mW drawn from VDDA is given to power analysis per instance, so none is stated here. */
    cell_leakage_power : 0;

    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      max_transition : 150;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }

    pin (enable) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("150"); }
        fall_constraint (scalar) { values ("150"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("100"); }
        fall_constraint (scalar) { values ("100"); }
      }
    }

    bus (fb_div) {
      bus_type : fb_div_bus;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("150"); }
        fall_constraint (scalar) { values ("150"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("100"); }
        fall_constraint (scalar) { values ("100"); }
      }
    }

    bus (ref_div) {
      bus_type : ref_div_bus;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("150"); }
        fall_constraint (scalar) { values ("150"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("100"); }
        fall_constraint (scalar) { values ("100"); }
      }
    }

    /* The core clock is created on this pin, so it has no arc from ref_clk. */
    pin (clk_out) {
      direction : output;
      max_capacitance : 40;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }

    /* Lock is asynchronous to every clock and is synchronized where it is used. */
    pin (lock) {
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }
  }
}
